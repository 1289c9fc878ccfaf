# --------------------------------------------------------------
# check_routed.tcl    Utilization and strap match of a routed layout
# --------------------------------------------------------------

# Inputs from the environment are those of check_floorplan.tcl. The
# final DEF has lost the notch's routing blockages, which the flow
# deletes before writing it, so that script's notch rule cannot run
# here and only the rules that still apply are repeated.

foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "check_routed.tcl: $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {branch top}} {
    puts stderr "check_routed.tcl: CHECK_LEVEL is '$level', not branch or top"
    exit 1
}

set failures 0
proc fail {rule text} {
    global failures
    puts "FAIL  $rule: $text"
    incr failures
}
proc pass {rule text} {
    puts "pass  $rule: $text"
}

set handle [open $::env(CHECK_CONFIG)]
set core ""
foreach line [split [read $handle] \n] {
    regexp {^export\s+CORE_AREA\s*[:?]?=\s*(.*?)\s*$} $line -> core
}
close $handle
if {$core eq ""} {
    puts stderr "check_routed.tcl: CORE_AREA missing from $::env(CHECK_CONFIG)"
    exit 1
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
set ::env(UTIL_CORE) $core
if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
    fail utilization $message
} else {
    pass utilization [format "starting %.1f %% of %.0f um2" $util $free_area]
}

# ------------------------------------------------------------------
# Strap match
# ------------------------------------------------------------------
if {$level eq "top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "eq_branch"} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 4} {
        fail partitions "[llength $partitions] partitions, plan 4"
    }
    source [file join [file dirname [info script]] strap_match.tcl]
}

set summary [format "%s: starting utilization %.1f %%" [$block getName] $util]
if {$level eq "top"} {
    append summary ", $matched of [expr {$matched + $unmatched}] partition supply pins under straps"
}
if {$failures} {
    puts "check_routed: FAIL, $failures failed, $summary"
    exit 1
}
puts "check_routed: pass, $summary"
exit 0
