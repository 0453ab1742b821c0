# Bacolod-TPE sign-off configuration, release 1.1: release 1.0 with the reset-domain ECO
include = ["signoff/tpe.limits.toml", "signoff/tpe_shared.toml"]
design = "build/reset_crossing/design.json"

[files]
synth = "build/reset_crossing/synth/tpe.v"
odb = "build/reset_crossing/final/tpe.odb"
gds = "build/reset_crossing/final/tpe.gds"

# Release 1.0's final database is the start. An all-layer functional ECO keeps the ports, pins,
# outline, the clock tree outside the patch and the placement of every start cell.
[frozen]
start = "build/final/tpe.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
