// ==================================================================
// fulnek_tb_activity.vlt
// Tracing of the design alone in the activity build
// ==================================================================

`verilator_config

tracing_off -file "*tb/fulnek_tb_*"
tracing_off -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
