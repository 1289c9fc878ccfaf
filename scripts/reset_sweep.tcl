# --------------------------------------------------------------
# reset_sweep.tcl    SDF of the routed top for the sweeps
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env reset_sweep.tcl {SDC_MODE SWEEP_LIBS SWEEP_TOP SWEEP_TOP_NETLIST SWEEP_SPEF
    SWEEP_PARTITION SWEEP_BRANCH_NETLIST SWEEP_BRANCH_SPEF SWEEP_SDC SWEEP_SDF}
require_files reset_sweep.tcl [concat $::env(SWEEP_LIBS) $::env(SWEEP_TOP_NETLIST) $::env(SWEEP_SPEF) \
    $::env(SWEEP_BRANCH_NETLIST) $::env(SWEEP_BRANCH_SPEF) $::env(SWEEP_SDC)]

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

foreach lib $::env(SWEEP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SWEEP_TOP_NETLIST)
read_verilog $::env(SWEEP_BRANCH_NETLIST)
link_design $::env(SWEEP_TOP)

set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(SWEEP_PARTITION)"] {
    get_full_name $cell
}]
if {![llength $partitions]} {
    puts stderr "reset_sweep.tcl: no instance of $::env(SWEEP_PARTITION) in $::env(SWEEP_TOP)"
    exit 1
}

# --------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------

read_spef $::env(SWEEP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(SWEEP_BRANCH_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SWEEP_SDC)
set_propagated_clock [all_clocks]

# The port loads of the SDC come after the first read, and are timed
# wrongly until the top's parasitics are read once more.
read_spef $::env(SWEEP_SPEF)

# A net that crosses a partition boundary is annotated by two files,
# each up to the partition pin, and is reported as partly annotated.
# Any other net without parasitics fails the run.
proc on_boundary {driver partitions} {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
        set pin [get_ports $driver]
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        set name [get_full_name $load]
        foreach partition $partitions {
            if {[string first "$partition/" $name] == 0} {
                return 1
            }
        }
    }
    return 0
}

set boundary 0
set bare {}
foreach driver [unannotated_drivers] {
    if {[on_boundary $driver $partitions]} {
        incr boundary
    } else {
        lappend bare $driver
    }
}
puts "reset_sweep.tcl: $boundary boundary nets partly annotated"
if {[llength $bare]} {
    puts stderr "reset_sweep.tcl: [llength $bare] driven nets without parasitics, first [lindex $bare 0]"
    exit 1
}

# --------------------------------------------------------------
# Delays
# --------------------------------------------------------------

# The timer leaves the clear arcs of the registers untimed by default,
# and writes them as zero delays. The sweeps run through them.
set sta_preset_clear_arcs_enabled 1
write_sdf -digits 4 -no_timestamp $::env(SWEEP_SDF)
puts "reset_sweep.tcl: wrote $::env(SWEEP_SDF)"
exit 0
