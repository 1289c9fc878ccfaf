# --------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan plan
# --------------------------------------------------------------

# Inputs from the environment: CHECK_LEFS (technology LEF first),
# CHECK_DEF, CHECK_CONFIG (the level's flow settings) and CHECK_LEVEL
# (branch or top). Every failed rule is listed, and the run exits 1.

foreach name {CHECK_LEFS CHECK_DEF CHECK_CONFIG CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "check_floorplan.tcl: $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {branch top}} {
    puts stderr "check_floorplan.tcl: CHECK_LEVEL is '$level', not branch or top"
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

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
set settings [dict create]
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
foreach key {CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_KEEPOUT SCAN_CHAINS
             SCAN_SYNC_PATTERN PDN_TM1_PITCH} {
    if {![dict exists $settings $key]} {
        fail settings "$key missing from $::env(CHECK_CONFIG)"
    }
}
if {$failures} {
    exit 1
}

set top_layer [dict get {branch Metal5 top TopMetal1} $level]
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2"
        || [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail layers "signal layers [dict get $settings MIN_ROUTING_LAYER] to\
        [dict get $settings MAX_ROUTING_LAYER], plan Metal2 to $top_layer"
} else {
    pass layers "signals on Metal2 to $top_layer"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                  && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
set ::env(UTIL_CORE) [dict get $settings CORE_AREA]
if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
    fail utilization $message
}

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
set macros {}
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "eq_branch"} {
        lappend partitions $inst
    } else {
        lappend srams $inst
    }
}

# Pin edge of each SRAM faces logic through its keep-out
set keepout [expr {round([dict get $settings SRAM_KEEPOUT] * $dbu)}]
set expected_srams [dict get {branch 4 top 4} $level]
if {[llength $srams] != $expected_srams} {
    fail sram_count "[llength $srams] SRAMs, plan $expected_srams"
}
foreach inst $srams {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail sram_fixed "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {$orient eq "R0"} {
        set strip [odb::Rect [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]]
    } elseif {$orient eq "MX"} {
        set strip [odb::Rect [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]]
    } else {
        fail sram_orientation "$name is $orient; only R0 and MX keep the supply pins upright"
        continue
    }
    if {[$strip yMin] < [$die yMin] || [$strip yMax] > [$die yMax]} {
        fail sram_pins "$name faces the die edge"
        continue
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [$other getBBox]]} {
            fail sram_pins "$name faces [$other getName]"
        }
    }
    # The strip must lie under one keep-out or a union of them.
    set covered 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= [$strip xMin] && [$blockage xMax] >= [$strip xMax]
                && [$blockage yMin] <= [$strip yMin] && [$blockage yMax] >= [$strip yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail sram_keepout "$name has no [um $keepout] um keep-out at its pin edge"
    } else {
        pass sram "$name $orient, pins face logic behind a [um $keepout] um keep-out"
    }
}

# Partitions are never rotated
foreach inst $partitions {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail partition_orientation "[$inst getName] is $orient, plan R0 or MY"
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        fail partition_fixed "[$inst getName] is not FIXED"
    } else {
        pass partition "[$inst getName] $orient"
    }
}

# No cell in a keep-out or over a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage $blockages {
        if {[overlaps $box $blockage]} {
            incr intruders
            if {$intruders <= 5} {
                fail keepout "[$inst getName] lies in a keep-out"
            }
            break
        }
    }
}
if {!$intruders} {
    pass keepout "no cell in a keep-out"
} elseif {$intruders > 5} {
    fail keepout "$intruders cells in keep-outs in all"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
proc pin_side {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}

if {$level eq "branch"} {
    set rules {{.*} east}
} else {
    set rules {{^(fft|eq_clk$|eq_rst_n$)} south {^(apb_|pclk$|presetn$|scan_)} west
               {^dm_} notch}
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail supply_pins "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    set want ""
    foreach {pattern edge} $rules {
        if {[regexp $pattern $name]} {
            set want $edge
            break
        }
    }
    if {$want eq "notch"} {
        set box [$bterm getBBox]
        set ok [expr {$side eq "inside"}]
    } else {
        set ok [expr {$side eq $want}]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$tech findLayer $layer] eq "NULL"
                    || [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                set ok 0
            }
        }
    }
    incr checked
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            fail pins "$name on the $side edge, plan $want"
        }
    }
}
if {!$misplaced} {
    pass pins "$checked signal pins on their planned edges"
} elseif {$misplaced > 5} {
    fail pins "$misplaced pins off their edges in all"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# Walks a net's loads through buffers and inverters, with the number
# of inversions on the way.
proc net_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current parity
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$parity ^ [string match *inv* $master]}]]
                }
            } else {
                lappend found [list $iterm $parity]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list $bterm $parity]
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {A CLK} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fail scan_swap "$plain flops without scan"
} else {
    pass scan_swap "[dict size $scan_flops] scan flops, no plain flop"
}

set chains [dict get $settings SCAN_CHAINS]
set sync_pattern [dict get $settings SCAN_SYNC_PATTERN]
dict for {clock indices} $chains {
    foreach chain $indices {
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail chain "chain $chain has no ports"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set last ""
        set parity 0
        set clocks {}
        set ended 0
        while {!$ended} {
            set next ""
            foreach load [net_loads $net] {
                lassign $load term inversions
                if {[string match *BTerm* $term] && [$term getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                    set parity [expr {$parity ^ $inversions}]
                } elseif {[string match *ITerm* $term] && [[$term getMTerm] getName] eq "SCD"} {
                    set next [$term getInst]
                    set parity [expr {$parity ^ $inversions}]
                }
            }
            if {$ended} {
                break
            }
            if {$next eq ""} {
                fail chain "chain $chain breaks after $length flops"
                break
            }
            set name [$next getName]
            if {[dict get $scan_flops $name]} {
                fail chain "chain $chain meets $name twice"
                break
            }
            dict set scan_flops $name 1
            dict set clocks [clock_port $next] 1
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        if {!$ended} {
            continue
        }
        if {[dict keys $clocks] ne [list $clock]} {
            fail chain "chain $chain runs on [dict keys $clocks], plan $clock"
        } elseif {$last ne "" && [string match $sync_pattern [$last getName]]} {
            fail chain "chain $chain ends on synchronizer stage [$last getName]"
        } elseif {$parity} {
            fail chain "chain $chain inverts between flops"
        } else {
            pass chain "chain $chain on $clock, $length flops"
        }
    }
}
set loose 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr loose
    }
}
if {$loose} {
    fail chain "$loose scan flops on no chain"
}

# Scan enable as a buffered tree
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
set sce 0
set inverted 0
foreach load [net_loads $enable] {
    lassign $load term inversions
    if {[string match *ITerm* $term] && [[$term getMTerm] getName] eq "SCE"} {
        incr sce
        incr inverted $inversions
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
        incr gates
    }
}
if {$direct > 8} {
    fail scan_enable "scan_en drives $direct pins directly, no tree"
} elseif {$sce != [dict size $scan_flops] + $gates || $inverted} {
    fail scan_enable "scan_en reaches $sce of [expr {[dict size $scan_flops] + $gates}] SCE pins\
        ($inverted inverted)"
} else {
    pass scan_enable "tree from scan_en to $sce SCE pins, port fanout $direct"
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------
set tm2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr tm2
            }
        }
    }
}
if {$tm2} {
    fail grid "$tm2 shapes on TopMetal2, which belongs to the chip grid"
} else {
    pass grid "no shape on TopMetal2"
}

if {$level eq "top"} {
    # Notch
    set notch ""
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {$notch eq "" || [$box dx] * double([$box dy]) > [$notch dx] * double([$notch dy])} {
            set notch $box
        }
    }
    if {$notch eq "" || [$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
        fail notch "no blockage over the upper right of the box"
    } else {
        set layers {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin]} {
                dict set layers [[$obstruction getBBox] getTechLayer] 1
            }
        }
        set routing 0
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING" && ![dict exists $layers $layer]} {
                fail notch "no routing blockage on [$layer getName] over the notch"
            }
        }
        set inside 0
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $notch]} {
                incr inside
            }
        }
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $notch]} {
                incr inside
            }
        }
        set area [expr {100.0 * [$notch dx] * double([$notch dy]) / ([$die dx] * double([$die dy]))}]
        if {$inside} {
            fail notch "$inside cells or rows in the notch"
        } else {
            pass notch [format "x > %.2f, y > %.2f um, %.1f %% of the box, empty" \
                [um [$notch xMin]] [um [$notch yMin]] $area]
        }

        # Demapper pins on the notch's inner edges
        foreach bterm [$block getBTerms] {
            if {![string match dm_* [$bterm getName]]} {
                continue
            }
            set box [$bterm getBBox]
            set gap_y [expr {[$notch yMin] - [$box yMax]}]
            set gap_x [expr {[$notch xMin] - [$box xMax]}]
            set near [expr {$dbu * 3}]
            if {!(($gap_y >= 0 && $gap_y <= $near && [$box xMin] >= [$notch xMin])
                  || ($gap_x >= 0 && $gap_x <= $near && [$box yMin] >= [$notch yMin]))} {
                fail pins "[$bterm getName] is not on an inner edge of the notch"
            }
        }
    }

    # Every partition supply pin under a top strap of its net
    source [file join [file dirname [info script]] strap_match.tcl]

    # Port registers next to the partitions
    set reach [expr {200 * $dbu}]
    foreach inst $partitions {
        set count 0
        set far 0
        set worst 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [regexp {^(eq_clk|eq_rst_n|scan_)} [[$iterm getMTerm] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach other [$net getITerms] {
                set flop [$other getInst]
                if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]
                        || [[$other getMTerm] getName] ni {D Q}} {
                    continue
                }
                set box [$flop getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                                    + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                incr count
                set worst [expr {max($worst, $distance)}]
                if {$distance > $reach} {
                    incr far
                }
            }
        }
        if {$far} {
            fail port_registers "[$inst getName]: $far of $count port registers beyond 200 um"
        } else {
            pass port_registers [format "%s: %d port registers, farthest %.0f um from its pin" \
                [$inst getName] $count [um $worst]]
        }
    }
}

# Port registers next to the partition's pins
if {$level eq "branch"} {
    set reach [expr {200 * $dbu}]
    set count 0
    set far 0
    set worst 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [regexp {^(eq_clk|eq_rst_n|scan_)} [$bterm getName]]} {
            continue
        }
        set pin [$bterm getBBox]
        # A port buffer may stand between the pin and its register.
        set nets [list $net]
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne $net
                            && [$other getSigType] eq "SIGNAL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
        # An input is captured at D, an output launched from Q.
        set side [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set flop [$iterm getInst]
                if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]
                        || [[$iterm getMTerm] getName] ne $side} {
                    continue
                }
                set box [$flop getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin xMin])
                                    + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yMin])}]
                incr count
                set worst [expr {max($worst, $distance)}]
                if {$distance > $reach} {
                    incr far
                }
            }
        }
    }
    if {$far} {
        fail port_registers "$far of $count port registers beyond 200 um of their pins"
    } else {
        pass port_registers [format "%d port registers, farthest %.0f um from its pin" $count [um $worst]]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
