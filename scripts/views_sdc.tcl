# --------------------------------------------------------------
# views_sdc.tcl    Stand-alone SDC of the routed top
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env views_sdc.tcl {SDC_MODE VIEW_CORNERS VIEW_LAYOUT VIEW_SDC VIEW_OUT}
set corners $::env(VIEW_CORNERS)
set names [list VIEW_LAYOUT VIEW_SDC]
foreach corner $corners {
    lappend names VIEW_LIBS_$corner VIEW_SPEF_$corner
}
# A DEF layout is read over VIEW_LEFS.
set def [expr {[file extension $::env(VIEW_LAYOUT)] eq ".def"}]
if {$def} {
    lappend names VIEW_LEFS
}
require_env views_sdc.tcl $names
require_files views_sdc.tcl [concat {*}[lmap name $names {set ::env($name)}]]

set_thread_count 4

# Design as sign-off times it
# At the top the partitions stand as macros with their views, so the
# budgets' reference register is picked among the top's own registers.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
if {$def} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEW_LAYOUT)
} else {
    read_db $::env(VIEW_LAYOUT)
}
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Constraints as the timer holds them
file mkdir [file dirname $::env(VIEW_OUT)]
write_sdc -digits 4 $::env(VIEW_OUT)

# The budgets count from the register that at_mean_arrival picked,
# whose name now stands in the file.
set handle [open $::env(VIEW_OUT)]
set text [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    lappend references "$clock $pin"
}
foreach reference [lsort -unique $references] {
    puts "reference $reference"
}
if {[regexp -line {^\s*source\s} $text]} {
    puts stderr "views_sdc.tcl: $::env(VIEW_OUT) sources a file"
    exit 1
}
exit 0
