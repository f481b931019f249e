# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes a
sample request every cycle from the texture address unit, walks the
footprint's major axis at four bilinear probes per cycle, looks the touched
64-byte lines up in a 32 KB cache, pins every line that a queued probe still
needs, fetches missing lines from L2, and returns 16 texels per cycle to the
filter unit in request order. It is built flat in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C), with 20 SRAM macros.

![routed layout with the placement density, runs 18 and 19](runs/routed.png)

The design is signed off: `make signoff` from a clean checkout and an empty
build folder reads SIGNOFF PASS with 29 checks passing and every project
check passing (run 19, commit dc5d585), and `signoff run
signoff/texel_cache.toml --release` reads SIGNOFF PASS with 29 checks
passing and nothing open or pending (run 18). Run 18 took the routed
database of run 16, made from a clean checkout of 886c378 with the RTL of
f8c601d, and the first two ECO rounds of run 17 through the third ECO round
of 60e94f6, which routes the clock trunk's nets again with the nets it
changes. No input of the reused stages has changed since they ran. Setup
(+25.2 ps at SS), hold in both modes at every corner (+2.4 ps at FF), slew
and capacitance, routing, DRC, LVS, IR drop, power, equivalence, the RTL
match, the bench, coverage, mutants, the goals and the record pass. A clean
checkout built from an empty folder (run 19) gave the same databases as runs
16 to 18 through the third ECO round's GDS, the one that run 18 signed off,
the same hand-off views, and the same figures in its own `make signoff`.
A clean checkout of 47ee180 on another machine (run 21) gave run 16's
figures at the routing stage and run 17's after the first ECO round, and
was stopped in the second round. Release 1.0 is the commit tagged `v1.0`.

The RTL is frozen at commit f8c601d. Back-to-back samples of four probes
needed a request every cycle to reach 16 texels per cycle, so a request
buffer of two entries was added after a review of the change, and the
freeze moved from 0040256 (see the Floorplan section of the specification).
The outline stays as fixed at the first freeze, with a core of 271.24 x
170.64 um and a die of 275.56 x 174.96 um. The new netlist fills it to 52.6%
with the tap cells.

## Targets

Figures of run 18 come from its sign-off runs on the third ECO round's
database (configuration and flow of 60e94f6, databases up to the routed GDS
from run 16, a clean checkout of 886c378, and of the first two ECO rounds
from run 17) and from the project's own scripts on the same database. The
hand-off views were built again from that database with the flow of
dc5d585, which rebuilds their clock-to-output tables over a range of loads.
Run 19 built the same database and views from a clean checkout (60e94f6
through the ECO rounds, dc5d585 for the views) in an empty build folder, and
its `make signoff` gave every figure of the table again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +25.2 ps | run 18, 60e94f6 |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | functional +22.7 ps at SS, +9.2 ps at TT, +2.4 ps at FF; scan shift +5.2 ps at SS, +6.4 ps at TT, +2.4 ps at FF | run 18, 60e94f6 |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | sdc, clocks, constrained and exceptions pass | run 18, 60e94f6 |
| Clock insertion delay | <= 350 ps | 283.0 ps at SS, 196.2 ps at FF (own script) | run 18, 60e94f6 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | 37.1 ps at SS, 44.8 ps at FF (own script) | run 18, 60e94f6 |
| Hold buffers | < 10% of cell area | 3.91% | run 18, 60e94f6 |
| SLVT cells | <= 25% | 11.21% | run 18, 60e94f6 |
| Static IR drop | <= 3% per rail | 1.71% on VDD, 1.58% on VSS, with the stated macro powers | run 18, 60e94f6 |
| Routing, antennas, LVS | clean | no open, short or spacing marker. LVS passes (metal traced to the cell pins, no device extraction in the kit). The kit has no antenna rules | run 18, 60e94f6 |
| DRC | no class beyond a stock block's | passes | run 18, 60e94f6 |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, worst slew 278 ps at SS; every scan port buffered | run 18, 60e94f6 |
| Equivalence and RTL match | proved | both pass, with 78 of 14,845 registers resting on random runs | run 18, 60e94f6 |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | run 18, 60e94f6 |
| Throughput, back-to-back four-probe all-hit samples | >= 16 texels per cycle | 16 (`bench_short_texels_per_cycle`) | run 18, 60e94f6 |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | run 18, 60e94f6 |
| Coverage | 90% of lines and branches | 100% and 100% | run 18, 60e94f6 |
| Mutants | 85% and 70% | 100% and 100% | run 18, 60e94f6 |
| Die area | <= 48,250 um2 | 48,212 um2 (275.56 x 174.96 um) | run 18, 60e94f6 |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.6%, 1.590 (core 271.2 x 170.6 um); 56.9% after routing | run 18, 60e94f6 |
| Size | about 50,000 cells | 79,163 cells after synthesis, 14,551 flops | run 18, 60e94f6 |
| Scan | 16 chains within 10 flops | 16 chains of 908 or 909 flops; the shift simulation passes on the routed netlist | run 18, 60e94f6 |
| Combinational input-to-output paths | none | none in the routed netlist | run 18, 60e94f6 |
| Four-state simulation | no unknown control output after reset | none at 155 edges after reset | run 18, 60e94f6 |
| Hand-off views | match the block | LEF pins, edges, layers and outline as the interface; every setup, hold and clock-to-output arc at SS, TT and FF within 1 ps of the block's own timing, the outputs at loads of 1, 5, 15 and 30 fF (own script) | runs 18 and 19, dc5d585 |
| Workload power | none stated | 65.9 mW at TT | run 18, 60e94f6 |

The runs and their records are in the Runs document and the table of
macro clock arrivals in Macro clock arrivals, both under `runs/`. The last
sign-off figures are in `runs/signoff.csv` (recorded by run 18), and
`signoff/pending` is empty.

## Closed and open

Closed: the specification and interface, the review tables, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size) with the request buffer, now frozen, the testbench
with its coverage and mutant bars, the constraints of both modes, the flow
from synthesis through detailed routing and three ECO rounds to a GDS, sign-
off of that GDS with every check passing (run 18, also with `--release`, and
run 19, the `make signoff` of a clean checkout), among them setup, hold in
both modes, slew and capacitance, routing, DRC, LVS, IR drop, power,
equivalence and the RTL match, the clock tree within its insertion and skew
limits on the extracted layout, the hand-off views (GDS, LEF, Liberty at SS,
TT and FF with clock-to-output at the pins, netlists, SPEF, constraints
written out for both modes), and the project's own checks (clock insertion
and skew with the table of macro clock arrivals, hold-buffer area, SLVT
share, utilization, feedthrough, four-state simulation, scan shift through
every chain, the hand-off views against the routed database and the
interface), each seen to fail on its bad input. CI holds the placed design
to the floorplan and scan targets and runs `signoff --early` on it.

Open:

- the cell count, about 79,000 against the estimate of 50,000, with the pin
  table at its smallest accepted size of 48 entries;
- the hand-off views were judged at output loads of 1, 5, 15 and 30 fF
  (within 0.91 ps of the block); a trial read them up to 3.83 ps late at
  60 fF and 13.84 ps early at 120 fF, beyond the 80 fF of their tables, and
  they state no `max_transition` or `max_capacitance`, though the slowest
  outputs pass the cells' 320 ps slew limit from about 32 fF at SS
  (`l2_req_line[0]`). Views swept every 10 fF with both limits lay up to
  3.4 ps from the block at 55 and 75 fF and were withdrawn (run 20). The
  block's own delay steps by up to 6.9 ps between loads 1 fF apart above
  about 40 fF (run 21's trial), so no table of fixed points follows it
  within 1 ps there;
- LVS traces the metal to the cell pins without device extraction (the kit
  has no LVS deck), DRC runs the deck on a draw of 101 of the die's 504 windows (five more
  draws passed in run 20, and the six cover about 284 windows), and
  the routing check holds the trunk rule's nets to the kit's spacing, not to
  the rule's wider one, as the sign-off run notes.

The macros' power for IR analysis is the requirements' estimate alone,
because sign-off reads macro Liberty views without the kit's placeholder
power. `make macro-views` writes these views from the kit's views with
their timing unchanged (see the Floorplan section of the specification).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the model of the two-port macro |
| `tb/` | Self-checking top-level testbench with an out-of-order L2 model |
| `model/` | Python reference model and its tests; Murphi models of the pin-table protocol |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, power grid, scan, clock tree, routing and ECO scripts |
| `mk/` | Make rules of the back end, the project's checks and the protocol models |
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
| `make cts route final eco` | Clock tree, routing, GDS and the three ECO rounds |
| `make signoff` | Everything above with the hand-off views, the full sign-off run, the project's own checks and the check of the views against the routed database and the interface |
| `make handoff` | GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC under `build/handoff` |
| `make model` | The protocol models (outside CI) |

Every stage runs on `NUM_CORES=8` threads but the detailed routing of the
routing stage, which runs on 14 (the ECO rounds route on 8), and its results
depend on those numbers. A stage runs again when the content of its inputs
changes. Two makes in one checkout can start the same stage twice, so the
targets after the ECO rounds are made one after the other. An earlier database is judged with `signoff run
signoff/texel_cache.toml -D variant=NAME` (`base` before the ECO rounds,
`eco1`, `eco`) and `make -f mk/own_checks.mk own-checks
OWN_RESULTS=build/flow/results/asap7/texel_cache/NAME`.

## Test

    bash .ci/run
