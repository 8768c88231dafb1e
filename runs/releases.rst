Releases
========

A release is named by its commit. The run columns name the run records beside
this file: the sign-off runs of record, whose figures the release note and the
README give, and the release run, which rebuilt both levels in a fresh
checkout with an empty build folder and signed them off with the release bars.

======= ======== ============================= ============================================
Release Commit   Sign-off runs of record       Release run
======= ======== ============================= ============================================
1.0     c3d8ecd  r12 (layouts of 0685a38)      r13 (fresh checkout of 1cf3cc0, same layouts
                                               byte for byte)
1.1     f192445  r14 (commit 4655547)          r15 (fresh checkout of 71f7d8e, layouts of
                                               r14 byte for byte)
1.2     b4f1349  r20 (commit aca26a4)          r21 (fresh checkout of 05d4f2e, layouts of
                                               r20 byte for byte)
1.3     7bf5ae3  r23 (commit c309635)          r24 (fresh checkout of f46ae75, layouts of
                                               r23 byte for byte); r28 (fresh checkout
                                               of 7589107, the same)
1.3.1   a7e7b1d  r26 (commit 60309a1, change's r27 (fresh checkout of 60309a1, base
                 configurations)               layers of r23 and changed layouts of r26
                                               byte for byte; hand-off at 023f811); r28
                                               (fresh checkout of 7589107, release 1.3's
                                               and the change's release bars in one
                                               checkout, the same layouts, hand-off)
======= ======== ============================= ============================================

Release 1.0's commit is 846e8da with one line added to the README, and every
commit between 1cf3cc0 and it changes documents, run records and the flat
timing script's handling of a broken input (run r13). Every commit between
71f7d8e and release 1.1's commit changes documents, run records and the
hand-off manifest's labels (run r15), and the commit after it adds the
release's row to this table. Every commit between 05d4f2e and release 1.2's
commit changes documents and run records (run r21); the hand-off was made at
051c620. Every commit between f46ae75 and release 1.3's commit changes
documents, run records and the virus activity report's units (run r24).
Release 1.3.1 is a metal revision on release 1.3's base layers, signed off in
its own configurations. Every commit between 60309a1 and release 1.3.1's
commit changes documents, run records and the hand-off manifest's hold of a
report to its build folder (run r27). Run r28 ran the release bars of
both releases in one fresh checkout of commit 7589107, whose design inputs
are those of both release commits. Run r18 signed off an earlier layout of release 1.2, which runs r19
and r20 replaced. The release notes (Hawkbit-VOQ release notes)
describe each release.
