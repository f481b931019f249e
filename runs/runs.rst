Runs
====

Each row is one run of the flow at 1.0 GHz, with scan flops, clock gates, 5%
OCV and the specification's uncertainty in. Slack is at the slow corner (SS,
0.63 V, 100 C) with estimated parasitics unless the stage says otherwise, in
ps. Hold is the worst hold slack over both corners. Area is standard cells
and macros (runs 7 to 10: with the tap cells). The record of each run that decided
something follows the table.

=====  ==========  ======================  ======  ==========  =====  ========  =====  =========  ===========================
Run    RTL commit  Stage reached           WNS     TNS         Hold   Overflow  DRC    Area um2   Record
=====  ==========  ======================  ======  ==========  =====  ========  =====  =========  ===========================
1      3fe307c     global placement        -834    -2,507,193  -17    n/a       n/a    25,863     `Run 1 and 2`_
2      9e75232     detailed placement      -174    -91,009     -14    n/a       n/a    25,695     `Run 1 and 2`_
3      see record  detailed placement      -1.6    -3.25       -14    n/a       n/a    25,024     `Run 3`_
4      fa34977     detailed placement      +3.5    0           -15    n/a       n/a    24,874     `Run 4`_
5      9e75232     global route            -991    n/a         -102   0         n/a    n/a        `Run 5`_
6      9e75232     clock tree              -52     -678        -55    n/a       n/a    n/a        `Run 6`_
7      fa34977     detailed route, 75 DRC  -28.5   -393.1      -61.7  0         75     26,993     `Run 7`_
8      fa34977     clock tree              -35.7   -130.7      -33.1  n/a       n/a    26,978     `Run 8 to 10`_
9      fa34977     clock tree              -35.9   -134.3      +0.3   n/a       n/a    26,609     `Run 8 to 10`_
10     fa34977     global route            -132.1  -10,305     n/a    0         n/a    26,289     `Run 8 to 10`_
11     fa34977     detailed route          +0.2    0           +3.4   0         5,370  26,289     `Run 11`_
12     fa34977     GDS, extracted          -83.3   -762.1      -38.4  0         0      26,125     `Run 12`_
13     fa34977     GDS, sign-off run       -32.4   -144.7      -98.8  0         0      26,026     `Run 13`_
14     0040256     ECO, sign-off run       -3.0    -5.5        -53.1  0         21     26,035     `Run 14`_
15     0040256     GDS, extracted          -22.4   -108.9      -10.8  0         0      25,947     `Run 15`_
16     f8c601d     GDS, sign-off run       +19.4   0           -39.0  0         0      26,057     `Run 16`_
=====  ==========  ======================  ======  ==========  =====  ========  =====  =========  ===========================

Run 1 and 2
-----------

The first synthesis of the full RTL (commit 3fe307c) gave 104,492 cells,
14,839 flops and 26,409 um2 with the macros. The pin table then compared four
lookups against all 64 entries, and its decision loop ran through about 45
gates from an entry's state register back to the state registers:

::

   Startpoint: u_pin_table.entry_state[52]$_SDFFE_PP0P_
   Endpoint: u_pin_table.entry_state[8]$_SDFFE_PP0P_
                            -834.3   slack (VIOLATED)

Splitting the entries by tag bank, so that each lookup is compared against a
quarter of the table, took the second synthesis (commit 9e75232) to 84,379
cells (66,018 without buffers and inverters) and 14,467 flops, on a core of
272.2 x 170.6 um at 51% utilization. After placement, resizing and detailed
placement the worst paths started at the ``l2_req_ready`` input, which the
north budget leaves 550 ps late, and ran into the pin-table state:

::

   Startpoint: l2_req_ready (input port clocked by clk)
   Endpoint: u_pin_table.miss_read[4]$_SDFFE_PP0P_
   wns max -174.09
   tns max -91009.45

Cells were 34.7% LVT, 55.9% RVT and 9.4% SLVT. The fix that followed
(commits 5214f36 and cf94930) loads only the L2 request register from
``l2_req_ready`` and updates the entry a cycle later from a registered flag,
chooses the victim way a cycle ahead, keeps registered free-entry candidates
per tag bank, and sets ``PIN_ENTRIES`` to 48, the smallest accepted table,
since the cell count stood far above the estimate of about 50,000.

Run 3
-----

Synthesized from the working tree of 09:14, whose RTL lies between commits
5214f36 and cf94930 (the stages pipelined later in 1af3b13 are not in it), so
the run is repeated on a committed RTL as run 4. Synthesis gave 80,746 cells (8,176 of them buffers), 14,228 scan flops
and 12 synchronizer flops kept out of scan, and 10,510 um2 of standard cells
beside 12,904 um2 of macros. The core is 272.16 x 170.64 um (aspect 1.595) at
52.5% utilization after the floorplan and 54% after placement. The scan
chains came out at 888 to 889 flops each.

Nine endpoints miss by at most 1.6 ps (TNS -3.25 ps), all from
``u_probe_walk.tile_x[*]`` to ``u_probe_walk.group_texture[*]`` and
``group_v[*][*]``, 19 cells and 943 ps, most of the excess in two high-fanout
stages near the end (an AND2x4 driving 10 loads, 96 ps, and a BUFx5 driving
38 loads, 113 ps). Hold with ideal clocks reads -14.4 ps on 724 endpoints,
which the repair after the clock tree is meant to fix. Cells are 33.9% LVT,
55.9% RVT and 10.2% SLVT. The figures were read from the flow's report after
detailed placement; its log was overwritten by the next run and is not kept.

Run 4
-----

The RTL of fa34977, with every timing change of the pin table, the tag
decision and the walk, run from a clean checkout by ``.ci/run`` and then
``make place report``. Synthesis gave 78,848 cells, 14,422 flops and 122
clock gates, 23,604 um2 with the macros. The core is 271.24 x 170.64 um
(aspect 1.590) at 52.4% utilization after the floorplan, and the 16 scan chains
hold 900 to 901 flops each. Setup is met after detailed placement:

::

   tns max 0.00
   wns max 0.00
   worst slack max 3.49
   worst slack min -14.53
   u_data_array.g_bank[2].u_ram.u_macro/addr_in[4] (fakeram_256x128)  920.00  916.51    3.49 (MET)

The worst paths now end at the data macros' address pins, whose 50 ps setup
and 10% derate of the typical-only view leave 920 ps. Cells are 34.4% LVT,
55.6% RVT and 10.0% SLVT. Hold with ideal clocks is left to the repair after
the clock tree. The CI run took 32 minutes on 8 threads, against an aim of 20,
most of it in global placement. The picture in ``runs/placed.png`` is this
run's placement density.

Run 5
-----

A first pass of the back end on the netlist of run 2 (commit 9e75232), placed
again after a change of the floorplan script, to try the clock tree and
routing scripts before the timing fixes of run 4 reached the layout. The
trunk and a 16-tap H-tree were placed by ``flow/cts.tcl``, the leaf trees
built by the tool, and the macro clock pins hung on the leaf nets of their
neighbouring registers. The tree took 11.2 minutes on 6 threads. With the
wire RC of M5, the estimated insertion delay ranged from 162 to 472 ps across
the sinks, so the tree misses both the 350 ps insertion and the 80 ps skew
targets. Hold repair then inserted 12,167 buffers, and the slack with
placement parasitics read -991 ps for setup and -102 ps for hold.

Global routing on M2 to M7 took 15 minutes of pin access and 14 of routing,
with no overflow on any layer and 1,079,248 um of wire (27% of the routing
resources). The antenna check on the global routes had not ended after 30
minutes, because ``scan_en`` reaches 14,872 scan-flop pins with no buffer: the
functional constraints hold it at 0 by case analysis, so no repair step
buffers it. The run was stopped there. The next pass balances the H-tree,
with gate copies of at most 30 flops, and repairs the design and timing
right after the tree. ``scan_en`` still needs a buffer tree of its own.

Run 6
-----

The second pass of the clock tree on the placement of run 5, with the H-tree
balanced over 64 quadrants, clock-gate copies of at most 30 flops, and design,
setup and hold repair right after the tree. It took 42.2 minutes on 6 threads
and added 678 gate copies, 3,987 delay buffers in the tree, 830 buffers from
the design repair and 15,381 hold buffers. With placement parasitics and M5
wire RC for the clock, the estimated insertion delay is 453 ps and the skew
67 ps at SS. Setup reads -52 ps (TNS -678 ps) and hold -55 ps at SS, with
``scan_en`` left free so that shift paths get hold repair.

The skew now meets its 80 ps target, but the insertion delay is 103 ps over
the 350 ps limit. The balancing adds delay to the early branches (the 3,987
delay buffers) to match the latest one, so the latest branch sets the
insertion delay of the whole tree and has to be shortened first. The hold-buffer count is about
a fifth of the cells, so the 10% area limit is very likely missed as well; it
was not measured on this database. The run was made on the old netlist and
was not taken to detailed routing.

Run 7
-----

The first pass through detailed routing, on the placement of run 4 (RTL of
fa34977), with the clock-tree and routing scripts as they stood at commit
1e4868d. The tree and global routing ran on 6 threads and detailed routing
on 8. The tree took 30.0 minutes: 678 clock-gate copies, 2,405 delay buffers
to a balance target of 407.7 ps, 826 buffers from the design repair (54
nets, ``scan_en`` among them), 150 from setup repair and 14,249 hold buffers
(7.48% of the standard-cell area). With placement parasitics, setup read
-28.5 ps (TNS -393.1 ps) and hold -61.7 ps. A trace of the tree at SS gave
the stages of one of the latest leaves:

::

   clock_trunk/A                                           arr=46.2   slew=92.2
   clock_branch_0/A                                        arr=131.6  slew=114.8
   clock_tap_4/A                                           arr=191.4  slew=56.3
   clock_quadrant_17/A                                     arr=233.6  slew=32.1
   u_pin_table.g_entry[23].u_line_gate.u_icg_copy186/CLK   arr=289.5  slew=78.0  fanout=33
   u_pin_table.g_entry[23].line_stored[11]$_DFF_P_/CLK     arr=425.1

Flops arrived between 386 and 429 ps, and the latest pins were macro clock
pins hung on the quadrant nets behind chains of delay cells, with 118 ps of
slew. The parasitics of the global routes gave nearly the same arrivals, so
the estimate is not what makes the tree slow. Runs 8 to 10 act on this trace.

Global routing took 24.7 minutes with no overflow, 1,070,936 um of wire and
963,011 vias. The kit has no antenna diode cell (GRT-0246), so the antenna
repair can only move wires to higher layers. Detailed routing ran through
eight iterations in three hours, at a peak of 37.2 GB:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          44,212      51.2
1          12,636      64.7
2          11,630      36.2
3          833         18.0
4          222         4.1
5          113         1.7
6          91          1.2
7          75          2.2
8          75          2.2
=========  ==========  =======

After iteration 5, 93 of the 113 violations left were rect-only violations on
the double-width wires of ``clk``, ``clock_htree`` and the four branch nets,
45 on M4 and 48 on M5, with 19 spacing violations and one short beside them:

::

   violation type: Rect Only
           srcs: net:clock_branch_2
           bbox = (239.6160, 47.3760) - (239.6400, 47.4030) on Layer M5

M2 to M5 take rectangles only, so the joints of a wire wider than the
minimum break the rule wherever it bends or meets a via. The count then
stalled at 75. The first stubborn-tile iteration then took about two minutes
for each tenth of the die, with 56 iterations still to go, so the run was
stopped there, without a routed database. Since
commit f171a6b the trunk rule holds on M6 and M7 only, global routing
derates M2 by half and M3 by 35% so that fewer wires start on the crowded
layers, and detailed routing runs on 14 threads.

Run 8 to 10
-----------

Three passes of the clock tree and its repair on the placement of run 4,
each changing what the trace of run 7's tree showed, all with placement
parasitics and M5 wire RC for the clock at SS, on 4 threads.

Run 8 takes the ungated registers out of the tree builder's hands. In run 7
they sat behind one buffer for each quadrant, below which the tool built two
or three more levels, so that they arrived last. Now they are split into
groups of at most 30, each behind one BUFx12f leaf buffer, as the gated
registers are. A macro whose registers are gated gets a leaf buffer of its
own beside its clock pins, so it no longer hangs behind a chain of delay cells
with 118 ps of slew. Before the balance, the leaf arrivals ran from 294 to
408 ps. The late end was the pin table, where one quadrant buffer drove 62
clock gates:

::

   clock_quadrant_18/A                                     arr=233.8 slew=32.7 fanout=5
   u_pin_table.g_entry[13].u_line_gate.u_icg_copy161/CLK   arr=322.9 slew=147.8 fanout=62
   clock_leaf_231/A                                        arr=376.9 slew=44.0
   u_pin_table.g_entry[13].line_stored[1]$_DFF_P_/CLK      arr=407.1

The balance target (the 95th percentile of leaf arrivals) fell from 407.7 to
401.9 ps. Hold repair at a margin of 15 ps found 13,972 failing endpoints,
nearly all of them scan inputs fed straight from the previous flop's output,
inserted 14,897 hold buffers (7.83% of the standard-cell area) and stopped at
-33.1 ps.

Run 9 is run 8 with a hold margin of 5 ps. 7,029 endpoints failed, 9,838
buffers (5.31%) repaired all of them, and setup was unchanged. The margin of
``HOLD_SLACK_MARGIN`` is 5 ps from here on, and the ECO stage repairs hold
again on the extracted layout.

Run 10, with the scripts of commit 792df71 before the tree's nets got names
of their own, splits every quadrant with more than 16 loads by place, each part
after the first behind a buffer of its own on the same tap (33 copies),
swaps the clock gates to LVT, and puts a BUFx16f at the clock pin to drive
the trunk wire, which had reached the centre buffer with 92 ps of slew. In a
trace before the balance, the split alone took the 95th percentile from 389
to 369 ps and the latest leaf from 408 to 379 ps; the LVT gates and the pin
buffer took them to 350 and 359 ps. Two further variants in the same trace,
BUFx24 at the branches and taps, and a limit of 12 loads a quadrant, moved
the latest leaf to 366 and 365 ps, and were dropped. After the balance (810 delay buffers
instead of 2,266) and the repair, the flops and macro clock pins arrive
between 335.6 and 363.1 ps, so the skew is 27.5 ps and the insertion delay
13 ps over the limit, both estimated. Setup is met (+0.20 ps) and hold
(+3.35 ps) with 6,809 hold buffers, 3.76% of the standard-cell area. The
tree took 22.5 minutes. Global routing of
run 10 took 28.7 minutes on 4 threads, with no overflow and 1,056,834 um of
wire. With the parasitics of the global routes, the flops and macro clock
pins arrive between 326 and 386 ps at SS (the latest in the walk unit), and
setup reads -132.1 ps (TNS -10,305 ps) and hold -17.4 ps at SS, far worse than
the placement estimate after the tree. The extracted layout will show which
estimate is right. For run 7's tree the two gave nearly the same arrivals.

Run 11
------

The tree and routing scripts of commit f171a6b on the placement of run 4:
the tree of run 10 with the trunk rule on M6 and M7 only, global routing with
M2 derated by half and M3 by 35%, and detailed routing on 14 threads. The
tree came out as in run 10 (balance target 350.9 ps, 810 delay buffers,
setup +0.20 ps and hold +3.35 ps with placement parasitics), and
``signoff --early`` on its database passes lock, placement, sdc, constrained
and exceptions. Global routing took 26.7 minutes with no overflow and
1,055,955 um of wire. The derates moved demand from M2 (254,611 against
348,168 in run 10) and M3 (377,333 against 427,528) to M4 to M7.

Detailed routing started with 29,950 violations after the first iteration,
against 44,212 in run 7, and took 21.8 minutes for it instead of 51.2, with
no rect-only violation left. The next two iterations left 6,602 and
5,370 violations in 27.0 and 15.7 minutes, against 12,636 and 11,630 in 64.7
and 36.2 minutes in run 7. The run was stopped in its fourth iteration,
so it has no routed database either, but the three
iterations took 64.5 minutes where run 7 took 152. The slack and DRC figures in the
table are those after the tree, since the routed layout was not extracted in
this run.

Run 12
------

The first full pass to a GDS, on a new build machine, from a clean checkout
of commit 8402213 (RTL fa34977) with the final-report hook of 7191d6d and the
ECO script of 063969c taken in before those stages ran. A trial on a small
routed block had shown that both stopped: ``report_worst_slack`` takes no
corner here (STA-0562), and the ECO round failed four ways, which 063969c
records. The stages took 3 minutes for synthesis, 6 for placement, 5 for the
tree, 6 for global routing and 34 for detailed routing (14 threads, 38.1 GB
peak), 53 minutes in all to a GDS.

The tree came out as in run 11 (balance target 352.5 ps, 833 delay buffers,
6,715 hold buffers, setup -1.8 ps and hold +2.4 ps with placement
parasitics). Global routing left no overflow with 1,032,285 um of wire.
Detailed routing converged in eight iterations, with no antenna violation:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          29,792      9.1
1          6,966       10.5
2          6,143       6.5
3          252         3.1
4          25          0.7
5          3           0.2
6          3           0.2
7          0           0.8
=========  ==========  =======

The flow's extraction gave these slacks in its final report:

::

   final slow: setup -83.3 ps, hold -38.4 ps, setup tns -762.1 ps, hold tns -80.8 ps
   final fast: setup 192.6 ps, hold -33.8 ps, setup tns 0.0 ps, hold tns -5042.0 ps

Setup is far closer than the -132 ps that global-route parasitics gave in
run 10. The worst path runs from ``u_texel_crossbar.gather_lanes[2]``, whose
QN drives 12 loads at 218 ps of slew, into ``texel_data``, and its launch
clock arrives 66 ps after its capture clock. A trace of the tree on the
extracted layout (SS, late derates) gave 308.5 to 380.9 ps of arrival over
all flops and macro clock pins, so 31 ps over the insertion limit and 72 ps
of skew:

::

   clock_trunk/A                                           arr=45.5   slew=47.7
   clock_branch_0/A                                        arr=110.6  slew=86.2
   clock_tap_4/A                                           arr=184.0  slew=103.6
   clock_quadrant_17/A                                     arr=253.1  slew=77.5
   u_pin_table.g_entry[19].u_line_gate.u_icg/CLK           arr=310.2  slew=61.8
   clock_leaf_113/A                                        arr=342.5  slew=35.1
   u_pin_table.g_entry[19].line_stored[24]$_DFF_P_/CLK     arr=380.9

The branch and tap stages are slower than the placement estimate. The global
routes of the trunk and H-tree nets lay mostly on M4 and M5, where the
rule gives no extra width, and only partly on M6 and M7:

::

   guides clock_trunk_net: M4 19, M5 189, M6 127
   guides clock_branch_0_net: M4 74, M5 115
   guides clock_tap_4_net: M4 95, M5 86, M6 7

Which nets reached M6 and M7 differed from branch to branch, and so did their
delay, which the placement-based balance could not see. Run 13 takes the
tree to SLVT and routes these nets with resistance-aware layer assignment.

The ECO round repaired setup to +3.2 ps by sizing and threshold-voltage swaps
(133 cells) and inserted 1,485 hold buffers, of which the repair left -38.4 ps
(RSZ-0064) and the three delay buffers for each stubborn endpoint left -13.0
ps at FF. It rerouted 4,110 nets to no violation in 24 minutes, and then
stopped at the placement check:

::

   [WARNING DPL-0005] Overlap check failed (2).
    u_texel_crossbar.g_bank\[5\].bank_data\[44\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps u_texel_crossbar.g_bank\[3\].bank_data\[57\]$_DFF_P_ (SDFHx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

Sized-up cells had been held in place with the unchanged ones. Commit
e03de15 lets them move and repairs stubborn hold endpoints in rounds. The
run has no ECO database, and its sign-off run was not made, since run 13
started beside it and the machine holds one detailed route at a time. The
slack, DRC and area figures in the table are those of the flow's final
report on the base database.

Run 13
------

A clean checkout of commit f26df35 (RTL fa34977): the tree of run 12 with
every cell in SLVT, and global routing with resistance-aware layer
assignment. The ECO script and the sign-off configuration were taken to
e03de15, ff53a83 and f7fba27 before each ECO round, as the record below gives;
the stages before the ECO round have the same inputs at all four commits.

The tree was first built on the placement of run 12, where it gave the same
figures as here: a balance target of 300.6 ps instead of 352.5, a latest
leaf of 309.4 ps instead of 363.0 with placement parasitics, 723 delay
buffers, 5,506 hold buffers instead of 6,715, setup +1.2 ps and hold +2.7 ps.
SLVT cells rose from 9.65% to 12.70%. Global routing (7.2 minutes, no
overflow, 1,030,065 um) put the trunk and H-tree nets on M6 and M7:

::

   guides clock_trunk_net: M4 3, M5 3, M6 142, M7 173
   guides clock_branch_0_net: M4 3, M5 3, M6 72, M7 88
   guides clock_tap_4_net: M4 8, M5 10, M6 95, M7 71

Detailed routing took 33 minutes to no violation (30,141, 7,479, 6,322, 326,
48, 4, 4 and 0 after its eight iterations). The flow's extraction gave:

::

   final slow: setup -32.4 ps, hold -3.7 ps, setup tns -144.7 ps, hold tns -3.7 ps
   final fast: setup 185.7 ps, hold -11.4 ps, setup tns 0.0 ps, hold tns -208.7 ps

and a trace of the tree on it 237.1 to 280.0 ps of arrival, so 70 ps under
the insertion limit and 42.9 ps of skew, against 308.5 to 380.9 ps in run 12.
The latest leaf:

::

   clock_trunk/A                                           arr=36.1   slew=29.1
   clock_branch_0/A                                        arr=86.3   slew=69.6
   clock_tap_4/A                                           arr=127.6  slew=40.9
   clock_quadrant_25/A                                     arr=172.7  slew=56.9
   u_pin_table.g_entry[35].u_line_gate.u_icg/CLK           arr=216.3  slew=51.0
   clock_leaf_144/A                                        arr=243.0  slew=34.3
   u_pin_table.g_entry[35].line_stored[6]$_DFF_P_/CLK      arr=275.6

The first ECO round (e03de15) repaired setup to +8.3 ps and hold to +5.0 ps
before rerouting, but the extracted layout then read -75.9 ps. The worst path
ended in a wire buffer that the round's ``repair_design`` had taken from
cells that the flow bars:

::

   1   24.3  565.0  256.0 1167.7 ^ wire22409/Y (HB1xp67_ASAP7_75t_R)
              570.3   32.5 1200.2 ^ u_texel_crossbar.g_lane[3].g_texel[3].texel_data[19]$_DFF_P_/D

The sign-off run on that database was stopped after 20 of its checks, once
the fixes below were known. It had failed structure (27 unread inputs of the
register port, not listed), crossings (the synchronizer entry named a net
that the netlist calls ``u_register_port.u_request_sync.sync_out``),
electrical (78 pins over the slew limit at SS, the worst 0.624 ns at
``place14914/A``, most of them on the round's new buffers), slack and ir:

::

   fail setup/func/SS: -0.075921 ns (at least 0), u_texel_crossbar.gather_lanes[3]$_DFF_P_/QN to u_texel_crossbar.g_lane[3].g_texel[3].texel_data[19]$_DFF_P_/D; 21 of 31425 endpoints miss, by 0.7548 ns in all
   fail hold/func/FF: -0.003054 ns (at least 0), u_data_array.buffer_data[228]$_DFF_P_/QN to u_data_array.g_bank[3].u_ram.u_macro/wd_in[100]; 1 of 31381 endpoints miss, by 0.003054 ns in all
   fail hold/shift/SS: -0.099949 ns (at least 0), scan_in[4] to u_register_port.reg_rdata[9]$_SDFFE_PN0P_/SI; 75 of 31422 endpoints miss, by 2.221 ns in all
   fail drop/VDD: 5.4913 % (at most 3), 38.4 mV at u_tag_lookup.g_bank[1].g_pair[1].u_ram.u_macro (53.476, 46.464)
   error drop/VSS: power.sources: ['M7', 274.86, 23.76] lies on no wire of VSS

Lock, placement, size, design, equiv, grid, bench, coverage, lvs, parasitics,
corners, power, gatesim and macros passed. Commit ff53a83 bars the flow's
dont-use cells in the ECO round, repairs slew and capacitance with a 20%
margin and setup to 20 ps, lists the unread inputs with their reasons, names
the synchronizer's net as the netlist does and generates the feed points
again from the current floorplan, whose last VSS strap lies at x = 264.06 um.
Its shift hold round read ``constraints/shift.sdc`` on top of the functional
constraints, which aborted the session (ORD-2018), so f7fba27 holds
``test_mode`` and ``scan_en`` at 1 instead.

The drop on VDD is local: the average drop over all cells was 3.95 mV
(0.56%), and the worst places are the eight tag macros and the cells between
them, at 3.9 to 5.5%. It needs a denser grid around the tag macros, which
changes the floorplan stage, so it is left to the next run.

With the ECO round stopped, the routed database before it was judged in full
from the same checkout (``signoff run signoff/texel_cache.toml -j 8 -D
variant=base --record``, configuration of f7fba27, about 20 minutes), and the
project's own checks ran on it (``mk/own_checks.mk`` with ``OWN_RESULTS`` on
the base results, clock-tree script of 123c6f6). The verdict:

::

   SIGNOFF FAIL texel_cache (not signed off): 23 passed; failed: rtl, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.032443 ns (at least 0), u_texel_crossbar.gather_lanes[2]$_DFF_P_/QN to u_texel_crossbar.g_lane[2].g_texel[3].texel_data[17]$_DFF_P_/D; 15 of 31425 endpoints miss, by 0.1447 ns in all
   fail hold/func/FF: -0.011367 ns (at least 0), u_data_array.buffer_data[141]$_DFF_P_/QN to u_data_array.g_bank[1].u_ram.u_macro/wd_in[13]; 81 of 31381 endpoints miss, by 0.2131 ns in all
   fail hold/shift/SS: -0.098768 ns (at least 0), scan_in[4] to u_register_port.reg_rdata[9]$_SDFFE_PN0P_/SI; 76 of 31422 endpoints miss, by 2.175 ns in all
   fail slew/func/SS: 655 pins over; worst _085214_/A1 0.6167 ns (at most 0.32), _086864_/A1 0.6165 ns (at most 0.32)
   fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[4], scan_in[5] and 4 more
   fail drop/VSS: 4.786 % (at most 3), 33.5 mV at u_tag_lookup.g_bank[2].g_pair[1].u_ram.u_macro (61.576, 46.464)
   fail drop/VDD: 5.4911 % (at most 3), 38.4 mV at u_tag_lookup.g_bank[1].g_pair[1].u_ram.u_macro (53.476, 46.464)
   fail rule/M6.W.3: 11 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (238.49, 65.62) in texel_cache, (239.02, 65.62) in texel_cache, (171.10, 66.13) in texel_cache and 8 more; stock blocks have none
   fail registers: 1408 of 14730 registers' next states differ from the RTL: u_data_array.pass_address_first[1][0], ...
   fail macros: 27 of 2128 macro inputs differ from the RTL: u_tag_lookup.g_bank[3].g_pair[1].u_ram.u_macro/ce_in, ...

Structure and crossings now pass, and so do lock, placement, size, design,
bench, equiv, grid, parasitics, corners, coverage, lvs, macros, power,
exceptions, clocks, constrained, sdc, gatesim, routing, mutants and goals.
The DRC deck ran on 101 of the die's 504 windows, as the command draws them.
The own checks gave 280.0 ps of insertion and 42.9 ps of skew at SS (190.4
and 29.2 ps at FF), 3.10% hold-buffer area, 12.70% SLVT cells, no
feedthrough, no unknown control output and a clean shift through all 16
chains. ``runs/signoff.csv`` holds the run's figures, and
``runs/macro_clock_arrivals.rst`` the table of macro clock arrivals from the
same database. ``runs/routed.png`` is drawn from it by
``flow/layout_image.tcl``.

The sign-off's power run gives each macro the fakeram Liberty's own power and
adds the stated macro powers to it: 2.83 mW for a 32x46 macro and 5.51 mW
for a 128x64 macro before the addition, against the 0.5 and 1.5 mW that the
requirements give for IR analysis. The worst drop sits on the tag macros,
whose share is thus overstated, and the grid around them is thin as well.
Both are open.

The ECO round of 9086281 then ran again on the same database. Its repairs
gave +24.2 ps of setup and +5.0 ps of hold before rerouting (estimated for the
changed nets), and the shift round inserted 177 hold buffers. Detailed
routing of the 2,862 changed nets stopped again on the same pin:

::

   [ERROR DRT-1231] Pin u_texel_output.g_lane\[2\].output_data\[29\]$_DFF_P_/SI does not have access point
   eco: detailed routing stopped with DRT-1231, 75 nets cleared, attempt 2

The second attempt routed from the start, with 14,434 violations after its
first iteration (about 20 minutes), and was stopped in its second iteration at
7,994 violations, since the session had no time left for it and a sign-off
run. The ECO stage has no database yet.

Run 14
------

A clean checkout of commit 0040256 (documents and the floorplan check of
50a43f3 for the sign-off run), with every fix that the sign-off run of run 13
called for.

The rtl check of run 13 had left 1,408 registers without a proved match.
Yosys turned register arrays into memories, merged their word ports into wide
rows and named the flops by row (``tile_x[1][47]`` for the RTL's
``tile_x[7][11]``), and it removed registers that held only constants or
copies of others (``setup_offset_u[0]``, the lane 0 valid bits, the lane
number in the probe-queue write data, the same flags in every lane of a
record). Every register behind one of them then failed to match as well.
Commit 4e62c90 maps register arrays to flops word by word before
synthesis, so that every flop keeps the array index of the RTL, and fe5bfeb,
e88295d, 24037d0 and 0040256 store none of the constant or copied bits. The
check was repeated on the synthesized netlist alone after each change (the
flow's ``do-1_synth`` database taken as the final one, ``signoff run
signoff/texel_cache.toml --only rtl,equiv -D variant=synth``):

=====================================  =======  =======  =======
Figure                                 run 13   fe5bfeb  24037d0
=====================================  =======  =======  =======
Registers that differ                  1,408    1        0
Macro inputs that differ               27       5        0
RTL registers without a partner        544      9        0
Netlist registers without a partner    354      0        0
Flops in the netlist                   14,421   14,421   14,421
=====================================  =======  =======  =======

The flow took these fixes:

- The trunk and H-tree rule is three times the minimum width on M6 and M7,
  since the kit flags short pieces at even multiples (M6.W.3).
- Each scan input gets a port buffer when the chains are stitched.
- Hold is repaired a second time after the tree with ``test_mode`` and
  ``scan_en`` at 1, which added 201 hold buffers to the 5,697 of the
  functional repair.
- Slew, setup (15 ps margin) and hold (5 ps) are repaired on the global
  routes before detailed routing, by ``flow/post_route.tcl`` in place of the
  stock step, which would time the scan paths into the register clock. It
  inserted 134 buffers for 79 slew violations, repaired 89 setup endpoints
  and inserted 441 hold buffers, and read +14.5 ps of setup and +4.5 ps of
  hold afterwards. A first try of this run stalled for over 290 iterations of
  that hold repair on one scan input 0.02 ps short of its margin, so c8ec29e
  bounds the iterations.
- Sign-off reads macro views without the kit's placeholder power
  (``flow/macro_views.py``), so the IR analysis carries the stated macro
  powers alone. On the layout of run 13 that took the drop from 5.49% to
  1.63% (``--only ir``, ``-D variant=base``).

The back end ran unattended from synthesis to the ECO round (about 2 hours
at 8 threads, detailed routing at 14). Detailed routing converged to no
violation in six iterations (36 minutes, 38 GB), and the flow's extraction of the routed database
read -2.4 ps of setup at SS and -10.2 ps of hold at FF (run 13: -32.4 and
-11.4 ps at sign-off). The ECO round repaired 222 slew violations with 231
buffers, resized 71 cells for setup (+20.6 ps on its estimate) and inserted
600 hold buffers, and its shift round found no hold violation. It routed
1,835 nets again, from 8,575 violations after the first iteration to none
after the seventh, and the whole round took about 40 minutes. The extracted ECO database read
-3.0 ps of setup at SS and -11.0 ps of hold at FF: the round's new nets are
repaired on the placement's wire model, since the extracted parasitics cover
only the nets that existed (EST-0027 in its log), so its margins were not
enough.

Three makes started together after the round (picture, hand-off and
sign-off) tore a shared stamp file, and the flow set off again from
synthesis, which rewrote the base results up to ``3_2_place_iop.odb`` before
it was stopped. The later base results, the ECO results and the synthesized
netlist were left as the run had written them. The picture, the hand-off
views, the sign-off run and the own checks were then made with the commands
of their Makefile rules, one after the other, and 3f24c3c gives each make a
stamp file of its own.

The first sign-off run (configuration of 50a43f3, the pending list of
run 13) read SIGNOFF FAIL, with the rtl, ir and drc checks failing only on
their pending rows of run 13, which matched nothing any more, and with a new
failure of routing:

::

   fail rules/Metal_Spacing/M6: 16 in build/signoff/full/routing/violations.txt: _018330_ and clock_trunk_net at 122.960 87.648 um, ...
   fail rules/Metal_Spacing/M7: 5 in build/signoff/full/routing/violations.txt: clock_branch_2_net and net24001 at 238.912 55.568 um, ...

The markers lie between the trunk and branch nets and nets of the ECO round.
The kit asks 72 nm of spacing beside a wire wider than 33 nm, and the rule
gave 64 nm, which the ECO round's router took as enough. Commit ffe614a
spaces the rule at three times the minimum for the next run, and lists every
item that still fails. The sign-off run was then repeated on the same
database with that list (configuration of ffe614a, about 25 minutes):

::

   SIGNOFF OPEN texel_cache (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.003043 ns (at least 0), u_texel_crossbar.gather_lanes[2]$_DFF_P_/QN to u_texel_crossbar.g_lane[2].g_texel[3].texel_data[24]$_DFF_P_/D; 2 of 31453 endpoints miss, by 0.005452 ns in all
   fail hold/func/FF: -0.010967 ns (at least 0), u_texel_crossbar.g_bank[1].bank_data[69]$_DFF_P_/QN to u_probe_walk.tile_x[6][3]$_DFF_P_/SI; 4 of 31391 endpoints miss, by 0.01753 ns in all
   fail hold/shift/SS: -0.053071 ns (at least 0), u_pin_table.miss_queue[59][2]$_DFFE_PP_/QN to u_register_port.reg_rdata[1]$_SDFFE_PN0P_/SI; 29 of 31450 endpoints miss, by 0.8561 ns in all
   fail slew/func/SS: 20 pins over; worst place14849/A 0.4569 ns (at most 0.32), _092821_/B2 0.456 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[12], scan_out[13], scan_out[14]
   pass drop/VDD: 1.5149 % (at most 3), 10.6 mV at clock_macro_11 (195.318, 33.75)
   pass registers: 14637 of 14715 registers' next states proved equal to the RTL

==============================  ===========================  ===========================
Figure                          Run 13 (before the ECO)      Run 14 (after the ECO)
==============================  ===========================  ===========================
Setup, SS                       -32.4 ps, 15 endpoints       -3.0 ps, 2 endpoints
Hold, functional                -11.4 ps at FF, 81           -11.0 ps at FF, 4
Hold, scan shift                -98.8 ps at SS, 76           -53.1 ps at SS, 29
Slew over 320 ps, SS            655 pins                     20 pins
Scan ports without a buffer     9 inputs                     3 outputs
IR drop, VDD and VSS            5.49%, 4.79%                 1.51%, 1.50%
DRC, judged rules               11 markers of M6.W.3         none
Routing, judged rules           none                         21 spacing markers
rtl check                       1,408 registers, 27 inputs   passes
Power of the workload           132.6 mW                     65.4 mW
Clock insertion, skew (SS)      280.0 ps, 42.9 ps            295.3 ps, 51.1 ps
Hold buffers, SLVT cells        3.10%, 12.70%                3.85%, 11.28%
==============================  ===========================  ===========================

The power and IR figures of run 14 carry the stated macro powers alone, those
of run 13 the kit's placeholder power as well. The DRC deck ran on 101 of the
die's 504 windows, as the command draws them. The own checks on the ECO
database pass: 295.3 ps of insertion and 51.1 ps of skew at SS (193.9 and
28.2 ps at FF), 3.85% hold-buffer area, 11.28% SLVT cells, 56.7%
utilization after routing, no feedthrough, no unknown control output, and a
clean shift through all 16 chains. ``make handoff`` built the GDS, LEF,
Liberty and SPEF for each corner, the netlist and the SDC of both modes.

The shift-mode hold misses are scan hops from core flops into the register
port's flops (``u_pin_table.miss_queue[59][2]`` to
``u_register_port.reg_rdata[1]`` SI). The repair rounds after the tree and
in the ECO held ``test_mode`` and ``scan_en`` at 1 under the functional
constraints and found none of them. A probe of the ECO database in OpenSTA
(SS, its SPEF) read a worst hold of -53.3 ps at ``reg_rdata[18]`` SI under
``constraints/shift.sdc`` alone, and +23.9 ps elsewhere with no path into the
register port's scan inputs under the functional constraints with that case
analysis, so those hops stay under the hold exceptions between ``clk`` and
``reg_clk``. Deleting ``reg_clk`` in that session stopped OpenSTA with a
segmentation fault in ``enqueueRefPinInputDelays``, as reading the shift
constraints on top did in run 13 (ORD-2018). The next step is a hold repair
in a session of its own that loads ``constraints/shift.sdc`` alone. The remaining setup, functional hold and
slew misses are on nets of the ECO round, whose repair ran without their
parasitics.

Run 15
------

A clean checkout of commit 1ee40f9 (the RTL of 0040256) taken through
detailed routing and the flow's extraction, to try the flow's fixes for the
misses of run 14 on a routed database while the request buffer was written.

A probe of its clock tree in OpenSTA (SS, placement parasitics, the shift
constraints alone) read where the scan-shift hold misses come from. The test
input of the clock multiplexer took the core clock from a quadrant buffer,
after which the multiplexer (``AO22x2``, 58 ps) and the register port's own
tree put its flops at up to 472 ps, against 372 ps at the 95th percentile of
the core's leaves:

::

   u_clock_mux.u_mux/A1   330.0 ps   (quadrant net, test input)
   u_clock_mux.u_mux/Y    388.0 ps
   core leaves            p50 366.8 ps, p95 372.3 ps
   register port flops    up to 472.5 ps
   worst slack min        -69.21   reg_addr[6] to u_register_port.command_word[4]

Commit f1bc7a1 feeds the test input from the trunk at the clock pin and
delays it until the register port's flops reach the leaves' target, then
delays the functional input to the same arrival (``flow/cts_balance.tcl``).
It also repairs hold in scan shift in a session that loads
``constraints/shift.sdc`` alone (``flow/shift_hold.tcl``), after the tree and
before each ECO round, and runs the ECO round twice.

The repair on the global routes read +16.3 ps of setup and +4.7 ps of hold.
Detailed routing converged to no violation (33 minutes, 37 GB), and the
flow's extraction read -22.4 ps of setup at SS (``u_tag_lookup.stage7_line``
into the pin table's victim choice, whose launch flop drives 15.6 fF with
198 ps of slew) and -10.8 ps of hold at FF. The step from the global routes
to extraction was 39 ps of setup slack, against 17 ps in run 14, so
886c378 sets the setup margin on the global routes at 40 ps.

The first ECO round then ran on this database. Its shift session read
-36.1 ps at SS and -40.5 ps at FF and inserted 105 hold buffers (+25.1 ps
and +5.3 ps on the routed parasitics). The functional round repaired setup
to +22.1 ps on its estimate and routed 2,213 nets again. Its detailed
routing was stopped in its second iteration (7,921 violations after the
first), so that run 16 could route alone in memory, and no extraction of
this round was made.

Run 16
------

A clean checkout of commit 886c378 (RTL of f8c601d, with the request buffer)
taken from synthesis to a routed GDS, through the first ECO round, and
signed off on the routed database before that round. Later commits change
the hand-off and sign-off rules, the testbench and the documents, and no
input of a flow stage.

Synthesis gave 79,163 cells and 14,551 flops. The first placement of the new
netlist found the floorplan script sizing the core from the netlist again
(271.94 um wide, a die over the specification's 48,250 um2), so 8a56150 keeps
the outline of the freeze, and the run started again from the floorplan at
52.6% utilization with the tap cells.

The balance of the test clock multiplexer worked as planned:

::

   cts: test input of the multiplexer on the trunk, 5 delay buffers, register port 106.8 ps below it, target 299.6 ps
   cts: 3 delay buffers ahead of u_clock_mux.u_mux/B1
   core leaves          p50 372.4 ps, p95 378.8 ps     (probe of 4_1_cts.odb, SS, shift constraints)
   register port flops  337.9 to 379.4 ps

The shift session after the tree then read -38.5 ps at SS and -83.1 ps at
FF on 113 endpoints and inserted 317 hold buffers (+18.2 ps and +4.6 ps on
the placement estimate). The repair on the global routes, at the new setup
margin of 40 ps, repaired 101 slew nets and 254 setup endpoints and inserted
259 hold buffers, and read +39.5 ps of setup and +4.3 ps of hold. Detailed
routing converged to no violation in nine iterations (34 minutes of routing
at 14 threads, 37 minutes for the command, 37 GB).
The flow's extraction read +19.4 ps of setup at SS (a step of 20 ps from the
global routes) and -6.1 ps of hold at FF.

The first ECO round's shift session read -39.0 ps at SS on 53 endpoints and
inserted 77 hold buffers (+5.5 ps at SS, +5.2 ps at FF on the routed
parasitics). The functional round inserted 599 hold buffers and read
+21.5 ps of setup and +5.0 ps of hold at FF on its estimate, and routed
1,738 nets again. Its detailed routing stopped in the third iteration:

::

   [ERROR DRT-1231] Pin u_tag_lookup.g_bank\[3\].previous_data\[36\]$_DFF_P_/SE does not have access point
   eco: detailed routing stopped with DRT-1231, 76 nets cleared, attempt 2
   [INFO DRT-0199]   Number of violations = 437.     (iterations 4 to 20 of the second attempt)

The second attempt started from the wires that the stopped one had left, and
its last 16 iterations changed nothing, with 182 shorts, 123 end-of-line
keep-out and 65 metal spacing markers on M1 to M7. That database was not
extracted or signed off. Commit 9e41eed destroys every signal wire after
DRT-1231, keeping the global routes, before the round routes again, and no
run has used it yet.

The sign-off run on the routed database before the round (``-D
variant=base``, about 25 minutes) first read SIGNOFF FAIL, on the stale rows
of run 14 (setup, functional hold at SS and TT, the trunk spacing markers and
the scan output buffers, all gone) as well as on hold and slew. With the
pending list renewed, it read:

::

   SIGNOFF OPEN texel_cache (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/FF: -0.006071 ns (at least 0), u_data_array.buffer_data[181]$_DFF_P_/QN to u_data_array.g_bank[3].u_ram.u_macro/wd_in[53]; 36 of 31662 endpoints miss, by 0.08907 ns in all
   fail hold/shift/SS: -0.038967 ns (at least 0), u_register_port.read_data[7]$_SDFFE_PP0P_/QN to u_register_port.reg_rdata[6]$_SDFFE_PN0P_/SI; 43 of 31719 endpoints miss, by 0.9036 ns in all
   fail slew/func/SS: 141 pins over; worst _095129_/A1 0.374 ns (at most 0.32), _081731_/B2 0.374 ns (at most 0.32)
   pass drop/VDD: 1.7101 % (at most 3), 12 mV at clock_macro_19 (71.28, 52.11)
   pass rules: 0 violations

==============================  ===========================  ===========================
Figure                          Run 14 (after the ECO)       Run 16 (before the ECO)
==============================  ===========================  ===========================
Setup, SS                       -3.0 ps, 2 endpoints         +19.4 ps
Hold, functional                -11.0 ps at FF, 4            -6.1 ps at FF, 36
Hold, scan shift                -53.1 ps at SS, 29           -39.0 ps at SS, 43
Slew over 320 ps, SS            20 pins                      141 pins
Scan ports without a buffer     3 outputs                    none
Routing, judged rules           21 spacing markers           none
IR drop, VDD and VSS            1.51%, 1.50%                 1.71%, 1.58%
Power of the workload           65.4 mW                      65.9 mW
Clock insertion, skew (SS)      295.3 ps, 51.1 ps            283.5 ps, 38.5 ps
Clock insertion, skew (FF)      193.9 ps, 28.2 ps            197.1 ps, 45.4 ps
Hold buffers, SLVT cells        3.85%, 11.28%                3.51%, 11.26%
==============================  ===========================  ===========================

The shift-mode misses have moved. The hops from core flops into the
register port are gone, and the worst hops now run from the register port's
core-clock flops (``read_data``) into its ``reg_clk`` flops (``reg_rdata``
SI). The test clock meets the 95th percentile of the core's leaves, while
the register port's core-clock flops sit near the early end of the tree
(337.9 ps against 379.4 ps in the probe after the tree). The shift sessions
repair these hops on their estimates, and the ECO round's session did so on
the routed parasitics, so they stay open only because that round's routing
did not finish. The remaining functional hold and slew misses are those that
the ECO round exists to repair.

The own checks on the same database pass: 283.5 ps of insertion and 38.5 ps
of skew at SS (197.1 and 45.4 ps at FF), 3.51% hold-buffer area, 11.26% SLVT
cells, 56.7% utilization after routing, no feedthrough, no unknown control
output, and a clean shift through all 16 chains. The hand-off views were
built from the same database with the commands of the ``handoff`` rule. Their
check passes the LEF against the interface (1,391 signal pins, the outline of
the specification) and every setup and hold arc within 0.01 ps, and fails on
the clock-to-output arcs, which ``write_timing_model`` takes without the wire
from each output driver to its pin:

::

   FAIL abstract: slow corner, 1155 of 1338 clock-to-output arcs of the view are earlier than the routed database by more than 1.0 ps, the worst by 33.87 ps at output of l2_req_line[0] rise to clk
   FAIL abstract: fast corner, 792 of 1338 clock-to-output arcs of the view are earlier than the routed database by more than 1.0 ps, the worst by 21.28 ps at output of l2_req_line[0] rise to clk
   FAIL abstract: typical corner, 923 of 1338 clock-to-output arcs of the view are earlier than the routed database by more than 1.0 ps, the worst by 25.38 ps at output of l2_req_line[0] rise to clk
