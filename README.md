# texel_cache

The anisotropic texel prefetch cache of a GPU texture processor: one sample
request at a time, four bilinear probes per cycle, a 32 KB cache of 64-byte
lines with a pin and miss table in front of L2, and 16 texels per cycle to the
filter unit. ASAP7, 1.0 GHz at SS, built flat with about 50,000 cells and 20
SRAM macros.

The design is in progress and not signed off.

## Tools

The project needs the tools installed on the build machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. `.ci/run` installs what else it uses.

## Test

    bash .ci/run
