# --------------------------------------------------------------
# port_diodes.tcl    Antenna diodes at the partition inputs
# --------------------------------------------------------------

# The top sees this partition through an abstract without antenna
# areas, so its wires into the partition are judged against no gate.
# A diode beside each input pin protects the gates behind it.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set inset  [expr {round(10 * $dbu)}]

set added 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    set diode [odb::dbInst_create $block $master diode_[string map {\[ _ \] {}} [$port getName]]]
    [$diode findITerm A] connect [$port getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
}
global_connect
utl::info FLW 988 "$added antenna diodes at the input pins"
