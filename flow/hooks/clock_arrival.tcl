# --------------------------------------------------------------
# clock_arrival.tcl    Clock arrivals at pins and register leaves
# --------------------------------------------------------------

# Late rising arrival of the clock at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 982 "No clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Least, mean and largest latency of the register leaves
proc register_latency {clock scene} {
    set block [ord::get_db_block]
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[$block findInst [get_full_name $cell]] isBlock]
                || [string match *lgcp* [get_property $cell ref_name]]} {
            continue
        }
        lappend times [clock_arrival $pin $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}
