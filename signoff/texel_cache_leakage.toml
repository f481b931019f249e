include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache_common.toml"]
name = "texel_cache_leakage"
design = "eco/design.json"

# a flat block of about 100,000 cells after the tree and repair
patience = 2

# release 1.2: leakage recovery by threshold exchange on release 1.1's
# database. The logic is release 1.1's, so are the design and files.synth.
[vars]
work = "build/flow"
variant = "leakage"

[files]
synth = "$work/results/asap7/texel_cache/counter_clear/1_2_yosys.v"
odb = "$work/results/asap7/texel_cache/$variant/6_final.odb"
gds = "$work/results/asap7/texel_cache/$variant/6_final.gds"

# the read data of releases 1.0 to 1.2
[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "the read data is loaded at the access and held until the next access, and is captured only after the acknowledge has passed its synchronizer; a core reset also clears it, so a read whose acknowledge passes its synchronizer as the core reset takes effect can return 0 (release 1.3 removes that reset)"

# A cell only takes the same cell of a higher threshold, drawn with the same
# size and pins: no port, pin, cell place, clock tree cell, connection or
# wire changes.
[frozen]
start = "$work/results/asap7/texel_cache/counter_clear/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2 changes only the threshold flavour of cells of release 1.1, which keeps every wire and via"

# the plan of the change (specification, section Release 1.2: leakage
# recovery), from the trial of flow/eco_leakage.tcl on a copy of release
# 1.1's database: 27,438 cells exchanged, and the sign-off run's leakage of
# release 1.1 (0.2596 mW at TT, each instance's figure) scaled cell by cell
# by the ratio of the new flavour's Liberty leakage to the old, 0.117 mW.
# The bound leaves 7% for the difference between that ratio, taken over
# equally likely input states, and the sign-off run's state probabilities.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 27438

[[goal]]
figure = "leakage_power_mw"
max = 0.125
