# ==================================================================
# margins.tcl
# Setup and hold slack margins by flow stage
# ==================================================================

# Least worst slack in ns at the end of each stage, at every corner.
# A dash means the stage is not held to it: hold is met from the
# clock tree on, and the final stage is the sign-off itself.
#                          setup   hold
set ::stage_margins {
    place                 {0.86    -   }
    cts                   {0.43    0.00}
    grt                   {0.17    0.00}
    final                 {0.00    0.00}
}

# Timing repair in a stage aims this far above the stage's setup margin,
# because the legalization and antenna diodes that follow it cost up to
# 12 ps (lane runs L7 and L8)
set ::stage_repair_allowance 0.05
