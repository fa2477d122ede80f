# Floorplan of bilimbi_gtc

source flow/load.tcl
read_libraries
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $SCAN_TWINS [$master getName]]} {
    set master [$db findMaster [dict get $SCAN_TWINS [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2 with scan twins, macros %.0f um2" $cell_area $macro_area]

# Size the core for the target utilization on the row and site grid
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $PLACE_SITE]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {$CORE_AREA eq ""} {
  set core_need [expr {($cell_area * $LAYOUT_GROWTH + $macro_area) * 100.0 / $CORE_UTILIZATION}]
  set core_height [expr {sqrt($core_need * $CORE_ASPECT_RATIO)}]
  set core_width [expr {$core_height / $CORE_ASPECT_RATIO}]
} else {
  lassign $CORE_AREA core_width core_height
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set routed_utilization [expr {100.0 * ($cell_area * $LAYOUT_GROWTH + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%% from synthesis, %.1f%% expected when routed" \
  $core_width $core_height $utilization $routed_utilization]

# Keep the core corner on the site and row grid
set origin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set origin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $origin_x}]
set die_height [expr {$core_height + 2 * $origin_y}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $origin_x $origin_y [expr {$origin_x + $core_width}] [expr {$origin_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {\.u_macro$} [$inst getName] {} wrapper
    dict set macros $wrapper $inst
  }
}
foreach wrapper {u_queue0 u_queue1 u_queue2 u_queue3 u_reasm0 u_reasm1 u_stage u_pid_map} {
  if {![dict exists $macros $wrapper]} { error "floorplan: no macro under $wrapper" }
}
if {[dict size $macros] != 8} { error "floorplan: [dict size $macros] macros, expected 8" }

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [dict get $macros u_queue0]] single_width single_height
lassign [master_size [dict get $macros u_stage]] stage_length turned_width
lassign [master_size [dict get $macros u_pid_map]] pid_length

# Check that the outline holds the macro plan
set column_x [expr {$LINE_REGION_WIDTH + $MACRO_PLACE_HALO}]
# Keep a channel between the two macros of each row
# Abutted, the macros' edge shapes break the kit's Metal1 and N-well spacing, and the
# rows form a wall that no vertical layer crosses.
set row_gap [expr {ceil($MACRO_ROW_GAP / $site_width) * $site_width}]
set bank_x [expr {floor(($core_width - 2 * $single_width - $row_gap) / $site_width) * $site_width}]
set east_x [expr {$bank_x + $single_width + $row_gap}]
set queue_top_y [expr {$single_height + $QUEUE_CHANNEL}]
if {$bank_x - ($column_x + $turned_width) < $MACRO_CHANNEL_MIN} {
  error "floorplan: core width $core_width leaves no channel east of the two-port column"
}
if {$core_height - $stage_length - $pid_length < $MACRO_CHANNEL_MIN} {
  error "floorplan: core height $core_height leaves no gap between u_stage and u_pid_map"
}

proc snap_row {y} {
  global row_height
  expr {floor($y / $row_height) * $row_height}
}

# Place the macros
# Every macro has its pins on its bottom edge. R0 faces them south, MX north and R270
# (turned clockwise) west.
set plan [list \
  u_queue0  $bank_x                              0                                               MX \
  u_queue1  $east_x                               0                                               MX \
  u_queue2  $bank_x                              [snap_row $queue_top_y]                         R0 \
  u_queue3  $east_x                               [snap_row $queue_top_y]                         R0 \
  u_reasm0  $bank_x                              [snap_row [expr {$core_height - $single_height}]] R0 \
  u_reasm1  $east_x                               [snap_row [expr {$core_height - $single_height}]] R0 \
  u_stage   $column_x                            0                                               R270 \
  u_pid_map $column_x                            [snap_row [expr {$core_height - $pid_length}]]  R270]
foreach {wrapper x y orientation} $plan {
  set inst [dict get $macros $wrapper]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-10s %8.2f %8.2f %s" $wrapper [expr {$origin_x + $x}] [expr {$origin_y + $y}] $orientation]
}

# Keep rows out of the halos
cut_rows -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# Keep the channel between the macros of each row for routing
# The nets between the queue logic and the north half cross the queue block there,
# and cells placed in it would take its Metal2 tracks for pin escapes.
foreach {west east} {u_queue0 u_queue1 u_queue2 u_queue3 u_reasm0 u_reasm1} {
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# Keep the queue gap's mouth sparse
# The nets that cross the queue block turn west where its gap opens into the queue
# channel, and the channel's horizontal layers overflowed just west of the mouth. A
# soft blockage there keeps global placement out and lets legalization still use it.
set lower_box [[dict get $macros u_queue0] getBBox]
set upper_box [[dict get $macros u_queue2] getBBox]
set mouth_west [expr {[$lower_box xMax] - int($QUEUE_MOUTH_WIDTH * $dbu)}]
set mouth [odb::dbBlockage_create $block $mouth_west [$lower_box yMax] \
  [[[dict get $macros u_queue1] getBBox] xMin] [$upper_box yMin]]
$mouth setSoft

# Place the pins
# West pins run from north to south in the order written, rx at the framer and tx at
# the burst builder. East pins run north to south, south pins west to east.
proc place_edge {edge names start pitch} {
  global die_width IO_PLACER_H IO_PLACER_V
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position];           set layer $IO_PLACER_H; set step [expr {-$pitch}] }
      east  { set location [list $die_width $position];  set layer $IO_PLACER_H; set step [expr {-$pitch}] }
      south { set location [list $position 0];           set layer $IO_PLACER_V; set step $pitch }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} { lappend bits "$name\[$i\]" }
  return $bits
}

set rx_pins [concat rx_rst_n [bus rx_data 15 8] rx_pclk [bus rx_data 7 0]]
set tx_pins [concat [bus tx_data 15 0] tx_burst_en tx_phase]
place_edge west $rx_pins [expr {$origin_y + 0.72 * $core_height}] $PIN_PITCH
place_edge west $tx_pins [expr {$origin_y + 0.30 * $core_height}] $PIN_PITCH

set east_top [expr {$origin_y + $core_height - $single_height - 3 * $MACRO_PLACE_HALO}]
set dn_pins [concat e_dn_valid e_dn_last [bus e_dn_data 31 0] e_dn_ready]
set up_pins [concat e_up_ready e_up_valid e_up_last [bus e_up_data 31 0]]
place_edge east $dn_pins $east_top $PIN_PITCH
place_edge east {core_clk core_rst_n} [expr {$origin_y + 0.5 * ($core_height + $queue_top_y + $single_height)}] $PIN_PITCH
place_edge east $up_pins [expr {$origin_y + $queue_top_y + $single_height + 3 * $MACRO_PLACE_HALO + 35 * $PIN_PITCH}] $PIN_PITCH

set test_pins [concat scan_clk test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
place_edge south $test_pins [expr {$origin_x + 40}] $PIN_PITCH

# Check that every port has a place
set unplaced [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} { error "floorplan: ports without a place: $unplaced" }

save_stage 1_floorplan
