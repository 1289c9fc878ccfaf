#!/usr/bin/env tclsh
# --------------------------------------------------------------
# cell_audit.tcl    Instances outside the approved cell list
# --------------------------------------------------------------

# Exit 1 reports unapproved instances, exit 2 an audit that could not run
proc fail {message} {
    puts stderr "cell_audit: $message"
    exit 2
}

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------
# Arguments
# ----------------------------------------------------------

set approved_file ""
set allowed {}
set designs {}

set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    switch -glob -- $option {
        -approved { set arguments [lassign $arguments approved_file] }
        -allow    { set arguments [lassign $arguments value]; set allowed [concat $allowed [split $value ","]] }
        -*        { fail "unknown option $option" }
        default   { lappend designs $option }
    }
}
if {$approved_file eq "" || [llength $designs] == 0} {
    fail "usage: cell_audit.tcl -approved FILE ?-allow PATTERN,...? DESIGN ..."
}

# ----------------------------------------------------------
# Approved list
# ----------------------------------------------------------

foreach line [split [read_file $approved_file] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        set approved($name) 1
    }
}
if {[array size approved] == 0} {
    fail "$approved_file holds no cell names"
}

# ----------------------------------------------------------
# Instances
# ----------------------------------------------------------

set keywords {module macromodule endmodule input output inout wire wand wor tri tri0 tri1
    supply0 supply1 reg integer real time parameter localparam defparam assign genvar
    specify endspecify function endfunction task endtask initial always generate endgenerate}

set instances {}
foreach design $designs {
    set text [read_file $design]
    set found 0

    if {[string match -nocase *.def $design]} {
        # The section is cut out by position, because a lazy regular
        # expression over a routed DEF did not end within half an hour.
        set text "\n$text"
        set start [string first "\nCOMPONENTS " $text]
        set end   [string first "\nEND COMPONENTS" $text [expr {max($start, 0)}]]
        if {$start < 0 || $end < 0
                || ![regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} [string range $text $start $start+80] -> declared]} {
            fail "$design has no COMPONENTS section"
        }
        foreach statement [split [string range $text $start $end] ";"] {
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
                lappend instances [list $design $instance $master]
                incr found
            }
        }
        if {$found != $declared} {
            fail "$design declares $declared components, $found were read"
        }
    } else {
        regsub -all {/\*.*?\*/} $text " " text
        regsub -all {//[^\n]*} $text " " text
        regsub -all {\(\*.*?\*\)} $text " " text
        regsub -all {\mendmodule\M} $text ";" text

        # Modules defined here are hierarchy, not cells
        foreach {-> name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] {
            set defined($name) 1
        }

        set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {![regexp "^$identifier\\s*(?:#\\s*\\(.*?\\)\\s*)?$identifier\\s*(?:\\\[\[^\]\]*\\\]\\s*)?\\(" $statement -> master instance]} {
                continue
            }
            if {[lsearch -exact $keywords $master] >= 0} {
                continue
            }
            incr found
            if {[info exists defined($master)]} {
                continue
            }
            lappend instances [list $design $instance $master]
        }
    }
    if {$found == 0} {
        fail "no instances found in $design"
    }
    puts [format "%-44s %8d instances" $design $found]
}
if {[llength $instances] == 0} {
    fail "no cell instances found"
}

# ----------------------------------------------------------
# Check
# ----------------------------------------------------------

set violations 0
foreach entry $instances {
    lassign $entry design instance master
    if {[info exists approved($master)]} {
        incr approved_count($master)
        continue
    }
    set macro 0
    foreach pattern $allowed {
        if {[string match $pattern $master]} {
            set macro 1
        }
    }
    if {$macro} {
        incr allowed_count($master)
        continue
    }
    puts "NOT APPROVED  $master  $instance  ($design)"
    incr unapproved_count($master)
    incr violations
}

puts "Instances checked  [llength $instances]"
foreach master [lsort [array names allowed_count]] {
    puts [format "  allowed      %-24s %6d" $master $allowed_count($master)]
}
foreach master [lsort [array names unapproved_count]] {
    puts [format "  not approved %-24s %6d" $master $unapproved_count($master)]
}
if {$violations > 0} {
    puts "Cell audit FAILED: $violations instances outside [file tail $approved_file]"
    exit 1
}
puts "Cell audit passed: every instance is approved"
exit 0
