# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes one
sample request at a time from the texture address unit, walks the footprint's
major axis at four bilinear probes per cycle, looks the touched 64-byte lines
up in a 32 KB cache, pins every line that a queued probe still needs, fetches
missing lines from L2, and returns 16 texels per cycle to the filter unit in
request order. It is built flat in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with 20 SRAM macros.

![routed layout with the placement density, run 14](runs/routed.png)

The design is not signed off. Run 14 took a clean checkout through
synthesis, scan, the clock tree, global and detailed routing and the ECO
round to a GDS with no routing violation in the router's view, and built the
hand-off views. The full sign-off run on the ECO database gives SIGNOFF
OPEN: 25 checks pass, and the failing items of slack, electrical and routing
stand in `signoff/pending` with their figures. Setup misses by 3.0 ps on two
endpoints, functional hold by 11.0 ps at FF on four, and scan-shift hold by
53.1 ps on 29 scan hops into the register port; 20 pins are over the slew
limit, three scan outputs have no port buffer, and 21 spacing markers lie
beside the clock trunk. The clock tree, IR drop, DRC, LVS, equivalence and
the RTL match all pass.

The RTL is frozen at commit 0040256. The rtl check of run 13 found registers
that held only constants or copies of others, which synthesis removed, and
the commits before it store none of them. Its netlist, with scan flops,
gives a core of 271.24 x 170.64 um and a die of 275.56 x 174.96 um at 52%
starting utilization and an aspect ratio of 1.6, as the Floorplan section of
the specification derives (the netlist has the same 14,421 flops as that of
the derivation and 31 um2 more cell area). A later change of the RTL needs a
reason from a report, a review or a failing test.

## Targets

Figures of run 14 come from its sign-off run on the ECO database
(configuration of commit ffe614a, flow of 0040256) and from the project's
own scripts on the same database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | -3.0 ps on 2 endpoints (TNS -5.5 ps) | run 14, ffe614a |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | functional -11.0 ps at FF (4 endpoints); scan shift -53.1 ps at SS (29 scan hops into the register port) | run 14, ffe614a |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | sdc, clocks, constrained and exceptions pass | run 14, ffe614a |
| Clock insertion delay | <= 350 ps | 295.3 ps at SS, 193.9 ps at FF (own script) | run 14, 0040256 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | 51.1 ps at SS, 28.2 ps at FF (own script) | run 14, 0040256 |
| Hold buffers | < 10% of cell area | 3.85% | run 14, 0040256 |
| SLVT cells | <= 25% | 11.28% | run 14, 0040256 |
| Static IR drop | <= 3% per rail | 1.51% on VDD, 1.50% on VSS, with the stated macro powers | run 14, ffe614a |
| Routing, antennas, LVS | clean | 21 spacing markers between the clock trunk and ECO nets; no open or short; LVS passes (metal traced to the cell pins, no device extraction in the kit); the kit has no antenna rules | run 14, ffe614a |
| DRC | no class beyond a stock block's | none on 101 of 504 windows | run 14, ffe614a |
| Slew, capacitance, port buffers | Liberty and SDC limits | 20 pins over the slew limit at SS, worst 457 ps; 3 `scan_out` ports without a buffer | run 14, ffe614a |
| Equivalence and RTL match | proved | both pass; 78 of 46,714 compare points rest on random runs | run 14, ffe614a |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | run 14, ffe614a |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | run 14, ffe614a |
| Coverage | 90% of lines and branches | 100% and 99.7% | run 14, ffe614a |
| Mutants | 85% and 70% | 100% and 100% | run 14, ffe614a |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.4%, 1.590 (core 271.2 x 170.6 um); 56.7% after routing | runs 4 and 14 |
| Size | about 50,000 cells | 79,078 cells after synthesis, 14,421 flops | run 14, ffe614a |
| Scan | 16 chains within 10 flops | 16 chains of 900 or 901 flops; the shift simulation passes on the routed netlist | run 14, 0040256 |
| Combinational input-to-output paths | none | none in the routed netlist | run 14, 0040256 |
| Four-state simulation | no unknown control output after reset | none at 155 edges after reset | run 14, 0040256 |

Runs are listed in `runs/runs.rst`, the last sign-off figures in
`runs/signoff.csv`, the table of macro clock arrivals in
`runs/macro_clock_arrivals.rst`, and the open sign-off items in
`signoff/pending`.

## Closed and open

Closed: the specification and interface, the review table, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size), now frozen, the testbench with its coverage and
mutant bars, the constraints of both modes, the flow from synthesis through
the ECO round to a routed GDS and the hand-off views (run 14), the clock
tree within its insertion and skew limits on the extracted layout, IR drop,
DRC, LVS, equivalence and the RTL match, and the project's own checks (clock
insertion and skew with the table of macro clock arrivals, hold-buffer area,
SLVT share, utilization, feedthrough, four-state simulation, scan shift
through every chain), each seen to fail on its bad input. CI holds the
placed design to the floorplan and scan targets and runs `signoff --early`
on it.

Open, each with its figure in `signoff/pending`:

- setup (-3.0 ps) and functional hold (-11.0 ps at FF) after the ECO round,
  whose repairs of new nets ran without their parasitics;
- scan-shift hold (-53.1 ps) on scan hops into the register port's flops,
  which the hold repairs under case analysis of the functional constraints
  do not see, because those keep the hops under the hold exceptions between
  `clk` and `reg_clk`; they want a repair in a session with the shift
  constraints alone;
- slew on 20 pins after the ECO round;
- 3 `scan_out` ports without a port buffer; commit c940bf9 buffers every
  scan output, and no full run has used it yet;
- 21 spacing markers between the clock trunk and nets of the ECO round, since
  the trunk rule's spacing of 64 nm is below the kit's 72 nm beside a wide
  wire; commit ffe614a spaces the rule at 96 nm, and no full run has used it
  yet;
- the cell count, about 79,000 against the estimate of 50,000, with the pin
  table at its smallest accepted size of 48 entries;
- back-to-back samples of four probes or fewer, which run at 8 texels per
  cycle, because a request is accepted at most every other cycle;
- the fill-buffer branch of `rtl/data_array.sv` that no run reaches.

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
| `make cts route final eco` | Clock tree, routing, GDS and the ECO stage |
| `make signoff` | Everything above with the hand-off views, the full sign-off run, the project's own checks and the check of the views against the routed database and the interface |
| `make handoff` | GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC under `build/handoff` |
| `make model` | The protocol models (outside CI) |

Every stage runs on `NUM_CORES=8` threads, and its results depend on that
number. A stage runs again when the content of its inputs changes. Two
makes in one checkout can start the same stage twice, so the targets after
the ECO round are made one after the other. The
database before the ECO round is judged with
`signoff run signoff/texel_cache.toml -D variant=base` and
`make -f mk/own_checks.mk own-checks`, whose default is that database.

## Test

    bash .ci/run
