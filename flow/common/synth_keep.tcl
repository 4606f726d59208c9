# ==================================================================
# synth_keep.tcl
# Flip-flops kept apart through synthesis
# ==================================================================

# Every RTL register must stay a flip-flop of its own name, because
# sign-off proves the netlist against the RTL register by register.
# Without this, synthesis merges registers whose next states are equal
# (the decoder's stage2_next_zero[10:6] into stage2_next_one[10:6], the
# upper bits of each debinarizer's two candidate_k entries, and at the
# top m_axi_rready into m_axi_bready), and the comparison with the RTL
# then cannot pair the registers behind them.
setattr -set keep 1 t:\$*dff*
