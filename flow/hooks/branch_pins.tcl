# --------------------------------------------------------------
# branch_pins.tcl    Port pins of eq_branch on the east edge
# --------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Pins stay within the logic band, between the two SRAM rows and
# their keep-outs.
set sram   [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set height [expr {[$sram getHeight] / double($dbu)}]
set band_y0 [expr {[$core yMin] / double($dbu) + $height + $::env(SRAM_KEEPOUT)}]
set band_y1 [expr {[$core yMax] / double($dbu) - $height - $::env(SRAM_KEEPOUT)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Order from south to north
# Results leave at the south end, nearest the solver in both arms of
# the top. Clock and reset sit mid-band.
set order [concat \
    [bus gram_data 112] gram_valid stat_warm stat_busy \
    soft_valid [bus soft_data 32] \
    eq_clk eq_rst_n scan_mode scan_en \
    seq_start [bus seq_pass 2] seq_rbuf seq_wbuf [bus seq_symbol 2] [bus seq_period 8] \
    fft_valid fft_first [bus fft_data 24]]

# Scan pins go to the middle of the band quarter that holds their chain.
set scan {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set count [expr {[llength $order] + [llength $scan]}]
if {$count != [llength [$block getBTerms]]} {
    utl::error FLW 921 "Pin list has $count ports, design has [llength [$block getBTerms]]"
}

set track 0.42
set pitch [expr {floor(($band_y1 - $band_y0) / ($count + 1) / $track) * $track}]
set slots {}
for {set i 1} {$i <= $count} {incr i} {
    lappend slots [expr {$band_y0 + $i * $pitch}]
}

set quarter [expr {($band_y1 - $band_y0) / 4.0}]
set taken {}
for {set chain 0} {$chain < 4} {incr chain} {
    set target [expr {$band_y0 + ($chain + 0.5) * $quarter}]
    set index [expr {int(round(($target - $band_y0) / $pitch)) - 1}]
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        while {$index in $taken} {
            incr index
        }
        lappend taken $index
        place_pin -pin_name $pin -layer Metal3 -location [list $die_x1 [lindex $slots $index]] \
            -force_to_die_boundary
    }
}

set index 0
foreach pin $order {
    while {$index in $taken} {
        incr index
    }
    place_pin -pin_name $pin -layer Metal3 -location [list $die_x1 [lindex $slots $index]] \
        -force_to_die_boundary
    incr index
}

utl::info FLW 922 [format "%d pins at %.2f um pitch, y = %.2f to %.2f um" \
    $count $pitch $band_y0 $band_y1]

# Port registers
# Every data port is registered next to its pin. The pin edge is cut
# into squares of PORT_REGISTER_REACH (100 um), and each flop wired
# straight to a port is kept in the square at its pin, so that it lies
# within 200 um of it. Clock, reset and test ports are left out.
set reach  [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]
set edge   [[$block getCoreArea] xMax]
set bottom [[$block getCoreArea] yMin]
set squares [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [regexp {^(eq_clk|eq_rst_n|scan_)} [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set square [expr {([$box yMin] - $bottom) / $reach}]
    foreach iterm [$net getITerms] {
        set flop [$iterm getInst]
        if {[string match sg13g2_sdfrbp* [[$flop getMaster] getName]]
                && [[$iterm getMTerm] getName] in {D Q} && [$flop getGroup] eq "NULL"} {
            dict lappend squares $square $flop
        }
    }
}
set members 0
dict for {square flops} $squares {
    set y0 [expr {$bottom + $square * $reach}]
    set region [odb::dbRegion_create $block ports_$square]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$edge - $reach}] $y0 $edge [expr {$y0 + $reach}]
    set group [odb::dbGroup_create $region ports_$square]
    foreach flop $flops {
        $group addInst $flop
        incr members
    }
}
utl::info FLW 923 "$members port registers in [dict size $squares] squares at the pins"
