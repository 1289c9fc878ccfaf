# --------------------------------------------------------------
# top_geometry.tcl    Outline, notch and block positions of vesoul_eq
# --------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set partition [[ord::get_db] findMaster eq_branch]
set part_width  [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set part_gap    $::env(PARTITION_GAP)

# Notch
# The demapper and FEC block takes the upper right of the box. The left
# arm holds a partition and its pin corridor, the bottom arm two
# stacked partitions and the channel under the notch.
set notch_x [expr {$part_width + $::env(PIN_CORRIDOR)}]
set notch_y [expr {2 * $part_height + $part_gap + $::env(NOTCH_CHANNEL)}]

# Partitions
# The mirrored pair stands on a whole TopMetal1 pitch from the left
# arm, so that both orientations put VDD on the same global straps.
set pitch    $::env(PDN_TM1_PITCH)
set mirror_x [expr {floor(($die_width - $part_width) / $pitch) * $pitch}]
set partitions [dict create \
    u_branch3 [list 0.0 [expr {$die_height - $part_height}] R0] \
    u_branch2 [list 0.0 [expr {$die_height - 2 * $part_height - $part_gap}] R0] \
    u_branch1 [list $mirror_x [expr {$part_height + $part_gap}] MY] \
    u_branch0 [list $mirror_x 0.0 MY]]

# Solver SRAMs
# Two pairs face each other across the solver band, which is centred
# on the notch's lower edge and runs east into the inner corner. Their
# east end stands back from the corridor, because the buses of both
# left-arm partitions pass the pairs there on their way to the solver.
set band      $::env(SOLVER_BAND)
set sram_east [expr {$part_width - $::env(SRAM_CORRIDOR_GAP)}]
