# ==================================================================
# decoder_synth.tcl
# Stand-alone Yosys synthesis of the lane arithmetic decoder
# ==================================================================

yosys -import

set liberty  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir  $::env(DECODER_OUT)
set abc_fast [expr {[info exists ::env(ABC_FAST)] && $::env(ABC_FAST) eq "1"}]
set abc_size [expr {![info exists ::env(ABC_SIZING)] || $::env(ABC_SIZING) ne "0"}]

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

read_liberty -lib $liberty
read_slang --top fulnek_lane_decoder \
    rtl/common/fulnek_clock_gate.sv \
    rtl/lane/fulnek_lane_context_bank.sv \
    rtl/lane/fulnek_lane_multiplier.sv \
    rtl/lane/fulnek_lane_adder.sv \
    rtl/lane/fulnek_lane_interval.sv \
    rtl/lane/fulnek_lane_decoder.sv

# ------------------------------------------------------------------
# Synthesize and map
# ------------------------------------------------------------------

synth -flatten -top fulnek_lane_decoder
dfflibmap -liberty $liberty
# The delay scripts are those of abc -D and abc -fast -D. Buffering,
# register outputs included, and gate sizing are appended, because the
# mapper alone leaves the bin and shift nets on single-drive cells at
# fanouts above 60.
set script_full "strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put"
set script_fast "strash;dretime;map,{D}"
set script_size ";topo;buffer,-p,-N,6;upsize,{D};dnsize,{D};stime,-p"
set script [expr {$abc_fast ? $script_fast : $script_full}]
if {$abc_size} {
    append script $script_size
}
abc -D 8620 -liberty $liberty -script "+$script"
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $out_dir/decoder_cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr $out_dir/decoder.v
