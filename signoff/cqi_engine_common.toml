include = "signoff/cqi_engine.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# PORTS
# Every port is driven by a BUFx4 and loads 2 fF, as the constraints set.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# Scan ports get a fifth of their clock's period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1356]
output_ns = [0.0, 0.1356]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In shift the functional interfaces keep their budgets, except APB, which gets
# half the 5 ns shift period.
[[timing.port]]
name = "s_chan_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "m_rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
reason = "the clk reset synchronizer: cleared at once by rst_n and released by its two stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
reason = "the pclk reset synchronizer: cleared at once by presetn and released by its two stages"

# Asserting a reset clears the synchronizer at once, and its output reaches the
# registers' synchronous reset inputs, the clock gates' enables and the
# handshake outputs without waiting for a clock; that is the specified
# assertion. The release always comes through the two stages.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "reset assertion through the synchronizer's clear into synchronous resets, gate enables and the forced-low handshake outputs; release is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.handover_ack", "u_ctrl.acknowledge", "u_ctrl.core_busy", "u_ctrl.handover_request", "u_ctrl.core_in_reset"]
reason = "the four-phase request and acknowledge of START and table accesses, the report hand-over pair, and the core's busy and in-reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_command", "u_apb.reg_config", "u_apb.reg_seed", "u_apb.reg_thr", "u_apb.reg_table_addr", "u_apb.reg_table_data"]
reason = "held by the APB side while its request is high; the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.held_status", "u_ctrl.held_window", "u_ctrl.held_draws", "u_ctrl.held_retire", "u_ctrl.table_read_data"]
reason = "held by the core from report end, or from a table read, until the APB side has taken them after the synchronized hand-over request or acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# COVERAGE
[[coverage.exclude]]
module = "cqi_apb"
text = ["end else if (request_done && request_command == COMMAND_START && !reset_noted) begin"]
reason = "acknowledge and core_busy rise on the same clk edge and cross in identical two-flop synchronizers, so core_busy_seen, which takes priority, is already high when a START completes. The branch keeps BUSY set only when the busy synchronizer resolves a pclk cycle after the acknowledge one, which a zero-delay simulation never shows."

[[coverage.exclude]]
module = "cqi_qr"
text = ["assign scaled_p = overflow_p ? 32'hFFFF_FFFF : quotient_p;", "assign scaled_q = overflow_q ? 32'hFFFF_FFFF : quotient_q;"]
reason = "the noise floors raise NA above A / 2^17 and ND above D / 2^17, so P and Q stay below 2^29 and the 32-bit quotients never overflow (specification, QR unit)"

[[coverage.exclude]]
module = "cqi_ctrl"
text = ["default: state <= IDLE;"]
reason = "the state register leaves reset at IDLE and every transition leads to one of the six named codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "cqi_draw"
text = ["scale_result = (scale_rounded > 19'sd65535) ? 16'hFFFF : scale_rounded[15:0];"]
reason = "inv(r) is at most 65535 and 1/k at most 53405, so rnd(inv(r) * 1/k, 16) is at most 53404 and i11' and i22' never saturate"

[[coverage.exclude]]
module = "cqi_draw"
text = ["end else if (scale_rounded < -19'sd32768) begin"]
reason = "a signed field times k, which is at most 46341, stays above -23171 after the shift by 16, and g and c pass through unchanged from 16 bits, so no scaled field falls below -32768"

[[coverage.exclude]]
module = "cqi_lane"
text = ["assign slice_high = (i11_q >= 16'(half_levels))"]
reason = "inv(r11) is at least 16 because r11 is at most 65535, so i11' is at least 1, 3, 6 and 13 for QPSK to 256QAM, never below half the level count (1, 2, 4 and 8)"

[[coverage.exclude]]
module = "cqi_lane"
text = ["if (s3_over_i)", "if (s3_over_q)"]
reason = "the noise floors keep |z| at most 77,705 and |r12' a2| at most 43,210 in each part, so |t| is at most 120,915, inside the 18-bit range that the overflow test guards (specification, Draw generator and Candidate lane)"

[[coverage.exclude]]
module = "cqi_mi"
text = ["end else if (owe_wide) begin"]
reason = "owe_wide is set only together with owe_subband at a hypothesis end, and owe_subband clears only in EMIT_SUBBAND, after job_wide is set, so COUNT of a subband job never finds owe_wide without owe_subband"

[[coverage.exclude]]
module = "cqi_mi"
text = ["if (!fifo_full) begin"]
reason = "draw issue stops while fewer than eight of the 16 FIFO words are free, counting the words owed by accepted events, and the draws still in flight can end at most three hypotheses, seven words with the status word, so the FIFO is never full while the state machine emits"

[[coverage.exclude]]
module = "cqi_rbuf"
text = ["end else if (!drain_here) begin"]
reason = "the final else, a draining bank with a read under way and none taken, is exactly where the bank's clock gate enable (update) is low, so the block never runs in it"
