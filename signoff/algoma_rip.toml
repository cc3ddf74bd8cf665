include = ["signoff/algoma_rip.limits.toml", "signoff/algoma_rip.common.toml"]
design = "design.json"

[vars]
models = "rtl/models"

[files]
synth = "build/algoma_rip/1_synth.v"
odb = "build/algoma_rip/9_final.odb"
gds = "build/algoma_rip/9_final.gds"
