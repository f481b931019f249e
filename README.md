# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes a
sample request every cycle from the texture address unit, walks the
footprint's major axis at four bilinear probes per cycle, looks the touched
64-byte lines up in a 32 KB cache, pins every line that a queued probe still
needs, fetches missing lines from L2, and returns 16 texels per cycle to the
filter unit in request order. It is built flat in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C), with 20 SRAM macros.

![routed layout with the placement density, run 16](runs/routed.png)

The design is not signed off. Run 16 took a clean checkout of commit
886c378 (RTL of f8c601d) through synthesis, scan, the clock tree, global and
detailed routing to a GDS with no routing violation. Its ECO round repaired
the remaining hold and slew misses on its estimate, but the round's detailed
routing restarted after an inaccessible pin and stopped at 437 violations,
so the ECO database was not used. The full sign-off run on the routed
database before the ECO round gives SIGNOFF OPEN with 26 checks passing:
setup, routing, DRC, LVS, IR drop, equivalence and the RTL match pass, and
the failing items of hold and slew stand in `signoff/pending` with their
figures. Functional hold
misses by 6.1 ps at FF on 36 endpoints, scan-shift hold by 39.0 ps on 43
hops between the register port's two clock groups, and 141 pins are over the
slew limit at SS.

The RTL is frozen at commit f8c601d. Back-to-back samples of four probes
needed a request every cycle to reach 16 texels per cycle, so a request
buffer of two entries was added after a review of the change, and the
freeze moved from 0040256 (see the Floorplan section of the specification).
The outline stays as fixed at the first freeze: a core of 271.24 x 170.64 um
and a die of 275.56 x 174.96 um, which the new netlist fills to 52.6% with
the tap cells.

## Targets

Figures of run 16 come from its sign-off run on the routed database before
the ECO round (configuration of the commit that records it, flow of
886c378) and from the project's own scripts on the same database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +19.4 ps | run 16, 886c378 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | functional -6.1 ps at FF (36 endpoints), met at SS and TT; scan shift -39.0 ps at SS (43 hops inside the register port) | run 16, 886c378 |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | sdc, clocks, constrained and exceptions pass | run 16, 886c378 |
| Clock insertion delay | <= 350 ps | 283.5 ps at SS, 197.1 ps at FF (own script) | run 16, 886c378 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | 38.5 ps at SS, 45.4 ps at FF (own script) | run 16, 886c378 |
| Hold buffers | < 10% of cell area | 3.51% | run 16, 886c378 |
| SLVT cells | <= 25% | 11.26% | run 16, 886c378 |
| Static IR drop | <= 3% per rail | 1.71% on VDD, 1.58% on VSS, with the stated macro powers | run 16, 886c378 |
| Routing, antennas, LVS | clean | no violation, open or short; LVS passes (metal traced to the cell pins, no device extraction in the kit); the kit has no antenna rules | run 16, 886c378 |
| DRC | no class beyond a stock block's | passes | run 16, 886c378 |
| Slew, capacitance, port buffers | Liberty and SDC limits | 141 pins over the slew limit at SS, worst 374 ps; every scan port buffered | run 16, 886c378 |
| Equivalence and RTL match | proved | both pass; 78 of 14,845 registers rest on random runs | run 16, 886c378 |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | run 16, 886c378 |
| Throughput, back-to-back four-probe all-hit samples | >= 16 texels per cycle | 16 (`bench_short_texels_per_cycle`) | run 16, 886c378 |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | run 16, 886c378 |
| Coverage | 90% of lines and branches | 100% and 100% | run 16, 886c378 |
| Mutants | 85% and 70% | 100% and 100% | run 16, 886c378 |
| Die area | <= 48,250 um2 | 48,212 um2 (275.56 x 174.96 um) | run 16, 886c378 |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.6%, 1.590 (core 271.2 x 170.6 um); 56.7% after routing | run 16, 886c378 |
| Size | about 50,000 cells | 79,163 cells after synthesis, 14,551 flops | run 16, 886c378 |
| Scan | 16 chains within 10 flops | 16 chains of 908 or 909 flops; the shift simulation passes on the routed netlist | run 16, 886c378 |
| Combinational input-to-output paths | none | none in the routed netlist | run 16, 886c378 |
| Four-state simulation | no unknown control output after reset | none at 155 edges after reset | run 16, 886c378 |
| Workload power | none stated | 65.9 mW at TT | run 16, 886c378 |

Runs are listed in `runs/runs.rst`, the last sign-off figures in
`runs/signoff.csv`, the table of macro clock arrivals in
`runs/macro_clock_arrivals.rst`, and the open sign-off items in
`signoff/pending`.

## Closed and open

Closed: the specification and interface, the review tables, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size) with the request buffer, now frozen, the testbench
with its coverage and mutant bars, the constraints of both modes, the flow
from synthesis through detailed routing to a GDS (run 16), setup, routing,
DRC, LVS, IR drop, equivalence and the RTL match, the clock tree within its
insertion and skew limits on the extracted layout, the hand-off views (GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints written out for
both modes), and the project's own checks (clock insertion and skew with the
table of macro clock arrivals, hold-buffer area, SLVT share, utilization,
feedthrough, four-state simulation, scan shift through every chain, the
hand-off views against the routed database and the interface, which fails on
the clock-to-output arcs as listed below), each seen to fail on its bad
input. CI holds the placed design to the floorplan and scan
targets and runs `signoff --early` on it.

Open, each with its figure in `signoff/pending` or below:

- functional hold at FF (-6.1 ps) and slew (141 pins at SS) on the routed
  database; the ECO round repairs both on its estimate, but its detailed
  routing in run 16 restarted after DRT-1231 on a scan-enable pin from the
  wires that the stopped attempt had left, and ended at 437 violations;
  `flow/eco.tcl` now destroys every signal wire before it routes again,
  which no run has used yet;
- scan-shift hold (-39.0 ps) on hops from the register port's core-clock
  flops into its `reg_clk` flops; the test clock now takes the trunk and
  meets the core's 95th percentile, but the register port's own core-clock
  flops sit near the early end of the tree; the ECO round's shift session
  repaired them on its estimate;
- the hand-off check: write_timing_model leaves the wire between each output
  driver and its pin out of the clock-to-output arcs, so 1,155 of the 1,338
  arcs of the slow view are early by more than the check's 1 ps, the worst
  by 33.9 ps at `l2_req_line[0]` (21.3 ps at FF, 25.4 ps at TT, run 16); the
  setup and hold arcs and the LEF pass;
- the cell count, about 79,000 against the estimate of 50,000, with the pin
  table at its smallest accepted size of 48 entries.

The macros' power for IR analysis is the requirements' estimate alone:
sign-off reads macro Liberty views without the kit's placeholder power,
which `make macro-views` writes from the kit's views with their timing
unchanged (see the Floorplan section of the specification).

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
| `make cts route final eco` | Clock tree, routing, GDS and the two ECO rounds |
| `make signoff` | Everything above with the hand-off views, the full sign-off run, the project's own checks and the check of the views against the routed database and the interface |
| `make handoff` | GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC under `build/handoff` |
| `make model` | The protocol models (outside CI) |

Every stage runs on `NUM_CORES=8` threads, and its results depend on that
number. The figures of run 16 come from the flow of 886c378, and
`flow/eco.tcl` has changed since, so a clean `make signoff` builds ECO
rounds that no run has made yet. A stage runs again when the content of its inputs changes. Two
makes in one checkout can start the same stage twice, so the targets after
the ECO round are made one after the other. The
database before the ECO round is judged with
`signoff run signoff/texel_cache.toml -D variant=base` and
`make -f mk/own_checks.mk own-checks`, whose default is that database. Its
hand-off views were built with the commands of the `handoff` rule, since
`make handoff` builds the ECO database first.

## Test

    bash .ci/run
