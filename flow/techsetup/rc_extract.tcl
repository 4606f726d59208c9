# ==================================================================
# rc_extract.tcl
# Routed-database extraction as sign-off runs it
# ==================================================================

read_db $::env(RC_ODB)

# The flow's set_layer_rc has overwritten the database's cut resistance,
# so each cut layer gets the technology LEF's value back, as in sign-off
foreach {cut ohms} $::env(RC_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Nominal rules, no corner scale
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
