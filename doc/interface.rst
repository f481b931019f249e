Interface
=========

The texel prefetch cache (``texel_cache``) takes sample requests from the
texture address unit on its west edge, returns texels to the filter unit on
its east edge, exchanges line requests and fills with L2 on its
north edge, and has a configuration port on its south edge. This chapter
states what is seen at the ports and registers. It is complete enough to build
a testbench and a reference model from, and the reference model in
``model/texel_model.py`` follows it.

Every output is driven by a register. The two ready inputs (``tex_ready`` and
``l2_req_ready``) drive the load enables of their output registers directly.
The valid inputs (``req_valid``, ``l2_fill_valid``) drive the clock-gate
enables of the registers that capture their data, and every other input is
registered before any logic, so no combinational path runs from an input to an
output.

Parameters
----------

===============  =======  ==============================================
Parameter        Default  Meaning
===============  =======  ==============================================
``PIN_ENTRIES``  48       Entries of the pin and miss table (48 to 96, a
                          multiple of 4)
``ID_WIDTH``     6        ``$clog2(PIN_ENTRIES)``, width of the L2 ids
===============  =======  ==============================================

Ports
-----

============================  ===  ===========  =====  =====  ==========================================
Port                          Dir  Clock        Edge   Layer  Function
============================  ===  ===========  =====  =====  ==========================================
``req_valid``                 in   ``clk``      West   M4     Sample request valid
``req_ready``                 out  ``clk``      West   M4     Request accepted at this edge if valid
``req_data[127:0]``           in   ``clk``      West   M4     Sample request, see `Sample request`_
``tex_valid``                 out  ``clk``      East   M4     Texel beat valid
``tex_ready``                 in   ``clk``      East   M4     Filter unit takes the beat at this edge
``tex_data[511:0]``           out  ``clk``      East   M4     16 texels, see `Texel beats`_
``tex_weight[63:0]``          out  ``clk``      East   M4     Bilinear fractions, two per lane
``tex_lanes[3:0]``            out  ``clk``      East   M4     Lanes that carry a probe
``tex_last``                  out  ``clk``      East   M4     Last beat of the sample
``l2_req_valid``              out  ``clk``      North  M5     Line request valid
``l2_req_ready``              in   ``clk``      North  M5     L2 takes the request at this edge
``l2_req_line[28:0]``         out  ``clk``      North  M5     Line address (64-byte lines)
``l2_req_id[ID_WIDTH-1:0]``   out  ``clk``      North  M5     Request id (pin entry index)
``l2_fill_valid``             in   ``clk``      North  M5     Fill valid
``l2_fill_ready``             out  ``clk``      North  M5     Fill accepted at this edge if valid
``l2_fill_id[ID_WIDTH-1:0]``  in   ``clk``      North  M5     Id of the request that this fill answers
``l2_fill_data[511:0]``       in   ``clk``      North  M5     Line data, texel k at bits 32k+31 to 32k
``reg_req``                   in   ``reg_clk``  South  M5     Register access request (four-phase)
``reg_ack``                   out  ``reg_clk``  South  M5     Register access acknowledge
``reg_write``                 in   ``reg_clk``  South  M5     1 for a write, 0 for a read
``reg_addr[15:0]``            in   ``reg_clk``  South  M5     Byte address of a 32-bit register
``reg_wdata[31:0]``           in   ``reg_clk``  South  M5     Write data
``reg_rdata[31:0]``           out  ``reg_clk``  South  M5     Read data, valid while ``reg_ack`` is high
``clk``                       in                South  M5     Core clock, 1.0 GHz
``reg_clk``                   in                South  M5     Register-port clock, up to 200 MHz,
                                                                asynchronous
``rst_n``                     in   async        South  M5     Core reset, active low
``reg_rst_n``                 in   async        South  M5     Register-port reset, active low
``test_mode``                 in   static       South  M5     0 in functional mode
``scan_en``                   in   ``clk``      South  M5     Scan shift enable
``scan_in[15:0]``             in   ``clk``      South  M5     Scan chain inputs
``scan_out[15:0]``            out  ``clk``      South  M5     Scan chain outputs
============================  ===  ===========  =====  =====  ==========================================

Edge is the side of the outline on which the port's pin is placed, and Layer
the metal of the pin. The LEF abstract must agree with both.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both signals are high. A valid output, once raised, stays high with its
data unchanged until the transfer, except when a core reset removes it (see
`Resets`_). ``l2_req_valid`` is never removed by a core reset. A valid input
may fall, and its data change, before its transfer.

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift mode
both are 1, every flop of the register-port domain is clocked by ``clk``, and
``scan_in`` and ``scan_out`` carry 16 chains.

Sample request
--------------

``req_data`` holds one sample. Coordinates are in texels, in two's complement
fixed point with 8 fraction bits.

=======  ================  ========================================================
Bits     Field             Meaning
=======  ================  ========================================================
24:0     ``base_block``    Texture base, in 1 KB blocks (line address bits 28 to 4)
32:25    ``pitch_blocks``  Blocks per block row, 0 to 255
44:33    ``width_m1``      Texture width minus one, in texels
56:45    ``height_m1``     Texture height minus one, in texels
57       ``wrap``          0 clamps coordinates to the texture, 1 wraps them
78:58    ``center_u``      Footprint center, x, signed, 12.8
99:79    ``center_v``      Footprint center, y, signed, 12.8
111:100  ``step_u``        Major-axis step, x, signed, 3.8
123:112  ``step_v``        Major-axis step, y, signed, 3.8
127:124  ``count_m1``      Probe count minus one (1 to 16 probes)
=======  ================  ========================================================

A sample of ``n = count_m1 + 1`` probes places probe ``i`` (0 to n-1)
symmetrically about the center. Its position in units of 1/512 texel is

.. math::

   P_u(i) = 2\,\mathit{center\_u} + (2i - (n-1))\,\mathit{step\_u}

and likewise for v. The probe's upper-left texel is ``x0 = floor(P_u / 512)``
(an arithmetic shift by 9) and its fraction is ``fx = P_u[8:1]``, and likewise
``y0`` and ``fy``. The probe reads the four texels at ``(x0, y0)``,
``(x0+1, y0)``, ``(x0, y0+1)`` and ``(x0+1, y0+1)``, each coordinate mapped into
the texture on its own:

- clamp (``wrap`` = 0): ``x`` becomes ``min(max(x, 0), width_m1)``;
- wrap (``wrap`` = 1): ``x`` becomes ``x & width_m1`` on the two's complement
  value. Wrap is meant for widths and heights that are powers of two.

Texture layout
--------------

Texels are 32 bits. A texture is stored in blocks of 16 x 16 texels (1 KB).
Blocks are stored row by row, and the block of texel ``(x, y)`` has the block
address ``base_block + (y >> 4) * pitch_blocks + (x >> 4)``, modulo 2\
:sup:`25`. Inside a block, tiles of 4 x 4 texels (one 64-byte line each) are
stored in Morton order, and inside a tile the texels are in Morton order too.
With ``x[3:0]`` and ``y[3:0]`` the texel's position in its block:

- line address = ``block * 16 + {y[3], x[3], y[2], x[2]}``;
- texel index in the line ``k = {y[1], x[1], y[0], x[0]}``, at line bits
  ``32k+31`` to ``32k``.

So the four texels of an aligned 2 x 2 quad are consecutive, and a line holds
its four quads in the order upper left, upper right, lower left, lower right.

Texel beats
-----------

A sample returns ``ceil(n / 4)`` beats in request order, with no beat of
another sample between them. Beat ``j`` carries probes ``4j`` to ``4j + 3`` in
lanes 0 to 3.

==========================================  ==============================================
Field                                       Content
==========================================  ==============================================
``tex_lanes[l]``                            1 if probe ``4j + l`` exists
``tex_data[128l + 32t + 31 : 128l + 32t]``  texel ``t`` of lane ``l``: t = 0 ``(x0, y0)``,
                                            1 ``(x0+1, y0)``, 2 ``(x0, y0+1)``,
                                            3 ``(x0+1, y0+1)``, after clamp or wrap
``tex_weight[16l + 7 : 16l]``               ``fx`` of lane ``l``
``tex_weight[16l + 15 : 16l + 8]``          ``fy`` of lane ``l``
``tex_last``                                1 on the sample's last beat
==========================================  ==============================================

The data and weight bits of a lane whose ``tex_lanes`` bit is 0 are 0.

Latency and throughput
----------------------

An all-hit sample whose request is accepted at rising edge ``E`` has its first
beat on ``tex_*`` (``tex_valid`` high) after edge ``E + L`` with ``L`` at most
16, when no earlier sample is in flight, ``tex_ready`` is high and its first
group of four probes meets the condition below. The testbench reports ``L``
as the figure ``hit_latency_cycles``.

The block returns 16 texels per cycle, so a 16-probe sample takes four cycles,
while every group of four probes touches at most four lines, in four
different tag banks, and its quads, after clamp or wrap, fit a window of
4 x 2 or 2 x 4 aligned quads. Every group of a walk within 14 degrees of an axis
with steps of at most one texel meets this condition. Other groups take one
lookup cycle for each line of their fullest tag bank, and a second read cycle
where two of their words share a data bank. A new request can be accepted
every cycle, because two requests are buffered behind ``req_ready``. A beat
carries the probes of one sample only, so back-to-back samples of ``n`` probes
return ``4n`` texels in ``ceil(n / 4)`` cycles, which is 16 texels per cycle
for 4, 8, 12 and 16 probes and 4 texels per cycle (one sample per cycle) for
one probe. The testbench reports the sustained rate of back-to-back all-hit
16-probe samples within this condition as ``texels_per_cycle`` and that of
four-probe samples as ``short_texels_per_cycle``.

L2 port
-------

A miss sends the line address and the id of the pin entry that waits for it.
The request stays on the port, unchanged, until ``l2_req_ready`` takes it. An
id is never sent again before its fill has been accepted. L2 may answer
requests in any order and after any delay, with one fill of the whole line
for each request, carrying the request's id. ``l2_fill_ready`` is low while
the fill buffer is full and while the core is in reset or sweeping its tags.
It is a register, so it is low for at least the cycle after each accepted
fill and high again by the third edge after it, outside a core reset and its
sweep. Fills are accepted at most every other cycle.
A fill whose id has no pending entry (possible only after a core reset) is
accepted and dropped.

L2 must see no request of this block in flight when ``rst_n`` and
``reg_rst_n`` are asserted together, because that is the only event that frees
the ids of requests still outstanding. Resets less than 3 ns apart count as
asserted together, since each reset path is bounded only to one ``clk`` period
and a synchronizer can take a cycle more to resolve.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access in the core domain and raises ``reg_ack``,
   with ``reg_rdata`` valid for a read.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``.

A new access starts only after ``reg_ack`` is low. The
inputs must stay stable from the rise of ``reg_req`` to the rise of
``reg_ack``. ``reg_rdata`` is 0 outside a read's acknowledge.

Registers are 32 bits at word-aligned byte addresses (``reg_addr[1:0]`` is
ignored). A read of an unused address returns 0. A write to a read-only or
unused address is acknowledged and has no effect.

=======  ===========  ====  ==========  ============================================
Address  Name         Type  Reset       Content
=======  ===========  ====  ==========  ============================================
0x0000   ``ID``       RO    0x54584301  Block identifier
0x0004   ``CONFIG``   RW    0x00000008  [6:0] ``prefetch_reserve``: free pin entries
                                        kept for demand misses
0x0008   ``STATUS``   RO    0           [6:0] pin entries in use (pending,
                                        issued, or resident and pinned), [14:8]
                                        outstanding requests, [16] tag sweep
                                        running (reads 0), [17] a sample has
                                        been accepted and its last beat not yet
                                        taken, other bits read 0
0x000C   ``SAMPLES``  WC    0           Samples accepted, wraps
0x0010   ``LOOKUPS``  WC    0           Line lookups, one per distinct line of
                                        a group even when its pass is issued
                                        again, wraps
0x0014   ``MISSES``   WC    0           Line misses (lines requested from L2),
                                        counted when the miss is allocated,
                                        wraps
0x0018   ``STALLS``   WC    0           Cycles in which the walk waits, each
                                        once: a group waits for a further
                                        lookup pass or for room in the ring of
                                        four passes, a pass waits to issue
                                        (probe queue full, tag write), or a
                                        pass that could not allocate waits to
                                        be decided again, wraps
=======  ===========  ====  ==========  ============================================

The registers live in the core domain, so a core reset returns them to their
reset values and a register-port reset leaves them as they are. A write to
``CONFIG`` takes effect from the cycle after it reaches the core domain.
Lowering ``prefetch_reserve`` below the number of free entries has no effect
on requests already sent.

Type RO is read-only, RW is read and written, and WC is read-only but
cleared by a write of any value. ``reg_addr[15:2]`` is decoded in full. The
bits of ``CONFIG`` above bit 6 are ignored on a write and read as 0. An
access waits while the tag sweep runs, so ``STATUS[16]`` reads 0.
Bits 14 to 0 of ``STATUS`` show the state after the ``clk`` edge four cycles
before the edge of the access, and bit 17 is high from the third edge after a
sample is accepted to the first edge after its last beat is taken.

The counters count modulo 2\ :sup:`32`, with no overflow flag. A write to a
counter clears it and leaves the other three counting. ``reg_rdata`` is 0 in
a write's acknowledge, as for every write. A write to ``ID``, ``STATUS`` or
an unused address still has no effect. In release 1.0 the counters are
read-only and a write to them has no effect, and the ``ID`` is the same in
both releases.

Every access takes place at the ``clk`` edge at which the core domain
performs it, between the rise of ``reg_req`` and the rise of ``reg_ack``. A
read returns the exact count of the events counted before that edge, never
a partly carried value, and a clear drops every event that the counter would
have added at that edge (up to four lookups) and counts every later one. A
sample accepted at a ``clk`` edge is counted in ``SAMPLES`` two edges later.
Lookups, misses and stalls are counted inside the block, so a testbench
bounds their counts by the cycles of an access. ``SAMPLES`` and ``STALLS``
add at most one a cycle, and ``LOOKUPS`` and ``MISSES`` at most four. An access waits at most 12
``clk`` cycles for the counters' internal carries. Outside a reset and the tag
sweep, and with that wait included, ``reg_ack`` rises at most 7 ``reg_clk``
cycles after the first rising edge at which ``reg_req`` is high, and at most 9
in the first access after a register-port reset. With ``req_valid`` low
and no sample in flight (``STATUS[17]`` low), no counter changes, so a read
after a clear then returns 0. A read followed by a clear loses the events
counted between the two, and an interval is measured without loss by two
reads and a subtraction modulo 2\ :sup:`32`.

A clear follows the reset rules of the port. During a core reset or the tag
sweep after it, the write waits for ``reg_ack`` like any access and is
performed once the sweep has ended, before or after the first samples
accepted after the reset are counted. A register-port reset during the
write abandons it. The counter may or may not have been cleared, and an
abandoned access is performed, if at all, before the register-port reset
ends. A clear as the first access after either reset is served in full.

A register access never changes the timing of the sample, texel and L2
ports.

Resets
------

Both resets are asserted and released asynchronously at the ports, and each is
taken through a two-flop synchronizer on its own clock, so that every output
changes only at a clock edge. ``clk`` and ``reg_clk`` must run while a reset is
asserted. Each reset must stay low for at least three rising edges of its own
clock, and both resets asserted together must be low at the same time for at
least three rising edges of ``clk``.

Core reset (``rst_n``). ``req_ready`` and ``l2_fill_ready`` fall at the
third rising edge of ``clk`` after ``rst_n`` falls, or at the fourth when the
synchronizer misses the first. From the next edge the core domain is held in
reset. ``tex_valid`` falls then, and the sample whose beats were being
sent is cut without its ``tex_last``, so the filter unit must discard a partial
sample when it sees the core reset. Samples accepted before the reset are
dropped, including one accepted at the edge where ``req_ready`` falls. A
request already on ``l2_req_*`` stays there until L2 takes it, and a fill
already accepted still clears its request's outstanding state. The pin
table keeps the outstanding state of every request through a core reset, and
an entry whose request is outstanding is not reused until its fill has been
accepted and dropped. After ``rst_n`` rises, the core reset ends at the
second or third ``clk`` edge and the tag valid bits are cleared by a sweep of
32 cycles. ``req_ready`` and ``l2_fill_ready`` rise at most 40 edges after
``rst_n`` rises. A register access that the core domain performed before the
edge at which ``req_ready`` falls is acknowledged with its result, also while
the core is in reset or sweeping. Any other access is performed after the
sweep has ended. The configuration registers return to their reset values.

Register-port reset (``reg_rst_n``). ``reg_ack`` and ``reg_rdata`` fall to 0
at the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, or at the
fourth, and the register-port domain is held in reset from then on. After
``reg_rst_n`` rises, the register-port reset ends at the second or third
rising edge of ``reg_clk``. The requester lowers ``reg_req`` during the reset
and starts the next access after it has ended. An access in progress is
abandoned. A write may or may not have taken effect
and must be repeated. The reset itself changes nothing in the core domain,
and the configuration registers keep their values.

Both resets together. While both are asserted, the outstanding state of every
request, the captured fill and the request on ``l2_req_*`` are cleared as
well. Both resets are asserted at power-up.

After a reset ends, an access in the first cycle in which the port's ready (or,
for the register port, the absence of ``reg_ack``) allows it is served in full.

Ordering and shared resources
-----------------------------

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
Two probes of one group in one line             One lookup and one pin entry. The line's use
                                                count rises by the number of lanes that use it
Two samples, or groups, in one line             One pin entry. Both groups return that line's
                                                data, and a miss is requested once
A lookup of a line whose fill is pending        Hits the pin entry and waits for the fill
A miss whose set has all four ways pinned       The walk stalls until a way is unpinned
A miss with no free pin entry                   The walk stalls until an entry is freed
A prefetch that would leave fewer free entries  The walk stalls, unless the miss is one that
than ``prefetch_reserve``                       the oldest queued record waits on
A fill and a probe read of the same data bank   The probe read goes first for at most two
                                                cycles, then the fill
Two misses ready for L2 in one cycle            The one the oldest queued record waits on
                                                goes first, then allocation order
A fill returning out of order                   Written when it arrives. Beats stay in order
A register access during a core reset or sweep  ``reg_ack`` waits until the sweep has ended,
                                                unless the access was performed before
                                                ``req_ready`` fell
A ``CONFIG`` write while samples are in flight  Applies to allocations from the next cycle.
                                                Texels are unaffected
A counter write while samples are in flight     Clears that counter. Texels are unaffected
A clear and its counter's event at one edge     The event is dropped. The other counters count
A read and its counter's event at one edge      The event is counted after the read
An access while a counter carries                The access waits for the carry
==============================================  ==============================================
