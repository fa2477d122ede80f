# Power grid of bilimbi_gtc

source flow/load.tcl
load_stage 2_scan_swap

# Join supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the top straps from the turned macros' west edge
# A turned two-port macro gets no straps of its own, so the block's straps must cross
# its VDD! band (within 47 um of the pin edge) and its array band (53 to 137 um). The
# first VDD strap is put a fixed distance inside the west edge, and the pitch puts the
# next one in the array band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $TWO_PORT_SRAMS} {
    lappend column_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
if {[llength [lsort -unique $column_x]] != 1} { error "pdn: two-port macros are not in one column: $column_x" }
set top_offset [expr {fmod([lindex $column_x 0] + $PDN_TURNED_VDD_INSET - $core_x, $PDN_TOP_PITCH)}]
set top_offset [expr {round($top_offset / 0.01) * 0.01}]
puts [format "pdn: top strap offset %.2f um" $top_offset]

# Rails and top straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP_WIDTH -pitch $PDN_TOP_PITCH -offset $top_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Single-port SRAMs
# Metal5 straps cross the macros' upright Metal4 pins and meet the top straps.
define_pdn_grid -name sram_single -voltage_domains CORE -macro -grid_over_boundary \
  -cells $SINGLE_PORT_SRAM
add_pdn_stripe -grid sram_single -layer Metal5 -width $PDN_SRAM_WIDTH -spacing $PDN_SRAM_SPACING \
  -pitch $PDN_SRAM_PITCH -offset $PDN_SRAM_OFFSET
add_pdn_connect -grid sram_single -layers {Metal4 Metal5}
add_pdn_connect -grid sram_single -layers {Metal5 TopMetal1}

# Turned two-port SRAMs
# Their Metal4 pins run west to east, parallel to Metal5, so the top straps cross them
# and drop to Metal4 through stacked vias.
define_pdn_grid -name sram_turned -voltage_domains CORE -macro \
  -cells $TWO_PORT_SRAMS
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# Check that every supply shape and pin is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
