# ==============================================================================
# frozen.tcl   Outlines and cores fixed at the RTL freeze
# ==============================================================================

# The outlines were set once from the partition placed on the frozen RTL
# (912bdf0): 12,826.1 um2 of cells and SRAMs, every flip-flop counted as its
# scan flip-flop, at 49% in a 2:3 core of 245 by 245 steps of 0.54 by 0.81 um,
# and the top's shared region and channels around four such partitions. From
# here on they are fixed numbers, so that every revision is placed in the same
# outline, and the floorplan check fails on any other.
# Boxes are {x0 y0 x1 y1} in um.

set frozen(rdu_part,die)      {0 0 134.46 201.69}
set frozen(rdu_part,core)     {1.08 1.62 133.38 200.07}

# Top: shared region 42.768 um wide, partitions on a 145.584 um pitch from
# x = 55.296 um, 6.48 um above the south edge.
set frozen(tulcea_rdu,die)    {0 0 628.992 214.65}
set frozen(tulcea_rdu,core)   {1.08 1.08 627.912 213.57}
set frozen(tulcea_rdu,shared_width) 42.768
set frozen(tulcea_rdu,part_left)    55.296
set frozen(tulcea_rdu,part_pitch)   145.584
set frozen(tulcea_rdu,part_bottom)  6.48
