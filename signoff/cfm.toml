# Matcher sign-off configuration
include = "signoff/cfm.limits.toml"
design = "design.json"

# the flow's results, and the database to judge: 6_final unless a run names
# an earlier stage
[vars]
results = "build/flow/results/ihp-sg13g2/cfm/base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/cfm/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_shift.sdc"]

# drivers and loads of each interface, in every mode
[[timing.port]]
name = "pass_in*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pass_out*"
load_ff = 5

[[timing.port]]
name = "feat_valid"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "feat_data*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "feat_ready"
load_ff = 10

[[timing.port]]
name = "trk_tready"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "trk_tvalid"
load_ff = 50

[[timing.port]]
name = "trk_tdata*"
load_ff = 50

[[timing.port]]
name = "trk_tlast"
load_ff = 50

[[timing.port]]
name = "psel"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "penable"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pwrite"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "paddr*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pwdata*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "prdata*"
load_ff = 20

[[timing.port]]
name = "pready"
load_ff = 20

[[timing.port]]
name = "pslverr"
load_ff = 20

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_core_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
load_ff = 20

# scan ports in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# every port in shift mode, at half the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# coverage
# The text below also takes the register decode's default arm, which reads
# the same and is reached; make check-exclusions holds it to that.
[[coverage.exclude]]
module = "cfm_apb"
text = ["default: begin"]
reason = "the settings and status senders use state codes 0 to 2 only, and no input leads to code 3; the arm returns an illegal code to WAIT"

[[coverage.exclude]]
module = "cfm_writer"
text = ["default: begin"]
reason = "the frame sequencer uses state codes 0 to 5 only, and no input leads to 6 or 7; the arm returns an illegal code to IDLE"

# crossings between clk_core and pclk
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin is sampled by a two-stage synchronizer that asserts and releases the core's reset on clk_core edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset pin is sampled by a two-stage synchronizer that asserts and releases the APB domain's reset on pclk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.settings_ack", "u_apb.status_request", "u_apb.status_ack"]
reason = "request and acknowledge of the four-phase settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_held"]
to = ["u_apb.core_threshold"]
reason = "the held settings word changes only while no request is open, and the core copies it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_held"]
to = ["u_apb.drops", "u_apb.status_flags", "u_apb.status_frames"]
reason = "the held status word changes only while no request is open, and the APB side copies it only on its synchronized request"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned, so the byte address bits are not decoded, and THRESHOLD keeps only bits 10:0 of a write"

# released views, which every rebuild must equal
[[rebuilt]]
committed = "views/cfm.lef"
built = "build/views/cfm.lef"

[[rebuilt]]
committed = "views/cfm_*.lib"
built = "build/views/cfm_*.lib"
