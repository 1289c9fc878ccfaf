# --------------------------------------------------------------
# timing_common.tcl    Procedures shared by the timing checks
# --------------------------------------------------------------

proc require_env {script names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts stderr "$script: $name is not set"
            exit 1
        }
    }
}

proc require_files {script files} {
    foreach file $files {
        if {![file readable $file]} {
            puts stderr "$script: $file is missing"
            exit 1
        }
    }
}

# Level from its final layout, parasitics and SDC
# A DEF layout is read over LEVEL_LEFS.
proc load_level {script} {
    require_env $script {SDC_MODE LEVEL_CORNER LEVEL_LAYOUT LEVEL_LIBS LEVEL_SPEF LEVEL_SDC}
    set layout $::env(LEVEL_LAYOUT)
    set def [expr {[file extension $layout] eq ".def"}]
    if {$def} {
        require_env $script LEVEL_LEFS
    }
    require_files $script [concat $layout $::env(LEVEL_LIBS) $::env(LEVEL_SPEF) $::env(LEVEL_SDC) \
                               [expr {$def ? $::env(LEVEL_LEFS) : {}}]]

    set_thread_count 4
    foreach lib $::env(LEVEL_LIBS) {
        read_liberty $lib
    }
    if {$def} {
        foreach lef $::env(LEVEL_LEFS) {
            read_lef $lef
        }
        read_def $layout
    } else {
        read_db $layout
    }

    read_spef $::env(LEVEL_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]

    # The port loads of the SDC come after the first read, and are
    # timed wrongly until the parasitics are read once more.
    read_spef $::env(LEVEL_SPEF)
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Loaded nets without parasitics
# Unconnected macro outputs drive nothing and are left out.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set lines [split [string trim $text] "\n"]
    set found {}
    set counted 0
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
            incr counted
            continue
        }
        set name [string trim $line]
        if {$name eq "" || [string match {\[*} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "unannotated driver '$name' is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            lappend found $name
        }
    }
    if {$counted != 2} {
        error "cannot read the parasitic annotation report:\n$text"
    }
    return $found
}

# Endpoints without a check
# An input port that drives nothing ends no path. It is returned apart.
proc unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open {}
    set unused {}
    set bounded {}
    set listed -1
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string match {\[*} $line]} {
            continue
        }
        if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> listed]} {
            continue
        }
        if {$listed < 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
            error "cannot read the unconstrained endpoint report:\n$text"
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unused $name
        } elseif {[bounded_endpoint $name]} {
            lappend bounded $name
        } else {
            lappend open $name
        }
    }
    if {$listed >= 0 && $listed != [llength $open] + [llength $unused] + [llength $bounded]} {
        error "the unconstrained endpoint report lists [expr {[llength $open] + [llength $unused] + [llength $bounded]}] of $listed"
    }
    list $open $unused $bounded
}

# A synchronizer's first stage that only an asynchronous pin reaches has
# no clocked startpoint, so the endpoint report lists it, but the pin's
# set_max_delay bounds every path to it.
proc bounded_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 0
    }
    set required [get_property [lindex $paths 0] required]
    return [expr {$required ne "" && [string is double -strict $required] && abs($required) < 1e6}]
}

# Worst path through or to pins
# Returns {slack startpoint endpoint arrival required}, or empty.
proc worst_path {how pins side} {
    set ends [find_timing_paths -$how $pins -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]] \
                           [get_property $end arrival] [get_property $end required]]
        }
    }
    return $worst
}

# Clock pins of the rising-edge registers of a clock
# Macros, clock gates and hardened partitions are no leaves of the tree.
proc register_leaves {clock {skip {}}} {
    set leaves {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
                || [get_property $cell is_clock_gate] || [get_property $cell ref_name] in $skip} {
            continue
        }
        lappend leaves $pin
    }
    return $leaves
}

# Late rising arrival of the clock at a pin
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late > 1e20} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Insertion delay of a timing view at a clock pin's slew
# The view holds it as a min_clock_tree_path and a max_clock_tree_path
# table over the input transition.
proc view_insertion {file pin side slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
        error "$file has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set body [string range $text $start $end]
    set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $body -> template values]} {
        error "$file has no ${side}_clock_tree_path table at pin $pin"
    }
    set pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp [string map [list NAME $template] $pattern] $text -> index]} {
        error "$file has no index for template $template"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    if {[llength $xs] != [llength $ys] || [llength $xs] < 2} {
        error "$file: table of $pin has [llength $ys] values on [llength $xs] points"
    }
    set i 0
    while {$i < [llength $xs] - 2 && $slew > [lindex $xs $i+1]} {
        incr i
    }
    lassign [lrange $xs $i $i+1] x0 x1
    lassign [lrange $ys $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Pins of a clock tree, from the clock's source ports through buffers,
# inverters and clock gates down to the leaves
proc clock_tree_pins {clock} {
    set sources [get_property [get_clocks $clock] sources]
    set nets [get_nets -quiet -of_objects $sources]
    set seen [dict create]
    set pins {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                lappend pins $pin
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                        || [get_property $cell is_clock_gate]} {
                    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $out]
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}
