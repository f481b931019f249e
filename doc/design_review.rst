Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and reviewed again later from the plan
alone. Each finding below was shown with a failing case. The table gives the
fix that the specification now carries and the test or run that covers it.
A test is named by its testbench run (``test=NAME``) or its script.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Group X misses line Q in set 1 and takes way 0 (holding P) in cycle 6, while group Y reads the same row in that cycle and still sees P valid. Y pins P on a slot that fill Q then overwrites, and returns the wrong texels. A stale row write for way 1 restores P's tag over Q's data.
     - A tag write takes the bank's port for one cycle and a following group that reads the bank waits. Recent tag writes are forwarded into the way compare and the partner way of row writes. A tag hit on a slot that an entry holds for another line counts as a miss.
     - Lookup-pipeline model; ``test=conflicts``
   * - R2
     - serious
     - With the ready inputs registered, a request held one more cycle is sent twice, and a beat is lost or reordered when the filter drops ready for one cycle.
     - ``tex_ready`` and ``l2_req_ready`` drive the load enables of their output registers directly. Every other input is registered before any logic.
     - ``test=backpressure``
   * - R3
     - serious
     - With bank = (QX + 3 QY) mod 8, a horizontal walk with step 2 needs bank 3 twice and runs at 8 texels per cycle.
     - Bank = ((QX + 2 floor(QY/2)) mod 4) + 4 (QY mod 2), which serves any 4 x 2 or 2 x 4 quad window. The throughput condition is stated beside the figure.
     - Model test of the window property; ``test=workload``; ``test=rates``
   * - R4
     - moderate
     - Three textures on 64 KB bases sampled at the same coordinates pin all four ways of one set.
     - Set bits 6 to 4 fold line bits 6 to 4, 9 to 7 and 12 to 10.
     - ``test=conflicts``
   * - R5
     - serious
     - After a core reset with misses outstanding, new misses reuse the ids and an old fill lands in a new line.
     - Each pin entry has an outstanding bit that a core reset does not clear, and such an entry is never allocated.
     - ``test=core_reset``
   * - R6
     - moderate
     - A reset falling in mid-cycle lets a neighbour count a transfer that the cleared input register loses.
     - Resets are synchronized on assertion, and the ready outputs fall one cycle before the logic behind them is reset (see S4).
     - ``test=core_reset``; ``test=register_reset``
   * - R7
     - moderate
     - The flop estimate left out most named structures, so the outline moved past 52%.
     - The read pipeline stalls in place and the skid queue has two entries.
     - Runs, section Run 1 and 2

Two risks were raised without a failing case and are budgeted. A clock tree
through a trunk, four H-tree levels, a clock gate and a leaf came to 320 to
380 ps of insertion at SS, so the trunk and H-tree use large buffers on
upper layers, at about 100 ps each. The tree of run 7 reached 429 ps in the
placement estimate, and the LVT tree of run 12 381 ps on its extracted
layout, where the H-tree nets ran mostly on M4 and M5. In SLVT, with the
H-tree on M6 and M7, the tree of run 13 arrives between 237 and 280 ps on the
extracted layout before the ECO round (a trace at SS). The project's clock-tree
script on the sign-off database gives the figure of record in the README.
The SRAMs have typical views only, so the RTL is designed for about
320 ps of clock to output and figures that rest on macro timing are marked as
estimates (covered by the sign-off timing run).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A line's count reaches zero when its last record is read, but its data is read three cycles later. With the output stalled, a later miss in the set takes the way and its fill overwrites the line before it is read.
     - Use counts are lowered when the group's last data macro read has landed in the read-data registers.
     - ``test=pinning``; lookup-pipeline model
   * - S2
     - serious
     - A register-port reset clears the outstanding bits, a core reset then frees the entry, and an old fill lands in the new line that reused its id.
     - Outstanding bits are cleared only while both resets are asserted together. The interface states that L2 must then have no request of the block in flight.
     - ``test=register_reset``
   * - S3
     - serious
     - A fill accepted just before a core reset is cleared from the buffer while its outstanding bit stays set, so the entry is lost for good.
     - A captured fill keeps its valid bit and id through a core reset until it has cleared the outstanding bit. A loaded request stays on the port until accepted.
     - ``test=core_reset``
   * - S4
     - moderate
     - An asynchronous clear of the ready outputs changes them while running neighbours sample them.
     - Reset assertion is synchronized too, port outputs are cleared synchronously, and the ready outputs fall one cycle before the logic behind them is reset.
     - ``test=core_reset``; ``test=register_reset``

Request buffer
--------------

The change that lets a request in every cycle was reviewed before its RTL,
from the requirements and the specification alone, by working the cases of
back-to-back short and long samples, ``tex_ready`` stalls, a core reset with
the buffer empty, half full and full, and a request in the first cycle after
reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - Back-to-back all-hit samples of four probes are accepted every other cycle and return 8 texels per cycle, against the 16 that the requirements ask for whenever a cycle's probes touch at most four lines in distinct tag banks.
     - ``probe_walk`` buffers two requests, and ``req_ready`` is high after each edge that leaves at most one, so a request can be accepted every cycle. The interface states the rate for each sample size.
     - ``test=rates``
   * - T2
     - note
     - One-probe samples, accepted every cycle, still return 4 texels per cycle, because a beat carries the probes of one sample.
     - The interface gives the rate of ``n``-probe samples as ``4n`` texels in ``ceil(n / 4)`` cycles.
     - ``test=rates``
   * - T3
     - note
     - Long samples fill the buffer behind a walking sample, and a walk stall holds the setup stage.
     - None needed. ``req_ready`` falls at the edge that fills the second entry and rises at the next take, and order is kept.
     - ``test=backpressure``; ``test=rates``
   * - T4
     - note
     - With a full buffer and a take just before a core reset, ``req_ready`` is high for one cycle and admits a request that the reset then drops.
     - The interface states that a request accepted at the edge where ``req_ready`` falls is dropped with the samples before it.
     - ``test=core_reset``
   * - T5
     - note
     - A request in the first cycle after the sweep goes into an empty buffer.
     - None needed. It reaches the setup stage at the next edge, so the all-hit latency stays at 15 cycles.
     - ``test=core_reset``; ``test=latency``
   * - T6
     - risk
     - The buffer entries have no reset, so the head multiplexer is unknown until both entries are written.
     - The setup registers load only when a request is taken, and nothing else decodes the head.
     - Four-state simulation (``make own-xprop``)
   * - T7
     - risk
     - The head multiplexer adds about 100 ps to the setup stage (estimate).
     - Synthesis buffers the read pointer. The stage is judged by the slack check of the next full run.
     - ``signoff`` slack check
   * - T8
     - note
     - The write pointer of the buffer always equals the read pointer XOR the low bit of the count.
     - The write entry is derived from the read pointer and the count and is not stored.
     - ``test=rates``; rtl check
   * - T9
     - note
     - ``req_valid`` drives the clock-gate enables of the buffer entries, so the sentence that every input but the ready inputs is registered before any logic was inexact (it already drove one gate).
     - The interface names the valid inputs as clock-gate enables. Their budget is the input budget of the port.
     - ``signoff`` constrained and slack checks
   * - T10
     - note
     - The buffer adds 129 flops and about 61 um2 (estimate), 0.5% of the cell area.
     - The outline stays as frozen. The specification states the new counts and starting utilization.
     - ``scripts/check_floorplan.py``

Counter clear
-------------

Release 1.1 clears a counter on a write. The change was reviewed before its
RTL, from the requirements and the changed interface alone, by working the
cases of a clear in mid-traffic, a clear with a carry in flight, a read as
the first access after a clear, a clear as the first access after each
reset, writes to the other registers beside a clear, clears back to back, a
counter that wraps, and the register type. The interface was then corrected
as the table says, and the patch was written from it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A clear in mid-traffic can only be checked if the edge at which each counter counts is known. The text tied none to a port, and "an event" left open how many of the four lookups of one edge are dropped.
     - The interface states that a sample accepted at an edge is counted two edges later, that a clear drops every increment of its counter at its edge (up to four lookups) and that the other three count at that edge too, and that lookups, misses and stalls are bounded by the cycles of an access.
     - ``test=registers`` (clears in traffic, ``SAMPLES`` bounded by the accepted samples, the counters left counting exact)
   * - C2
     - serious
     - The carry between the counter's bytes was described as internal structure with no bound, so the wait that it adds to an access was unbounded and a read during a carry had no stated result.
     - A read returns the exact count, never a partly carried value, and an access waits at most 12 ``clk`` cycles for the counters' carries.
     - ``test=registers`` (the 256th sample from 5 cycles before to 16 after the clear's ``reg_req``)
   * - C3
     - note
     - A read after a clear can be expected to return 0 only if no event can occur, and the text gave no idle condition.
     - With ``req_valid`` low and ``STATUS[17]`` low no counter changes.
     - ``test=registers`` (clears when idle read 0, twice)
   * - C4
     - note
     - A clear held by a core reset or the tag sweep had no order against the first samples after the reset.
     - The write is performed once the sweep has ended, before or after the first samples accepted after the reset are counted.
     - ``test=core_reset``
   * - C5
     - note
     - A clear abandoned by a register-port reset had no bound on when it might still take effect, and "nothing in the core domain changes" read against a clear that lands during the reset.
     - An abandoned access is performed, if at all, before the register-port reset ends, and the reset itself changes nothing in the core domain.
     - ``test=register_reset``
   * - C6
     - note
     - The text did not say how ``CONFIG`` bits 31 to 7 behave, or that ``reg_addr[15:2]`` is decoded in full, so a write to 0x100C could be taken for a clear of ``SAMPLES``.
     - Both are stated.
     - ``test=registers`` (writes to ``ID``, ``STATUS``, ``CONFIG`` and each address one bit from a counter's)
   * - C7
     - note
     - Clears of two counters back to back, and the three counters left counting.
     - None needed.
     - ``test=registers`` (every ordered pair of counters)
   * - C8
     - risk
     - The wrap of a counter needs 2\ :sup:`32` events and the carry into the top byte 2\ :sup:`24`, which no top-level run reaches, and a counter cannot be preset.
     - The interface states counting modulo 2\ :sup:`32` with no overflow flag. The carry out of the low byte is reached at the top level. The higher carries and the wrap are not simulated, and stay a listed weakness.
     - ``test=registers`` (the low byte's carry only)
   * - C9
     - serious
     - Type RC means cleared by a read in the usual register-model convention, the opposite of this register.
     - The counters are type WC, and the table has a legend of its types.
     - ``test=registers`` (two reads return the same count)
   * - C10
     - note
     - The text gave no bound on the time from ``reg_req`` to ``reg_ack``.
     - Release 1.3's interface gives the bound in its Register port section. The testbench's watchdog fails a lost acknowledge.
     - the testbench's watchdog on ``reg_ack``
   * - C11
     - note
     - ``STATUS[16]`` (tag sweep running) can never read 1, because every access waits for the sweep to end.
     - The interface says that the bit reads 0. The RTL of release 1.0 is frozen, so the bit stays.
     - none
   * - C12
     - note
     - Software cannot tell release 1.1 from 1.0, since the ``ID`` is the same.
     - The ``ID`` stays, because a change of its value would change the read path of a frozen register. The chip's documentation names the block's release.
     - none
   * - C13
     - note
     - A read followed by a clear loses the events between the two, and the four counters cannot be read or cleared together.
     - The interface says so, and that an interval is measured without loss by two reads and a subtraction.
     - none
   * - C14
     - note
     - The ordering table had no row for a clear and an event at one edge, a read and an event at one edge, or an access during a carry.
     - The rows are added.
     - ``test=registers``; ``test=core_reset``

Release 1.3
-----------

The RTL of release 1.3 was reviewed before its layout, from the
requirements and the interface, by reading every module
that the change or ``PIN_ENTRIES`` touches and by short simulations of the
patched RTL: reads and writes with a core reset at every phase of a
handshake, resets of the register port alone and of both together,
power-up from unknown and all-ones states, the cycles that ``STALLS``
counts while a set is pinned, while the probe queue is full and when
nothing waits, and tables of 48 to 96 entries. The review found the two
faults below, and every other case sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - note
     - With 60 or 64 pin entries and ``l2_req_ready`` held low, only 59 entries came into use with entries still free, because the miss queue had ``1 << ID_WIDTH`` slots (64) and keeps room for three decisions of four misses. Release 1.2 has the same fault. At 48 and 96 entries the queue had room.
     - The queue has ``1 << $clog2(PIN_ENTRIES + 12)`` slots, which changes nothing at 48 entries.
     - ``test=entries`` at 48, 64 and 96 entries (``make fix-entries``)
   * - R2
     - note
     - The core reset sequence of the specification said that the register port stops completing accesses at E3, but an access performed by E2 is now acknowledged during the reset.
     - The row says that the register port stops performing accesses at E3.
     - none
