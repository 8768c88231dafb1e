Hawkbit-VOQ design review
=========================

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through step by step. A second
reading of the plan added the cases in the second table. Each row gives the
failing case, its severity, the fix and the test or run that covers it. Runs
are the testbench's ``+test=`` names.

Plan review
-----------

== ======== ====================================================== ====================================================== ==========================================
#  Severity Failing case                                           Fix                                                    Covered by
== ======== ====================================================== ====================================================== ==========================================
1  high     Four pipes cross watermarks for one destination every  Events of all pipes for one row are applied in one     ``virus`` (``updates_per_cycle``),
            cycle: four events a cycle reach one status row, the   read-modify-write; pipe event queues coalesce per      ``incast``, ``credits``
            table takes one update per bank per cycle, the event   VOQ; a full packer marks the destination dirty, so
            queues fill and issue falls to about one update a      fabric backpressure never stops the pipes; the virus
            cycle. Lost fabric credits stop every pipe the same    window is at least 5,000 cycles.
            way.
2  high     ``adm_ready`` low for six cycles: the result queue     The arbiter issues only with a result credit; the      ``stalls``; assertion that no queue is
            fills while five issued operations still have to       credit loop is seven cycles, and the queue holds       written when full
            write it, and nothing after issue can stall.           eight results.
3  high     A profile written over AHB while a pipe reads that     The whole profile is staged and committed by a         ``config``
            row on the other clock: a read sees half a profile,    four-phase handshake; reads of the row take the held
            or the choice of old or new depends on clock phase.    register until the memory is written; the window is
                                                                   stated.
4  medium   A watermark lowered while a VOQ stays in one range:    The entry stores the last reported level; a watermark  ``config``
            old and new codes agree, so no event is sent.          write sweeps every VOQ.
5  high     One change waits a flush time in the packer and        The packer closes a cell in the first cycle without a  ``latency_cycles`` figure of the
            leaves after more than 15 cycles.                      further status; the budget is 14 cycles.               ``directed`` run
6  high     A core reset alone with the fabric interface running:  The flow-status receiver shares ``core_rst_n``; after  ``core_reset``
            the credit count is wrong and the fabric keeps stale   reset the credit count is loaded from ``FS_CREDITS``
            levels.                                                and every destination's status is sent once.
7  high     An AHB write in the first cycle after                  The address phase is captured without reset and its    ``directed``, ``fabric_reset``,
            ``fabric_rst_n`` rises is lost; a descriptor           data phase waits; every valid and ready output is      ``core_reset``
            handshake completes while the pipe resets.             gated by the asynchronously asserted reset.
8  medium   Shift-mode case analysis stops the timer at every      The flow's constraints leave ``scan_en`` and           sign-off timing in ``shift`` at every
            clock gate, so shift hold is never repaired.           ``test_mode`` free; only the sign-off modes hold       corner
                                                                   them.
9  high     The macros alone draw 142 mW on about 0.053 mm2; an    The drop is split 0.6% to the partition and 1.8% to    IR at both levels from the ``virus``
            equal split of the IR budget leaves the top short.     the top; several source points per bump; wide M8 and   activity (runs r08, r09); early top IR
                                                                   M9 straps.                                             on the first floorplan (run r02)
10 medium   A 30 um spine turns the status-table macros to R90,    The macros stand upright in a spine of about 40 um.    floorplan check; sign-off ``macros``
            whose M4 supply stripes then run parallel to the M5                                                           and ``grid`` at the top (run r10)
            straps.
== ======== ====================================================== ====================================================== ==========================================

Second reading
--------------

== ======== ====================================================== ====================================================== ==========================================
#  Severity Failing case                                           Fix                                                    Covered by
== ======== ====================================================== ====================================================== ==========================================
11 high     Packet A stays on chip, packet B spills; dequeuing A   The admission result returns the DRAM bit and pool;    ``directed`` (case 11, pool levels
            with one DRAM flag per VOQ subtracts from the pool,    the dequeue descriptor carries them back, and only     read over AHB)
            and a moved profile sends the bytes to the wrong       they set the negative delta.
            pool.
12 high     Alternating enqueues to empty VOQs and dequeues of     Issue never waits for events: a full event queue       ``flood`` (case 12)
            single packets change a code at every operation: four  marks the VOQ pending, and pending VOQs are refreshed
            events a cycle to different rows, twice what the       in idle issue slots. Under a sustained rate above two
            table absorbs, and the pipes stall at two updates a    rows per cycle the deferred statuses wait for idle
            cycle.                                                 slots; throughput stays at four.
13 high     A fabric reset alone after an odd number of commits    Staging registers have no reset; the commit uses a     ``fabric_reset`` (case 13)
            returns the toggle to 0, which the pipes take as a     four-phase handshake whose levels return to zero on
            commit of row 0 from cleared registers.                either reset; an open bypass is finished or dropped
                                                                   whole.
14 medium   With weight 1/512 the 13-bit average never moves:      The EWMA step adds random bits below the unit before   ``forward`` (case 14, the model checks
            each step truncates to zero, so WRED never acts.       truncation, with the LFSR as source, so its expected   every average at weight 1/512)
                                                                   value is exact.
15 medium   A write's address phase is captured and                The address-phase valid flag is cleared                ``fabric_reset`` (case 15)
            ``fabric_rst_n`` falls in its data phase; after        asynchronously by the raw reset; a transfer captured
            release the old write completes with new data.         after the reset ends is still taken.
20 high     WRED skipped for an empty VOQ alone: a burst to a VOQ  WRED acts only once the depth before the enqueue,      ``directed`` (the drained-VOQ burst in
            that was filled and drained has its first packet       exact after forwarding, has reached the profile's      every pipe, against the model; run r26)
            admitted, but the second finds a depth above 0 and     WRED minimum, so the average falls while the
            the same stale average and is dropped at the old rate. enqueues below it sample the low depth.
21 high     Release 1.3.1's RTL change committed to ``rtl/``       The change's RTL, model and testbench are patches      make's patched copy, and the ``frozen``
            rebuilds a different base: the metal revision would    that make applies to a copy of release 1.3's           check of release 1.3.1's sign-off of
            start from layers that were never made.                sources, which stay as they are.                       record against the base (run r26), and
                                                                                                                          the release run that rebuilt the base in a
                                                                                                                          fresh clone (run r28)
== ======== ====================================================== ====================================================== ==========================================

Spare cells
-----------

The plan for spare cells in the base layers was reviewed in the same way
before it was built, against the sign-off's rules for the testbench and for
the structure and scan checks.

== ======== ====================================================== ====================================================== ==========================================
#  Severity Failing case                                           Fix                                                    Covered by
== ======== ====================================================== ====================================================== ==========================================
16 high     Spare flip-flops with tied inputs and no chain fail    Spare flip-flops are placed before the clock tree,     Floorplan and scan check (every scan
            the scan check, and a used spare whose clock was tied  clocked from it, take ``scan_en`` from its             flip-flop on a chain), scan shift
            needs a new clock connection in metal, an unbalanced   distribution and stand in their clock's chains, with   simulation and scan enable timing with
            sink next to a 6 ps hold margin. A dont-touch on a     only the data input tied; the flow keeps them from     the spares in; release 1.3's clock tree
            flip-flop stops the tree builder.                      repair only from the clock tree stage on.              and hold figures (run r23)
17 high     Withholding ``fs_credit`` never loses an event: the    One status-table bank is loaded, as in the flood run,  The lone-lost-event phase of the
            status merge keeps taking events and marks             so that only the chosen pipe's event queue fills, and  ``flood`` run, and the pending-bit
            destinations dirty, so ``evt_ready`` stays high and    then exactly one more status change is made.           mutant in the mutant record (run r23:
            no pending bit is set.                                                                                        partition 104 caught, top 92 and 94 not)
18 high     The sign-off testbench takes twelve runs at most and   The new case is a phase of an existing run, with its   ``design`` and ``bench`` in CI and at
            twelve are in use, so a thirteenth run fails the       cycles budgeted against the 40 s.                      the release (run r23: twelve runs, 23.9
            ``design`` check.                                                                                             and 34.1 s)
19 high     A base rebuilt from changed RTL is not the base: a     The base layers are this release's databases as make   The release run from a fresh clone with
            metal-only change would start from layers that were    rebuilds them from the checkout; a later change keeps  an empty build folder, whose DEF and GDS
            never made.                                            ``rtl/`` and the flow as they are and applies its      equal the sign-off of record's byte for
                                                                   patches to a copy.                                     byte (run r24)
== ======== ====================================================== ====================================================== ==========================================

Reset and AHB-Lite change
-------------------------

Release 1.3.2 makes ``fabric_rst_n`` the AHB-Lite reset, released
synchronously and timed at the address-phase flag, keeps ``ahb_hreadyout``
high outside a data phase, gives the pool-level snapshot no reset and starts
the arbiter with an enqueue. The change was reviewed in the same way, by
reading only.

== ======== ====================================================== ====================================================== ==========================================
#  Severity Failing case                                           Fix                                                    Covered by
== ======== ====================================================== ====================================================== ==========================================
22 medium   ``fabric_rst_n`` falls in a read's data phase: the     ``fabric_rst_n`` resets the AHB-Lite master and the    Integration notes (Resets), the
            flag clears at once, ``ahb_hreadyout`` rises and the   interconnect with the block; a cut transfer is dropped specification (AHB-Lite) and the interface
            next edge shows OKAY with stale data to a master that  and no master takes its response. This replaces row    (Register map); row 7's gating holds for
            is not in reset. The specification still said that     7's gating of ``ahb_hreadyout``.                       every valid and ready output
            ``ahb_hreadyout`` is gated by the reset.
23 medium   The release window was given from the clock edge at    The window counts from the mean ``fabric_clk`` arrival Integration notes (Resets); the view
            the pin, while sign-off counts the budget from the     at the registers, as for every AHB-Lite input; the     check's fabric reset group (within 3.1
            mean clock arrival at the registers and the views      notes give the views' arcs per corner and ask for a    and 4.5 ps at SS, before the spare-cell change)
            carry arcs: a release 100 ps after the pin edge met    release from a flip-flop on the chip's tree.
            the notes and failed the views' removal at SS.
24 medium   The testbench passed the RTL without the mends: no     The testbench checks ``ahb_hreadyout`` in and after a  The runs named in the verification
            check of ``ahb_hreadyout`` in a fabric reset, of the   fabric reset, each pipe's first result after every     document, each seen to fail on the RTL
            first pick after a core reset, or of a core reset      core reset, and a core reset swept over a pool-level   without its mend
            during a pool-level read.                              read with the snapshot assertion.
25 low      The integration notes gave no reset width, no wait     The notes give the width; the first transfer waits one Integration notes and interface
            count for the first transfer after the release, and a  cycle more; the view check's bound of 5 ps is stated
            view agreement of 1 ps.                                with the figures of the layout before the spare-cell
                                                                   change.
== ======== ====================================================== ====================================================== ==========================================
