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
