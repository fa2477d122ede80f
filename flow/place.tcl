# Placement of bilimbi_gtc

source flow/load.tcl
load_stage 3_pdn
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Cap the line region's density
# Line logic crowds toward the west pins while the core region has room to spare, so a
# partial blockage over the line region keeps the two within a factor of two. The
# legalizer treats every blockage as hard, so it is removed again before legalization,
# as is the cap on the queue channel below.
set line_cap [create_blockage -max_density $LINE_MAX_DENSITY \
  -region [list $core_x $core_y [expr {$core_x + $LINE_REGION_WIDTH}] $core_top]]

# Cap the queue channel's density
# The channel between the two queue rows takes the pins of all four queue macros and
# the nets that turn out of the gap between the queue columns. Left alone, the queue
# logic fills the channel's west half at the placement density and leaves its east
# half nearly empty, and Metal3 overflows where the gap opens into the channel.
set queue_low [[[$block findInst u_queue0.u_macro] getBBox] yMax]
set queue_high [[[$block findInst u_queue2.u_macro] getBBox] yMin]
set queue_west [[[$block findInst u_queue0.u_macro] getBBox] xMin]
set queue_cap [create_blockage -max_density $QUEUE_MAX_DENSITY -region [list \
  [expr {double($queue_west) / $dbu}] [expr {double($queue_low) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double($queue_high) / $dbu}]]]

# Place globally, weighted by timing
if {$GPL_TIMING_DRIVEN} {
  global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
} else {
  global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Report the first timing by clock
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $RESULTS_DIR/4_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $RESULTS_DIR/4_place_paths.rpt
report_clock_slacks

# Legalize
odb::dbBlockage_destroy $line_cap
odb::dbBlockage_destroy $queue_cap
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing after legalization
estimate_parasitics -placement
report_clock_slacks
report_tns
report_wns
report_design_area

save_stage 4_place
