# Zogno-RVU lane partition
include = "signoff/rvu_lane.limits.toml"
design = "designs/rvu_lane.json"
patience = 3

[files]
synth = "build/rvu_lane/synth.v"
odb = "build/rvu_lane/final.odb"
gds = "build/rvu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rvu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rvu_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Port budgets: the project's split of the top's T3-to-P1 and P5-to-T4 cycles,
# bus by bus from the top as built (specification, Partition boundary). The
# first entry that matches a port binds, so the operands come before req_op*.
[[timing.port]]
name = ["clk_en", "rst_n"]
modes = ["func"]
input_ns = [-0.005, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_addr*"]
modes = ["func"]
input_ns = [0.05, 0.76]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_operand*"]
modes = ["func"]
input_ns = [-0.01, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_pkt_operand*"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_op*"]
modes = ["func"]
input_ns = [0.035, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_cond*"]
modes = ["func"]
input_ns = [-0.005, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_valid"]
modes = ["func"]
input_ns = [0.04, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_value*"]
modes = ["func"]
output_ns = [-0.032, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["rsp_status*"]
modes = ["func"]
output_ns = [-0.027, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["rsp_valid"]
modes = ["func"]
output_ns = [-0.017, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.01, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Tester timing in shift mode: half the shift period on each side, the
# functional earliest arrivals, and the top's wire after its own scan inputs
[[timing.port]]
name = ["clk_en", "rst_n"]
modes = ["shift"]
input_ns = [-0.005, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_addr*"]
modes = ["shift"]
input_ns = [0.05, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_operand*"]
modes = ["shift"]
input_ns = [-0.01, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_op*"]
modes = ["shift"]
input_ns = [0.035, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_cond*"]
modes = ["shift"]
input_ns = [-0.005, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_valid"]
modes = ["shift"]
input_ns = [0.04, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.01, 5.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_value*"]
modes = ["shift"]
output_ns = [-0.032, 5.0]
load_ff = 5.0

[[timing.port]]
name = ["rsp_status*"]
modes = ["shift"]
output_ns = [-0.027, 5.0]
load_ff = 5.0

[[timing.port]]
name = ["rsp_valid"]
modes = ["shift"]
output_ns = [-0.017, 5.0]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
