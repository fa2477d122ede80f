# ECO round on the finished database

source flow/load.tcl

# Read both corners and both modes
set FAST_LIB_FILES [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $SRAM_MASTERS { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
define_corners slow fast
foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty -corner slow $lib }
foreach lib $FAST_LIB_FILES { read_liberty -corner fast $lib }
read_db $RESULTS_DIR/9_finish.odb
set ::clock_tree_built 1
read_sdc -mode func $SDC_FILE
set_mode shift
define_scene shift_slow -mode shift -liberty $SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
read_sdc -mode shift constraints/shift.sdc
set_mode func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# List the port nets that reach logic without a buffer
# Setup repair takes out port buffers where that gains, but every port that
# switches must keep a buffer between it and the logic.
proc unbuffered_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Count what is left to mend in every mode
proc count_violations {} {
  set found [llength [unbuffered_port_nets]]
  if {$found} { puts "eco unbuffered ports $found" }
  foreach {delay check} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    if {$slack < 0} {
      puts [format "eco %s slack %.3f" $check $slack]
      incr found
    }
  }
  set limits [sta::max_slew_violation_count]
  incr limits [sta::max_capacitance_violation_count]
  if {$limits} {
    puts "eco limit violations $limits"
    report_check_types -max_slew -max_capacitance -violators
  }
  incr found $limits
  set drc_report $::RESULTS_DIR/10_eco_check.rpt
  detailed_route -check_only -output_drc $drc_report
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$markers} { puts "eco route markers $markers" }
  incr found $markers
  return $found
}

# Time on the finished database's parasitics
# Extraction drops the router's patches from the database, so the round reads the
# finish stage's SPEF and extracts only after the database is written.
read_spef $RESULTS_DIR/9_finish.spef
set before [count_violations]
puts "eco found $before kinds of violation"

if {$before} {

  # Free the rows and open the routes for edits
  remove_fillers
  global_route -start_incremental

  # Buffer macro clock pins that break their slew limit
  # Repairs leave clock nets alone, and an SRAM pin that the tree stage moved up a
  # level can end a long branch. The buffer beside the pin costs part of its lead
  # on the registers, and hold repair below makes up for that.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  with_output_to_variable slews [list report_check_types -max_slew -violators]
  foreach {line pin} [regexp -all -inline -line {^(\S+/[AB]_CLK)\s} $slews] {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -location $location \
      -buffer_name sram_clock -net_name sram_clock
    puts "eco buffered $pin"
  }

  # Buffer ports that meet logic directly
  foreach net [unbuffered_port_nets] {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net] -buffer_name port_buffer -net_name port_buffer
    puts "eco buffered port net $net"
  }

  # Repair limits, then setup and hold in both modes
  repair_design
  repair_timing -setup -setup_margin 0.02
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin 0.03
  }
  set_mode func

  # Legalize the changed cells and route their nets
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $RESULTS_DIR/10_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER

  # Fill the rows again
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

save_stage 10_eco

# Time the result on extracted wires
if {$before} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $RESULTS_DIR/10_eco.spef
  read_spef $RESULTS_DIR/10_eco.spef
  set after [count_violations]
  puts "eco left $after kinds of violation"
}
report_clock_slacks
