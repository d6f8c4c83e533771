# ==============================================================================
# placement.tcl   Partition cell padding
# ==============================================================================

# The partition's first detailed-route pass left 29,424 markers on 12 threads
# (34,226 on 8), two thirds of them end-of-line keep-outs on M2 at the cells'
# pins, spread over the whole core rather than at a hot spot, with global
# route free of overflow. The stock ASAP7 settings (density 0.60, no padding,
# 0.25 layer adjustment, M2 as the lowest layer) route the flow's small
# designs, whose cells sit far apart at density 0.35; the partition's cells
# abut at 45% cell area over the core. One site of padding on each side
# keeps an M2 end of line between neighbours' pins; at 45% the padded cells
# still fit under the placement density. The padding holds in every stage
# that legalizes.
set gpl_padding {-pad_left 1 -pad_right 1}
set_placement_padding -global -left 1 -right 1
