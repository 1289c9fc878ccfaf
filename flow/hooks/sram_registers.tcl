# --------------------------------------------------------------
# sram_registers.tcl    Read registers held at their SRAM's pins
# --------------------------------------------------------------

# The SRAM's 6.4 ns clock-to-output leaves the read path the least
# slack of the design, so each wrapper's read register is kept in a
# strip just beyond the keep-out in front of its macro's pin edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round($::env(SRAM_KEEPOUT) * $dbu)}]
set depth [expr {round($::env(SRAM_REGISTER_DEPTH) * $dbu)}]

set memories {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend memories $inst
    }
}

foreach memory $memories {
    set wrapper [lindex [split [$memory getName] .] 0]
    set box [$memory getBBox]
    if {[$memory getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $gap}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[$box yMax] + $gap}]
        set y1 [expr {$y0 + $depth}]
    }
    set region [odb::dbRegion_create $block read_$wrapper]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region read_$wrapper]

    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$wrapper.rdata*" [$inst getName]]
                && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
                && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 915 "$members read registers of $wrapper held at its pins"
}
