# Sign-off of jarvis_glrt, the one flat level of the detector

include = ["signoff/jarvis_glrt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Another build's results can be judged with -D synth=FOLDER -D results=FOLDER
[vars]
synth = "build/synth"
results = "build/flow/results/ihp-sg13g2/jarvis_glrt/base"

[files]
synth = "$synth/jarvis_glrt.synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jarvis_glrt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jarvis_glrt.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The kit's main DRC rules, and its density rules on the filled GDS; a release
# of this size leaves the extra ones out too
[decks]
density = true
extra_rules = false

# Unused write bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field is 16 bits or narrower, so the upper half of a written word is ignored"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses both reset synchronizers, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer on every clock it clears"

# Configuration crossing, register side to core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.cfg_set_valid", "u_reg.cfg_set_seq", "u_reg.cfg_ack"]
reason = "set-valid and acknowledge levels and the commit toggle of the four-phase word handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg.answer"]
reason = "the word is held while the acknowledge is high, and the core loads it only once the acknowledge has passed its synchronizer"

# Configuration crossing, core to register side
[[crossing]]
scheme = "synchroniser"
from = ["u_pull.cfg_req", "u_pull.cfg_busy", "u_pull.set_current", "u_pull.held_seq", "u_frame_error.src_toggle"]
reason = "word request, pull-busy and set-current levels, the sequence of the held set and the frame-error toggle"

[[crossing]]
scheme = "qualified"
from = ["u_pull.cfg_index"]
reason = "the word index is held while the request is high, and the register side reads it only once the request has passed its synchronizer"

# Frame-error toggle, returned to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_error.u_sync.sync_stage2"]
reason = "the toggle as the register side has taken it, so that the core makes no new flip before the last one has arrived"

# Registers that synthesis dropped or merged
# Synthesis removes the lag normalizer's registers that are constant from
# reset (u_lagk.value[4][0..6]) and merges equal ones, so the registers that
# they feed in the normalizer and the output pairing have no partner with the
# same next state. The equivalence proof of the final netlist (make equiv)
# proves the whole design equal to the RTL.
[[retimed]]
registers = ["u_front.u_estimator.u_normalizer.*", "u_front.u_estimator.u_output.*"]
reason = "synthesis drops the normalizer's registers that are constant from reset and merges equal ones; the final netlist is proved equal to the RTL as a whole by the equivalence checker"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis; the ports stand in the RTL with scan_out tied low"

# Coverage
[[coverage.exclude]]
module = "lane_dispatch"
text = ["assign lane_group = (lane < 3'd2)"]
reason = "the design has two lanes, so the lane pointer is only ever 0 or 1 and the group is always 0"

[[coverage.exclude]]
module = "output_stage"
text = ["assign lane_group = (lane < 3'd2)"]
reason = "the design has two lanes, so the lane pointer is only ever 0 or 1 and the group is always 0"

[[coverage.exclude]]
module = "reg_port"
text = ["answer <= (cfg_index < 4'd15) ? committed_words[cfg_index] : 16'd0;"]
reason = "the core requests only words 0 to 14 and moves its index to 15 in the cycle its request falls, so the register side never answers index 15"

[[coverage.exclude]]
module = "recip16"
text = ["end else if (delta_shifted < -30'sd2048) begin"]
reason = "for every one of the 65,536 mantissas the seed keeps delta at -524 or above, so the low clamp is never taken"

[[coverage.exclude]]
module = "lane_whiten"
text = ["end else if (amount < -8'sd48) begin", "result = term[39] ? -50'sd1 : 50'sd0;"]
reason = "the window exponent is at most 17, so the smallest shift a caller asks for is -47 (the X term of order 0 with full-scale samples)"
