Specification
=============

The texel prefetch cache (``texel_cache``) sits between the texture address
unit and the filter unit of one shader cluster. It accepts one sample request
at a time, walks the footprint's major axis at four bilinear probes per cycle,
looks the touched 64-byte lines up in a 32 KB cache, pins every line that a
queued probe still needs, fetches missing lines from L2, and returns 16 texels
per cycle in request order. The die carries 96 copies, one per shader cluster,
so area is weighed heavily and the block is implemented flat.

The block is built in ASAP7 on one core clock of 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), with a register port on a 200 MHz clock of its own. It
contains about 50,000 standard cells and 20 SRAM macros. What is seen
at the ports and registers is specified in the Interface chapter. This
chapter specifies how the block is built.

Data flows from west to east. Requests enter on the west edge, misses leave
and fills return on the north edge, texels leave on the east edge, and the
clocks and the register port enter on the south edge.

Units
-----

==================  ==========================================================  ==========================
Unit                Function                                                    Storage
==================  ==========================================================  ==========================
``probe_walk``      Request buffer, probe positions, clamp or wrap, tile and    registers
                    quad coordinates, line addresses, merge of a group's lines
``tag_lookup``      4-way tags, 128 sets in four set-interleaved banks, up to   8 x ``fakeram_32x46``
                    four lookups a cycle, forwarding of tag writes, victim
                    choice, valid sweep after reset
``pin_table``       Pin and miss table of ``PIN_ENTRIES`` entries: use counts,  registers
                    allocation, L2 requests, fill matching, residency
``probe_queue``     Four lanes of 128 probe records of 64 bits, in order        4 x ``fakeregfile_128x64``
``data_array``      Eight banks of 128-bit quad words, fill buffer, bank plan,  8 x ``fakeram_256x128``
                    read-data registers beside each macro
``texel_crossbar``  Two registered stages that select 16 texels from 32         registers
``texel_output``    Output register and two-entry skid queue behind             registers
                    ``tex_ready``
``register_port``   Four-phase port on ``reg_clk``, handshake crossing,         registers
                    configuration and status registers
==================  ==========================================================  ==========================

Every SRAM, clock gate, synchronizer and the test clock multiplexer is placed
behind a wrapper module (``sram_256x128``, ``sram_32x46``, ``regfile_128x64``,
``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux``). The two-port
macro is simulated with a behavioural model written for the project, because
the model shipped with the kit has other ports than its LEF and Liberty views.

Addressing and banking
----------------------

Texels are 32 bits and a 4 x 4 tile is one 64-byte line. The texture layout
and the 29-bit line address are given in the Interface chapter. The cache
derives three indices from a line address ``A``:

- set index ``S[3:0] = A[3:0]``, the Morton bits of the tile in its block
- set index ``S[6:4] = A[6:4] ^ A[9:7] ^ A[12:10]``
- tag ``T = A[28:7]`` (22 bits). ``A[6:4]`` is recovered as
  ``S[6:4] ^ T[2:0] ^ T[5:3]``, so the tag and set identify the line.

The tag bank is ``S[1:0]``, the tile's x and y parity. The four tiles of any
2 x 2 group of neighbouring tiles therefore fall in four different banks.
Each bank holds 32 sets of four ways. A tag macro row holds two ways (valid
bit and tag, 23 bits each), so a bank uses two ``fakeram_32x46`` macros, one
for ways 0 and 1 and one for ways 2 and 3.

The folded set bits avoid the case in which textures on large power-of-two
bases, or tiles four block rows apart, share a set. Without them, a texture
256 texels wide puts tiles (2, 0) and (2, 4) in one set, and three textures on
64 KB bases sampled at the same coordinates pin all four ways of it.

A data word is one aligned 2 x 2 quad of texels (128 bits). With quad
coordinates ``QX = x >> 1`` and ``QY = y >> 1``, the data bank is

.. math::

   \mathit{bank} = ((QX + 2\lfloor QY/2 \rfloor) \ \mathrm{mod}\  4) + 4\,(QY \ \mathrm{mod}\  2)

For the quad ``q = {qy, qx}`` of a line in tag bank ``{ty, tx}`` this is
``{qy, tx ^ ty, qx}``, so the four quads of a line land in four different
banks, and lines of tag banks 0 and 3 use banks 0, 1, 4 and 5 while lines of
tag banks 1 and 2 use banks 2, 3, 6 and 7. The word address in a data bank is
``{S[6:2], S[0], way}`` (8 bits). Each bank holds 256 words, and a fill
writes four banks in one cycle.

The quads of any window of 4 x 2 or 2 x 4 aligned quads fall in eight
different banks, so a group whose quads fit such a window is read in one
cycle. Every group of four probes of a walk within 14 degrees of an axis with
steps of at most one texel fits such a window. The four probes span at most
three texels along the axis and 0.75 texel across it, so with their 2 x 2
footprints they cover at most 5 x 3 texels, which is at most three quads by
two. No function onto eight banks serves every direction, because the quad
pairs that some unit-step walk needs together include every pair of a 3 x 3
quad block. Other groups take a second read cycle when they need two words of
one bank. The reference model checks the window property exhaustively, and the
claim about walks on a grid of 1/16 texel in slope, step and start position.

Pipeline
--------

=====  ===================================================================
Edge   Registers loaded at edge E + n, with the request accepted at edge E
=====  ===================================================================
0      Request buffer (two entries)
1      Count times step and the lane offsets
2      Probe positions
3      Clamped or wrapped coordinates and fractions
4      Tile equality between lanes, block row times pitch
5      Pass selection, at most one line per tag bank
6      Line addresses, written into a ring of four passes
7      Tag macro read
8      Way compare and pin-table compare
9      Decision (hit with bypass, victim, allocation, use counts) and the
       probe record, loaded directly into the queue head when the queue is
       empty
10     Bank plan
11     Data macro read
12     Read-data registers, use counts lowered
13     Crossbar gather stage
14     Crossbar select stage
15     Output register, with the first beat on ``tex_*``
=====  ===================================================================

The all-hit latency is therefore 15 cycles against the bound of 16. The
request buffer holds two requests, and ``req_ready`` is high after an edge
that leaves at most one of them, so a request can be accepted every cycle
while the setup stage takes one a cycle. A request accepted into an empty
buffer reaches the setup stage at the next edge, as a single request register
would. A group that needs more than four lines, or two lines in one tag bank,
is split, and the walk stalls a cycle for each pass after the first. The read
pipeline from the queue read to the output stalls in place. A data macro is
read only when its read-data register will be free, because the macro does
not hold its output without a read, and the two-entry skid queue in
``texel_output`` covers the one-cycle delay of the registered stall.

Pin and miss table
------------------

An entry holds a line address, the line's slot (set and way), a state
(pending, issued or resident), an outstanding bit and a 10-bit use count. The
entry index is the L2 request id.

- A lookup that pins a line raises its count by the number of lanes of the
  group that use the line.
- The counts of a group's lines are lowered when the group's last data macro
  read has landed in the read-data registers, not when its probe record is
  read, so a line stays pinned until its data has been read even when the
  output stalls.
- A resident entry whose count reaches zero is freed. Its line stays in the
  cache, unpinned.
- A miss allocates a free entry whose outstanding bit is clear, and a victim
  way that no entry holds, chosen by pseudo-LRU among the unpinned ways. It
  writes the new tag with its valid bit set and queues the miss.
- The compare of four lookups against all entries and the pin decision form a
  single-cycle loop, and a lookup in the next cycle sees an entry allocated or
  pinned in this one. The count itself is raised a cycle later from a
  registered flag, and an entry is never freed while such a raise is pending
  or while the current decision pins it.
- A tag hit on a slot that an entry holds for another line counts as a miss.
- The L2 request arbiter sends first the miss that the oldest queued record
  waits on (demand), then the others in allocation order (prefetch).
- Allocation for a group that is not the next to be read keeps at least
  ``prefetch_reserve`` entries free after it, and stops otherwise.
- When all four ways of a set are pinned, or no entry is free, the walk
  stalls. Records ahead of the stall hold every pin, so the stall always clears
  once their fills arrive.

The tag macros have one port and no write mask, so a tag write rewrites the
whole row and takes the bank's port for a cycle, and a following group that
reads that bank waits one cycle. The tag writes of the last two passes are
forwarded into the partner way of each row write. The way compare and the
victim choice use the row as read from the macro. Every way written since
that read is held by a pending entry, so a tag hit on a slot that an entry
holds for another line is counted as a miss, and such a slot is never a
victim. A later write to the row blocks the issue of the pass.

Entries are split by tag bank. Entry ``e`` holds only lines of tag bank
``e mod 4``, so each of the four lookups of a group is compared against a
quarter of the table. ``PIN_ENTRIES`` must therefore be a multiple of 4. A walk
that touches only two tag banks can use only half the entries for its misses.

A pass that cannot allocate (no free entry in its bank, all four ways of its
set pinned, or the prefetch reserve reached) is not committed. It and the
passes behind it are issued again from a four-pass ring, which costs three
cycles and keeps the walk in order. A group that needs two lines of one tag
bank becomes several queue rows, and a row that needs two words of one data
bank is read in two parts that the crossbar merges into one beat.

The protocol models settled these rules, which the RTL follows:

- An entry is allocated only when its outstanding bit is clear and neither the
  request slots toward ``l2_req_*`` nor the acceptance flag name its id. The
  fill buffer only holds ids whose outstanding bit is still set.
- A group that fails its decision is issued again and reads its row again,
  so it sees every tag write to that row.
- A raised and a lowered count on the same entry in one cycle add up, and the
  entry is freed only when the sum is zero and the entry is resident.
- Allocation and victim choice see the table as it stands at the clock edge.
  The free-entry candidates are registered, so an entry or way freed in cycle
  t can be taken from cycle t + 2.
- The walk waits while the probe queue has no room for the group's record.
- The fill buffer clears the outstanding bit in the cycle after the fill is
  accepted, also during a core reset, and drops the fill then if its entry is
  free. The entry becomes resident at the edge at which the fill data is
  written.
- The prefetch reserve is compared against the entries that could be
  allocated under the first rule.

Fills and outstanding requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outstanding bit of an entry is set when its request is accepted by L2 and
cleared when its fill is accepted. A fill names its id, is written to the
data array through the fill buffer, and then makes the entry resident, so a
record's lines are resident exactly when its entries are.

A core reset does not clear the outstanding bits, and an entry whose bit is
set is never allocated, so a fill that returns after a core reset cannot land
in a new line. A fill captured in the cycle before a core reset keeps its
valid bit and id until it has cleared the outstanding bit, and a request
already loaded on ``l2_req_*`` stays there until L2 takes it. The bits are
cleared only while both resets are asserted together, because a register-port
reset alone followed by a core reset within one L2 latency would otherwise
free an entry whose old fill is still on its way.

Data array, crossbar and output
-------------------------------

Fills wait in a one-entry buffer for a cycle in which the read group does not
need their four banks. After two cycles of waiting the fill takes priority and
the read group stalls one cycle, so a fill is written by its third cycle in
the buffer and the wait count never passes two. ``l2_fill_ready`` is low while
the buffer is full or the core is in reset. The eight read-data registers are
placed beside their macros. The crossbar selects, for each of the 16 output
texels, one of the 32 texels of the eight read words, in two registered stages
near the east edge. ``tex_ready`` drives the load enable of the output
register directly.

Clocks, resets and modes
------------------------

===========  ===========  ==============================  ==================
Clock        Port         Period                          Domain
===========  ===========  ==============================  ==================
``clk``      ``clk``      1.0 ns in func, 10 ns in shift  everything but the
                                                          register port
``reg_clk``  ``reg_clk``  5.0 ns in func, replaced by     register port
                          ``clk`` in shift
===========  ===========  ==============================  ==================

The two clocks are asynchronous. The register port crosses into the core
domain by a four-phase handshake through two-flop synchronizers, with address
and data held stable while the request is high. The crossings are bounded by a
maximum delay of one core period.

Both resets are taken through two-flop synchronizers in their own domain, on
assertion as well as on release, so that every port output changes only at a
clock edge. All flops have synchronous resets, because ASAP7 has no scan flop
with an asynchronous reset. The core sequence is:

===============  ============================================================
Edge of ``clk``  Event
===============  ============================================================
E1               The first synchronizer stage samples ``rst_n`` low (one edge
                 later if it misses the first)
E2               The synchronized reset request rises, and ``core_quiesce``
                 with it
E3               ``req_ready`` and ``l2_fill_ready`` fall, the register port
                 stops performing accesses, and ``core_reset`` rises (with
                 ``power_on_reset`` if ``reg_rst_n`` is low too)
E4               The first edge that applies the reset, and ``tex_valid``
                 falls
F3               ``core_reset`` falls, counting F1 as the first edge after
                 ``rst_n`` rises, and the 32-cycle tag sweep starts
F36 to F38       The sweep ends, ``core_quiesce`` falls and the ready outputs
                 rise
===============  ============================================================

There are two modes. ``func`` is the functional mode. ``shift`` is scan shift
at 100 MHz, with ``test_mode`` and ``scan_en`` high. In ``shift`` the
register-port flops take ``clk`` through the test clock multiplexer, so every
flop shifts on one clock. Full scan uses 16 chains balanced within 10 flops.
The synchronizer flops stay out of the chains, and no chain ends on a
synchronizer. Clock gates are ``ICGx1_ASAP7_75t_R`` cells with the test enable
on ``scan_en``.

Macro clock latency
~~~~~~~~~~~~~~~~~~~

The skew target counts the macros' clock pins with an internal clock latency
stated for each macro shape. The kit's Liberty views of all three shapes give
every arc from the clock pin (218 ps clock to output, 50 ps setup and hold)
and contain no clock tree path, so the clock pin is the timing reference of
the macro and its internal distribution is part of the access time.

======================  ================  =========================
Macro                   Internal latency  Clock pins
======================  ================  =========================
``fakeram_256x128``     0 ps              8 (``clk``)
``fakeram_32x46``       0 ps              8 (``clk``)
``fakeregfile_128x64``  0 ps              8 (``rclk`` and ``wclk``)
======================  ================  =========================

The views are typical only. Sign-off times them with a derate of 10%. The
kit's cells slow by about 1.45 from the typical to the slow corner, so the RTL
is designed for about 320 ps of clock to output, and every figure that rests
on a macro's timing is an estimate.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized for a
starting utilization of 52%, counted as OpenROAD counts it (standard cells and
macros over the core area). The macros take 12,905 um2 (eight of 16.72 x 84
um, four of 8.36 x 33.6 um and eight of 6.08 x 11.2 um). The plan's estimate
of 9,300 um2 of standard cells gave a core of about 261 x 163 um. The netlist
of run 4 (Runs, section Run 4) has 11,163 um2 of standard cells once its flops
are scan flops, which gives 24,067 um2 with the macros. At 52% that asks for
46,283 um2 of core, which at an aspect ratio of 1.6 is 272.1 x 170.1 um. With
the height rounded to the 2.16 um grid that the rows and the M4 tracks share,
``flow/floorplan.py`` sizes the core at 271.24 x 170.64 um (aspect 1.59) and
the die at 275.56 x 174.96 um, which the floorplan check reads as 52.4%
utilization with the tap cells. The RTL was frozen at commit fa34977, whose
netlist this is. The rtl check of run 13 then found registers that hold only
constants or copies of other registers, which synthesis removes, and commits
fe5bfeb, e88295d, 24037d0 and 0040256 store none of them. The new netlist has
the same 14,421 flops and 31 um2 more cell area before scan, so the outline
stays as derived here, and the RTL was frozen at 0040256.

Short samples then needed a request every cycle to reach 16 texels per cycle
(finding T1 of the Design review), and the request buffer of commits 586a69f
and f8c601d moved the freeze to f8c601d. Its netlist has 79,183 cells and
14,551 flops after synthesis (130 more flops) and 11,228 um2 of standard cells
once its flops are scan flops. The outline is not derived again, and
``flow/floorplan.py`` keeps the core of 271.24 x 170.64 um, which the new
netlist fills to 52.1% at the start (52.6% with the tap cells, read by the
floorplan check). A later change of the RTL needs a reason from a report, a
review or a failing test.

::

   north   L2 request pins          fill pins
         +------+---------------------------------------------------+
         |      |  fill capture and broadcast strip                 |
         | walk | D0  ch  D1 | D2  ch  D3 | D4  ch  D5 | D6  ch  D7  |
   west  |      |  data row, 84 um, mirrored pairs facing a channel  |  east
   req   |      +---------------------------------------------------+  tex
         | walk | tags |   pin table    | queue |  crossbar, output  |
         +------+------+--------+-------+-------+--------------------+
   south     reg port        clk         scan

The eight data macros form one row under a thin strip along the north edge,
in four mirrored pairs (N and FN) whose pins face a shared channel. The
channel holds the bank address and write logic and the read-data registers.
Fill data is captured in the north strip and broadcast to the four channels.
The tag macros form a 2 x 4 cluster between the walk and the pin table. The
queue macros stand in the south, between the pin table and the crossbar. The
crossbar and the output queue sit at the east end, below the data row, next to
the ``tex_`` pins. Every macro has a 1 um halo and only the N and FN
orientations are used, because the macros' pins are on M4 along one side.

Signal routing uses M2 to M7. M8 and M9 belong to the chip grid. The block
grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. The macros' M4 supply pins are joined by M5 straps.

For IR analysis each 256x128 macro counts 3.0 mW, each 128x64 macro 1.5 mW
and each 32x46 macro 0.5 mW, and the supply is fed where the chip's M8
straps cross the M7 straps. The kit's Liberty views of the fake macros carry
placeholder internal and leakage power (2.83 mW for a 32x46
macro in the workload), and sign-off adds the stated figure to whatever the
view holds. Sign-off therefore reads macro views without that power,
written from the kit's views by ``flow/macro_views.py`` with the timing
unchanged, so that the stated figures stand alone. On the layout of run 13
the peak drop was 5.49% with the kit's power added and 1.63% without it.

Clock tree
----------

The clock enters at the middle of the south edge. A buffer at the pin drives
the trunk wire north to the core centre, where a large buffer drives an
H-tree of two levels: four branch buffers and 16 tap buffers. Each tap drives
a small H to four quadrant buffers, so that a quadrant buffer serves a region
of about 34 x 21 um. The trunk and H-tree buffers (BUFx24 at the centre,
BUFx16f elsewhere) are placed by ``flow/cts.tcl`` at the points of the H.
Their nets carry a non-default rule of three times the minimum width and
spacing on M6 and M7, and the global router's resistance-aware layer
assignment keeps them on those layers. M4 and M5 take rectangles only, so a
wide wire there breaks the rule at every bend. The kit's rules forbid short
M6 and M7 pieces whose width is an even multiple of the minimum, so the width
is an odd multiple, and they ask 72 nm of spacing beside a wire wider than
33 nm, which twice the minimum spacing does not give.

A quadrant buffer drives the clock gates of its region and the leaf buffers
of its ungated registers. Every clock gate of the RTL is copied so that each
copy serves at most 30 registers of one region, and each copy, like each
group of at most 30 ungated registers, drives its registers through one leaf
buffer (BUFx12f) at their middle. A quadrant with more than 16 loads is split
by place, and each part after the first gets a buffer of its own on the same
tap. The tool builds the tree of the register port's domain below the test
clock multiplexer.

Every cell of the tree is SLVT, the clock gates included. With LVT cells the
extracted tree of run 12 reached 381 ps of insertion delay, and SLVT took 54 ps
off the estimate after the tree (run 13) for some 2,500 SLVT cells, well inside
the SLVT budget.

Each macro's clock pin is hung on the leaf net of its own read-data and input
registers, so that macro and neighbouring flops see nearly the same arrival.
Where those registers are gated, the macro gets a separate leaf buffer
beside its clock pins, on the quadrant net that drives their gate, because a
gated net would stop the macro clock.

Once the tree is built, every leaf that arrives ahead of the 95th percentile
of all leaf arrivals is delayed to it by BUFx2 cells ahead of its leaf buffer
(``flow/cts_balance.tcl``), and the multiplexer's functional input is
delayed to match its test input. The budget is about 100 ps for the trunk,
100 ps for the H-tree and 100 ps for the clock gate and leaf, against the
limit of 350 ps of insertion delay. Skew is limited to 80 ps over all flops
and macro clock pins. The run records give the figures of each version of the
tree.

Budgets
-------

=====================  =============================================  ===========
Item                   Target                                         Measured by
=====================  =============================================  ===========
Setup and hold         1.0 ns at SS with 5% OCV, 30 ps setup and      ``signoff``
                       10 ps hold uncertainty, hold also at FF
                       (0.77 V, 0 C)
Port budgets           400 ps west, 450 ps east, 550 ps north,        ``signoff``
                       45% of the ``reg_clk`` period on the register
                       port, from the mean clock arrival
Clock insertion delay  at most 350 ps                                 own script
Clock skew             at most 80 ps                                  own script
Hold buffers           under 10% of standard-cell area                own script
SLVT cells             at most 25% of cells                           own script
Static IR drop         at most 3% per rail                            ``signoff``
Throughput             16 texels per cycle (``texels_per_cycle``)     testbench
All-hit latency        at most 16 cycles (``hit_latency_cycles``)     testbench
=====================  =============================================  ===========

The expected critical paths are the pin-table loop, the four-way tag compare
with forwarding after the macro's clock to output, and the 1,024-bit run from
the bank channels to the crossbar.

Release 1.1
-----------

Release 1.1 clears a counter on a write to its word (see the Register port
section of the interface). In release 1.0 the counters are read-only. The
RTL of release 1.0 is frozen, so the change is an ECO on the signed-off
database of the third ECO round.

In the RTL (the patch in ``eco/``), ``event_counter`` takes a ``clear`` input
that acts like the core reset on the count and the carries, and
``register_port`` drives it for the counter whose word a performed write
addresses (``core_perform``, ``access_write`` and ``access_word`` from 3 to
6). Because an access is performed only while no counter carries, the clear
never meets a carry in flight, and the carry that its own increment would
start is dropped with the increment.

In the layout (``flow/eco_counter_clear.tcl``), the new logic takes its
inputs from the registers' outputs: ``command_valid``, ``request_synced``,
``access_write``, ``quiesce_held``, the core reset request, the twelve
carries and the fourteen bits of ``access_word``. For each counter, a NOR2
gives ``~(core_reset | clear)`` to the AND inputs at which the core reset
forces the count to 0, and an OR2 gives ``core_reset | clear`` where the
reset enters an OR behind the inverter that drives a flop. The second and
third carries are left as they are, since every carry is 0 whenever a write
is performed. On the placed database of the base this moves 132 reset pins
to the new nets and adds 27 cells. No cell of the base moves. The new cells
are legalized on free sites near their pins, the fill cells give way and are
placed again after routing, and only the nets whose pins changed are routed
again, with the nets of the clock trunk rule. One kept net, ``_011604_``, is
routed again from its global route as well: in the first detailed routing
of the change, the router found no access point for the scan input of the
flop that it drives, whose pin shape crosses the line between two routing
cells, and stopped (DRT-1231; see Runs, Run 25). No other wire is destroyed.
The script routes 77 nets (68 changed or kept for access, and the 9 nets of
the trunk rule); the sign-off run counts 71 nets whose routing differs from
the base's, within the ECO's goal of 100.

Release 1.2: leakage recovery
-----------------------------

The die carries 96 copies of the block, so its leakage at the hot corner
counts 96 times. Release 1.2 gives cells off the critical paths a higher
threshold voltage on release 1.1's signed-off database. The kit draws the
SLVT, LVT and RVT flavours of a cell with the same size and pin shapes and
only other threshold layers, so a cell takes another flavour where it
stands: no cell is added, removed or moved, and no wire or via changes.
The logic is release 1.1's.

Measure
~~~~~~~

``scripts/leakage.py`` sums the leakage of the standard cells of a netlist
at one corner from the kit's Liberty: each cell's leakage is the mean of its
state-dependent values, every input state taken as equally likely. It gives
the figures by flavour and by unit (the unit of the nearest register that a
cell feeds) and, given the netlist before, counts the exchanged cells and
fails on any other change. Macros, taps and fill are left out. On release
1.1's netlist at SS (100 C) it reads 0.955 mW:

=====================================  ========  ============
Cells                                  Count     Leakage (mW)
=====================================  ========  ============
clock network, SLVT                    2,665     0.382
registers, LVT                         14,551    0.184
other cells, SLVT                      7,398     0.262
other cells, LVT                       8,490     0.071
other cells, RVT                       56,654    0.057
=====================================  ========  ============

The target is at least a third less at SS, 0.637 mW or less. The sign-off
run's ``leakage_power_mw`` is the leakage of the whole netlist at TT, the
power check's corner.

Candidates
~~~~~~~~~~

``flow/eco_leakage.tcl`` finds its candidates by query on the database:
every cell whose master has the suffix of the SLVT or LVT flavour and a
twin of a higher flavour. It leaves out:

- the clock network, found by walking from each clock port through every
  cell but registers and macros: the tree's buffers and inverters, the
  clock gates, the test clock multiplexer and the BUFx2 delay cells ahead of
  the leaf buffers (2,665 cells). The insertion delay and skew rest on
  their SLVT flavour (see Clock tree);
- macros, tap cells and fill, and any cell marked dont_touch.

Registers are the tree's sinks, not its cells, and are candidates. Their
flavour changes their clock pin's capacitance (0.462 fF for LVT and
0.448 fF for RVT SDFHx1 at SS), which moves a leaf's arrival by a fraction
of a picosecond. Without them the target cannot be met: with every other
candidate RVT, the leakage at SS falls by 33.1% at most (0.316 mW of
0.955 mW, own script). In the kit's Liberty a higher flavour of a cell has
less input capacitance than a lower one, so an exchange does not slow the
cell's drivers.

Order and judgement
~~~~~~~~~~~~~~~~~~~

A session loads the slow, typical and fast corners with the extracted
parasitics of release 1.1 (its SPEF read for each corner) and the
functional constraints, read again once the parasitics are in, as sign-off
reads them. The exchanges are made in rounds:

1. Towards RVT, in six rounds. A round takes every candidate that is not yet
   RVT and whose worst setup slack through any of its pins is at least the
   round's margin above the floor: 150, 60, 25, 10, 4 and 0 ps. Cells far
   from the critical paths go first, so that the slack of a shared path
   goes to the cells that are tried while it lasts.
2. Towards LVT, for the SLVT cells still SLVT, in three rounds at margins
   of 25, 8 and 0 ps.

After each round the timer updates incrementally, and the round's
exchanges on any path that misses a floor are taken back in halves: on each
such path, the half of the round's exchanges with the smaller estimated
saving (the cell's area times the difference of its flavours' leakage per
area, taken from BUFx2 at SS: RVT 1.5, LVT 11, SLVT 71 nW) goes back, at
least one, and the paths are timed again until none misses. An exchange
whose output net has a pin over 288 ps of slew (90% of the kit's 320 ps) is
taken back at once. A path can also miss with no exchange of the round on
it: a higher flavour has less input capacitance, so a cell beside the path
can speed up its driver, and a register on the clock net of one of the
path's registers moves their clock arrival. Such a path has the round's
exchanges among its side loads and on those clock nets taken back, and
failing those, every register of the round, since the port budgets refer to
one register's clock arrival.

The floors are:

- setup at SS: 11 ps, the 10 ps that the release keeps (the chip's clock
  slew and the views' scalar arcs are not measured; see the integration
  notes) and 1 ps between the session's timer and sign-off's. No path of
  release 1.1 is below it (+25.2 ps functional, +931.6 ps in scan shift), so
  the rule that a path below 10 ps is not made slower binds nothing;
- hold at each corner: the lower of its worst slack before the change and
  5 ps, so that the worst hold slack at each corner is not made worse;
- no rise in the count of pins over the Liberty's slew or capacitance
  limits.

A second session loads the scan shift constraints, applies the exchanges,
judges shift by the same floors (taken from release 1.1 in that mode) and
takes back what misses there. A third session judges the functional mode
again with the final exchanges and fails on any miss, then writes the
database. The stock final report extracts it again and writes the GDS; the
sign-off run judges the new extraction.

Expected figures
~~~~~~~~~~~~~~~~

The trial on a copy of release 1.1's database (the leakage stage of the
flow, run 28) exchanged 27,438 of 30,080 candidates and took back none in
scan shift:

======================================  ==================  ==================
Figure                                  Release 1.1         Trial
======================================  ==================  ==================
Cells SLVT / LVT / RVT                  10,063 / 23,041 /   see Runs, Run 28
                                        56,654
Standard-cell leakage at SS (own)       0.955 mW            0.538 mW (-43.7%)
Standard-cell leakage at TT (own)       0.137 mW            0.079 mW (-42.7%)
Sign-off leakage at TT, expected        0.260 mW            0.117 mW
Setup at SS, functional                 +25.2 ps            +11.0 ps
Hold functional SS / TT / FF            +22.7 / +9.2 /      +25.9 / +12.1 /
                                        +2.4 ps             +4.9 ps
Setup at SS, scan shift                 +931.6 ps           +915.0 ps
Hold scan shift SS / TT / FF            +5.0 / +6.4 /       +18.3 / +10.4 /
                                        +5.0 ps             +5.2 ps
======================================  ==================  ==================

Timing of the session (the flow's extraction of release 1.1 and the
constraints read as sign-off reads them). The expected sign-off leakage
scales each instance's leakage in release 1.1's sign-off run by the ratio
of its new flavour's Liberty leakage to its old one's. The sign-off
configuration of the release (``signoff/texel_cache_leakage.toml``) takes
its goals from these figures: no cell added, removed or moved, no net
routed again, at most 27,438 cells resized and at most 0.125 mW of
leakage at TT.

Most of the exchanges go to RVT: the setup margin of most cells exceeds
what an exchange costs, and the worst functional path of release 1.1
(+25.2 ps) left room above the 11 ps floor for the cells near it. The hold
slack rises at every corner, since the data paths are slower and only the
clock network keeps its flavour.

Release 1.3
-----------

Release 1.3 changes the logic in three places, each to meet a rule of the
interface, as an ECO on release 1.2's signed-off database. The RTL and
testbench changes are the patch ``eco/fix.patch``, applied after release
1.1's.

- ``register_port`` keeps ``core_ack`` and ``read_data`` out of the core
  reset. Both are the held side of the handshake, which the ``reg_clk`` side
  samples after its synchronizer while the request is high, so an access
  performed before the reset is acknowledged with its result. ``core_ack``
  still falls when the synchronized request falls, and ``core_start`` waits
  for that, so the access is not performed twice. ``prefetch_reserve`` keeps
  its reset.
- ``tag_lookup`` holds ``retry_wait`` from a failed decision to the next
  decision, and gives ``walk_wait`` when that flag is set or when a pass in
  the ring is not issued (``issue != tail`` with ``issue_valid`` low).
  ``probe_walk`` counts a stall in every cycle in which its pass select holds
  a group or ``walk_wait`` is high.
- ``pin_table`` holds the per-bank counts of free, valid and outstanding
  entries in ``$clog2(PIN_ENTRIES / 4 + 1)`` bits, so that a quarter of 64 to
  96 entries is counted in full, and its miss queue has
  ``1 << $clog2(PIN_ENTRIES + 12)`` slots, so that it holds every entry with
  the room it keeps for three decisions of four misses (64 slots held 52
  queued misses, short of a table of 60 or 64 entries). At 48 entries both
  stay as they were and the netlist does not change. The other widths that
  the table size sets (entry index, ids, ``STATUS`` sums) hold 96 entries.

In the layout (``flow/eco_fix.tcl``), each of the 33 flops of ``core_ack``
and ``read_data`` has one pin at its next-state gate that the core reset
reaches through buffers and inverters. That pin moves to a tie cell at its
level outside a reset (20 pins high, 13 low, one tie cell for every eight
pins). The stall count takes eight new cells, with the ``retry_wait`` flop
(a non-scan DFFHQNx1 on the leaf clock net of ``decide_valid``). It takes
``issue == tail`` from the comparator that release 1.2 already has for
``issue_valid`` (an AND3 of three XNOR2, one for each bit of the ring's
pointers), ``issue_valid`` at the strongest buffer of its tree (a
BUFx16f), ``~decide_fail`` from the next-state gate of ``stage7_valid``, and
``decide_valid`` and the core reset from their registers. No new load sits
on a flop of the ring's pointers or on ``issue_valid``'s gate, an AOI211x1
with 12 fF whose paths to the pointers' next state have about 14 ps of
setup slack at SS. The old next state of ``event_stall`` enters an AO21
with ``~core_reset & walk_wait``. Each new cell is legalized on free sites
near the drivers of its inputs and the loads of its output, the fill cells
give way and are placed again after routing, and only the nets whose pins
changed are routed again, with the nets of the clock trunk rule near them.
No cell of release 1.2 moves or changes its size or flavour.

The four cells after ``issue_valid`` and ``~decide_fail`` are SLVT, because
these signals arrive late in the cycle, and the others RVT. On release
1.2's database the script adds 13 cells and changes the pins of 26 nets,
among them the leaf clock net of the new flop, and routes 5 nets of the
clock trunk rule with them, the supply nets left out (Runs, Run 35). Cut
before routing, with placement parasitics before and after, it took
``event_stall`` from +98.5 to +69.6 ps of setup at SS and left the ring's
pointers and ``stage7_valid`` within 0.1 ps (``issue[0]`` within 4.3 ps,
at +54.2 ps); routed and extracted, the flow reads the worst setup and hold
slack of release 1.2. The sign-off configuration of the release is
``signoff/texel_cache_fix.toml``, whose frozen check keeps the clock tree
but for the new flop.
