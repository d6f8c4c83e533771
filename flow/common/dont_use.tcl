# ==============================================================================
# dont_use.tcl   Cells kept out of repair at both levels
# ==============================================================================

# Fractional-drive cells are barred for pin access, as in the platform.
# DFFHQx4 and DFFLQx4 have no scan twin, and RVT serves only the RTL's clock
# gate and the constraints' port driver.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Pin access: these complex cells left 0.16 to 0.55 router markers each on
# the partition (M2 end-of-line keep-outs at their pins), against 0.01 to
# 0.06 for the other cells.
set_dont_use {AO221x*_ASAP7* OA222x*_ASAP7* AO32x*_ASAP7* AO222x*_ASAP7*}
