include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache_common.toml"]
name = "texel_cache_fix"
design = "eco/fix_design.json"

# a flat block of about 100,000 cells after the tree and repair
patience = 2

# release 1.3: the register read across a core reset, STALLS and the
# per-bank counts of large tables, an ECO on release 1.2's database
[vars]
work = "build/flow"
variant = "fix"

[files]
synth = "$work/results/asap7/texel_cache/fix/1_2_yosys.v"
odb = "$work/results/asap7/texel_cache/$variant/6_final.odb"
gds = "$work/results/asap7/texel_cache/$variant/6_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "the read data is loaded at the access and held until the next access, which waits until the request and the acknowledge have fallen, no reset clears it, and it is captured only after the acknowledge has passed its synchronizer"

# the ECO keeps every cell of release 1.2 where it stands, and only fill
# cells give way
[frozen]
start = "$work/results/asap7/texel_cache/leakage/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_tag_lookup.retry_wait$_SDFFE_PP0P_"]
reason = "release 1.3 changes the logic of release 1.2 in three places, so netlist and logic are not kept; the one new flop (retry_wait) is a new sink of a leaf clock net, and no cell of the tree changes"

# the plan of the change, from flow/eco_fix.tcl on release 1.2's database:
# 13 new cells, no cell of release 1.2 moved, resized or removed, and 26
# nets whose pins change, with 5 nets of the clock trunk rule near them. The
# rest of the bound leaves room for neighbours that the router moves.
# Leakage stays within release 1.2's goal.
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "leakage_power_mw"
max = 0.125
