# Hand-off views of bilimbi_gtc

source flow/load.tcl
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)
set views_dir $RESULTS_DIR/views
file mkdir $views_dir

# Read the libraries of one corner only
# With several corners in one session every view takes the slow clock-to-output,
# which would hide hold misses at the level above.
set corner_suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
lassign $corner_suffix cell_suffix sram_suffix
foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $SRAM_MASTERS { read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib }
read_db $RESULTS_DIR/$source_stage.odb

# Read the constraints without port drivers
# The timing model would count the clock port's driving cell into every arc.
set sdc_in [open $SDC_FILE]
set sdc_text [read $sdc_in]
close $sdc_in
set undriven_sdc $views_dir/func_undriven.sdc
set sdc_out [open $undriven_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text ""]
close $sdc_out
set ::clock_tree_built 1
read_sdc $undriven_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views_dir/$DESIGN_NAME.$corner.spef
read_spef $views_dir/$DESIGN_NAME.$corner.spef

# Write the timing model
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views_dir/$DESIGN_NAME.$corner.lib
puts "views: $corner timing model and parasitics written"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$DESIGN_NAME.lef
  puts "views: abstract written"
}
