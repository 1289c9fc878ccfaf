# --------------------------------------------------------------
# synth.tcl    gatesyn script for one level
# --------------------------------------------------------------

# --------------------------------------------------------------
# Arguments
# --------------------------------------------------------------

# Words come as option and value pairs, then -- and the sources.
set settings {-lib {} -lef {} -include {} -blackbox {} -parameter {} -threads 1}
set at [lsearch -exact $argv --]
if {$at < 0} {
    error "synth.tcl: no -- before the sources"
}
foreach {name value} [lrange $argv 0 [expr {$at - 1}]] {
    if {$name in {-lib -lef -include -blackbox -parameter}} {
        dict lappend settings $name {*}$value
    } else {
        dict set settings $name $value
    }
}
set sources [lrange $argv [expr {$at + 1}] end]
foreach name {-top -out -sdc -approved} {
    if {![dict exists $settings $name]} {
        error "synth.tcl: $name is missing"
    }
}
set top [dict get $settings -top]
set out [dict get $settings -out]

set_thread_count [dict get $settings -threads]

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# The cell library comes first, since it sets the units. The macro
# views and the partition's timing view follow.
foreach lib [dict get $settings -lib] {
    read_liberty $lib
}
read_lef {*}[dict get $settings -lef]

# Approved cells
# Every standard cell outside the approved list is barred.
set handle [open [dict get $settings -approved]]
set approved [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $approved]} {
    error "synth.tcl: the approved cell list is empty"
}
set_dont_use -quiet sg13g2_*
unset_dont_use $approved

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

# Registers keep their names and polarity and are never merged, so
# that sign-off and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_words {}
foreach folder [dict get $settings -include] {
    lappend read_words -include $folder
}
foreach module [dict get $settings -blackbox] {
    lappend read_words -blackbox $module
}
foreach parameter [dict get $settings -parameter] {
    lappend read_words -parameter $parameter
}
read_rtl -top $top {*}$read_words {*}$sources

read_sdc -read_dir /opt/signoff [dict get $settings -sdc]
if {![llength [all_clocks]]} {
    error "synth.tcl: [dict get $settings -sdc] creates no clock"
}

# Clock gates
# Instantiated gates stay, also one whose enable is tied on.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set kind [get_lib_cells -quiet -of_objects $cell]
    if {[llength $kind] && [string match */sg13g2_slgcp_1 [get_full_name $kind]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_cell_usage             > $out/cell_usage.txt
report_check_types            > $out/electrical.txt

# Cell counts
# Logic cells leave out buffers, ties and macros.
set total  0
set logic  0
set macros 0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    incr total
    if {![string match sg13g2_* $kind]} {
        incr macros
    } elseif {![regexp {^sg13g2_(buf_|tie)} $kind]} {
        incr logic
    }
}
set handle [open $out/counts.txt w]
puts $handle [format "%-12s %8d" all_cells   $total]
puts $handle [format "%-12s %8d" logic_cells $logic]
puts $handle [format "%-12s %8d" macros      $macros]
puts $handle [format "%-12s %8.3f" wns [worst_slack -max]]
puts $handle [format "%-12s %8.3f" tns [total_negative_slack -max]]
close $handle
