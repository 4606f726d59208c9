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
set_input_delay -max 3.45 {*}$at_clk  [get_ports {scan_en scan_in[15:0]}]
set_input_delay -min 0.00 {*}$at_clk  [get_ports {scan_en scan_in[15:0]}]
set_input_delay -max 3.45 {*}$at_pclk [get_ports {scan_in[16]}]
set_input_delay -min 0.00 {*}$at_pclk [get_ports {scan_in[16]}]

# scan_en is timed on clk here, which is enough for its buffer tree. Its
# paths into pclk registers would otherwise fall under the 8.62 ns bound of
# the clk to pclk crossings and be repaired as such. The shift mode's own
# SDC times scan_en against pclk too.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
