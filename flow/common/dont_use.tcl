# ==============================================================================
# dont_use.tcl   Cells kept out of repair at both levels
# ==============================================================================

# Fractional-drive cells are barred for pin access, as in the platform.
# DFFHQx4 and DFFLQx4 have no scan twin, and RVT serves only the RTL's clock
# gate and the constraints' port driver.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
