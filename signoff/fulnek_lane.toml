# ------------------------------------------------------------------
# fulnek_lane.toml
# Lane partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/fulnek_lane.limits.toml"
design  = "designs/fulnek_lane.json"

# Flow variant of the final database, the ECO of run main unless given
# with -D run=NAME
[vars]
run = "main-eco"

[files]
synth = "build/flow/lane/results/ihp-sg13g2/fulnek_lane/$run/1_2_yosys.v"
odb   = "build/flow/lane/results/ihp-sg13g2/fulnek_lane/$run/6_final.odb"
gds   = "build/flow/lane/results/ihp-sg13g2/fulnek_lane/$run/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fulnek_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fulnek_lane.shift.sdc"]

# Inputs that the lane does not read
[[allow]]
what   = "unread_input"
names  = ["slc_width[0]", "test_mode"]
reason = "luma widths are multiples of 32 (specification, section 2.2), so bit 0 carries nothing; the lane has no reset synchronizer or clock source for test mode to bypass, and the port keeps its scan controls equal to the top's"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Neighbouring logic, the top's lane interface registers
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Every slc_, in_ and out_ port is registered on both sides of the edge,
# so the lane keeps 60% of the period and the top 40% (3.45 ns)
[[timing.port]]
name      = "slc_*"
input_ns  = [0.0, 3.45]
output_ns = [0.0, 3.45]

[[timing.port]]
name      = "in_*"
input_ns  = [0.0, 3.45]
output_ns = [0.0, 3.45]

[[timing.port]]
name      = "out_*"
input_ns  = [0.0, 3.45]
output_ns = [0.0, 3.45]

# The top's synchronized core reset, with no register at the edge
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 3.45]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
