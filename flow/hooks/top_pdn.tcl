# --------------------------------------------------------------
# top_pdn.tcl    Power grid of vesoul_eq
# --------------------------------------------------------------

source $::env(FLOW_DIR)/hooks/top_geometry.tcl

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps
# One pitch over the whole block. VDD takes the x at which every
# partition has its VDD pins (the left arm's copies stand at x = 0), so
# each partition pin lies under a top strap of its own net.
set width   $::env(PDN_TM1_WIDTH)
set vdd_x   [expr {fmod($part_width / 2.0, $pitch / 2.0)}]
if {$vdd_x < $width} {
    set vdd_x [expr {$vdd_x + $pitch / 2.0}]
}
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set spacing [expr {$pitch / 2.0 - $width}]
utl::info FLW 971 [format "TopMetal1 VDD at x = %.3f + k * %.2f um" $vdd_x $pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
    -offset [expr {$vdd_x - $core_x0}] -spacing $spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0 \
    -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
