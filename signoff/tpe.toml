# Bacolod-TPE sign-off configuration, release 1.0
include = ["signoff/tpe.limits.toml", "signoff/tpe_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/tpe.v"
odb = "build/final/tpe.odb"
gds = "build/final/tpe.gds"
