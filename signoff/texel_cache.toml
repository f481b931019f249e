include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache_common.toml"]
design = "design.json"

# a flat block of about 100,000 cells after the tree and repair
patience = 2

# the flow's work folder and the variant that holds the final database
[vars]
work = "build/flow"
variant = "eco3"

[files]
synth = "$work/results/asap7/texel_cache/base/1_2_yosys.v"
odb = "$work/results/asap7/texel_cache/$variant/6_final.odb"
gds = "$work/results/asap7/texel_cache/$variant/6_final.gds"

# the read data of releases 1.0 to 1.2
[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "the read data is loaded at the access and held until the next access, and is captured only after the acknowledge has passed its synchronizer; a core reset also clears it, so a read whose acknowledge passes its synchronizer as the core reset takes effect can return 0 (release 1.3 removes that reset)"

