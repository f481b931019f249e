Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and reviewed again later from the plan
alone. Each finding below was shown with a failing case. The table gives the
fix that the specification now carries and the test or run that covers it.
A test is named by its testbench run (``test=NAME``) or its script.

First review
------------

=====  ========  ==========================================================  ==========================================================  ==============================
Id     Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ==============================
R1     serious   Group X misses line Q in set 1 and takes way 0 (holding P)  A tag write takes the bank's port for one cycle and a        Lookup-pipeline model;
                 in cycle 6, while group Y reads the same row in that        following group that reads the bank waits. Recent tag      ``test=conflict``
                 cycle and still sees P valid. Y pins P on a slot that       writes are forwarded into the way compare and the partner
                 fill Q then overwrites, and returns the wrong texels. A     way of row writes. A tag hit on a slot that an entry
                 stale row write for way 1 restores P's tag over Q's data.   holds for another line counts as a miss.
R2     serious   With the ready inputs registered, a request held one more   ``tex_ready`` and ``l2_req_ready`` drive the load enables   ``test=backpressure``
                 cycle is sent twice, and a beat is lost or reordered when   of their output registers directly. Every other input is
                 the filter drops ready for one cycle.                       registered before any logic.
R3     serious   With bank = (QX + 3 QY) mod 8, a horizontal walk with step  Bank = ((QX + 2 floor(QY/2)) mod 4) + 4 (QY mod 2), which     Model test of the window
                 2 needs bank 3 twice and runs at 8 texels per cycle.        serves any 4 x 2 or 2 x 4 quad window. The throughput      property; ``test=workload``;
                                                                             condition is stated beside the figure.                     ``test=steep``
R4     moderate  Three textures on 64 KB bases sampled at the same           Set bits 6 to 4 fold line bits 6 to 4, 9 to 7 and 12 to    ``test=conflict``
                 coordinates pin all four ways of one set.                   10.
R5     serious   After a core reset with misses outstanding, new misses      Each pin entry has an outstanding bit that a core reset    ``test=core_reset``
                 reuse the ids and an old fill lands in a new line.          does not clear, and such an entry is never allocated.
R6     moderate  A reset falling in mid-cycle lets a neighbour count a       Resets are synchronized on assertion, and the ready        ``test=core_reset``;
                 transfer that the cleared input register loses.             outputs fall one cycle before the logic behind them is     ``test=reg_reset``
                                                                             reset (see S4).
R7     moderate  The flop estimate left out most named structures, so the    The read pipeline stalls in place and the skid queue has   First synthesis, in runs/
                 outline moved past 52%.                                     two entries.
=====  ========  ==========================================================  ==========================================================  ==============================

Two risks were raised without a failing case and are budgeted. A clock tree
through a trunk, four H-tree levels, a clock gate and a leaf came to 320 to
380 ps of insertion at SS, so the trunk and H-tree use large LVT buffers on
upper layers, at about 100 ps each (covered by the clock script on the routed
design). The SRAMs have typical views only, so the RTL is designed for about
320 ps of clock to output and figures that rest on macro timing are marked as
estimates (covered by the sign-off timing run).

Second review
-------------

=====  ========  ==========================================================  ==========================================================  ==============================
Id     Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ==============================
S1     serious   A line's count reaches zero when its last record is read,   Use counts are lowered when the group's last data macro    ``test=pin_hold``;
                 but its data is read three cycles later. With the output    read is issued.                                            lookup-pipeline model
                 stalled, a later miss in the set takes the way and its
                 fill overwrites the line before it is read.
S2     serious   A register-port reset clears the outstanding bits, a core   Outstanding bits are cleared only while both resets are    ``test=reg_reset``
                 reset then frees the entry, and an old fill lands in the    asserted together. The interface states that L2 must then
                 new line that reused its id.                                have no request of the block in flight.
S3     serious   A fill accepted just before a core reset is cleared from    A captured fill keeps its valid bit and id through a core  ``test=core_reset``
                 the buffer while its outstanding bit stays set, so the      reset until it has cleared the outstanding bit. A loaded
                 entry is lost for good.                                     request stays on the port until accepted.
S4     moderate  An asynchronous clear of the ready outputs changes them     Reset assertion is synchronized too, port outputs are      ``test=core_reset``;
                 while running neighbours sample them.                       cleared synchronously, and the ready outputs fall one      ``test=reg_reset``
                                                                             cycle before the logic behind them is reset.
=====  ========  ==========================================================  ==========================================================  ==============================
