# ==================================================================
# synth_keep.tcl
# Flip-flops kept apart through synthesis
# ==================================================================

# Every RTL register must stay a flip-flop of its own name, because
# sign-off proves the netlist against the RTL register by register.
# Without this, synthesis merges registers whose next states are equal
# (the decoder's stage2_next_zero[10:6] into stage2_next_one[10:6], the
# upper bits of each debinarizer's two candidate_k entries), and the
# comparison with the RTL then cannot pair the decoder loop.
setattr -set keep 1 t:\$*dff*
