# Routing of bilimbi_gtc

source flow/load.tcl
set step $::env(ROUTE_STEP)

# Read both corners and both modes
load_clocked_stage [dict get {global 6_cts detail 7_groute} $step]
set_dont_use $REPAIR_DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc report_slacks {} {
  report_clock_slacks
  report_tns
  report_wns
  report_design_area
}

if {$step eq "global"} {

  # Add the spare cells and legalize them
  # They are added after the clock trees, since the tree builder stops on a spare
  # flop under dont_touch, and dont_touch then keeps repair off them.
  source flow/spares.tcl
  set spares [place_spares $SPARE_AREA $SPARE_BIN]
  puts "route spare cells [llength $spares]"
  global_connect
  detailed_placement
  foreach name $spares { [[ord::get_db_block] findInst $name] setDoNotTouch 1 }

  # Cut layer capacity over the core
  # Metal2 carries the pin escapes and crowding it slows detailed routing, so it
  # gives up the most. The cuts stop at the core edge: the queue macros form a wall
  # across the east half that no vertical layer crosses, and the margin east of it
  # is the only short way past, which overflowed with its capacity cut too.
  set GRT_ADJUST {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

  # Take the channels between the macros of a row from the floorplan's blockages
  # The floorplan keeps cells out of them with hard blockages, so Metal2 carries no
  # pin escapes there and takes the cut of the upper layers. The vertical nets
  # between the queue logic and the north half cross the queue block through its
  # channel. The halos above and below hold no cells either, so each channel
  # reaches through them.
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set low [expr {max(double([$box yMin]) / $dbu - $MACRO_PLACE_HALO, [lindex $core_box 1])}]
    set high [expr {min(double([$box yMax]) / $dbu + $MACRO_PLACE_HALO, [lindex $core_box 3])}]
    lappend channels [list [expr {double([$box xMin]) / $dbu}] $low [expr {double([$box xMax]) / $dbu}] $high]
    puts [format "route channel %.2f %.2f %.2f %.2f" {*}[lindex $channels end]]
  }

  # Split a box into pieces around holes, by columns between the holes' edges
  proc box_without {box holes} {
    lassign $box x_low y_low x_high y_high
    set edges [list $x_low $x_high]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set pieces {}
    set edges [lsort -real -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set cuts {}
      foreach hole $holes {
        if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} { lappend cuts [list [lindex $hole 1] [lindex $hole 3]] }
      }
      set y $y_low
      foreach cut [lsort -real -index 0 $cuts] {
        if {[lindex $cut 0] > $y} { lappend pieces [list $left $y $right [lindex $cut 0]] }
        set y [expr {max($y, [lindex $cut 1])}]
      }
      if {$y < $y_high} { lappend pieces [list $left $y $right $y_high] }
    }
    return $pieces
  }

  # Take the queue channel between the two queue rows
  # Its cells are held to a lower density than the core's, so their pins take fewer
  # Metal3 tracks, while every net out of the queue macros and out of the gap
  # between the queue columns runs along it.
  set QUEUE_CHANNEL_METAL3 0.3
  set queue_lower [[$block findInst u_queue0.u_macro] getBBox]
  set queue_upper [[$block findInst u_queue2.u_macro] getBBox]
  set queue_channel [list [expr {double([$queue_lower xMin]) / $dbu}] [expr {double([$queue_lower yMax]) / $dbu}] \
    [lindex $core_box 2] [expr {double([$queue_upper yMin]) / $dbu}]]
  puts [format "route queue channel %.2f %.2f %.2f %.2f" {*}$queue_channel]

  dict for {layer adjustment} $GRT_ADJUST {
    set_global_routing_layer_adjustment $layer 0
    if {$layer eq "Metal3"} {
      foreach piece [box_without $core_box [list $queue_channel]] {
        set_global_routing_region_adjustment $piece -layer $layer -adjustment $adjustment
      }
      set_global_routing_region_adjustment $queue_channel -layer $layer -adjustment $QUEUE_CHANNEL_METAL3
    } elseif {$layer eq "Metal2"} {
      foreach piece [box_without $core_box $channels] {
        set_global_routing_region_adjustment $piece -layer $layer -adjustment $adjustment
      }
      foreach channel $channels {
        set_global_routing_region_adjustment $channel -layer $layer -adjustment [dict get $GRT_ADJUST Metal4]
      }
    } else {
      set_global_routing_region_adjustment $core_box -layer $layer -adjustment $adjustment
    }
  }

  # Route globally
  global_route -congestion_iterations 100 -congestion_report_file $RESULTS_DIR/7_groute_congestion.rpt -verbose

  # Time on the global routes
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $RESULTS_DIR/7_groute_paths.rpt
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $RESULTS_DIR/7_groute_paths.rpt
  report_slacks

  # Repair timing on the global routes
  # Hold into the SRAMs reads worse on routed wires than on the placement's
  # estimates, so both modes are repaired again before detailed routing. The nets
  # are then routed again in full, because an incremental update left overflow
  # that its few rounds did not clear.
  repair_design
  repair_timing -setup -setup_margin 0.03
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin 0.05
  }
  set_mode func
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $RESULTS_DIR/7_groute_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slacks

  # Repair antennas with diodes
  set ANTENNA_MARGIN 30
  repair_antennas sg13g2_antennanp -ratio_margin $ANTENNA_MARGIN
  set antenna_nets [check_antennas -report_file $RESULTS_DIR/7_groute_antennas.rpt]
  puts "antenna nets after repair $antenna_nets"
  check_placement -verbose

  save_stage 7_groute

} else {

  # Route in detail
  detailed_route -output_drc $RESULTS_DIR/8_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $RESULTS_DIR/8_route_antennas.rpt]
  puts "antenna nets $antenna_nets"

  # Write the database before extraction, which drops the router's patches
  save_stage 8_route

  # Time on the routed wires
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $RESULTS_DIR/8_route.spef
  read_spef $RESULTS_DIR/8_route.spef
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $RESULTS_DIR/8_route_paths.rpt
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $RESULTS_DIR/8_route_paths.rpt
  report_slacks
}
