# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes one
sample request at a time from the texture address unit, walks the footprint's
major axis at four bilinear probes per cycle, looks the touched 64-byte lines
up in a 32 KB cache, pins every line that a queued probe still needs, fetches
missing lines from L2, and returns 16 texels per cycle to the filter unit in
request order. It is built flat in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with 20 SRAM macros.

![placement density, run 4](runs/placed.png)

The design is not signed off. No full sign-off run has been made yet. The first
pass through detailed routing (run 7) came down from 44,212 violations to 75
in eight iterations and three hours, and then stalled on the double-width
clock wires of M4 and M5, layers that take rectangles only. It was stopped
without a routed database. The clock tree has since been rebuilt (runs 8
to 10), the trunk rule moved to M6 and M7, and global routing leaves more of
M2 and M3 free, which took the first three iterations of detailed routing
from 152 to 65 minutes (run 11, not finished). The next full run starts from
`make signoff` on a clean checkout.

The RTL is frozen at commit fa34977, since no report of runs 4 to 10 called
for a change to it. Its netlist, with scan flops, gives a core
of 271.24 x 170.64 um and a die of 275.56 x 174.96 um at 52% starting
utilization and an aspect ratio of 1.6, as the Floorplan section of the
specification derives. A later change of the RTL needs a reason from a
report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +0.2 ps after the tree (placement parasitics); -132 ps with global-route parasitics | run 10, 792df71 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +3.4 ps after the tree (placement parasitics); open until extraction | run 10, 792df71 |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | run 4, fa34977 |
| Clock insertion delay | <= 350 ps | open: 363 ps estimated after the tree, 386 ps with global-route parasitics | run 10, 792df71 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | 27.5 ps estimated after the tree, 60 ps with global-route parasitics | run 10, 792df71 |
| Hold buffers | < 10% of cell area | 3.76% after the tree | run 10, 792df71 |
| SLVT cells | <= 25% | 9.93% after the tree | run 10, 792df71 |
| Static IR drop | <= 3% per rail | open: needs a routed layout | |
| Routing, DRC, LVS, antennas | clean | open: run 7 stalled at 75 routing violations; run 11 left 5,370 after three iterations in 65 minutes and was not finished | runs 7 and 11, 1e4868d and f171a6b |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | bench, 68f76be |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | bench, 68f76be |
| Coverage | 90% of lines and branches | 100% and 99.7% | bench, 68f76be |
| Mutants | 85% and 70% | 30 of 30 and 20 of 20 (29 of 30 with `--seed 2`) | bench, 68f76be |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.4%, 1.590 (core 271.2 x 170.6 um) | run 4, fa34977 |
| Size | about 50,000 cells | 78,848 cells, 14,422 flops after synthesis | run 4, fa34977 |
| Scan | 16 chains within 10 flops | 16 chains of 900 or 901 flops; the shift simulation passes on the placed netlist | run 4, 21538d2 |
| Combinational input-to-output paths | none | none in the synthesized netlist | run 4, fa34977 |

Runs are listed in `runs/runs.rst`, and the open sign-off items in
`signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size), now frozen, the testbench with its coverage and
mutant bars, the constraints of both modes, the flow through detailed
placement, where setup is met at the slow corner with estimated parasitics
(run 4), and the project's own checks (clock insertion and skew with the
table of macro clock arrivals, hold-buffer area, SLVT share, utilization,
feedthrough, four-state simulation, scan shift through every chain), each
seen to fail on its bad input. CI holds the placed design to the floorplan
and scan targets and runs `signoff --early` on it.

Open:

- a routed layout, the GDS, the ECO stage and the hand-off views, and with
  them every target that needs them: setup and hold after extraction, clock
  insertion and skew, IR drop, and the layout and deck checks;
- the clock insertion delay, 13 ps over its limit in the estimate of run 10;
- setup with global-route parasitics (-132 ps in run 10), which the extracted
  layout has to confirm or clear;
- the cell count, about 79,000 against the estimate of 50,000, with the pin
  table at its smallest accepted size of 48 entries;
- back-to-back samples of four probes or fewer, which run at 8 texels per
  cycle, because a request is accepted at most every other cycle;
- one mutant of the second draw (the lane-2 queue write enable stuck at 1),
  which writes only free rows and changes no output, and the fill-buffer
  branch of `rtl/data_array.sv` that no run reaches.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the model of the two-port macro |
| `tb/` | Self-checking top-level testbench with an out-of-order L2 model |
| `model/` | Python reference model and its tests; Murphi models of the pin-table protocol |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, power grid, scan, clock tree, routing and ECO scripts |
| `mk/` | Make rules of the back end, the own checks and the protocol models |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, verification, protocol models |
| `runs/` | Run table and records, layout pictures, sign-off figures |
| `tests/` | Inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |

## Tools

The project needs the tools installed on the build machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Rumur (installed by `make model`'s
instructions through apt), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: bench, coverage and mutants, model tests, four-state simulation, own-check self-tests, and the flow through global placement with `signoff --early` and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement under `build/flow` |
| `make cts route final eco` | Clock tree, routing, GDS and the ECO stage |
| `make signoff` | Everything above, the full sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC under `build/handoff` |
| `make model` | The protocol models (outside CI) |

Every stage runs on `NUM_CORES=8` threads, and its results depend on that
number. A stage runs again when the content of its inputs changes.

## Test

    bash .ci/run
