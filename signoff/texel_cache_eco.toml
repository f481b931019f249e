include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache_common.toml"]
name = "texel_cache_eco"
design = "eco/design.json"

# a flat block of about 100,000 cells after the tree and repair
patience = 2

# release 1.1: the counter clear, an ECO on the third ECO round's database
[vars]
work = "build/flow"
variant = "counter_clear"

[files]
synth = "$work/results/asap7/texel_cache/$variant/1_2_yosys.v"
odb = "$work/results/asap7/texel_cache/$variant/6_final.odb"
gds = "$work/results/asap7/texel_cache/$variant/6_final.gds"

# the read data of releases 1.0 to 1.2
[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "the read data is loaded at the access and held until the next access, and is captured only after the acknowledge has passed its synchronizer; a core reset also clears it, so a read whose acknowledge passes its synchronizer as the core reset takes effect can return 0 (release 1.3 removes that reset)"

# the ECO keeps every base cell where it stands, and only fill cells give way
[frozen]
start = "$work/results/asap7/texel_cache/eco3/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the counter clear to the signed-off database of release 1.0.1; the logic changes, so netlist and logic are not kept"

# the plan of the change, from flow/eco_counter_clear.tcl on the base's
# routed database: 27 new cells, no base cell moved, resized or removed,
# and 67 nets whose pins change with the 9 nets of the clock trunk rule that
# route with them. The rest of the bound leaves room for the router to move
# a few neighbours of the new wires. One kept net also routes again, so
# that the router finds an access point of its pin (see
# flow/eco_counter_clear.tcl), which the bound leaves room for.
[[goal]]
figure = "cells_added"
max = 27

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
max = 100
