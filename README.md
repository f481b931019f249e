# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor. It takes one
sample request at a time from the texture address unit, walks the footprint's
major axis at four bilinear probes per cycle, looks the touched 64-byte lines
up in a 32 KB cache, pins every line that a queued probe still needs, fetches
missing lines from L2, and returns 16 texels per cycle to the filter unit in
request order. It is built flat in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with 20 SRAM macros.

![placed design](runs/placed.png)

The design is not signed off, and no full sign-off run has been made yet.

Closed: the specification and interface, the review table, the reference
model, the protocol models, the full RTL (every unit and all 20 macros at
their specified size), the testbench with its coverage and mutant bars, the
constraints of both modes, and the flow through detailed placement, where
setup is met at the slow corner with estimated parasitics (run 4). CI holds
the placed design to the floorplan and scan targets and runs `signoff --early`
on it.

Open: the clock tree as the plan designs it (the balanced trunk and H-tree
of run 6 reach 67 ps of skew but 453 ps of insertion, and need about 15,000
hold buffers), routing, the GDS, the ECO stage and the hand-off views, and with
them every target that needs a routed layout: hold, clock insertion and skew,
hold-buffer area, IR drop, and the layout and deck checks. Back-to-back samples of four probes or fewer run at 8 texels per cycle,
because a request is accepted at most every other cycle. `scan_en` is not
yet buffered, which stopped the antenna check after global routing. The cell
count is about 79,000 against the estimate of 50,000, with the pin table at
its smallest accepted size of 48 entries.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +3.5 ps after detailed placement (ideal clocks, estimated parasitics) | run 4, fa34977 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | open: needs the clock tree | |
| Port budgets (400 / 450 / 550 ps, 45% of `reg_clk`) | from the mean clock arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | run 4, fa34977 |
| Clock insertion delay | <= 350 ps | open; 453 ps estimated after the tree (placement parasitics) | run 6, 9e75232 |
| Clock skew, flops and 24 macro clock pins | <= 80 ps | open; 67 ps estimated after the tree | run 6, 9e75232 |
| Hold buffers | < 10% of cell area | open | |
| SLVT cells | <= 25% | 10.0% after placement | run 4, fa34977 |
| Static IR drop | <= 3% per rail | open | |
| Throughput, near-axis 16:1 all-hit samples | >= 16 texels per cycle | 16 (`bench_texels_per_cycle`) | bench, 3d2a4e9 |
| All-hit latency | <= 16 cycles | 15 (`bench_hit_latency_cycles`) | bench, 3d2a4e9 |
| Starting utilization, aspect ratio | 52%, 1.6 | 52.4%, 1.590 (core 271.2 x 170.6 um) | run 4, fa34977 |
| Size | about 50,000 cells | 78,848 cells, 14,422 flops after synthesis | run 4, fa34977 |
| Combinational input-to-output paths | none | none in the synthesized netlist | run 4, fa34977 |

Runs are listed in `runs/runs.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the model of the two-port macro |
| `tb/` | Self-checking top-level testbench with an out-of-order L2 model |
| `model/` | Python reference model and its tests; Murphi models of the pin-table protocol |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, power grid, scan, clock tree and routing scripts |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table and records, layout pictures |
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
| `make cts route final` | Clock tree, routing and GDS |
| `make signoff` | The full sign-off run and the project's own checks |
| `make model` | The protocol models (outside CI) |

## Test

    bash .ci/run
