# ==================================================================
# flow.sdc
# Top functional constraints with scan shift left free
# ==================================================================

source $::env(FULNEK_PROJECT)/constraints/fulnek.func.sdc

# The flow times functional mode with the scan enable and scan data free,
# so that the scan enable gets a buffer tree and the short shift paths
# from each flop to the next get hold repair. Chain 16 shifts on pclk.
# Sign-off times both modes from their own files.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay -max 3.45 {*}$at_clk  [get_ports {scan_in[15:0]}]
set_input_delay -min 0.00 {*}$at_clk  [get_ports {scan_in[15:0]}]

# scan_en gets 0.5 ns outside, which leaves its tree 8.1 ns of the 8.62 ns
# period. The shift mode gives it 30 ns of 40 ns, so this bound is the
# tighter one. At 3.45 ns the lanes' scan_en pins, whose view carries the
# lane's own scan_en tree as 2.3 ns of setup, missed by 0.53 ns (run T8).
set_input_delay -max 0.50 {*}$at_clk  [get_ports scan_en]
set_input_delay -min 0.00 {*}$at_clk  [get_ports scan_en]
set_input_delay -max 3.45 {*}$at_pclk [get_ports {scan_in[16]}]
set_input_delay -min 0.00 {*}$at_pclk [get_ports {scan_in[16]}]

# scan_en is timed on clk here, which is enough for its buffer tree. Its
# paths into pclk registers would otherwise fall under the 8.62 ns bound of
# the clk to pclk crossings and be repaired as such. The shift mode's own
# SDC times scan_en against pclk too.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
