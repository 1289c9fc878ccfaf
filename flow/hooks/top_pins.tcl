# --------------------------------------------------------------
# top_pins.tcl    Port pins of vesoul_eq by interface
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/top_geometry.tcl

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads pins evenly along one edge, from one end to the other
# A pin inside the box (the notch edges) gets a fixed size and lies
# wholly below the notch's blockages.
proc place_along {pins layer edge from to at {inside 0}} {
    set step [expr {($to - $from) / double([llength $pins] + 1)}]
    set i 1
    foreach pin $pins {
        set along [expr {$from + $i * $step}]
        if {$inside} {
            place_pin -pin_name $pin -layer $layer -location [list $along [expr {$at - 2.0}]] \
                -pin_size {0.26 2.0}
        } elseif {$edge eq "horizontal"} {
            place_pin -pin_name $pin -layer $layer -location [list $along $at] \
                -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list $at $along] \
                -force_to_die_boundary
        }
        incr i
    }
}

proc stream {index} {
    return [concat "fft${index}_valid" "fft${index}_first" \
        [bus fft${index}_symbol 2] [bus fft${index}_data 24]]
}

# Branch inputs on the bottom edge
# Streams 2 and 3 feed the left arm and enter west, streams 0 and 1
# feed the bottom arm and enter east. Clock and reset enter between.
set bottom [concat [stream 3] [stream 2] eq_clk eq_rst_n [stream 1] [stream 0]]
place_along $bottom Metal2 horizontal 100.0 [expr {$mirror_x - 100.0}] 0.0

# Demapper on the notch's lower edge, above the solver
set demapper [concat dm_valid dm_ready dm_last [bus dm_symbol 2] [bus dm_carrier 10] \
    [bus dm_rel 8] [bus dm_q 12] [bus dm_i 12]]
place_along $demapper Metal2 horizontal [expr {$notch_x + 20.0}] [expr {$mirror_x - 20.0}] \
    $notch_y 1

# APB, its clock and reset, and test on the left edge below the left arm
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_pprot 3] [bus apb_pstrb 4] [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32]]
set test [concat scan_en scan_mode [bus scan_in 20] [bus scan_out 20]]
set arm_y [lindex [dict get $partitions u_branch2] 1]
place_along $apb  Metal3 vertical 100.0 [expr {$arm_y * 0.55}] 0.0
place_along $test Metal3 vertical [expr {$arm_y * 0.60}] [expr {$arm_y - 50.0}] 0.0

set count [expr {[llength $bottom] + [llength $demapper] + [llength $apb] + [llength $test]}]
if {$count != [llength [$block getBTerms]]} {
    utl::error FLW 961 "Pin list has $count ports, design has [llength [$block getBTerms]]"
}
utl::info FLW 962 "$count pins placed"
