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
# The patches' new synchronizer flops join the clock tree, and the registers that the patches
# remove and the cells that they leave without load leave the placement (the ECO's report,
# build/reset_crossing/eco/eco_report.txt, lists them)
except = [
  "u_regs.g_event_sync[*].u_sync.stage*_reg", "u_regs.g_status_sync[*].u_sync.stage*_reg",
  "u_regs.u_counter_reset.u_sync.stage*_reg",
  "u_regs.event_q[3]_reg", "u_regs.event_q[5]_reg", "u_staging.compare_valid_reg", "u_staging.data_valid_reg",
  "u_regs.event_q[0]_reg",
  "u_regs.event_q[1]_reg",
  "u_regs.event_q[2]_reg",
  "u_regs.event_q[4]_reg",
  "u_regs.event_q[6]_reg",
  "u_handshake_reset.u_sync.stage1_reg_6478",
  "u_handshake_reset.u_sync.stage2_reg_6479",
  "u_handshake_reset.u_sync.stage1_reg_6477",
  "_82625_",
  "_82580_",
  "_82563_",
  "place4103",
  "_82451_",
  "_82398_",
  "_82373_",
  "_82315_",
  "wire8814",
  "wire8815",
  "_59697_",
  "_59693_",
  "_59690_",
  "_59685_",
  "_59681_",
  "_88364_",
  "_85594_",
  "_59645_",
  "_59644_",
  "_59643_",
  "_59642_",
  "_59641_",
  "_88867_",
  "_73710_",
  "_73709_",
  "_73708_",
  "_73707_",
  "_73706_",
  "_82581_",
  "_73703_",
  "_73702_",
  "_73700_",
  "_73698_",
  "_73694_",
  "_82474_",
  "place6086",
  "_82278_",
  "_59695_",
  "_59696_",
  "_59691_",
  "_59688_",
  "_59683_",
  "_59684_",
  "_59677_",
  "_59680_",
  "_88362_",
  "place6146",
  "place6350",
  "place4778"
]
reason = "the ECO adds 30 synchronizer flops on existing clk leaf nets, gives event_q[3] and event_q[5] the names of the staging registers whose next states they hold (compare_valid and data_valid), and removes the 5 event registers that the snapshot patch drops from their scan chains and 52 cells that the patches leave without load: gates of the old cones, the 3 tie cells that held the old handshake synchronizer's D and set pins, and the repair buffers on the removed nets"

# The ECO's own targets, from the patches' cell-level difference (make eco-synth, then the ECO's
# netlist difference): 30 registers and 64 logic cells added, 5 registers removed and 45 cells left
# without load. Each cell bound allows for the timing repair of the new paths: one hold buffer for
# each new register, and as many repair buffers again as removed cells. The net bound is 250 for
# the reset-domain patch, from the nets of its added cells and changed pins with the same allowance
# for repair, and 26 for what the snapshot patch adds: the nets of 4 more gates, the scan and data
# nets of the 5 removed registers, the status adder and the changed sweep flag.
[[goal]]
figure = "cells_added"
max = 124

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 276

[[goal]]
figure = "cells_moved"
max = 0

# The core half of the APB handshake takes the APB side's synchronized reset
[[crossing]]
scheme = "reset"
from = ["u_apb_reset.u_sync.stage2_reg"]
reason = "the APB side's synchronized reset, which asserts with presetn and releases two pclk edges after it, reaches the clk side only through the two-stage synchronizer u_handshake_reset, so the core half of the handshake stays in reset until the APB side has left its own"
