# --------------------------------------------------------------
# channel_width.tcl    Channel widths around the top's partitions
# --------------------------------------------------------------

# Inputs from the environment: CHANNEL_LEFS (technology LEF first),
# CHANNEL_DEF, CHANNEL_CONFIG (the top's flow settings), CHANNEL_PAIRS
# (partition pairs that must face each other) and CHANNEL_LIMIT in um
# (default 30). Every failed rule is listed, and the run exits 1.

foreach name {CHANNEL_LEFS CHANNEL_DEF CHANNEL_CONFIG CHANNEL_PAIRS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "channel_width.tcl: $name is not set"
        exit 1
    }
}
if {[info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) ne ""} {
    set limit $::env(CHANNEL_LIMIT)
} else {
    set limit 30.0
}

set failures 0
proc fail {rule text} {
    global failures
    puts "FAIL  $rule: $text"
    incr failures
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
# A gap as wide as the pin corridor or wider is a placement region of
# the floorplan, not a channel.
set handle [open $::env(CHANNEL_CONFIG)]
set corridor ""
foreach line [split [read $handle] \n] {
    regexp {^export\s+PIN_CORRIDOR\s*[:?]?=\s*([0-9.]+)} $line -> corridor
}
close $handle
if {$corridor eq ""} {
    puts stderr "channel_width.tcl: PIN_CORRIDOR missing from $::env(CHANNEL_CONFIG)"
    exit 1
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
foreach lef $::env(CHANNEL_LEFS) {
    read_lef $lef
}
read_def $::env(CHANNEL_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Hard objects
# Partitions and SRAMs by their outlines, and the notch as the largest
# blockage over the upper right of the box. The final DEF keeps only
# the notch's placement blockage, because the flow deletes routing
# obstructions before writing it.
set objects {}
set partitions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set kind [expr {[[$inst getMaster] getName] eq "eq_branch" ? "partition" : "sram"}]
    if {$kind eq "partition"} {
        incr partitions
    }
    set box [$inst getBBox]
    lappend objects [list [$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notch ""
foreach blockage [concat [$block getObstructions] [$block getBlockages]] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
        continue
    }
    if {$notch eq "" || [$box dx] * double([$box dy]) > [$notch dx] * double([$notch dy])} {
        set notch $box
    }
}
if {$notch ne ""} {
    lappend objects [list notch notch [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
} else {
    fail notch "no blockage over the upper right of the box"
}
if {$partitions == 0} {
    puts stderr "channel_width.tcl: no partition in $::env(CHANNEL_DEF)"
    exit 1
}

# ------------------------------------------------------------------
# Facing pairs
# ------------------------------------------------------------------
# Two objects face each other where their outlines overlap along one
# axis and leave a gap along the other that no third object enters.
proc inside_strip {strip object} {
    lassign $strip x0 y0 x1 y1
    lassign $object name kind a0 b0 a1 b1
    return [expr {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1}]
}

set channels 0
set pairs 0
set widest ""
set count [llength $objects]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first  [lindex $objects $i]
        set second [lindex $objects $j]
        lassign $first  name_a kind_a ax0 ay0 ax1 ay1
        lassign $second name_b kind_b bx0 by0 bx1 by1
        if {$kind_a ne "partition" && $kind_b ne "partition"} {
            continue
        }
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$run_x > 0 && $gap_y >= 0} {
            set strip [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                            [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            set gap $gap_y
            set run $run_x
        } elseif {$run_y > 0 && $gap_x >= 0} {
            set strip [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                            [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            set gap $gap_x
            set run $run_y
        } else {
            continue
        }
        set blocked 0
        foreach other $objects {
            if {$other ne $first && $other ne $second && [inside_strip $strip $other]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }

        set text [format "%-20s %-20s %8.2f um wide, %8.2f um long" $name_a $name_b [um $gap] [um $run]]
        if {$kind_a eq "partition" && $kind_b eq "partition"} {
            incr pairs
        } elseif {[um $gap] >= $corridor} {
            puts "info  region:  $text"
            continue
        }
        incr channels
        if {$widest eq "" || $gap > [lindex $widest 0]} {
            set widest [list $gap $name_a $name_b]
        }
        if {[um $gap] > $limit} {
            fail channel $text
        } else {
            puts "pass  channel: $text"
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {$pairs < $::env(CHANNEL_PAIRS)} {
    fail pairs "$pairs partition pairs face each other, plan $::env(CHANNEL_PAIRS)"
}
if {$widest eq ""} {
    fail channel "no channel found"
    set summary "no channel"
} else {
    lassign $widest gap name_a name_b
    set summary [format "%d channels, %d between partitions, widest %.2f um (%s to %s), limit %.2f um" \
        $channels $pairs [um $gap] $name_a $name_b $limit]
}
if {$failures} {
    puts "channel_width: FAIL, $summary"
    exit 1
}
puts "channel_width: pass, $summary"
exit 0
