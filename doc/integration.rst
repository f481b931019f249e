Integration notes
=================

The texel prefetch cache (``texel_cache``) is delivered to the chip as a flat
hard macro in ASAP7, placed once in each of the 96 shader clusters. The die
of the block is 275.56 x 174.96 um, and its core of 271.24 x 170.64 um lies
2.16 um inside the die edge on each side. The texture address unit abuts the
west edge, the filter unit takes texels on the east edge, the cluster crossbar
to L2 meets the north edge, and the cluster spine brings the clocks, resets,
register port and scan ports to the south edge.

The figures in these notes are those of run 18 (see Runs, Run 18), made on
the RTL of the current freeze, and of run 24, the sign-off of release 1.0.1
on the same database. The hand-off views were built from the database of
the third ECO round, which the sign-off run judged and passed (see Sign-off
status). Release 1.1, an ECO on that database, has views of its own (see
Release 1.1).

Deliverables
------------

``make handoff`` writes the views of the final database, after the third ECO round,
under ``build/handoff``:

==============================  ==================================================
File                            Content
==============================  ==================================================
``texel_cache.gds``             Layout, with the SRAM macros as the kit provides
                                them
``texel_cache.lef``             Abstract with the outline, signal pins, supply
                                pins and obstructions
``texel_cache_slow.lib``        Timing model at SS (0.63 V, 100 C)
``texel_cache_fast.lib``        Timing model at FF (0.77 V, 0 C)
``texel_cache_typical.lib``     Timing model at TT (0.70 V, 25 C)
``texel_cache.v``               Routed netlist without physical-only cells
``texel_cache_physical.v``      Routed netlist with the tap and fill cells and the
                                supply connections
``texel_cache_slow.spef``       Parasitics of the routed layout, SS session
``texel_cache_fast.spef``       Parasitics of the routed layout, FF session
``texel_cache_typical.spef``    Parasitics of the routed layout, TT session
``texel_cache_func.sdc``        Constraints of the functional mode
``texel_cache_shift.sdc``       Constraints of the scan shift mode
``views.sdc``                   Functional constraints without the port driving
                                cells, from which the timing models are made
``macro_clock_arrivals.rst``    Clock arrival at each macro clock pin beside the
                                arrivals at its registers, at SS
==============================  ==================================================

The kit provides the three SRAM shapes (``fakeram_256x128``,
``fakeram_32x46`` and ``fakeregfile_128x64``) as abstracts and typical Liberty
views without layout, so the GDS holds an empty cell for each shape. The
abstract is written by ``flow/handoff.tcl`` with every layer that the block
uses obstructed over the whole outline, which covers the macros' metal as
their abstracts give it.

Each timing model is written by ``flow/handoff.tcl`` in a session that loads
one corner only, with that corner's extracted parasitics and the functional
constraints without their driving cells, so that the chip's drivers are
timed against the model. The clock's source latency is set to 0 and the
clock is propagated, so every arc is measured from the ``clk`` or ``reg_clk``
pin and includes the block's clock tree. The models describe the
functional mode (``test_mode`` and ``scan_en`` at 0).

The kit's extraction rules hold one RC model, so the three SPEF files carry the
same parasitics. ``texel_cache.v`` leaves out the tap and fill cells and has
no supply connections, and ``texel_cache_physical.v`` has both.

The constraints of both modes are written out by ``flow/handoff_sdc.tcl`` on
the final database. The project's constraint files place the port budgets at
the mean clock arrival with a procedure of the sign-off tool
(``at_mean_arrival``), and the written files give each budget as a delay
against the register clock pin that stands at that arrival, so they read in
any timer.

The SRAM macros have typical timing views only, and their power for IR
analysis is a stated figure. The timing models, the abstract, the clock
arrivals and every slack, drop and power figure below rest on the macros'
abstracts, typical views or stated powers, and are estimates.

Timing views
------------

Each Liberty view is a timing model of the routed block that
``write_timing_model`` writes at its corner, with the parasitics extracted in
the same session and the functional constraints without their driving cells.
It gives the setup and hold time of each input against the clock pin and the
clock-to-output delay of each output as a function of its load, with the
clock's source latency at zero. Each output pin carries the capacitance of
its wire inside the block, which a timer adds to the load of the chip's net
before it reads the tables. The tool's clock-to-output tables leave out the
delay of that wire and keep the slope of the driver cell alone, so
``flow/handoff.tcl`` times the block at external loads of 0, 2, 5, 10, 20,
40 and 80 fF on each output and rebuilds each clock-to-output table from
the block's latest arrival and slew at the pin, at those loads plus the
pin's capacitance. The views are exact at those loads and interpolate
between them. The view holds the block's nominal timing. It leaves
out the OCV derates and the clock uncertainty of the block's constraints, and
the chip's derates and uncertainty apply to it instead. The SRAM macros have
typical views only, so each arc through a macro is an estimate at all
corners, and the comment of each view says so. A view has a single
clock-to-output arc for each output, from the late arrival, so a hold check
at the chip on the block's outputs needs a margin for the earlier early
arrival, which the check below reports at each corner.

Limits at the pins
~~~~~~~~~~~~~~~~~~

Every signal pin of a view carries ``max_transition``, and every output also
carries ``max_capacitance``. ``max_transition`` is 320 ps on every pin, the
smallest ``max_transition`` or ``default_max_transition`` in the kit's
standard-cell libraries of the view's corner. At an output it bounds
the block's own slew at the pin. At an input, the clocks included, it
bounds the slew that the chip may bring to the pin, because the first cell
behind every input is a standard cell (a port buffer, or a buffer or
multiplexer of a clock tree), and the input pins of the kit's cells have
that limit. The setup, hold and
clock insertion arcs of a view are scalars, timed with an ideal edge at the
pin, so they set no smaller bound. Note that they also leave out the delay
that a slow edge adds in the block's first cell.

A timer compares ``max_capacitance`` with the pin's own ``capacitance`` plus
all that the chip connects to the net: a ``set_load`` on the net or on the
port, and the input pins of the receivers. This is the same total at which
it reads the clock-to-output tables. On a reduced view in OpenSTA, an
output with 6 fF of pin capacitance and a ``max_capacitance`` of 20 fF,
loaded with 14 fF by ``set_load`` on the net and one ``BUFx2_ASAP7_75t_R``
input, reads 20.51 fF in ``report_check_types -max_capacitance``. Each
output's ``max_capacitance`` is therefore its pin capacitance plus the
largest external load that it allows. That load is 30 fF, up to which the
views follow the block within 1 ps (see Runs, Run 21), or less where the
block's slew at the pin reaches 320 ps first. ``flow/handoff.tcl`` finds
that load by linear interpolation between the loads of its sweep and times
the block there. Where the slew is still over the limit, it moves the load
down by the sweep's slope to 1 ps below the limit, but not below the
sweep's last load within it, and times the block again. An output still
over the limit then allows that load of the sweep.

The chip may put at most the loads and slews below on the pins of each
edge. A load is the smallest that an output of the edge allows at that
corner, and each output's own figure is in its view. A larger load needs a
buffer outside the block, placed at the pin. The figures are those that the
check of the views printed by edge on release 1.0.1's views (run 24). Only
the north edge's ``l2_req_line`` outputs, whose drivers reach 320 ps of
slew first, allow less than 30 fF; ``l2_req_line[0]`` sets the figure at
every corner.

=====  ===============  ===============  ===============  ==========
Edge   Load at SS (fF)  Load at FF (fF)  Load at TT (fF)  Input slew
=====  ===============  ===============  ===============  ==========
West   30.00            30.00            30.00            320 ps
East   30.00            30.00            30.00            320 ps
North  21.21            28.77            25.90            320 ps
South  30.00            30.00            30.00            320 ps
=====  ===============  ===============  ===============  ==========

Check of the views
~~~~~~~~~~~~~~~~~~

``make signoff`` checks the hand-off views with ``scripts/check_abstract.py``
once they are built. At each corner the block is timed on the routed database
with that corner's SPEF and the constraints of the views, without derates and
uncertainty, and each arc of the view must agree with it within 1 ps. The
clock-to-output delays are judged at the constraints' load of 5 fF, again at
1 and 15 fF, and at the largest external load that each output's
``max_capacitance`` allows. At each of these loads that an output allows,
the block's slew at the pin must be within its ``max_transition`` to 0.5 ps.
The hand-off run timed the block at exactly the load of ``max_capacitance``,
so the margin covers only the digits of the view and of the tables. Every
output must carry both limits, with the cells' limit as ``max_transition``
and at most 30 fF of external load, and every signal input a
``max_transition`` of at most the cells' limit. The LEF pins must match the
port table of the interface in name, direction, edge and layer. The abstract
must have obstructions on M1 to M7 and nothing on the layers above M7 but
supply pins, and its outline must be the die of the specification.

Outline and pins
----------------

Every signal pin is 24 nm wide and 192 nm deep at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. Pins sit on the
routing tracks (48 nm pitch, 12 nm offset) with at least one free track
between neighbours. ``flow/floorplan.py`` spreads each group evenly over its
span, in the order of the table and by rising bit index, from south to north
on the west and east edges and from west to east on the north and south
edges. The spans follow the floorplan. The ``req_*`` pins take the whole core
height. The ``tex_*`` pins lie below the data row, near the crossbar. The L2
request pins lie above the walk unit in the west 12% of the core, and the
fill pins above the data row.

Positions are pin centres in um from the lower left corner of the die, as y
on the west and east edges and as x on the north and south edges. They
follow from the rules of ``flow/floorplan.py`` and the outline, and are those
of run 18. The abstract gives the exact shapes.

========================  ======  =====  =================
Pins                      Edge    Layer  Position (um)
========================  ======  =====  =================
``req_valid``             west    M4     2.796
``req_ready``             west    M4     4.140
``req_data[127:0]``       west    M4     5.436 to 172.140
``tex_ready``             east    M4     2.220
``tex_valid``             east    M4     2.364
``tex_last``              east    M4     2.508
``tex_lanes[3:0]``        east    M4     2.604 to 3.036
``tex_weight[63:0]``      east    M4     3.180 to 11.676
``tex_data[511:0]``       east    M4     11.820 to 80.988
``l2_req_valid``          north   M5     2.604
``l2_req_ready``          north   M5     3.468
``l2_req_id[5:0]``        north   M5     4.332 to 8.748
``l2_req_line[28:0]``     north   M5     9.612 to 34.236
``l2_fill_valid``         north   M5     35.820
``l2_fill_ready``         north   M5     36.300
``l2_fill_id[5:0]``       north   M5     36.732 to 39.036
``l2_fill_data[511:0]``   north   M5     39.468 to 273.180
``reg_req``               south   M5     16.284
``reg_ack``               south   M5     17.436
``reg_write``             south   M5     18.588
``reg_addr[15:0]``        south   M5     19.740 to 36.876
``reg_wdata[31:0]``       south   M5     38.028 to 73.500
``reg_rdata[31:0]``       south   M5     74.652 to 110.124
``reg_clk``               south   M5     120.156
``reg_rst_n``             south   M5     128.316
``clk``                   south   M5     137.772
``rst_n``                 south   M5     145.932
``test_mode``             south   M5     151.356
``scan_en``               south   M5     156.780
``scan_in[15:0]``         south   M5     171.756 to 213.708
``scan_out[15:0]``        south   M5     216.492 to 258.444
========================  ======  =====  =================

The widths of ``l2_req_id`` and ``l2_fill_id`` are those of the default of 48
pin-table entries.

Clocks
------

``clk`` enters at the middle of the south edge from the cluster spine. A
buffer at the pin drives the trunk north to the core centre, where an H-tree
spreads it over the block (see the Clock tree section of the specification).
The chip balances the block's ``clk`` and ``reg_clk`` pins against their
neighbours with the insertion delays below. They are measured by the
project's clock-tree script (``scripts/clock_tree_report.tcl``) on the
extracted layout with the late derate, for ``clk`` over every flop and the
24 macro clock pins, and for ``reg_clk`` over the register port's flops that
it clocks in the functional mode.

===========  ======  =============  ======================  =========  =======
Clock        Corner  Earliest (ps)  Insertion delay (ps)    Skew (ps)  Run
===========  ======  =============  ======================  =========  =======
``clk``      SS      245.9          283.0                   37.1       run 18
``clk``      TT      189.7          224.2                   34.5       run 24
``clk``      FF      151.5          196.2                   44.8       run 18
``reg_clk``  SS      259.5          265.6                   6.2        run 24
``reg_clk``  FF      151.5          154.7                   3.2        run 24
===========  ======  =============  ======================  =========  =======

Run 24 is the sign-off run of release 1.0.1 on release 1.0's database, so
the rows of run 18 stand unchanged beside it (run 24 gave them again).

The insertion delay is the latest arrival, and the earliest is the insertion
delay less the skew. The macro clock pins arrive between 254.2 and 279.3 ps
at SS, beside registers that arrive between 247.8 and 283.0 ps (run 18,
``macro_clock_arrivals.rst`` of the hand-off). The port budgets are counted
from the mean arrival at the block's registers, which lies between the
earliest and the latest arrival.

``reg_clk`` runs at up to 200 MHz, asynchronous to ``clk``. Its tree is built
below the test clock multiplexer.

Port timing
-----------

Every port is timed from the mean clock arrival at the block's registers.
Each budget is the part of the clock period that lies outside the block, for
the chip's wire and the neighbour's logic. The minimum delay outside the block
is 0 ps on all ports, for hold.

========================================  ============  ====================
Ports                                     Clock         Outside the block
========================================  ============  ====================
``req_valid``, ``req_data``,              ``clk``       400 ps
``req_ready``
``tex_ready``, ``tex_*`` outputs          ``clk``       450 ps
``l2_*``                                  ``clk``       550 ps
``reg_req``, ``reg_write``,               ``reg_clk``   2,250 ps (45% of
``reg_addr``, ``reg_wdata``,                            5.0 ns)
``reg_ack``, ``reg_rdata``
``scan_in``, ``scan_out`` in the          ``clk``       500 ps
functional mode
Every port in scan shift                  ``clk``       4,000 ps (40% of
                                          (10 ns)       10 ns)
========================================  ============  ====================

The block's constraints drive each input from a ``BUFx4_ASAP7_75t_R`` and load
each output with 5 fF. ``rst_n`` and ``reg_rst_n`` have no clock, and the
block bounds their paths to its synchronizers to one core period without a
hold check.

The ports meet registers as follows:

==================================================  =================================================
Ports                                               Inside the block
==================================================  =================================================
Every output                                        Driven by a register (``scan_out`` by the last
                                                    flop of its chain, through a buffer)
``tex_ready``, ``l2_req_ready``                     Drive the load enables of their output registers
                                                    directly
``req_valid``, ``l2_fill_valid``                    Drive the clock-gate enables of the registers that
                                                    capture their data
``req_data``, ``l2_fill_id``, ``l2_fill_data``,     Registered before any logic
``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``scan_in``
``rst_n``, ``reg_rst_n``                            Two-flop reset synchronizer of their own domain
``test_mode``, ``scan_en``                          Test clock multiplexer, scan enables and the test
                                                    enables of the clock gates
==================================================  =================================================

There is no combinational path from an input to an output (none in the routed
netlist of run 18, by the project's feedthrough check), so the budgets do not
chain through the block.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. Inside it, M1 and M2 rails
follow the rows, M5 and M6 straps run at a 5.4 um pitch, and the macros' M4
supply pins are joined by the M5 straps. The block's supply pins are its M7
straps, which run north to south over the core, 0.544 um wide, 25 of each net
at a pitch of 10.8 um. The ``VSS`` straps are centred at x = 4.86 + 10.8k um
and the ``VDD`` straps at x = 10.26 + 10.8k um (k = 0 to 24).

The chip's M8 straps of each net must cross them every 43.2 um, the first
21.6 um above the bottom edge of the core, so at y = 23.76, 66.96, 110.16 and
153.36 um, with a via stack from M8 to M7 at each crossing of straps of one
net. These 100 crossings of each net are the feed points of the block's IR
analysis (``flow/supply_sources.py`` writes them into the sign-off
configuration). A chip grid at another pitch or offset is not covered by the
figures below.

The static IR-drop limit of 3% per rail holds for the sum of the block's drop
and the chip grid's drop, since the two add. The block's drop is computed from
the feed points, with the chip grid taken as ideal, for the testbench's
sustained workload (65.9 mW per copy at TT, run 18). The chip grid may drop
the rest between its supply and the feed points above each copy:

====  =====  ========================  ======================
Rail  Limit  Block's own drop, run 18  Left for the chip grid
====  =====  ========================  ======================
VDD   3%     1.71%                     1.29%
VSS   3%     1.58%                     1.42%
====  =====  ========================  ======================

The macros count these powers in the IR analysis. They are the
specification's stated estimates, and sign-off reads macro views without the
kit's placeholder power, so that these figures stand alone.

======================  ======  ===============  =====
Macro                   Copies  Power each (mW)  Total
======================  ======  ===============  =====
``fakeram_256x128``     8       3.0              24.0
``fakeregfile_128x64``  4       1.5              6.0
``fakeram_32x46``       8       0.5              4.0
======================  ======  ===============  =====

Keep-outs and layers
--------------------

The block routes signals on M2 to M7 and uses M1 for its rails. The abstract
obstructs M1 to M7 over the whole outline. The signal pins are reached at the
die edge and the supply pins from M8 above. M8 and M9 carry nothing of the
block and are left free for the chip grid. Inside the block each macro has a
halo of 1 um on each side, which holds no standard cell, and the macros are
placed in the N and FN orientations only.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low and are asserted and released asynchronously, and each is taken through a
two-flop synchronizer on its own clock, so every output changes only at a
clock edge. Both are asserted together at power-up. The sequences are given
in the Resets section of the interface.

=====================  ========================================================
Event                  Effect at the ports
=====================  ========================================================
``rst_n`` falls        ``req_ready`` and ``l2_fill_ready`` fall at the third
                       rising edge of ``clk`` (or the fourth), and ``tex_valid``
                       falls at the next edge. A sample being sent is cut
                       without ``tex_last``. Samples accepted before, including
                       one accepted at the edge where ``req_ready`` falls, are
                       dropped. A request on ``l2_req_*`` stays until L2 takes
                       it.
``rst_n`` rises        The tag valid bits are cleared in 32 cycles.
                       ``req_ready`` and ``l2_fill_ready`` rise at most 40 edges
                       of ``clk`` after ``rst_n``, a register access that was
                       not performed before ``req_ready`` fell is acknowledged
                       only after then, and the configuration registers are
                       back at their reset values.
``reg_rst_n`` falls    ``reg_ack`` and ``reg_rdata`` fall to 0 at the third
                       rising edge of ``reg_clk`` (or the fourth). An access in
                       progress is abandoned, and a write in it must be
                       repeated. The core and its configuration registers are
                       not affected.
Both asserted          The outstanding state of every L2 request, the captured
                       fill and the request on ``l2_req_*`` are cleared as well.
=====================  ========================================================

A core reset alone may be applied in mid-traffic. The filter unit must discard
a partial sample when it sees the core reset. L2 answers every request that it
has taken, also across a core reset, and a fill for a request of the reset
core is accepted and dropped. L2 must have no request of this block in flight
when both resets are asserted together, as the L2 port section of the interface
defines it, because that is the only event that frees the ids of requests still
outstanding.

After a reset ends, the first transfer is accepted in the first cycle in which
the port's ready allows it, and it is served in full. On the register port
this is the first access started while ``reg_ack`` is low.

Scan and test
-------------

The block has full scan in 16 chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``, with every clock gate opened by ``scan_en``. The
synchronizer flops stay out of the chains. The chains are balanced within 10
flops, and in run 18 they hold 908 or 909 flops.

In the functional mode ``test_mode`` and ``scan_en`` are 0. Scan shift runs at
100 MHz on ``clk``, with ``test_mode`` and ``scan_en`` high. The register
port's flops are then clocked by ``clk`` through the test clock multiplexer,
so every flop shifts on ``clk`` and ``reg_clk`` is not used. The shift
simulation holds ``rst_n`` and ``reg_rst_n`` high, but a reset cannot stop a
shift, since a scan flop with its scan enable high ignores its functional
input. The constraints cover the functional and scan shift modes only, and no
capture mode is constrained.

The kit's scan flop (``SDFH``) has only an inverting output, and the chains
are stitched from that output to the next scan input, so every flop inverts.
A chain of odd length returns its pattern inverted at ``scan_out``, and one of
even length returns it unchanged. The port buffers do not invert. The test
patterns take each chain's length and order from the delivered netlist, as
the Scan shift simulation section of the verification chapter does.

Release 1.1
-----------

Release 1.1 adds one function: a write of any value to ``SAMPLES``,
``LOOKUPS``, ``MISSES`` or ``STALLS`` clears that counter and leaves the
other three counting. The Register port section of the interface states
from which access a cleared counter reads 0, that an event of the counter at
the edge of its clear is dropped, and the reset rules around a clear. A
write to ``ID``, ``STATUS`` or an unused address still has no effect. No
port, timing budget or clock changes.

The release is an ECO on release 1.0.1's database: 27 cells are added on
free sites, no cell is moved, removed or resized, and 71 nets are routed
again (see the Release 1.1 section of the specification). ``make
eco-handoff`` writes its views under ``build/handoff_1_1``, with the files
and names of the Deliverables table. Against release 1.0.1's views (run 25):

- the LEF is equal byte for byte, so the outline, pins, layers and
  obstructions are unchanged, and a chip placed with release 1.0.1 takes
  release 1.1 without a change to its floorplan;
- every arc of the Liberty views lies within 0.51 ps of release 1.0.1's (the
  largest is at ``reg_req`` at SS), and every pin's ``max_capacitance`` and
  ``max_transition`` is the same, so the tables under Limits at the pins
  hold for both releases;
- the check of the views passes on the ECO's database at the same loads as
  for release 1.0.1;
- the clock figures of the own script are, for ``clk``, 283.1 ps of
  insertion and 37.1 ps of skew at SS, 224.3 and 34.3 ps at TT and 196.2 and
  44.6 ps at FF, and for ``reg_clk`` 266.1 and 6.3 ps at SS and 154.9 and
  3.3 ps at FF.

The sign-off figures of release 1.1 (run 25), beside release 1.0.1's:

===============  ===================  ===================
Figure           Release 1.0.1        Release 1.1
===============  ===================  ===================
Setup SS/TT/FF   +25.2/+158.7/+202.2  +25.2/+159.6/+201.0
Hold func        +22.7/+9.2/+2.4      +22.7/+9.2/+2.4
Hold shift       +5.2/+6.4/+2.4       +5.0/+6.4/+2.4
Worst slew       277.6/273.8/281.1    277.6/273.8/281.1
===============  ===================  ===================

Times in ps at SS/TT/FF. The scan chains keep their order and length, since
the ECO adds no flop.

Release 1.2
-----------

Release 1.2 lowers the block's leakage and changes nothing else that the
chip sees but the timing and load limits in its Liberty views. No port,
function, clock, constraint or layout shape changes. On release 1.1's
database, 27,438 cells outside the clock network take a higher threshold
flavour of the same cell (21,020 LVT to RVT, 13,604 of them registers;
5,946 SLVT to RVT; 472 SLVT to LVT), drawn with the same size and pins, so
no cell moves and no wire or via changes (see the section Release 1.2:
leakage recovery of the specification). The clock network keeps its SLVT
cells.

``make leakage-handoff`` writes the views under ``build/handoff_1_2``, with
the files and names of the Deliverables table. Against release 1.1's views
(run 29):

- the LEF is equal byte for byte (own check), and the GDS places the other
  flavours' cells where release 1.1's stood, with no wire or via changed
  (the sign-off run's frozen check);
- the Liberty arcs move with the cells' flavours, and the check of the
  views judges them against the block as before;
- the outputs whose drivers became RVT allow less load before their slew
  reaches 320 ps: at SS, 27 outputs allow less than 30 fF (2 in release
  1.1), and the figures by edge fall as below. A chip that puts more than
  these loads on release 1.2's pins needs a buffer at them;
- the clock figures of the own script move by 0.2 ps at most, since the
  registers' clock pins lose a little capacitance: for ``clk``, 282.9 ps of
  insertion and 37.0 ps of skew at SS, 224.1 and 34.2 ps at TT, 196.1 and
  44.5 ps at FF; for ``reg_clk``, 266.0 and 6.2 ps at SS and 154.9 and
  3.2 ps at FF.

=====  ===============  ===============  ===============  ==========
Edge   Load at SS (fF)  Load at FF (fF)  Load at TT (fF)  Input slew
=====  ===============  ===============  ===============  ==========
West   30.00 (30.00)    30.00 (30.00)    30.00 (30.00)    320 ps
East   27.98 (30.00)    30.00 (30.00)    30.00 (30.00)    320 ps
North  18.06 (21.21)    27.76 (28.77)    24.17 (25.90)    320 ps
South  26.30 (30.00)    30.00 (30.00)    30.00 (30.00)    320 ps
=====  ===============  ===============  ===============  ==========

Release 1.1's figures in brackets (the table under Limits at the pins).
The check of the views printed these by edge on release 1.2's views (run
29), where every arc lies within 1 ps of the block's own timing (worst
+0.93 ps).

The sign-off figures of release 1.2 (run 29), beside release 1.1's:

=====================  ===================  ===================
Figure                 Release 1.1          Release 1.2
=====================  ===================  ===================
Setup SS/TT/FF         +25.2/+159.6/+201.0  +10.3/+120.8/+178.8
Hold func              +22.7/+9.2/+2.4      +25.9/+12.0/+4.9
Hold shift             +5.0/+6.4/+2.4       +16.0/+9.3/+4.9
Worst slew             277.6/273.8/281.1    287.9/278.7/283.6
Leakage at TT (mW)     0.260                0.117
Workload power (mW)    65.9                 65.1
=====================  ===================  ===================

Times in ps at SS/TT/FF. The release keeps at least +10 ps of setup slack
at SS, beyond the limit of 0, because the chip's clock slew and the views'
scalar arcs are not measured (see Sign-off status). Hold slack rises at
every corner, since the data paths are slower and the clock network is
unchanged. The standard cells' leakage at SS and 100 C falls from 0.955 to
0.538 mW (own script, every input state equally likely), so the 96 copies
of the die leak about 40 mW less at the hot corner.

Release 1.3
-----------

Release 1.3 changes three behaviours at the register port, each to meet
the interface, as an ECO on release 1.2's database (see the section
Release 1.3 of the specification). No port, pin, clock or constraint
changes, and no cell of release 1.2 moves.

- A register access that the core domain performed before the edge at
  which ``req_ready`` falls for a core reset is acknowledged with its
  result. In release 1.2 a core reset cleared the acknowledge and the read
  data, and a read whose acknowledge passed its synchronizer as the reset
  took effect returned 0.
- ``STALLS`` counts every cycle in which the walk waits, by the rule of its
  row in the interface. Release 1.2 counted only the cycles in which the
  pass select held a group, and none of a wait for a pinned set or a free
  pin entry while fewer than four passes queued behind it, so the counts of
  the two releases differ.
- With ``PIN_ENTRIES`` of 64 to 96, ``STATUS`` and the prefetch reserve
  count each tag bank's entries in full, and with 60 or 64 entries every
  entry can be in use while L2 holds ``l2_req_ready`` low. The block as
  delivered has 48 entries, for which nothing changes.

On release 1.2's database the change adds 13 cells (5 tie cells, the
``retry_wait`` flop and 7 gates), and the sign-off run counts 29 nets
routed again; no cell of
release 1.2 moves or changes, and the clock tree gains only the new flop as
a sink of a leaf net. ``make fix-handoff`` writes the views under
``build/handoff_1_3``, with the files and names of the Deliverables table.
Against release 1.2's views (run 37):

- the LEF is equal byte for byte (own check);
- the largest loads by edge are release 1.2's at every corner (the table
  of the section Release 1.2), since no output driver changes;
- every arc lies within 1 ps of the block's own timing (worst +0.93 ps, a
  clock-to-output arc of ``tex_data[302]``), and the fast view's
  clock-to-output arcs are the fast corner's (273.4 ps for that arc, 462.0
  ps at SS), since each view is written in a session of its own corner;
- the clock figures of the own script move by 0.1 ps at most: for ``clk``,
  282.8 ps of insertion and 37.0 ps of skew at SS, 224.1 and 34.2 ps at TT,
  196.1 and 44.5 ps at FF; for ``reg_clk``, 265.9 and 6.1 ps at SS and
  154.8 and 3.2 ps at FF.

The sign-off figures of release 1.3 (run 37), beside release 1.2's:

=====================  ===================  ===================
Figure                 Release 1.2          Release 1.3
=====================  ===================  ===================
Setup SS/TT/FF         +10.3/+120.8/+178.8  +10.0/+119.6/+180.0
Hold func              +25.9/+12.0/+4.9     +25.9/+12.0/+4.9
Hold shift             +16.0/+9.3/+4.9      +16.0/+9.8/+4.9
Worst slew             287.9/278.7/283.6    287.9/278.7/283.6
Leakage at TT (mW)     0.117                0.117
Workload power (mW)    65.1                 65.1
=====================  ===================  ===================

Times in ps at SS/TT/FF. The worst setup path at SS (+9.98 ps, from
``last_commit`` to ``entry_resident[5]`` in the pin table) has no new cell
and no net that the change routed again; the output net of one of its gates
reads 0.17 fF more than in release 1.2, by coupling to wires routed again
nearby, and the path lost 1.5 ps. The release keeps 0.02 ps less than the
+10 ps that release 1.2 kept beyond the limit.

Sign-off status
---------------

Each release is named by the commit of the repository that holds it.

=======  ============  =============================================  ==============================
Release  Commit        Change                                         Signed off by
=======  ============  =============================================  ==============================
1.0      305a183       First release                                  runs 18 and 19
1.0.1    412d47a       ``max_capacitance`` and ``max_transition`` in  run 24
                       the views, clock figures of ``reg_clk`` and
                       of ``clk`` at TT. Same database as 1.0
1.1      e43bbed       A write clears a statistics counter, as an     runs 25 to 27
                       ECO on the database of 1.0.1
1.2      ba25c45       Leakage recovery: cells take a higher          runs 28 to 31
                       threshold flavour on the database of 1.1
1.3      66749bd       A read across a core reset, ``STALLS`` and     runs 35 to 38
                       the per-bank counts of large tables, as an
                       ECO on the database of 1.2
=======  ============  =============================================  ==============================

Release 1.3 is signed off on its own database and views: its sign-off run,
with its own configuration, read SIGNOFF PASS as the last of one ``make
signoff`` of all four releases (run 36), whose frozen check found no change
to the ports, pins, pin order, outline, clock tree (the new flop aside) or
placement of release 1.2, and whose goals bound the cells added, removed,
moved and resized, the nets routed again and the leakage; equivalence
proved every register and output equal to the synthesized patched RTL, and
every project check passed. ``signoff run
signoff/texel_cache_fix.toml --release`` read SIGNOFF PASS at 66749bd with
nothing open or pending (run 38).

Release 1.2 is signed off on its own database and views: ``make
leakage-signoff`` read SIGNOFF PASS with its own configuration, whose
frozen check found no change to the ports, pins, pin order, outline, clock
tree, placement, logic or any wire or via of release 1.1, and whose goals
bound the cells added, removed, moved and resized, the nets routed again
and the leakage, with every project check passing (run 29). ``signoff
run signoff/texel_cache_leakage.toml --release`` read SIGNOFF PASS at
ba25c45 with nothing open or pending (run 31), and ``make signoff``
then signed off all three releases in one run (run 30).

Release 1.1 is signed off on its own database and views: ``make
eco-signoff`` read SIGNOFF PASS with its own configuration, whose frozen
check found no change to the ports, pins, pin order, outline, clock tree or
placement of release 1.0.1, and whose goals bound the cells added, removed,
resized and moved and the nets routed again, with every project check
passing (run 25). ``make signoff`` then signed off both releases in one run
(run 26), and ``signoff run signoff/texel_cache_eco.toml --release`` read
SIGNOFF PASS at e43bbed with nothing open or pending (run 27).

Release 1.0.1 is signed off on release 1.0's database with its own views:
``make signoff-base`` and ``signoff run --release`` read SIGNOFF PASS with
every project check passing, the check of the views at each output's
``max_capacitance`` among them (run 24).

Release 1.0 is signed off. Its sign-off run (``signoff run --release``, run
18) passed every check with nothing pending, among them setup, hold in both
modes at every corner, slew and capacitance, the port budgets, the clock
tree, routing, IR drop, power, DRC, LVS, equivalence and the RTL match. LVS
traces the metal to the cell pins without device extraction, and the kit
has no antenna rules. ``make signoff`` of a clean checkout in an empty build
folder (run 19) gave the same databases, GDS and hand-off views and read
SIGNOFF PASS with every project check passing.

No timing of the chip was run, and no flat timing of the block's netlist at
the top. The timing models are compared with the block's own timing by the
check under Timing views.

Hold inside the block is judged with 10 ps of clock uncertainty, and its
worst functional slack at FF is +2.4 ps beyond that (run 18; the same in
run 25), and +4.9 ps in release 1.2 (run 29). The block's clock pins are driven ideally in its own timing, with
no input slew set, so how far the chip's slew and on-chip variation at
``clk`` move the block's internal hold slack is not measured.
