# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes one
sample request at a time from the texture address unit, walks the footprint's
major axis at four bilinear probes per cycle, looks the touched 64-byte lines
up in a 32 KB cache, pins every line that a queued probe still needs, fetches
missing lines from L2, and returns 16 texels per cycle to the filter unit in
request order. It is built flat in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with 20 SRAM macros.

![routed layout with the placement density, run 13](runs/routed.png)

The design is not signed off. Run 13 took a clean checkout through
synthesis, scan, the clock tree, global and detailed routing to a GDS with no
routing violation, and the full sign-off run on that routed database gives
SIGNOFF FAIL: 23 checks pass, and rtl, ir, drc, slack and electrical fail,
each listed in `signoff/pending`. The ECO round that follows routing stopped
in detailed routing (DRT-1231), so the figures below are those of the
database before it. The clock tree now meets its targets on the extracted
layout: 280 ps of insertion and 43 ps of skew at SS.

The RTL is frozen at commit fa34977, since no report of runs 4 to 13 called
for a change to it. Its netlist, with scan flops, gives a core
of 271.24 x 170.64 um and a die of 275.56 x 174.96 um at 52% starting
utilization and an aspect ratio of 1.6, as the Floorplan section of the
specification derives. A later change of the RTL needs a reason from a
report, a review or a failing test.

## Targets

Figures of run 13 come from its sign-off run on the routed database before
the ECO round (configuration of commit f7fba27, flow of f26df35) and from
the project's own scripts on the same database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | -32.4 ps on 15 endpoints (TNS -144.7 ps) | run 13, f7fba27 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | functional -11.4 ps at FF (81 endpoints); scan shift -98.8 ps at SS (76 endpoints at the register port) | run 13, f7fba27 |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | sdc, clocks, constrained and exceptions pass | run 13, f7fba27 |
| Clock insertion delay | <= 350 ps | 280.0 ps at SS, 190.4 ps at FF (own script) | run 13, 123c6f6 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | 42.9 ps at SS, 29.2 ps at FF (own script) | run 13, 123c6f6 |
| Hold buffers | < 10% of cell area | 3.10% | run 13, 123c6f6 |
| SLVT cells | <= 25% | 12.70% | run 13, 123c6f6 |
| Static IR drop | <= 3% per rail | 5.49% on VDD, 4.79% on VSS, at the tag macros | run 13, f7fba27 |
| Routing, antennas, LVS | clean | routing passes with no violation; LVS passes (metal traced to the cell pins, no device extraction in the kit); the kit has no antenna rules | run 13, f7fba27 |
| DRC | no class beyond a stock block's | 11 markers of M6.W.3 | run 13, f7fba27 |
| Slew, capacitance, port buffers | Liberty and SDC limits | 655 pins over the slew limit at SS; 9 `scan_in` ports without a buffer | run 13, f7fba27 |
| Equivalence and RTL match | proved | equiv passes; rtl fails on 1,408 registers without a proved match | run 13, f7fba27 |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | run 13, f7fba27 |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | run 13, f7fba27 |
| Coverage | 90% of lines and branches | 100% and 99.7% | run 13, f7fba27 |
| Mutants | 85% and 70% | 100% and 100% | run 13, f7fba27 |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.4%, 1.590 (core 271.2 x 170.6 um); 56.2% after routing | runs 4 and 13 |
| Size | about 50,000 cells | 78,828 cells after synthesis, 14,422 flops | run 13, f7fba27 |
| Scan | 16 chains within 10 flops | 16 chains of 900 or 901 flops; the shift simulation passes on the routed netlist | run 13, 123c6f6 |
| Combinational input-to-output paths | none | none in the routed netlist | run 13, 123c6f6 |
| Four-state simulation | no unknown control output after reset | none at 155 edges after reset | run 13, 123c6f6 |

Runs are listed in `runs/runs.rst`, the last sign-off figures in
`runs/signoff.csv`, the table of macro clock arrivals in
`runs/macro_clock_arrivals.rst`, and the open sign-off items in
`signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size), now frozen, the testbench with its coverage and
mutant bars, the constraints of both modes, the flow from synthesis to a
routed GDS with no routing violation (run 13), the clock tree within its
insertion and skew limits on the extracted layout, and the project's own
checks (clock insertion and skew with the table of macro clock arrivals,
hold-buffer area, SLVT share, utilization, feedthrough, four-state
simulation, scan shift through every chain), each seen to fail on its bad
input. CI holds the placed design to the floorplan and scan targets and runs
`signoff --early` on it.

Open, each with its figure in `signoff/pending`:

- the ECO round on the routed database, which stopped with DRT-1231 in
  run 13; its retry restarted routing and was stopped for time in the second
  iteration, so no ECO database exists yet;
- setup (-32.4 ps) and hold (-11.4 ps functional, -98.8 ps in shift) on the
  database before the ECO round, which repairs both;
- static IR drop of 5.49% at the tag macros. The sign-off run adds the
  stated macro powers to the fakeram Liberty's own, 2.83 mW for a 32x46 macro
  and 5.51 mW for a 128x64 macro against the 0.5 and 1.5 mW that the
  requirements give for IR analysis, and the grid there is thin;
- 11 DRC markers of M6.W.3, likely from the double-width clock rule on M6;
- slew on 655 pins before the ECO round, and 9 `scan_in` ports without a
  port buffer, since the chains are stitched after the flow buffers the ports;
- the rtl check, whose proof leaves 1,408 registers unmatched although equiv
  and the gate-level bench pass;
- the hand-off views, which `make handoff` builds from the ECO database;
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
number. A stage runs again when the content of its inputs changes. The
database before the ECO round is judged with
`signoff run signoff/texel_cache.toml -D variant=base` and
`make -f mk/own_checks.mk own-checks`, whose default is that database.

## Test

    bash .ci/run
