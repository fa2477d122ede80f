# Finishing of bilimbi_gtc

source flow/load.tcl

# Read both corners and both modes
load_clocked_stage 8_route

# Fill the rows
# Only plain fill cells are used: the kit's decap cells break rule M1.b beside
# routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check supplies, antennas and routing rules
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $RESULTS_DIR/9_finish_antennas.rpt]
puts "finish antenna nets $antenna_nets"
detailed_route -check_only -output_drc $RESULTS_DIR/9_finish_drc.rpt

# Write the final database before extraction
save_stage 9_finish

# Time both modes on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $RESULTS_DIR/9_finish.spef
read_spef $RESULTS_DIR/9_finish.spef
report_clock_slacks
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 3 \
  > $RESULTS_DIR/9_finish_paths.rpt

# Write the constraints of each mode
foreach mode {func shift} {
  set_mode $mode
  write_sdc $RESULTS_DIR/9_finish_$mode.sdc
}
set_mode func
report_tns
report_wns
report_design_area
