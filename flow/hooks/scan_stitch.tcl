# --------------------------------------------------------------
# scan_stitch.tcl    Scan chains ordered by placed location
# --------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock of a flop
# Walks from the clock pin back through buffers and clock gates to the
# port; an inverter on the way is an error, because the chains hold no
# lockup latches.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        if {[get_property $cell is_inverter]} {
            utl::error FLW 941 "Inverted clock at [[$driver getInst] getName]"
        }
        set input ""
        foreach pin {A CLK} {
            set candidate [[$driver getInst] findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_q_net {block inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 942 "No clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
}

# Chains by clock, for example {eq_clk {0 1 2 3}}
set chains $::env(SCAN_CHAINS)
foreach clock [dict keys $flops] {
    if {![dict exists $chains $clock]} {
        utl::error FLW 943 "Flops on $clock have no chain"
    }
}

set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set report {}

dict for {clock members} $flops {
    # Serpentine through strips of the placed area
    set keyed {}
    foreach inst $members {
        lassign [scan_location $inst] x y
        set row [expr {$y / $strip}]
        set key [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set ordered [lsort -integer -index 0 $ordered]

    set indices [dict get $chains $clock]
    set count   [llength $indices]
    set total   [llength $ordered]
    for {set piece 0} {$piece < $count} {incr piece} {
        set chain [lindex $indices $piece]
        set first [expr {$piece * $total / $count}]
        set last  [expr {($piece + 1) * $total / $count - 1}]
        set chain_flops {}
        foreach item [lrange $ordered $first $last] {
            lappend chain_flops [lindex $item 2]
        }

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 944 "Ports of chain $chain missing"
        }

        # Run the chain in the direction with the shorter pin wires
        set in_at  [scan_pin_location $scan_in]
        set out_at [scan_pin_location $scan_out]
        set head [scan_location [lindex $chain_flops 0]]
        set tail [scan_location [lindex $chain_flops end]]
        if {[scan_distance $in_at $tail] + [scan_distance $head $out_at]
                < [scan_distance $in_at $head] + [scan_distance $tail $out_at]} {
            set chain_flops [lreverse $chain_flops]
        }

        # The last flop drives the port, so it may be neither a
        # synchronizer's first stage nor a flop that drives a port.
        set end [expr {[llength $chain_flops] - 1}]
        while {$end > 0} {
            set inst [lindex $chain_flops $end]
            set net  [[$inst findITerm Q] getNet]
            if {![string match $::env(SCAN_SYNC_PATTERN) [$inst getName]]
                    && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
                break
            }
            incr end -1
        }
        if {$end < [llength $chain_flops] - 1} {
            set chain_flops [concat [lrange $chain_flops 0 $end-1] \
                [lrange $chain_flops $end+1 end] [list [lindex $chain_flops $end]]]
        }

        # Scan input
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }

        # A port buffer in front of the first flop where the level asks
        # for one, because a chain's first flop can stand next to its pin
        # and then no repair buffers the port.
        if {[info exists ::env(SCAN_IN_BUFFER)] && $::env(SCAN_IN_BUFFER) ne ""} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)] \
                scan_in_buffer_$chain]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
            [$buffer findITerm X] connect $net
            set core  [$block getCoreArea]
            set inset [expr {10 * [$block getDbUnitsPerMicron]}]
            lassign $in_at x y
            $buffer setLocation [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
                [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
            $buffer setPlacementStatus PLACED
        }
        foreach inst $chain_flops {
            [$inst findITerm SCD] connect $net
            set net [scan_q_net $block $inst]
        }

        # Scan output replaces the tie of the RTL
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            if {[llength [$old getBTerms]] == 0} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match *tie* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                if {[llength [$old getITerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
        }
        $scan_out connect $net

        lappend report [list $chain $clock [llength $chain_flops] \
            [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
    }
}

# Chain list for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry [lsort -integer -index 0 $report] {
    lassign $entry chain clock length head tail
    utl::info FLW 945 "Chain $chain on $clock: $length flops, $head to $tail"
    puts $file [format "%-3d %-8s %6d  %s  %s" $chain $clock $length $head $tail]
}
close $file
