# --------------------------------------------------------------
# sram_clock_attach.tcl    SRAM clocks from an early tap of the tree
# --------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, fed from the
# ungated net of the tree whose arrival lies the advance ahead of the
# registers' mean. The advance covers the SRAMs' input hold without
# delay cells, which the cell list bars.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clock  [lindex [all_clocks] 0]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

source $::env(FLOW_DIR)/hooks/clock_arrival.tcl

# Ungated nets of the tree
# Buffers and inverters from the clock port down, stopping at the
# clock gate. Only nets behind an even count of inverters are taps,
# so that the SRAMs see the free-running clock in its own polarity.
set source [lindex [get_property $clock sources] 0]
set root [[$block findBTerm [get_full_name $source]] getNet]
set taps [list [list $root $source]]
set queue [list [list $root 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set cell [[$inst getMaster] getName]
        if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
            continue
        }
        set out [$inst findITerm Y]
        if {$kind eq "buf"} {
            set out [$inst findITerm X]
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set polarity [expr {$inverted ^ ($kind eq "inv")}]
        if {!$polarity} {
            lappend taps [list [$out getNet] [get_pins [$inst getName]/[[$out getMTerm] getName]]]
        }
        lappend queue [list [$out getNet] $polarity]
    }
}

set mean_slow [lindex [register_latency $clock slow] 1]
set mean_fast [lindex [register_latency $clock fast] 1]
lassign $::env(SRAM_CLOCK_ADVANCE) advance_slow advance_fast
lassign $::env(SRAM_CLOCK_TAP_DELAY) tap_slow tap_fast
set target_slow [expr {$mean_slow - $advance_slow - $tap_slow}]
set target_fast [expr {$mean_fast - $advance_fast - $tap_fast}]
utl::info FLW 983 [format "Register clock latency %.3f ns slow, %.3f ns fast, %d ungated taps" \
    $mean_slow $mean_fast [llength $taps]]

# Tap choice
# Taps are ranked by their own arrivals against the aimed ones, with
# 0.05 ns for each 100 um of wire to the SRAM pin and room under the
# fanout limit of 8. The best few are tried in turn, and the one whose
# measured advance comes nearest at both corners is kept. A net takes
# at most SRAM_CLOCK_TAP_SHARE SRAMs, because each adds a buffer and a
# long wire to the registers behind that net.
set tap_users [dict create]
proc advance {pin mean_slow mean_fast} {
    estimate_parasitics -placement
    list [expr {$mean_slow - [clock_arrival $pin slow]}] [expr {$mean_fast - [clock_arrival $pin fast]}]
}

# Buffer place
# With SRAM_CLOCK_BUFFER_AT = pin the buffer stands in front of the SRAM
# pin, and the wire to it hangs on the tree net. With tap it stands at
# the tap net's driver, so the tree net sees only the buffer's input and
# the buffer drives the long wire.
proc buffer_place {net pin_x buffer_y} {
    set driver [$net getFirstOutput]
    if {$::env(SRAM_CLOCK_BUFFER_AT) eq "tap" && $driver ne "NULL"} {
        lassign [$driver getAvgXY] ok x y
        return [list [expr {round($x)}] [expr {round($y)}]]
    }
    list [expr {round($pin_x)}] [expr {round($buffer_y)}]
}

foreach name $::sram_clock_pins {
    set sram [$block findInst $name]
    set pin  [$sram findITerm A_CLK]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set ranked {}
    foreach tap $taps {
        lassign $tap net driver
        if {[llength [$net getITerms]] >= 8} {
            continue
        }
        if {[dict exists $tap_users [$net getName]] &&
            [dict get $tap_users [$net getName]] >= $::env(SRAM_CLOCK_TAP_SHARE)} {
            continue
        }
        set reach 1e9
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] ok x y
            set reach [expr {min($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            set reach [expr {min($reach, abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y))}]
        }
        set cost [expr {abs([clock_arrival $driver slow] - $target_slow) \
            + abs([clock_arrival $driver fast] - $target_fast) + 0.0005 * $reach / $dbu}]
        lappend ranked [list $cost $net]
    }
    if {![llength $ranked]} {
        utl::error FLW 984 "No tap of the tree for $name"
    }

    # Buffer beyond the keep-out, in front of the pin
    set step [expr {($::env(SRAM_KEEPOUT) + 5.0) * $dbu}]
    set buffer_y [expr {[$sram getOrient] eq "R0" ? $pin_y - $step : $pin_y + $step}]
    set wrapper [lindex [split $name .] 0]
    set buffer [odb::dbInst_create $block $master ${wrapper}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${wrapper}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($buffer_y)}]
    $buffer setPlacementStatus PLACED
    global_connect

    set best ""
    set best_miss 1e9
    set best_place [list [expr {round($pin_x)}] [expr {round($buffer_y)}]]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $::env(SRAM_CLOCK_TRIALS)-1] {
        set net [lindex $entry 1]
        set place [buffer_place $net $pin_x $buffer_y]
        $buffer setLocation {*}$place
        [$buffer findITerm A] connect $net
        lassign [advance [get_pins $name/A_CLK] $mean_slow $mean_fast] slow fast
        set miss [expr {abs($slow - $advance_slow) + abs($fast - $advance_fast)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $net
            set best_place $place
        }
        [$buffer findITerm A] disconnect
    }
    $buffer setLocation {*}$best_place
    [$buffer findITerm A] connect $best
    dict incr tap_users [$best getName]
    set_dont_touch [get_cells [$buffer getName]]
    utl::info FLW 985 "$name clocked from [$best getName] over [$buffer getName]"
}

# Advance at both corners
foreach name $::sram_clock_pins {
    lassign [advance [get_pins $name/A_CLK] $mean_slow $mean_fast] slow fast
    utl::info FLW 986 [format "%-16s SRAM clock advance %.3f ns slow, %.3f ns fast" $name $slow $fast]
}
