# --------------------------------------------------------------
# scan_out_buffers.tcl    Port buffers of the stitched scan outputs
# --------------------------------------------------------------

# The port buffers go in while scan_out is still tied low, so the
# stitched chains reach these pins from their last flops bare. Each
# pin gets a buffer of its own, and the flop keeps its other loads.
# The chain's net is renamed before the port moves to the buffer, so
# that no inner net keeps the port's name.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set core   [$block getCoreArea]
set inset  [expr {round(10 * $dbu)}]

foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} {
        continue
    }
    set index [string map {scan_out {} [ {} ] {}} [$port getName]]
    set net [$port getNet]
    $net rename scan_chain_end_$index
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
    set pin_net [odb::dbNet_create $block [$port getName]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $port connect $pin_net

    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
