# --------------------------------------------------------------
# views_model.tcl    Liberty timing model of the routed top
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env views_model.tcl {VIEW_CORNER VIEW_LIBS VIEW_TOP VIEW_TOP_NETLIST VIEW_TOP_SPEF
    VIEW_PARTITION VIEW_PARTITION_NETLIST VIEW_PARTITION_SPEF VIEW_SDC VIEW_OUT}
require_files views_model.tcl [concat $::env(VIEW_LIBS) $::env(VIEW_TOP_NETLIST) $::env(VIEW_TOP_SPEF) \
    $::env(VIEW_PARTITION_NETLIST) $::env(VIEW_PARTITION_SPEF) $::env(VIEW_SDC)]

set_thread_count 4

# Flat design
# Both netlists with their own parasitics, so that the model holds the
# partitions' wiring and not the partition views.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_TOP_NETLIST)
read_verilog $::env(VIEW_PARTITION_NETLIST)
link_design $::env(VIEW_TOP)

read_spef $::env(VIEW_TOP_SPEF)
foreach cell [get_cells -filter "ref_name == $::env(VIEW_PARTITION)"] {
    read_spef -path [get_full_name $cell] $::env(VIEW_PARTITION_SPEF)
}

# Constraints without driving cells
# The model counts an input's driving cell into each of its arcs, so
# the SDC is read without set_driving_cell. Port loads and budgets are
# set aside by the writer itself.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_TOP_SPEF)

set bare [unannotated_drivers]
if {[llength $bare]} {
    puts stderr "views_model.tcl: [llength $bare] driven nets without parasitics, first [lindex $bare 0]"
    exit 1
}

# Model
file mkdir [file dirname $::env(VIEW_OUT)]
write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUT)
exit 0
