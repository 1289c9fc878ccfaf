# --------------------------------------------------------------
# strap_match.tcl    Partition supply pins under the top's straps
# --------------------------------------------------------------

# Sourced with the top loaded, once block, partitions and the procs
# fail, pass and um are defined.

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                dict lappend straps $net_name [$box getBox]
            }
        }
    }
}

set matched 0
set unmatched 0
foreach inst $partitions {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set net_name [$mterm getName]
        if {$net_name ni {VDD VSS}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $shape
                set covered 0
                foreach strap [dict get $straps $net_name] {
                    if {[$strap xMin] <= [$shape xMin] && [$strap xMax] >= [$shape xMax]
                            && [$strap yMin] <= [$shape yMin] && [$strap yMax] >= [$shape yMax]} {
                        set covered 1
                        break
                    }
                }
                if {$covered} {
                    incr matched
                } else {
                    incr unmatched
                    fail strap_match "[$inst getName] $net_name pin at x = [um [$shape xMin]] has\
                        no top strap of its net over it"
                }
            }
        }
    }
}
if {$matched + $unmatched == 0} {
    fail strap_match "no partition supply pin found"
} elseif {$unmatched} {
    fail strap_match "$unmatched of [expr {$matched + $unmatched}] partition supply pins without a strap"
} else {
    pass strap_match "$matched partition supply pins checked"
}
