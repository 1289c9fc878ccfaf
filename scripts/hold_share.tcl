# --------------------------------------------------------------
# hold_share.tcl    Hold-buffer share of a level's cell area
# --------------------------------------------------------------

# Inputs from the environment: HOLD_LEFS (technology LEF first),
# HOLD_DEF and HOLD_LIMIT in percent (default 10). The run exits 1 when
# the hold buffers take the limit or more.

foreach name {HOLD_LEFS HOLD_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "hold_share.tcl: $name is not set"
        exit 1
    }
}
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
    set limit $::env(HOLD_LIMIT)
} else {
    set limit 10.0
}

foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set design [$block getName]

# ------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------
# Macros, fill and antenna cells are left out. The repair names every
# buffer that it adds for hold "hold" and a serial number, and no
# other instance of the flow or the netlist is named so.
set area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set odd {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        lappend odd "[$inst getName] ([$master getName])"
    }
    incr hold_cells
    incr hold_masters([$master getName])
    set hold_area [expr {$hold_area + $size}]
}
if {$cells == 0} {
    puts stderr "hold_share.tcl: no standard cell in $::env(HOLD_DEF)"
    exit 1
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $area}]
set masters [lmap name [lsort [array names hold_masters]] {format "%s %d" $name $hold_masters($name)}]
puts "info  hold_buffers: [join $masters {, }]"
set summary [format "%s: %d hold buffers, %.0f of %.0f um2, %.2f %% (limit %.1f %%)" \
    $design $hold_cells $hold_area $area $share $limit]

if {[llength $odd]} {
    puts "FAIL  hold_names: [llength $odd] named as hold buffers but not buffers, [lrange $odd 0 4]"
    puts "hold_share: FAIL, $summary"
    exit 1
}
if {$share >= $limit} {
    puts "hold_share: FAIL, $summary"
    exit 1
}
puts "hold_share: pass, $summary"
exit 0
