#!/usr/bin/env tclsh
# --------------------------------------------------------------
# cell_list.tcl    Approved standard-cell list from the PDK
# --------------------------------------------------------------

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

# ----------------------------------------------------------
# Arguments
# ----------------------------------------------------------

if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set liberty_file $library_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cdl_file     $library_dir/cdl/sg13g2_stdcell.cdl
set required     {}
set out_dir      ""

set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    switch -- $option {
        -liberty { set arguments [lassign $arguments liberty_file] }
        -cdl     { set arguments [lassign $arguments cdl_file] }
        -require { set arguments [lassign $arguments value]; set required [split $value ","] }
        default {
            if {[string match -* $option] || $out_dir ne ""} {
                fail "usage: cell_list.tcl OUT_DIR ?-liberty FILE? ?-cdl FILE? ?-require CELL,...?"
            }
            set out_dir $option
        }
    }
}
if {$out_dir eq ""} {
    fail "no output folder given"
}

# The series-stack limit of the approved library
set stack_limit 4

# ----------------------------------------------------------
# Liberty: cell names and the attributes the rules use
# ----------------------------------------------------------

if {[catch {open $liberty_file r} channel]} {
    fail "cannot read $liberty_file"
}
set cells {}
set depth 0
set cell ""
while {[gets $channel line] >= 0} {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
        lappend cells $cell
        set footprint($cell) ""
        set storage($cell) ""
        set tristate($cell) 0
        set bus_hold($cell) 0
    }
    if {$cell ne ""} {
        if {[regexp {cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> value]} {
            set footprint($cell) $value
        }
        if {[regexp {^\s*ff\s*\(} $line]} {
            set storage($cell) flip-flop
        }
        if {[regexp {^\s*latch\s*\(} $line]} {
            set storage($cell) latch
        }
        if {[regexp {^\s*three_state\s*:} $line]} {
            set tristate($cell) 1
        }
        if {[regexp {driver_type\s*:\s*"?bus_hold} $line]} {
            set bus_hold($cell) 1
        }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth <= 1} {
        set cell ""
    }
}
close $channel
if {[llength $cells] == 0} {
    fail "no cells found in $liberty_file"
}

# ----------------------------------------------------------
# CDL: transistors of every cell
# ----------------------------------------------------------

if {[catch {open $cdl_file r} channel]} {
    fail "cannot read $cdl_file"
}
set subckt ""
set device_count 0
while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\s*\.subckt\s+(\S+)\s*(.*)$} $line -> name pins]} {
        set subckt $name
        set ports($subckt) $pins
        set devices($subckt) {}
        continue
    }
    if {[regexp -nocase {^\s*\.ends} $line]} {
        set subckt ""
        continue
    }
    if {[string match +* $line]} {
        fail "continuation lines are not handled: $line"
    }
    if {$subckt ne "" && [regexp -nocase {^\s*M\S*\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> drain gate source bulk model]} {
        if {[string match -nocase *nmos* $model]} {
            set type N
        } elseif {[string match -nocase *pmos* $model]} {
            set type P
        } else {
            fail "unknown transistor model $model in $subckt"
        }
        lappend devices($subckt) [list $type $drain $gate $source $bulk]
        incr device_count
    }
}
close $channel
if {$device_count == 0} {
    fail "no transistors found in $cdl_file"
}

# ----------------------------------------------------------
# Series stacks
# ----------------------------------------------------------

# A stack runs from the supply through internal nodes, which touch only
# channels of one transistor type and no gate or port, to the first node
# that does. Its height is the number of transistors on that path.
proc stack_walk {net height visited} {
    upvar 1 neighbours neighbours internal internal supply supply
    set best 0
    foreach other $neighbours($net) {
        if {[lsearch -exact $visited $other] >= 0 || [info exists supply($other)]} {
            continue
        }
        if {[info exists internal($other)]} {
            set reach [stack_walk $other [expr {$height + 1}] [concat $visited [list $other]]]
        } else {
            set reach [expr {$height + 1}]
        }
        if {$reach > $best} {
            set best $reach
        }
    }
    return $best
}

proc stack_height {device_list port_list type} {
    array set gate_net {}
    array set touches {}
    array set supply {}
    array set neighbours {}
    foreach device $device_list {
        lassign $device kind drain gate source bulk
        set gate_net($gate) 1
        lappend touches($drain) $kind
        lappend touches($source) $kind
        if {$kind eq $type} {
            set supply($bulk) 1
            lappend neighbours($drain) $source
            lappend neighbours($source) $drain
        }
    }
    array set internal {}
    foreach net [array names touches] {
        if {[info exists gate_net($net)] || [info exists supply($net)] || [lsearch -exact $port_list $net] >= 0} {
            continue
        }
        if {[lsort -unique $touches($net)] eq [list $type]} {
            set internal($net) 1
        }
    }
    set best 0
    foreach net [array names supply] {
        if {![info exists neighbours($net)]} {
            continue
        }
        set reach [stack_walk $net 0 [list $net]]
        if {$reach > $best} {
            set best $reach
        }
    }
    return $best
}

# ----------------------------------------------------------
# Rules
# ----------------------------------------------------------

proc family_of {cell} {
    upvar 1 footprint footprint
    if {$footprint($cell) ne ""} {
        return $footprint($cell)
    }
    return [regsub {_[0-9]+$} $cell ""]
}

proc drive_of {cell} {
    if {[regexp {_([0-9]+)$} $cell -> drive]} {
        return $drive
    }
    return 0
}

proc remove {cell rule reason} {
    upvar 1 reasons reasons rules rules
    lappend reasons($cell) $reason
    lappend rules($rule) $cell
}

foreach cell $cells {
    set reasons($cell) {}
    if {![info exists devices($cell)]} {
        fail "$cell has no transistor netlist in $cdl_file"
    }
    foreach type {N P} name {NMOS PMOS} {
        set height [stack_height $devices($cell) $ports($cell) $type]
        if {$height >= $stack_limit} {
            remove $cell "$stack_limit-high $name stack" "$height-high $name series stack"
        }
    }
    if {[family_of $cell] eq "mux4"} {
        remove $cell "four-input multiplexer" "four-input multiplexer"
    }
    if {$tristate($cell)} {
        remove $cell "tristate" "tristate output"
    }
    if {$bus_hold($cell)} {
        remove $cell "bus hold" "bus-hold cell"
    }
    if {[string match dly* [family_of $cell]]} {
        remove $cell "delay" "delay cell"
    }
}

# Latches count as storage cells of the same kind as flip-flops, so the
# smallest drive of each latch family goes too.
foreach cell $cells {
    if {$storage($cell) eq ""} {
        continue
    }
    set family [family_of $cell]
    if {![info exists smallest($family)] || [drive_of $cell] < [drive_of $smallest($family)]} {
        set smallest($family) $cell
    }
}
foreach family [lsort [array names smallest]] {
    set cell $smallest($family)
    remove $cell "smallest $storage($cell)" "smallest drive of $storage($cell) $family"
}

# ----------------------------------------------------------
# Output
# ----------------------------------------------------------

file mkdir $out_dir
set approved {}
set removed {}
foreach cell [lsort $cells] {
    if {[llength $reasons($cell)] == 0} {
        lappend approved $cell
    } else {
        lappend removed $cell
    }
}
foreach cell $required {
    if {[lsearch -exact $approved $cell] < 0} {
        fail "required cell $cell is not approved"
    }
}

set channel [open $out_dir/approved_cells.txt w]
puts $channel [join $approved "\n"]
close $channel

set channel [open $out_dir/dont_use_cells.txt w]
foreach cell $removed {
    puts $channel [format "%-22s %s" $cell [join $reasons($cell) ", "]]
}
close $channel

# ----------------------------------------------------------
# Summary
# ----------------------------------------------------------

puts "Library cells    [llength $cells]"
puts "Approved         [llength $approved]"
puts "Removed          [llength $removed]"
foreach rule [lsort [array names rules]] {
    puts [format "  %-24s %2d  %s" $rule [llength $rules($rule)] [join [lsort $rules($rule)] " "]]
}
puts "Lists written to $out_dir"
