# --------------------------------------------------------------
# branch_pdn.tcl    Power grid of eq_branch
# --------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps
# VSS lies half a pitch from VDD, and the first VDD strap is set so that
# the pattern is symmetric about the partition's vertical centre line.
# A copy placed MY then has VDD where an R0 copy has it, and both land
# on the top's straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_x0   [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set pitch   $::env(PDN_TM1_PITCH)
set width   $::env(PDN_TM1_WIDTH)
set vdd_x   [expr {fmod($die_width / 2.0, $pitch / 2.0)}]
if {$vdd_x < $width} {
    set vdd_x [expr {$vdd_x + $pitch / 2.0}]
}
set offset  [expr {$vdd_x - $core_x0}]
set spacing [expr {$pitch / 2.0 - $width}]
utl::info FLW 931 [format "TopMetal1 VDD at x = %.3f + k * %.2f um" $vdd_x $pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
    -offset $offset -spacing $spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins. At a
# 20 um pitch a VDD strap crosses the periphery supply, which covers
# only 39 um at the pin edge, in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0 \
    -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
