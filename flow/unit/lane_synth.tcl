# ==================================================================
# lane_synth.tcl
# Stand-alone Yosys synthesis of the whole lane
# ==================================================================

yosys -import

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_row $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set sram_par $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set out_dir  $::env(LANE_OUT)

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

read_liberty -lib $liberty
read_liberty -lib $sram_row
read_liberty -lib $sram_par

set sources [list rtl/lane/fulnek_lane_pkg.sv]
foreach file [lsort [glob rtl/lane/*.sv]] {
    if {$file ne "rtl/lane/fulnek_lane_pkg.sv"} {
        lappend sources $file
    }
}
read_slang --top fulnek_lane \
    rtl/common/fulnek_clock_gate.sv \
    rtl/common/fulnek_sram_512x32.sv \
    rtl/common/fulnek_sram_512x64.sv \
    {*}$sources

# ------------------------------------------------------------------
# Synthesize and map
# ------------------------------------------------------------------

synth -flatten -top fulnek_lane
dfflibmap -liberty $liberty

# Same delay script, sizing and buffering as the decoder run
set script "strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put"
append script ";topo;buffer,-p,-N,6;upsize,{D};dnsize,{D};stime,-p"
abc -D 8620 -liberty $liberty -script "+$script"
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $out_dir/lane_cells.rpt stat -liberty $liberty -liberty $sram_row -liberty $sram_par
write_verilog -noattr -noexpr $out_dir/lane.v
