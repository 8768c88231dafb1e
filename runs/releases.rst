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
======= ======== ============================= ============================================

Release 1.0's commit is 846e8da with one line added to the README, and every
commit between 1cf3cc0 and it changes documents, run records and the flat
timing script's handling of a broken input (run r13). The release note
(Hawkbit-VOQ release 1.0) describes the release.
