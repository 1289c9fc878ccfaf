# --------------------------------------------------------------
# check_views.tcl    Read-back and port timing of the hand-off views
# --------------------------------------------------------------

source [file join [file dirname [info script]] timing_common.tcl]

require_env check_views.tcl {CHECK_STEP CHECK_OUT}
set step $::env(CHECK_STEP)

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {file text} {
    file mkdir [file dirname $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# Ports of a module in a netlist, as {name direction width}
proc module_ports {file module} {
    set text [read_text $file]
    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module(" $text]
    }
    if {$start < 0} {
        error "$file has no module $module"
    }
    set end [string first "endmodule" $text $start]
    set ports {}
    foreach {line direction msb lsb name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} \
            [string range $text $start $end]] {
        set width [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
        lappend ports [list $name $direction $width]
    }
    if {![llength $ports]} {
        error "$file: module $module declares no ports"
    }
    return $ports
}

# Clock of every port delay in an SDC, as a dict port -> clock
proc port_clocks {file} {
    set clocks [dict create]
    foreach {line way clock port} [regexp -all -inline -line \
            {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
            [read_text $file]] {
        if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
            error "$file times $port against both [dict get $clocks $port] and $clock"
        }
        dict set clocks $port $clock
    }
    if {![dict size $clocks]} {
        error "$file sets no port delay"
    }
    return $clocks
}

# Port arcs
# Every timed port gets a zero delay against its clock and no
# uncertainty, so that the slack gives the arc itself: setup is the
# period less the slack, hold the negative slack, and the clock to
# output the period less the late slack or the early slack. The SDC's
# derates stay, because the model holds them in its input checks and
# takes them on its clock-to-output arcs.
proc port_arcs {clocks report} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    dict for {port clock} $clocks {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0 -clock $clock $object
        } else {
            set_output_delay 0 -clock $clock $object
        }
    }

    set handle [open $report w]
    dict for {port clock} $clocks {
        set object [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        set input [expr {[get_property $object direction] eq "input"}]
        foreach side {max min} {
            if {$input} {
                set ends [find_timing_paths -from $object -path_delay $side \
                              -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $object -path_delay $side \
                              -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
            }
            set worst ""
            foreach end $ends {
                set capture [get_property $end endpoint_clock]
                if {$capture eq "" || [get_full_name $capture] ne $clock} {
                    continue
                }
                set slack [get_property $end slack]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    continue
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                continue
            }
            if {$input} {
                set kind [dict get {max setup min hold} $side]
                set value [expr {$side eq "max" ? $period - $worst : -$worst}]
            } else {
                set kind [dict get {max clock_out_max min clock_out_min} $side]
                set value [expr {$side eq "max" ? $period - $worst : $worst}]
            }
            puts $handle [format "%-20s %-14s %-7s %9.4f" $port $kind $clock $value]
        }
    }
    close $handle
}

# Constraints of the arc sessions
# The hand-off SDC without port delays, drives and uncertainty, which
# port_arcs sets itself.
proc arc_sdc {sdc out} {
    set kept {}
    foreach line [split [read_text $sdc] "\n"] {
        if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty)} $line]} {
            lappend kept $line
        }
    }
    write_text $out [join $kept "\n"]
}

# The comparison runs in tclsh, the other steps in the router.
if {$step ne "compare"} {
    set_thread_count 4
}

switch $step {

flat {
    # Flat timing of the routed top at its ports

    require_env check_views.tcl {CHECK_LIBS CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PARTITION_NETLIST
        CHECK_PARTITION_SPEF CHECK_SDC}
    require_files check_views.tcl [concat $::env(CHECK_LIBS) $::env(CHECK_TOP_NETLIST) \
        $::env(CHECK_TOP_SPEF) $::env(CHECK_PARTITION_NETLIST) $::env(CHECK_PARTITION_SPEF) $::env(CHECK_SDC)]

    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_PARTITION_NETLIST)
    link_design vesoul_eq
    read_spef $::env(CHECK_TOP_SPEF)
    foreach cell [get_cells -filter "ref_name == eq_branch"] {
        read_spef -path [get_full_name $cell] $::env(CHECK_PARTITION_SPEF)
    }
    set clocks [port_clocks $::env(CHECK_SDC)]
    arc_sdc $::env(CHECK_SDC) $::env(CHECK_OUT).sdc
    read_sdc $::env(CHECK_OUT).sdc
    read_spef $::env(CHECK_TOP_SPEF)

    set bare [unannotated_drivers]
    if {[llength $bare]} {
        puts stderr "check_views.tcl: [llength $bare] driven nets without parasitics, first [lindex $bare 0]"
        exit 1
    }
    port_arcs $clocks $::env(CHECK_OUT)
}

model {
    # The Liberty model at its ports

    require_env check_views.tcl {CHECK_MODEL CHECK_TOP_NETLIST CHECK_SDC}
    require_files check_views.tcl [list $::env(CHECK_MODEL) $::env(CHECK_TOP_NETLIST) $::env(CHECK_SDC)]

    # Harness
    # One instance of the model, each pin on a port of its own name.
    set declarations {}
    set connections {}
    foreach port [module_ports $::env(CHECK_TOP_NETLIST) vesoul_eq] {
        lassign $port name direction width
        lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
        lappend connections ".$name\($name\)"
    }
    set names [lmap port [module_ports $::env(CHECK_TOP_NETLIST) vesoul_eq] {lindex $port 0}]
    write_text $::env(CHECK_OUT).v [join [list "module views_harness ([join $names {, }]);" \
        {*}$declarations "  vesoul_eq u_block ([join $connections {, }]);" "endmodule" ""] "\n"]

    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_OUT).v
    link_design views_harness

    set clocks [port_clocks $::env(CHECK_SDC)]
    arc_sdc $::env(CHECK_SDC) $::env(CHECK_OUT).sdc
    read_sdc $::env(CHECK_OUT).sdc
    port_arcs $clocks $::env(CHECK_OUT)
}

sdc {
    # Slack at the ports under one SDC, as sign-off times each level
    # A DEF layout is read over CHECK_LEFS.

    require_env check_views.tcl {SDC_MODE CHECK_LIBS CHECK_LAYOUT CHECK_SPEF CHECK_SDC CHECK_PORTS}
    require_files check_views.tcl [concat $::env(CHECK_LIBS) $::env(CHECK_LAYOUT) $::env(CHECK_SPEF) \
        $::env(CHECK_SDC) $::env(CHECK_PORTS)]

    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    if {[file extension $::env(CHECK_LAYOUT)] eq ".def"} {
        require_env check_views.tcl CHECK_LEFS
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        read_def $::env(CHECK_LAYOUT)
    } else {
        read_db $::env(CHECK_LAYOUT)
    }
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)

    set handle [open $::env(CHECK_OUT) w]
    foreach side {max min} {
        puts $handle [format "%-20s %-6s %9.4f" worst_slack $side [worst_slack -$side]]
        puts $handle [format "%-20s %-6s %9.4f" total_negative $side [total_negative_slack -$side]]
    }
    dict for {port clock} [port_clocks $::env(CHECK_PORTS)] {
        set object [get_ports $port]
        set how [expr {[get_property $object direction] eq "input" ? "from" : "to"}]
        foreach side {max min} {
            set worst [worst_path $how $object $side]
            if {$worst ne ""} {
                puts $handle [format "%-20s %-6s %9.4f" $port $side [lindex $worst 0]]
            }
        }
    }
    close $handle
}

read {
    # LEF, Liberty and netlists read back

    require_env check_views.tcl {CHECK_TECH_LEF CHECK_KIT_LEFS CHECK_LEFS CHECK_MODELS CHECK_LIBS CHECK_NETLISTS
        CHECK_NOTCH}
    require_files check_views.tcl [concat $::env(CHECK_TECH_LEF) $::env(CHECK_KIT_LEFS) $::env(CHECK_LEFS) \
        $::env(CHECK_MODELS) $::env(CHECK_LIBS) $::env(CHECK_NETLISTS)]
    set failures {}

    # Abstracts
    read_lef $::env(CHECK_TECH_LEF)
    foreach lef [concat $::env(CHECK_KIT_LEFS) $::env(CHECK_LEFS)] {
        read_lef -library $lef
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top [[ord::get_db] findMaster vesoul_eq]
    if {$top eq "NULL"} {
        error "no macro vesoul_eq in $::env(CHECK_LEFS)"
    }
    lassign $::env(CHECK_NOTCH) notch_x notch_y
    set width  [$top getWidth]
    set height [$top getHeight]
    set notch_x [expr {round($notch_x * $dbu)}]
    set notch_y [expr {round($notch_y * $dbu)}]

    # Outline
    # The OVERLAP shapes and the blockages must cover the L and leave
    # the notch free. TopMetal1 is open over the straps, so only the
    # notch is tested there.
    set covered {}
    foreach box [$top getObstructions] {
        dict lappend covered [[$box getTechLayer] getName] $box
    }
    set points [list [expr {$notch_x + 1000}] [expr {$notch_y + 1000}] 1000 1000 \
                    [expr {$width - 1000}] 1000 1000 [expr {$height - 1000}]]
    foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $covered $layer]} {
            lappend failures "vesoul_eq.lef has no $layer shape"
            continue
        }
        foreach {x y} $points inside {0 1 1 1} {
            if {$layer eq "TopMetal1" && $inside} {
                continue
            }
            set hit 0
            foreach box [dict get $covered $layer] {
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    set hit 1
                }
            }
            if {$hit != $inside} {
                lappend failures "vesoul_eq.lef: $layer is [expr {$hit ? {blocked} : {open}}] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
            }
        }
    }

    # Pins on the edge
    # A signal pin lies on the box's left or bottom edge, or within 2 um
    # below the notch's lower edge. Supply pins lie on TopMetal1.
    set lef_pins {}
    foreach mterm [$top getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {!$supply} {
            lappend lef_pins $name
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    if {$layer ne "TopMetal1"} {
                        lappend failures "supply pin $name on $layer"
                    }
                    continue
                }
                set on_edge [expr {[$box xMin] == 0 || [$box yMin] == 0}]
                set below_notch [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y
                                       && [$box yMax] >= $notch_y - 2 * $dbu}]
                if {!$on_edge && !$below_notch} {
                    lappend failures "pin $name on $layer is off the edge at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
                }
                if {$layer ni {Metal2 Metal3}} {
                    lappend failures "pin $name on $layer"
                }
            }
        }
    }
    set supplies [llength [lsearch -all -inline -not -exact [lmap m [$top getMTerms] {$m getSigType}] SIGNAL]]

    # Netlists, linked on the kit's cells alone
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design vesoul_eq
    set instances [llength [get_cells -hierarchical *]]

    # Models against the netlists
    # Every port bit of a level's module must be a pin of each of its
    # models, and of the top's LEF.
    set bits [dict create]
    foreach module {vesoul_eq eq_branch} netlist $::env(CHECK_NETLISTS) {
        set names {}
        foreach port [module_ports $netlist $module] {
            lassign $port name direction width
            if {$width} {
                for {set bit 0} {$bit < $width} {incr bit} {
                    lappend names "$name\[$bit\]"
                }
            } else {
                lappend names $name
            }
        }
        dict set bits $module [lsort $names]
    }
    foreach model $::env(CHECK_MODELS) {
        read_liberty $model
        set library [file rootname [file tail $model]]
        set module [expr {[string match eq_branch* $library] ? "eq_branch" : "vesoul_eq"}]
        set missing [lmap bit [dict get $bits $module] {
            expr {[llength [get_lib_pins -quiet "$library/$module/$bit"]] ? [continue] : $bit}
        }]
        if {[llength $missing]} {
            lappend failures "$library lacks [llength $missing] ports of $module, first [lindex $missing 0]"
        }
    }
    set netlist_ports [dict get $bits vesoul_eq]
    if {[lsort $lef_pins] ne $netlist_ports} {
        lappend failures "vesoul_eq.lef: [llength $lef_pins] signal pins against [llength $netlist_ports] netlist ports"
    }

    set handle [open $::env(CHECK_OUT) w]
    puts $handle [format "%-28s %d" "LEF signal pins" [llength $lef_pins]]
    puts $handle [format "%-28s %d" "LEF supply pins" $supplies]
    puts $handle [format "%-28s %d" "netlist ports" [llength $netlist_ports]]
    puts $handle [format "%-28s %d" "linked instances" $instances]
    foreach failure $failures {
        puts $handle "FAIL $failure"
    }
    close $handle
    if {[llength $failures]} {
        foreach failure $failures {
            puts stderr "check_views.tcl: $failure"
        }
        exit 1
    }
}

compare {
    # Differences against the reference timing

    # CHECK_PAIRS holds label:reference:candidate triples, and
    # CHECK_TOLERANCE the largest difference allowed, in ns.
    require_env check_views.tcl {CHECK_PAIRS CHECK_TOLERANCE}
    set tolerance $::env(CHECK_TOLERANCE)
    set failures {}
    set rows {}
    foreach pair $::env(CHECK_PAIRS) {
        lassign [split $pair :] label reference_file candidate_file
        set readable 1
        foreach file [list $reference_file $candidate_file] {
            if {![file readable $file] || [file size $file] == 0} {
                lappend failures "$label: $file is missing or empty"
                set readable 0
            }
        }
        if {!$readable} {
            continue
        }
        foreach side {reference candidate} file [list $reference_file $candidate_file] {
            set $side [dict create]
            foreach line [split [string trim [read_text $file]] "\n"] {
                set words [regexp -all -inline {\S+} $line]
                set value [lindex $words end]
                if {[llength $words] < 3 || ![string is double -strict $value]} {
                    lappend failures "$label: cannot read '$line' in $file"
                    continue
                }
                dict set $side [lrange $words 0 1] $value
            }
        }
        set worst [dict create]
        set counts [dict create]
        dict for {key value} $reference {
            dict incr counts [lindex $key 1]
            if {![dict exists $candidate $key]} {
                lappend failures "$label: no [lindex $key 1] arc at [lindex $key 0] in $candidate_file"
                continue
            }
            set difference [expr {[dict get $candidate $key] - $value}]
            set kind [lindex $key 1]
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference [lindex $key 0] $value [dict get $candidate $key]]
            }
            if {abs($difference) > $tolerance} {
                lappend failures [format "%s: %s %s differs by %+.4f ns (%.4f against %.4f)" \
                                      $label [lindex $key 0] $kind $difference [dict get $candidate $key] $value]
            }
        }
        dict for {key value} $candidate {
            if {![dict exists $reference $key]} {
                lappend failures "$label: [lindex $key 1] arc at [lindex $key 0] has no counterpart in $reference_file"
            }
        }
        dict for {kind row} $worst {
            lappend rows [list $label $kind [dict get $counts $kind] {*}$row]
        }
    }

    set handle [open $::env(CHECK_OUT) w]
    puts $handle [format "%-22s %-14s %6s %9s  %-20s %9s %9s" label check pairs "worst" port reference candidate]
    foreach row $rows {
        lassign $row label kind count difference port value candidate
        puts $handle [format "%-22s %-14s %6d %+9.4f  %-20s %9.4f %9.4f" $label $kind $count $difference \
                          $port $value $candidate]
    }
    puts $handle [format "\ntolerance %.4f ns" $tolerance]
    puts $handle "Result: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
    foreach failure [lrange $failures 0 19] {
        puts $handle "  $failure"
    }
    if {[llength $failures] > 20} {
        puts $handle "  and [expr {[llength $failures] - 20}] more"
    }
    close $handle
    exit [expr {[llength $failures] ? 1 : 0}]
}

default {
    puts stderr "check_views.tcl: CHECK_STEP is '$step'"
    exit 1
}
}
exit 0
