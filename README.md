# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes a
sample request every cycle from the texture address unit, walks the
footprint's major axis at four bilinear probes per cycle, looks the touched
64-byte lines up in a 32 KB cache, pins every line that a queued probe still
needs, fetches missing lines from L2, and returns 16 texels per cycle to the
filter unit in request order. It is built flat in ASAP7 at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C), with 20 SRAM macros, on a die of
275.56 x 174.96 um. The RTL is frozen at f8c601d; later releases are ECOs
on the signed-off database.

![routed layout with the placement density, runs 18 and 19](runs/routed.png)

Releases 1.0.1, 1.1, 1.2 and 1.3 are signed off. Release 1.3, an ECO of
13 cells on release 1.2's database that mends a register read across a
core reset, the `STALLS` count and the per-bank counts of large pin tables,
read SIGNOFF PASS, each release with every own check passing, in one
`make signoff` of all four releases (run 36, at ab590e9, resumed from the
build folder of run 32), and in its `--release` run at 66749bd (run 38).
Release 1.3 is commit 66749bd. Release 1.2 is commit
ba25c45 (runs 28 to 31). The Runs document under `runs/` has every run and its record.

## Releases

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | 305a183 | The first release: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints of both modes | runs 18 and 19 |
| 1.0.1 | 412d47a | `max_capacitance` and `max_transition` in the views; clock figures of `reg_clk` and of `clk` at TT. Same database as 1.0 | run 24 |
| 1.1 | e43bbed | A write clears a statistics counter: an ECO of 27 cells on 1.0.1's database, LEF unchanged | runs 25 to 27 |
| 1.2 | ba25c45 | Leakage recovery: 27,438 cells take a higher threshold flavour on 1.1's database, with no cell moved and no wire changed | runs 28 to 31 |
| 1.3 | 66749bd | Three mends (a read across a core reset, `STALLS`, per-bank counts of 64 to 96 pin entries): an ECO of 13 cells on 1.2's database, LEF unchanged | runs 35 to 38 |

## Targets

Each release's figures come from its own database and views, in the run
named at the column's head (1.0.1's again in runs 19, 24 and 26, 1.1's in
run 26).

| Target | Limit | 1.0.1 (run 18) | 1.1 (run 25) | 1.2 (run 29) | 1.3 (run 37) |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0; >= +10 ps kept in 1.2, not in 1.3 (see Open) | +25.2 ps | +25.2 ps | +10.3 ps | +9.98 ps |
| Hold, functional, SS / TT / FF | >= 0 | +22.7 / +9.2 / +2.4 ps | the same | +25.9 / +12.0 / +4.9 ps | +25.9 / +12.0 / +4.9 ps |
| Hold, scan shift, SS / TT / FF | >= 0 | +5.2 / +6.4 / +2.4 ps | +5.0 / +6.4 / +2.4 ps | +16.0 / +9.3 / +4.9 ps | +16.0 / +9.8 / +4.9 ps |
| Port budgets, slew, capacitance | SDC and Liberty | pass; worst slew 277.6 ps | the same | pass; worst slew 287.9 ps | pass; worst slew 287.9 ps |
| Clock insertion, `clk` at SS / TT / FF (own script) | <= 350 ps | 283.0 / 224.2 / 196.2 ps | 283.1 / 224.3 / 196.2 ps | 282.9 / 224.1 / 196.1 ps | 282.8 / 224.1 / 196.1 ps |
| Clock skew, `clk` at SS / TT / FF (own script) | <= 80 ps | 37.1 / 34.5 / 44.8 ps | 37.1 / 34.3 / 44.6 ps | 37.0 / 34.2 / 44.5 ps | 37.0 / 34.2 / 44.5 ps |
| `reg_clk` insertion and skew, SS / FF (own script) | <= 350, <= 80 ps | 265.6 and 6.2 / 154.7 and 3.2 ps | 266.1 and 6.3 / 154.9 and 3.3 ps | 266.0 and 6.2 / 154.9 and 3.2 ps | 265.9 and 6.1 / 154.8 and 3.2 ps |
| Hold buffers; SLVT cells (own script) | < 10% of area; <= 25% | 3.91%; 11.21% | the same | 3.91%; 4.06% | 3.91%; 4.06% |
| Standard-cell leakage at SS, 100 C (own script) | 1.2: a third below 1.1 | not measured | 0.955 mW | 0.538 mW (-43.7%) | not measured |
| Leakage at TT (sign-off power run) | 1.2: from the plan, <= 0.125 mW | 0.260 mW | 0.260 mW | 0.117 mW | 0.117 mW |
| Workload power at TT | none stated | 65.9 mW | 65.9 mW | 65.1 mW | 65.1 mW |
| Static IR drop, VDD / VSS | <= 3% | 1.71% / 1.58% | the same | 1.70% / 1.57% | 1.70% / 1.57% |
| Routing, DRC, LVS | clean | pass (see Open) | pass | pass | pass |
| Equivalence and RTL match | proved | pass, 78 of 14,845 registers on random runs | pass against the patched RTL | pass against the patched RTL | pass against the patched RTL |
| Frozen database and goals | as configured | not applicable | 27 cells added, none moved, 71 nets rerouted | nothing frozen changed, metal and vias included; 27,438 cells resized, none added, removed or moved, no net rerouted | nothing frozen changed; 13 cells added, none removed, resized or moved, 29 nets rerouted |
| Throughput, latency, coverage, mutants (bench) | 16 texels per cycle, 16 cycles, 90%, 85% and 70% | 16 and 16, 15 cycles, 100%, 100% and 100% | the same | the same | the same |
| Die area, utilization | <= 48,250 um2 | 48,212 um2; 56.9% | the same, LEF equal | the same, LEF equal | the same, LEF equal |
| Size, scan | about 50,000 cells; 16 chains | 79,163 cells after synthesis, 14,551 flops; 16 chains of 908 or 909 | 79,300 cells | 79,300 cells; shift simulation passes | 78,974 cells after synthesis of its RTL, 14,552 flops; shift simulation passes |
| Feedthrough, four-state simulation | none | none; none at 155 edges | the same | the same | the same |
| Hand-off views against the block (own script) | within 1 ps | pass, worst +0.91 ps | pass; Liberty within 0.51 ps of 1.0.1's | pass, worst +0.93 ps; LEF equal to 1.1's | pass, worst +0.93 ps; LEF equal to 1.2's |

`runs/signoff.csv` holds the last recorded sign-off figures of each
release, and `signoff/pending` is empty.

## Closed and open

Closed: every release in the table, each with its views, sign-off
configuration and own checks (each own check seen to fail on a bad input);
release 1.2's plan is in the specification (section Release 1.2: leakage
recovery) and its leakage measure is `scripts/leakage.py`. Release 1.3's
new checks fail on release 1.2's RTL and pass on its own (the Verification
chapter gives the counts); `make fix-entries-before` keeps the failing
case in CI.

Open:

- Release 1.3 keeps +9.98 ps of setup slack at SS, 0.02 ps short of the
  +10 ps that release 1.2 kept beyond the limit of 0. The worst path
  (`last_commit` to `entry_resident[5]` in the pin table) has no new cell
  and no net that the change routed again; the output net of one of its
  gates reads 0.17 fF more than in release 1.2, by coupling to wires routed
  again nearby (the neighbour was not singled out), and the path lost
  1.5 ps (run 37).
- `make signoff` of all releases has run only from a build folder that a
  clean checkout began (runs 22 and 32) and later sessions resumed;
  building from an empty folder takes longer than one session (see Stage
  times).
- `flow/eco_fix.tcl` repeats procedures of `flow/eco_counter_clear.tcl`,
  a stage input of release 1.1 that stays as it is.
- Release 1.2 exchanged the cells that drive outputs too, so at SS 27
  outputs allow less than 30 fF before their slew reaches 320 ps (north
  edge 18.06 fF, from 21.21 fF; see the integration notes), and release
  1.3 keeps those figures. Keeping the flavour of the output drivers would
  restore them; it was not tried.
- Hold inside the block at FF has +2.4 ps (releases 1.0.1 and 1.1) and
  +4.9 ps (1.2 and 1.3) beyond its 10 ps of uncertainty, with an ideal clock edge
  at its pins; no flat timing at the chip was run.
- The views' setup, hold and insertion arcs are scalars timed with an ideal
  edge.
- About 79,000 cells against the estimate of 50,000 (the RTL is frozen).
- LVS traces metal to the cell pins without device extraction (the kit has
  no LVS deck); DRC runs the deck on a draw of 101 of 504 windows; the
  routing check holds the trunk rule's nets to the kit's spacing.

## Tools

Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Rumur (for `make model`), and
the `signoff` command, which is the project's sign-off: only SIGNOFF PASS
from `signoff` counts as signed off.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | The test: bench, coverage and mutants of the three RTL versions (base, 1.1, 1.3), release 1.3's entries runs, model tests, four-state simulation of the base's and release 1.3's RTL, own-check self-tests, and the flow through global placement with `signoff --early` and the floorplan check |
| `make eco` | Synthesis through routing, GDS and the three ECO rounds of the base under `build/flow` |
| `make signoff` | Everything, then for each release in turn (base, 1.1, 1.2, 1.3) its views, sign-off run and own checks |
| `make handoff`, `make eco-handoff`, `make leakage-handoff`, `make fix-handoff` | The views of each release under `build/handoff`, `build/handoff_1_1`, `build/handoff_1_2`, `build/handoff_1_3` |
| `make eco-clear`, `make leakage-eco`, `make fix-eco` | The layout changes of releases 1.1, 1.2 and 1.3 |
| `make fix-front`, `make fix-entries`, `make fix-entries-before`, `make fix-xprop` | Release 1.3's bench, coverage and mutants; its entries run at 48, 64 and 96 pin entries, and at 64 and 96 on release 1.2's RTL, where it must fail; four-state simulation of its RTL |
| `make model` | The protocol models (outside CI) |

Stages run on 8 threads (detailed routing of the routing stage on 14), and
their results depend on those numbers. A stage runs again when the content
of its inputs changes, so make resumes from its build folder. Run the
targets after the ECO rounds one after the other.

## Stage times

Wall time on the build machine (15 cores, 48 GB) at the pinned thread
counts, from the runs named:

| Stage | Time | Run |
|---|---|---|
| Synthesis through the clock tree | 18 min | 22 |
| Routing stage (detailed routing 49 min) | 72 min | 22 |
| ECO rounds 1, 2 and 3 | 73, 75 and 37 min | 22 |
| Views of a release (`make handoff` and the like) | 21 to 24 min | 24, 25 |
| Sign-off run and own checks of a release | about 50 min | 24 to 26 |
| Release 1.1's layout change (`make eco-clear`) | 37 min | 25 |
| Release 1.2's layout change (`make leakage-eco`) | about 29 min | 28 |
| Release 1.3's layout change (`make fix-eco`) | 33 min | 35 |
| `make signoff` of three releases, no stage remade | 157 min | 30 |
| `make signoff` of four releases, no stage remade | 188 min | 36 |

From an empty build folder, `make signoff` takes about 9 hours.
