include = ["signoff/algoma_rip.limits.toml", "signoff/algoma_rip.common.toml"]
design = "eco/design.json"

[vars]
models = "build/eco1/src/rtl/models"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/9_final.odb"
gds = "build/eco1/9_final.gds"

# metal-only ECO of the routed base: start database and goals
