# Bacolod-TPE sign-off settings shared by release 1.0 and its reset-domain ECO

[[mode]]
name = "func"
sdc = ["constraints/tpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_shift.sdc"]

# Scan ports in functional mode, where scan_en is low, at the lookup budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets in functional mode take the interface driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in shift mode, at the tightest functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after global placement"

[[coverage.exclude]]
module = "tpe_invalidate"
text = ["default: begin"]
reason = "the state register resets to IDLE and loads only state_next, which is always one of the five named states, so no input reaches the three unused codes"

# Reserved fields of the interfaces
[[allow]]
what = "constant_output"
names = [
  "inval_cpl_data[5]", "inval_cpl_data[6]", "inval_cpl_data[7]", "inval_cpl_data[8]",
  "inval_cpl_data[9]", "inval_cpl_data[10]", "inval_cpl_data[11]", "inval_cpl_data[12]",
  "inval_cpl_data[13]", "inval_cpl_data[14]", "inval_cpl_data[15]", "lookup_rsp_data[59]",
  "lookup_rsp_data[60]", "lookup_rsp_data[61]", "lookup_rsp_data[62]", "lookup_rsp_data[63]",
  "lookup_rsp_data[64]", "lookup_rsp_data[65]", "lookup_rsp_data[66]", "lookup_rsp_data[67]",
  "lookup_rsp_data[68]", "lookup_rsp_data[69]", "lookup_rsp_data[70]", "lookup_rsp_data[71]",
  "prefetch_req_data[73]", "prefetch_req_data[74]", "prefetch_req_data[75]",
  "prefetch_req_data[76]", "prefetch_req_data[77]", "prefetch_req_data[78]",
  "prefetch_req_data[79]", "prefetch_req_data[80]", "prefetch_req_data[81]",
  "prefetch_req_data[82]", "prefetch_req_data[83]", "prefetch_req_data[84]",
  "prefetch_req_data[85]", "prefetch_req_data[86]", "prefetch_req_data[87]",
  "prefetch_req_data[88]", "prefetch_req_data[89]", "prefetch_req_data[90]",
  "prefetch_req_data[91]", "prefetch_req_data[92]", "prefetch_req_data[93]",
  "prefetch_req_data[94]", "prefetch_req_data[95]"
]
reason = "reserved bits of the lookup response, prefetch request and invalidation completion, and the invalidation status, are zero by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "lookup_req_data[77]", "lookup_req_data[78]", "lookup_req_data[79]", "lookup_req_data[80]",
  "lookup_req_data[81]", "lookup_req_data[82]", "lookup_req_data[83]", "lookup_req_data[84]",
  "lookup_req_data[85]", "lookup_req_data[86]", "lookup_req_data[87]", "lookup_req_data[88]",
  "lookup_req_data[89]", "lookup_req_data[90]", "lookup_req_data[91]", "lookup_req_data[92]",
  "lookup_req_data[93]", "lookup_req_data[94]", "lookup_req_data[95]", "completion_data[11]",
  "completion_data[12]", "completion_data[13]", "completion_data[14]", "completion_data[15]",
  "completion_data[16]", "completion_data[17]", "completion_data[18]", "completion_data[19]",
  "completion_data[20]", "completion_data[21]", "completion_data[22]", "completion_data[23]",
  "completion_data[24]", "completion_data[25]", "completion_data[26]", "completion_data[27]",
  "completion_data[28]", "completion_data[29]", "completion_data[30]", "completion_data[31]",
  "completion_data[32]", "completion_data[33]", "completion_data[34]", "completion_data[35]",
  "completion_data[36]", "completion_data[37]", "completion_data[38]", "completion_data[39]",
  "completion_data[40]", "completion_data[41]", "completion_data[42]", "completion_data[43]",
  "completion_data[44]", "completion_data[45]", "completion_data[46]", "completion_data[47]",
  "completion_data[48]", "completion_data[49]", "completion_data[50]", "completion_data[51]",
  "completion_data[52]", "completion_data[53]", "completion_data[54]", "completion_data[55]",
  "completion_data[56]", "completion_data[57]", "completion_data[58]", "completion_data[59]",
  "completion_data[60]", "completion_data[61]", "completion_data[62]", "completion_data[63]",
  "completion_data[70]", "completion_data[71]", "completion_data[72]", "completion_data[73]",
  "completion_data[116]", "completion_data[117]", "completion_data[118]", "completion_data[119]",
  "completion_data[120]", "completion_data[121]", "completion_data[122]", "completion_data[123]",
  "completion_data[124]", "completion_data[125]", "completion_data[126]", "completion_data[127]",
  "inval_req_data[78]", "inval_req_data[79]", "inval_req_data[80]", "inval_req_data[81]",
  "inval_req_data[82]", "inval_req_data[83]", "inval_req_data[84]", "inval_req_data[85]",
  "inval_req_data[86]", "inval_req_data[87]", "inval_req_data[88]", "inval_req_data[89]",
  "inval_req_data[90]", "inval_req_data[91]", "inval_req_data[92]", "inval_req_data[93]",
  "inval_req_data[94]", "inval_req_data[95]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "bits that the interface specification marks as ignored: reserved request bits, completion bits 63 to 11, ATS entry bits 9 to 6 and address bits 63 to 52, and APB write data above the widest register field"

# Clock-domain crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset, asserted at once and released through two-stage synchronizers, one on pclk for the APB side and one on clk (u_handshake_reset) for the core half of the transfer handshake and the snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.send_toggle_reg"]
reason = "transfer request toggle from the APB side into the core, whose synchronizer the APB reset clears on clk and the core reset leaves alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_parity_reg"]
to = ["u_regs.u_ack_sync.stage1_reg"]
reason = "transfer acknowledge toggle from the core back to the APB side, reset by the APB reset on clk, so that a core reset neither returns nor repeats an acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_ctrl[*]_reg", "u_regs.send_snapshot_reg"]
reason = "control copy and snapshot request, held by the APB side from the request toggle until the acknowledge, and loaded in the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_snapshot[*].value[*]_reg", "u_regs.snapshot_status[*]_reg", "u_regs.snapshot_taken_reg", "u_regs.snapshot_parity_reg"]
reason = "snapshot words and their flags, written by the core before it returns the acknowledge and held until the next request, and loaded on the APB side only when the synchronized acknowledge completes the transfer. They are reset by the APB reset on clk and not by the core reset, so that a core reset cannot change them during the copy"
