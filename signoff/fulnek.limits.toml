# ------------------------------------------------------------------
# fulnek.limits.toml
# Top-level limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 14,000 cells of the top's own logic
cells = 28000

# Static IR drop: the top's share of 3% per rail
[limits]
ir_drop_pct = 1.0

# Top signals up to TopMetal1, power on TopMetal2
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Crossings between clk and pclk, asynchronous resets
[timing]
max_delay_ns = 8.62

# Core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.62
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to clk
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Neighbouring blocks' drive and load
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# AXI4 read and write master
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB3 slave
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Interrupt
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 3.4]

# Picture-done handshake
[[timing.port]]
name      = "pic_done_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Scan ports in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained throughput: 80% of four bins per cycle
[[goal]]
figure = "bench_bins_per_kcycle"
min    = 3200

# Die outline fixed at RTL freeze: 4127.04 x 2063.88 um, 2:1
[[goal]]
figure = "die_area_um2"
min    = 8517000
max    = 8518500
