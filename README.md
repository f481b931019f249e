# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes a
sample request every cycle from the texture address unit, walks the
footprint's major axis at four bilinear probes per cycle, looks the touched
64-byte lines up in a 32 KB cache, pins every line that a queued probe still
needs, fetches missing lines from L2, and returns 16 texels per cycle to the
filter unit in request order. It is built flat in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C), with 20 SRAM macros.

![routed layout with the placement density, runs 18 and 19](runs/routed.png)

Releases 1.0.1 and 1.1 are signed off. One `make signoff` (run 26, at
c1e6eb4, resumed from the build folder of a clean checkout) read SIGNOFF
PASS for the base (`texel_cache`, the database of releases 1.0 and 1.0.1)
and for the ECO of release 1.1 (`texel_cache_eco`), with every project
check passing on each, and `signoff run --release` of release 1.1 read
SIGNOFF PASS at e43bbed (run 27). Release 1.1 is commit e43bbed, release
1.0.1 commit 412d47a (run 24), release 1.0 commit 305a183 (runs 18 and
19); the Runs document tells how runs 16 to 22 built and reused the base's
database.

The RTL is frozen at commit f8c601d, with a core of 271.24 x 170.64 um and a
die of 275.56 x 174.96 um filled to 52.6% at the start with the tap cells.
Release 1.1, which clears a statistics counter on a write, is an ECO on the
signed-off database (see the Register port section of the interface): its
RTL, reference model and testbench changes are the patch in `eco/`, and its
layout change is `flow/eco_counter_clear.tcl`.

## Releases

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | 305a183 | The first release: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints of both modes | run 18 (`--release`), run 19 (`make signoff` of a clean checkout) |
| 1.0.1 | 412d47a | Liberty views with `max_capacitance` and `max_transition` on their pins, judged at those limits; `reg_clk` insertion delay and skew at SS and FF, and `clk` at TT, in the integration notes. The database is release 1.0's | run 24 (`make signoff-base` and `--release`) |
| 1.1 | e43bbed | A write to `SAMPLES`, `LOOKUPS`, `MISSES` or `STALLS` clears that counter, as an ECO on release 1.0.1's database (27 cells added, none moved or removed, 71 nets rerouted; LEF equal to 1.0.1's) | run 25 (`make eco-clear eco-handoff eco-signoff`), run 26 (`make signoff` of both releases), run 27 (`--release`); SIGNOFF PASS |

Release 1.1 was first named 0e74750; e43bbed has the same design files,
views and sign-off configuration, and adds release 1.1's integration notes
and corrects the types of two counters in the interface's register table.

Commits after 305a183 up to c9c46a8 change only the records, the README and
the integration notes (the change of 1012c93 was withdrawn by 47ee180).

## Targets

The column "Release 1.0.1" holds the figures of release 1.0's database
(the third ECO round's): the sign-off runs and own scripts of run 18 gave
them, run 19 gave each again from a clean checkout, run 24 with release
1.0.1's views (commit 412d47a), which it also judged, and run 26 once more.
The column "Release 1.1" holds the ECO's figures, from its own sign-off run
and own scripts on its own database and views (run 25, and run 26 again).

| Target | Limit | Release 1.0.1 | Run, commit | Release 1.1 (ECO), runs 25 and 26 |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +25.2 ps | run 18, 60e94f6 | +25.2 ps |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | functional +22.7 ps at SS, +9.2 ps at TT, +2.4 ps at FF; scan shift +5.2 ps at SS, +6.4 ps at TT, +2.4 ps at FF | run 18, 60e94f6 | functional the same; scan shift +5.0 ps at SS, +6.4 ps at TT, +2.4 ps at FF |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | sdc, clocks, constrained and exceptions pass | run 18, 60e94f6 | pass |
| Clock insertion delay | <= 350 ps | `clk` 283.0 ps at SS, 224.2 ps at TT, 196.2 ps at FF; `reg_clk` 265.6 ps at SS, 154.7 ps at FF (own script) | runs 18 and 24 | `clk` 283.1, 224.3, 196.2 ps; `reg_clk` 266.1, 154.9 ps |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | `clk` 37.1 ps at SS, 34.5 ps at TT, 44.8 ps at FF; `reg_clk` 6.2 ps at SS, 3.2 ps at FF (own script) | runs 18 and 24 | `clk` 37.1, 34.3, 44.6 ps; `reg_clk` 6.3, 3.3 ps |
| Hold buffers | < 10% of cell area | 3.91% | run 18, 60e94f6 | 3.91% |
| SLVT cells | <= 25% | 11.21% | run 18, 60e94f6 | 11.21% |
| Static IR drop | <= 3% per rail | 1.71% on VDD, 1.58% on VSS, with the stated macro powers | run 18, 60e94f6 | the same |
| Routing, antennas, LVS | clean | no open, short or spacing marker. LVS passes (metal traced to the cell pins, no device extraction in the kit). The kit has no antenna rules | run 18, 60e94f6 | the same |
| DRC | no class beyond a stock block's | passes | run 18, 60e94f6 | passes |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, worst slew 278 ps at SS; every scan port buffered | run 18, 60e94f6 | the same |
| Equivalence and RTL match | proved | both pass, with 78 of 14,845 registers resting on random runs | run 18, 60e94f6 | both pass against the patched RTL, with the same 78 registers on random runs |
| Frozen database and the ECO's goals | nothing frozen changes; at most 27 cells added, none removed, resized or moved, at most 100 nets rerouted | not applicable | | ports, pins, pin order, outline, clock tree and placement unchanged; 27 added, 0 removed, resized or moved, 71 nets rerouted |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | run 18, 60e94f6 | 16 |
| Throughput, back-to-back four-probe all-hit samples | >= 16 texels per cycle | 16 (`bench_short_texels_per_cycle`) | run 18, 60e94f6 | 16 |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | run 18, 60e94f6 | 15 |
| Coverage | 90% of lines and branches | 100% and 100% | run 18, 60e94f6 | 100% (971 lines) and 100% |
| Mutants | 85% and 70% | 100% and 100% | run 18, 60e94f6 | 100% and 100% |
| Die area | <= 48,250 um2 | 48,212 um2 (275.56 x 174.96 um) | run 18, 60e94f6 | the same (LEF equal to 1.0.1's) |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.6%, 1.590 (core 271.2 x 170.6 um); 56.9% after routing | run 18, 60e94f6 | 56.9% after the ECO |
| Size | about 50,000 cells | 79,163 cells after synthesis, 14,551 flops | run 18, 60e94f6 | 79,300 cells after synthesis of the patched RTL, 14,551 flops |
| Scan | 16 chains within 10 flops | 16 chains of 908 or 909 flops; the shift simulation passes on the routed netlist | run 18, 60e94f6 | the same chains; the shift simulation passes |
| Combinational input-to-output paths | none | none in the routed netlist | run 18, 60e94f6 | none |
| Four-state simulation | no unknown control output after reset | none at 155 edges after reset | run 18, 60e94f6 | none at 155 edges, on the patched RTL |
| Hand-off views | match the block | LEF pins, edges, layers and outline as the interface; every setup, hold and clock-to-output arc at SS, TT and FF within 1 ps of the block's own timing, the outputs at loads of 1, 5 and 15 fF and at each output's own `max_capacitance` (worst +0.91 ps at FF); every output's slew within its `max_transition` of 320 ps there (own script) | run 24, 412d47a | within 1 ps at the same loads; LEF equal byte for byte to 1.0.1's; Liberty within 0.51 ps of 1.0.1's |
| Workload power | none stated | 65.9 mW at TT | run 18, 60e94f6 | 65.9 mW |

The runs and their records are in the Runs document and the table of
macro clock arrivals in Macro clock arrivals, both under `runs/`. The last
sign-off figures are in `runs/signoff.csv` (the rows of `texel_cache` recorded by run 18, those of `texel_cache_eco` by run 25), and
`signoff/pending` is empty.

## Closed and open

Closed (release 1.1): a write clears a statistics counter, built as an ECO
on the signed-off database with its own patch, bench, views and sign-off
configuration, frozen and bounded by goals (runs 25 and 26).

Closed (release 1.0.1): the views' `max_capacitance` and `max_transition`,
judged at those limits, and the clock figures of `reg_clk` and of `clk` at
TT (run 24).

Closed (release 1.0): the specification and interface, the review tables,
the reference model, the protocol models, the full RTL with the request
buffer, now frozen, the testbench with its coverage and mutant bars, the
constraints of both modes, the flow from synthesis through detailed routing
and three ECO rounds to a GDS, sign-off of that GDS with every check passing
(runs 18 and 19), the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF, constraints of both modes), and the project's own checks
(clock insertion and skew with the table of macro clock arrivals, hold-buffer
area, SLVT share, utilization, feedthrough, four-state simulation, scan
shift through every chain, the hand-off views against the routed database
and the interface), each seen to fail on its bad input. CI holds the placed
design to the floorplan and scan targets and runs `signoff --early` on it.

Open:

- `make signoff` of both releases was run from a build folder that a clean
  checkout began (run 22) and that later sessions resumed (runs 24 to 26);
  no single session has built both releases from an empty build folder,
  which takes longer than one session (see Build time);
- hold inside the block has +2.4 ps beyond its 10 ps of uncertainty at FF,
  on the block's own constraints with an ideal clock edge at its pins; no
  flat timing at the chip was run, so the effect of the chip's clock slew
  on that figure is not measured;
- the views' setup, hold and insertion arcs are scalars timed with an ideal
  edge, so a chip timer adds nothing for a slow input edge inside the block;
- the cell count, about 79,000 against the estimate of 50,000, with the pin
  table at its smallest accepted size of 48 entries;
- LVS traces the metal to the cell pins without device extraction (the kit
  has no LVS deck), DRC runs the deck on a draw of 101 of the die's 504
  windows (five more draws passed in run 20, and the six cover about 284
  windows), and the routing check holds the trunk rule's nets to the kit's
  spacing, not to the rule's wider one, as the sign-off run notes.

The macros' power for IR analysis is the requirements' estimate alone,
because sign-off reads macro Liberty views without the kit's placeholder
power. `make macro-views` writes these views from the kit's views with
their timing unchanged (see the Floorplan section of the specification).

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
| `make signoff` | Everything above with the hand-off views, the full sign-off run, the project's own checks and the check of the views against the routed database and the interface, first for the base (`make signoff-base`) and then for release 1.1 (`make eco-signoff`) |
| `make handoff` | GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC under `build/handoff` |
| `make eco-front` | Bench, coverage and mutants of release 1.1 on the patched copy in `build/eco/src` |
| `make eco-clear eco-handoff` | Release 1.1's layout change on the base's signed-off database and its views under `build/handoff_1_1` |
| `make model` | The protocol models (outside CI) |

Every stage runs on `NUM_CORES=8` threads but the detailed routing of the
routing stage, which runs on 14 (the ECO rounds route on 8), and its results
depend on those numbers. A stage runs again when the content of its inputs
changes. Two makes in one checkout can start the same stage twice, so the
targets after the ECO rounds are made one after the other. An earlier database is judged with `signoff run
signoff/texel_cache.toml -D variant=NAME` (`base` before the ECO rounds,
`eco1`, `eco`) and `make -f mk/own_checks.mk own-checks
OWN_RESULTS=build/flow/results/asap7/texel_cache/NAME`.

## Build time

`make signoff` from an empty build folder can take longer than one
eight-hour working session on the build machine (15 cores, 48 GB): the
clean run of c9c46a8 needed about seven and a half hours to reach the third
ECO round, because each of the first two ECO rounds routes every signal net
of the block again. Run 22, on a machine with nothing else running, reached
the end of the third round in about 4.6 hours of flow time. The flow
resumes from its build folder after a stop: each stage runs again only when
the content of its inputs has changed. Wall time by stage:

| Stage | Run 21 | Clean run of c9c46a8 | Run 22 |
|---|---|---|---|
| Synthesis through the clock tree | 34 min | about 45 min | 18 min |
| Routing stage (global and detailed routing, fill and extraction) | detailed routing 66 min | 125 min | 72 min (detailed routing 49) |
| First ECO round | 105 min of detailed routing | 170 min | 73 min |
| Second ECO round | stopped | 105 min | 75 min |
| Third ECO round | not reached | stopped | 37 min |
| Hand-off views (`make handoff`) | not reached | not reached | 21 min (run 24, in run 22's build folder) |
| Sign-off run and own checks (`make signoff-base`) | not reached | not reached | 50 min (run 24), about 51 min (run 26), in run 22's build folder |
| Release 1.1's layout change (`make eco-clear`) | not reached | not reached | 37 min, 24 of them detailed routing (run 25, in run 22's build folder) |
| Release 1.1's views (`make eco-handoff`) | not reached | not reached | 24 min (run 25) |
| Release 1.1's sign-off run and own checks (`make eco-signoff`) | not reached | not reached | 50 min (run 25), about 51 min (run 26) |

The times differ with what else the machine runs. Run 19, on the machine
before this one, took 17 minutes for the views and 34 for the sign-off run
and own checks.

## Test

    bash .ci/run
