# ------------------------------------------------------------------
# fulnek.toml
# Top-level sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/fulnek.limits.toml"
design   = "design.json"
patience = 4

# Flow variants of the final databases, -D top=NAME and -D lane=PATH
[vars]
top  = "main"
lane = "build/flow/lane/results/ihp-sg13g2/fulnek_lane/main-eco"

[files]
synth = "build/flow/top/results/ihp-sg13g2/fulnek/$top/1_2_yosys.v"
odb   = "build/flow/top/results/ihp-sg13g2/fulnek/$top/6_final.odb"
gds   = "build/flow/top/results/ihp-sg13g2/fulnek/$top/6_final.gds"

# Top bench runs past the twelve of design.json, which the bench check
# does not run; coverage and mutants count them, a release does not
[[extra_bench]]
top      = "fulnek_tb"
files    = ["tb/fulnek_tb.sv", "tb/fulnek_tb_apb.sv", "tb/fulnek_tb_apb_check.sv", "tb/fulnek_tb_axi_check.sv", "tb/fulnek_tb_axi_memory.sv", "tb/fulnek_tb_done_check.sv"]
plusargs = ["+test=data_first"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fulnek.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fulnek.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Hardened lane, views from its own run
[[macro]]
name = "fulnek_lane"
lef  = "$lane/fulnek_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$lane/fulnek_lane_slow.lib", typical = "$lane/fulnek_lane_typ.lib", fast = "$lane/fulnek_lane_fast.lib" }

# Interfaces also timed in shift, at the functional budgets
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "pic_done_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Outputs that the format fixes
[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_arlen[7]", "m_axi_arlen[6]", "m_axi_arlen[5]", "m_axi_arlen[4]"]
reason = "every write burst has 16 beats and no read burst more than 16"

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]"]
reason = "every read starts on a 64-bit word and every write burst on a 128-byte block of 16 such words"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

# Crossings between clk and pclk (interface specification, section 5.5)
[[crossing]]
modes  = ["shift"]
scheme = "other"
from   = ["rst_n", "presetn"]
reason = "in test mode the reset synchronizers are bypassed, so that each reset is controlled from its port during scan test (specification, section 6.4)"

[[crossing]]
modes  = ["func"]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through the two-stage synchronizer of clk"

[[crossing]]
modes  = ["func"]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset is asserted asynchronously and released through the two-stage synchronizer of pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.stage2", "u_core_reset.stage2"]
reason = "each domain's synchronized reset is seen in the other domain through a two-stage synchronizer, which clears the local half of every crossing wrapper"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.enable", "u_completion_cdc.dst_ack", "u_completion_cdc.src_request", "u_push_cdc.dst_ack", "u_push_cdc.src_request"]
reason = "the enable bit and the request and acknowledge of both handshakes cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_push_cdc.dst_data"]
to     = ["u_picture.g_slot[*].descriptor"]
reason = "a pushed descriptor is held until the acknowledge returns and is taken into a slot on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_completion_cdc.dst_data"]
to     = ["u_apb.done_status", "u_apb.done_tag", "u_apb.irq_status"]
reason = "a completion is held until the acknowledge returns and is taken into the status registers on the synchronized request"
