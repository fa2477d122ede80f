# Procedures of the ECO stages

set MAX_FANOUT 8
set ANTENNA_MARGIN 30
set ANTENNA_ROUNDS 3
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set SEQUENTIAL_CELLS {^(sg13g2_(s?dfrbpq?|dllrq|s?lgcp)_|RM_)}
source flow/spares.tcl

# Escape the brackets of a name from the netlist, as the database holds them
proc database_name {name} {
  string map {\[ \\[ \] \\]} $name
}

# Take the middle of the named cells that exist
proc anchor_location {names} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} continue
    lassign [inst_location $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  if {!$count} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$core xCenter]) / $dbu}] [expr {double([$core yCenter]) / $dbu}]]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Count a net's loads, antenna diodes left out
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr count
  }
  return $count
}

proc net_pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

proc net_location {net} {
  set driver [net_driver $net]
  if {$driver ne ""} { return [inst_location [$driver getInst]] }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
  return {0 0}
}

# Choose the nearest net with a load to spare, else the nearest
proc nearest_net {nets location} {
  set best ""
  set best_room ""
  lassign $location x y
  foreach net $nets {
    if {$net eq "NULL"} continue
    lassign [net_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    if {[net_loads $net] < $::MAX_FANOUT && ($best_room eq "" || $distance < [lindex $best_room 0])} {
      set best_room [list $distance $net]
    }
  }
  if {$best eq ""} { error "eco: no net to choose from" }
  lindex [expr {$best_room ne "" ? $best_room : $best}] 1
}

# List a net and its copies behind plain buffers
# A port's own net is left out where it has copies, so that the port keeps its buffer.
proc buffered_copies {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set copy [[$inst findITerm X] getNet]
      if {$copy ne "NULL" && $copy ni $found} {
        lappend found $copy
        lappend pending $copy
      }
    }
  }
  if {[llength [$net getBTerms]] && [llength $found] > 1} { set found [lrange $found 1 end] }
  return $found
}

# List the leaf nets of the tree below a clock source
# Leaves are the nets that reach register clock pins. The walk follows buffers only,
# so clock gates and their trees are left out.
proc clock_leaves {source} {
  set nets {}
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[regexp {^sg13g2_s?dfrbp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  if {![llength $leaves]} { error "eco: [$source getName] reaches no register" }
  return $leaves
}

# Trace a clock pin back to its root, the first cell that is no buffer, inverter or gate
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  error "eco: clock of [[$iterm getInst] getName] traced beyond 64 levels"
}

# Find the flop or latch in front of a scan input, across buffers and delay cells
proc chain_predecessor {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?dfrbp|dllrq)} $master]} { return $inst }
    if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Remove the logic that drives nothing, working back from the given nets
# Registers, clock gates, macros, cells under dont_touch and clock nets stay.
proc sweep_dead_cells {names} {
  set block [ord::get_db_block]
  set removed {}
  set pending [lsort -unique $names]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [net_loads $net]} continue
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[regexp $::SEQUENTIAL_CELLS [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
          lappend pending [$input getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }

    # Take the net out with the diodes on it
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    if {![net_pin_count $net]} { odb::dbNet_destroy $net }
  }
  return $removed
}

# Pull the new cells towards the cells that they connect to
# Each pass moves every new cell to the mean place of its neighbours on nets of
# fewer than 24 pins, with the start cells held where they are, so the cone
# settles between the registers that it reads and feeds.
proc relax_cells {names passes} {
  set block [ord::get_db_block]
  set insts [lmap name $names { $block findInst $name }]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set places {}
    foreach inst $insts {
      set x 0.0
      set y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        set pins [net_pin_count $net]
        if {$pins < 2 || $pins >= 24} continue
        set share [expr {1.0 / ($pins - 1)}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          lassign [inst_location $neighbour] other_x other_y
          set x [expr {$x + $share * $other_x}]
          set y [expr {$y + $share * $other_y}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} { lappend places $inst [list [expr {$x / $weight}] [expr {$y / $weight}]] }
    }
    foreach {inst location} $places { place_at $inst $location }
  }
}

# Lock the start cells, and mark them, the clock nets and the start nets whose pins
# stayed as dont_touch
proc protect_start {cells counts flag} {
  set block [ord::get_db_block]
  dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch [expr {$flag ? 1 : [lindex $state 1]}]
    $inst setPlacementStatus [expr {$flag ? "LOCKED" : [lindex $state 0]}]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set kept [expr {[dict exists $counts $name] && [dict get $counts $name] == [net_pin_count $net]}]
    $net setDoNotTouch [expr {$flag && ($kept || [$net getSigType] eq "CLOCK")}]
  }
}

# Record every cell with its placement state and dont_touch
proc start_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $cells
}

proc read_start_cells {path} {
  set channel [open $path]
  set cells {}
  foreach line [split [string trim [read $channel]] "\n"] { dict set cells [lindex $line 0] [lrange $line 1 2] }
  close $channel
  return $cells
}

proc write_start_cells {cells path} {
  set channel [open $path w]
  set block [ord::get_db_block]
  dict for {name state} $cells {
    if {[$block findInst $name] ne "NULL"} { puts $channel [list $name {*}$state] }
  }
  close $channel
}

# List the boxes of clock wires and vias that a new cell must not lie under
# The router makes way for a new cell's pins by moving the wires above them, clock
# wires too, so new cells keep clear of clock metal on Metal1 and Metal2.
set CLOCK_KEEPOUT_LAYERS {Metal1 Metal2}
set CLOCK_KEEPOUT_MARGIN 0.5
proc clock_keepouts {} {
  global CLOCK_KEEPOUT_LAYERS CLOCK_KEEPOUT_MARGIN
  set block [ord::get_db_block]
  set margin [expr {round($CLOCK_KEEPOUT_MARGIN * [$block getDbUnitsPerMicron])}]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $CLOCK_KEEPOUT_LAYERS} continue
      set box [$shape getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
  }
  return $boxes
}

# Legalize with every start cell locked, then give each its state back
# Keepouts are placement blockages for the time of the legalization alone.
proc legalize_new_cells {cells {keepouts {}}} {
  set block [ord::get_db_block]
  dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
  }
  set blockages [lmap box $keepouts { odb::dbBlockage_create $block {*}$box }]
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $state 0] }
  }
}

# Check that no start cell moved or went
proc check_start_cells {cells locations} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne $location} {
      if {$moved < 10} { puts "eco start cell $name ([[$inst getMaster] getName]) moved from $location to [$inst getLocation]" }
      incr moved
    }
  }
  return $moved
}

proc start_locations {cells} {
  set block [ord::get_db_block]
  set locations {}
  dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set locations $name [$inst getLocation] }
  }
  return $locations
}

# Record the pins of every net
proc pin_counts {} {
  set counts {}
  foreach net [[ord::get_db_block] getNets] { dict set counts [$net getName] [net_pin_count $net] }
  return $counts
}

# Open the wires of the nets whose pins changed
# Clock nets keep their wires. The router then joins a new clock pin to the wire
# that is there, and such nets are listed.
proc open_changed_wires {counts names} {
  set block [ord::get_db_block]
  set changed [lsort -unique $names]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $counts $name] || [dict get $counts $name] != [net_pin_count $net]} { lappend changed $name }
  }
  set opened {}
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco clock net $name keeps its wire"
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend opened $name
  }
  return $opened
}

proc count_markers {report} {
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# Route in detail, then repair antennas until none is left
proc route_and_repair_antennas {cells keepouts stage} {
  global RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_MARGIN ANTENNA_ROUNDS
  detailed_route -output_drc $RESULTS_DIR/${stage}_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
    set antenna_nets [check_antennas -report_file $RESULTS_DIR/${stage}_antennas.rpt]
    puts "eco antenna nets $antenna_nets after route $round"
    if {!$antenna_nets} break
    set counts [pin_counts]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin $ANTENNA_MARGIN
    legalize_new_cells $cells $keepouts
    open_changed_wires $counts {}
    global_route -end_incremental
    detailed_route -output_drc $RESULTS_DIR/${stage}_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
      -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  }
  detailed_route -check_only -output_drc $RESULTS_DIR/${stage}_check.rpt
  set markers [count_markers $RESULTS_DIR/${stage}_check.rpt]
  puts "eco route markers $markers"
  return $markers
}


# Write the figures of the new cells
proc report_new_cells {cells spares path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {}
  set count {}
  set area_of {}
  set spare_set {}
  foreach name $spares { dict set spare_set $name 1 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $cells $name] || [string match sg13g2_fill_* [$master getName]]} continue
    if {[dict exists $spare_set $name]} {
      set kind spare
    } elseif {[regexp {^sg13g2_s?dfrbp} [$master getName]]} {
      set kind register
    } else {
      set kind logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
    if {![dict exists $area_of $kind]} { dict set area_of $kind 0.0 }
    dict set area_of $kind [expr {[dict get $area_of $kind] + $area}]
    dict incr kinds "$kind [$master getName]"
  }
  set channel [open $path w]
  foreach kind {register logic spare} {
    if {![dict exists $count $kind]} continue
    puts $channel [format "eco added %s %d cells %.1f um2" $kind [dict get $count $kind] [dict get $area_of $kind]]
    puts [format "eco added %s %d cells %.1f um2" $kind [dict get $count $kind] [dict get $area_of $kind]]
  }
  dict for {key number} $kinds { puts $channel "eco added by master $key $number" }
  close $channel
}

# Take the worst setup and hold slack of every mode and corner
proc scene_slacks {} {
  set slacks {}
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    foreach scene $scenes {
      foreach {delay check} {max setup min hold} {
        set worst ""
        foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        dict set slacks "$mode $scene $check" $worst
      }
    }
  }
  set_mode func
  return $slacks
}

# Extract, read the wires back and report timing in every mode and corner
proc extract_and_report {stage} {
  global RESULTS_DIR
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $RESULTS_DIR/$stage.spef
  read_spef $RESULTS_DIR/$stage.spef
  dict for {key slack} [scene_slacks] { puts [format "eco %s slack %.3f" $key $slack] }
  report_clock_slacks
}
