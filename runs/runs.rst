Runs
====

Each row is one run of the flow at 1.0 GHz, with scan flops, clock gates, 5%
OCV and the specification's uncertainty in. Slack is at the slow corner (SS,
0.63 V, 100 C) with estimated parasitics unless the stage says otherwise, in
ps. Hold is the worst hold slack at the fast corner. Area is standard cells
and macros as the placer reports it. The record of each run that decided
something follows the table.

=====  ==========  ======================  ======  ==========  =====  ========  ===  =========  ===========================
Run    RTL commit  Stage reached           WNS     TNS         Hold   Overflow  DRC  Area um2   Record
=====  ==========  ======================  ======  ==========  =====  ========  ===  =========  ===========================
1      3fe307c     global placement        -834    -2,507,193  -17    n/a       n/a  25,863     `Run 1 and 2`_
2      9e75232     detailed placement      -174    -91,009     -14    n/a       n/a  25,695     `Run 1 and 2`_
=====  ==========  ======================  ======  ==========  =====  ========  ===  =========  ===========================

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
