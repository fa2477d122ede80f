# Clock trees of bilimbi_gtc

source flow/load.tcl
source flow/sram_ports.tcl

# Read both corners
load_corners 5_scan_stitch
read_sdc -mode func $SDC_FILE
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $REPAIR_DONT_USE

set block [ord::get_db_block]
proc cell_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Take the SRAM clock pins off their nets
# The builder would balance them with the registers. They join the built tree
# further down, at the point that gives them their lead.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $term [[$term getNet] getName]]
    $term disconnect
  }
}

# Build the trees
# Clusters of eight keep the leaves within the Liberty fanout limit. The options
# that bound skew are the router's own and come from CTS_TOOL_ARGS.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  {*}[expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Clock the divider ahead of the rx_pclk tree, from a mux of its own
# Every tree level ahead of the divider would add to the ln_clk insertion, which
# counts from the rx_pclk pin. The mux is a copy of the rx_pclk one: in shift mode
# the divider is an ordinary chain register, 2 ns ahead of the scan_clk trees at
# the root, and a delay on the copy's scan_clk input catches it up there alone.
# The mux stands at the divider, so that the strong root buffers drive the wire
# from the rx_pclk pin and the mux only a short one.
set rx_mux [$block findInst u_clk_rst.u_rx_mux.u_mux]
set rx_root [[$rx_mux findITerm X] getNet]
set divider [$block findInst {u_clk_rst.ln_div$_DFF_PP0_}]
set divider_clock [$divider findITerm CLK]
set divider_mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] divider_clock_mux]
foreach pin {A0 A1 S} { [$divider_mux findITerm $pin] connect [[$rx_mux findITerm $pin] getNet] }
$divider_mux setLocation {*}[$divider getLocation]
$divider_mux setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block divider_clock]
[$divider_mux findITerm X] connect $divider_net
$divider_clock disconnect
$divider_clock connect $divider_net
global_connect

proc term_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Split the divider's data loads from the ln_clk root
# The framer and the scan chain read the divider as data. Repairs leave a clock net
# alone, so without a net of their own these loads get no hold buffers.
set phase_loads {}
foreach iterm [[[[$divider_clock getInst] findITerm Q] getNet] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "u_clk_rst.u_ln_mux.u_mux"} continue
  lappend phase_loads [term_pin $iterm]
}
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $phase_loads -buffer_name ln_phase -net_name ln_phase
estimate_parasitics -placement

# Delay the rest of the rx_pclk tree to the ln_clk registers
# The framer's gearbox and the frame counter pass data between the two clocks with no
# exception, so a buffer chain after the divider's tap brings the rx_pclk registers'
# mean arrival up to about the ln_clk one at the slow corner.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [tree_sinks [[$inst findITerm X] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}
# Add buffers ahead of load_command's pins until the sinks under net reach target
set CHAIN_CELL sg13g2_buf_4
set CHAIN_MAX 24
set CHAIN_STEP 0.12
proc delay_to {name net load_command target scene location} {
  for {set link 0} {$link < $::CHAIN_MAX} {incr link} {
    set mean [mean_arrival [tree_sinks $net] $scene]
    puts [format "tree balance %s %s %d links mean %.3f target %.3f" $name $scene $link $mean $target]
    if {$mean >= $target - $::CHAIN_STEP / 2} break
    insert_buffer -buffer_cell $::CHAIN_CELL -load_pins [eval $load_command] -location $location \
      -buffer_name ${name}_balance -net_name ${name}_balance
    estimate_parasitics -placement
  }
}

proc rx_root_loads {} {
  set loads {}
  foreach iterm [$::rx_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [term_pin $iterm]
  }
  return $loads
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set ln_mux [$block findInst u_clk_rst.u_ln_mux.u_mux]
set core_mux [$block findInst u_clk_rst.u_core_mux.u_mux]
# The placement estimate puts the large ln_clk tree about RX_LN_OFFSET later than its
# extracted wires do, while the short rx_pclk tree reads the same in both, so the
# chain aims that much under the estimated ln_clk mean. With about 9,300 ln_clk sinks
# the estimate reads about 0.3 ns late, and an offset of 0.1 put the rx_pclk registers
# 30 ps over their insertion limit of 2.7 ns.
set RX_LN_OFFSET 0.25
set ln_mean [mean_arrival [tree_sinks [[$ln_mux findITerm X] getNet]] slow]
delay_to rx $rx_root rx_root_loads [expr {$ln_mean - $RX_LN_OFFSET}] slow [location_of $rx_mux]

# Hang each SRAM clock pin on its tree
# Hold into the SRAMs is 0.85 ns on address and 1.05 ns on data, so each clock pin
# should see the edge 0.3 to 0.5 ns before the registers at its port. Each pin gets
# a buffer of its own, because its load would slow a shared tree net and the
# registers on it. The buffer stands where the tapped net comes nearest the pin and
# drives the wire from there. The buffer's input tries the buffered nets of the pin's own
# tree, best predicted lead first, and keeps the first one that gives a lead inside
# SRAM_LEAD_WINDOW at the slow corner, with the first of SRAM_CLOCK_BUFFERS that
# does. Each try corrects the predicted delay through the buffer and its wires,
# and a distant net costs SRAM_LEAD_PER_UM of lead in the ranking. A net at the
# fanout limit of 8 is passed over. The window is narrower than the slow corner's
# 0.3 to 0.5 ns and low in it, because every lead adds to the skew of its clock.
# Its lower end lies 15 ps over the ECO rounds' 0.32 ns, which cannot raise a
# lead: extracted wires raised most leads against this estimate, by up to 0.22 ns
# where the buffer drives a long wire, but took the ln_clk lead of u_stage 15 to
# 28 ps lower.
set SRAM_CLOCK_BUFFERS {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_2}
set SRAM_LEAD_TARGET 0.35
set SRAM_LEAD_WINDOW {0.335 0.37}
set SRAM_LEAD_PER_UM 0.0005
set SRAM_LEAD_TRIES 30

# Keep the taps off the registers' arrival
# A tap loads the tree net, and every register below that net arrives later by what
# the load adds there. The tree builder sizes its buffers for their own loads, and
# with the buffers beside the macros the wires of two taps on a buf_2 of a balancing
# chain delayed a whole branch of core_clk by 0.4 ns, past every other register,
# which closed the lead windows. A try is kept only where the net's other loads,
# taken at the next cell's output, arrive at most SRAM_TAP_COST later than without
# the tap. The buffer's input is most of that load (about 16 ps for a buf_4 on a
# buf_2 net, twice that for a buf_8), so buf_2 is tried last for the nets that
# only it fits.
set SRAM_TAP_COST 0.01

# Collect a tree's buffered nets below its root, clock gates not crossed
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      set nets [concat $nets [tree_nets [[$inst findITerm X] getNet]]]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# List the outputs behind a net's loads, the tap's own input left out
proc load_outputs {net input} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm eq $input} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      lappend pins "[$inst getName]/X"
    } elseif {[regexp {lgcp} $master]} {
      lappend pins "[$inst getName]/GCLK"
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc term_distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}
}

# Find the pin of a net nearest to a term, in database units
proc nearest_point {net term} {
  lassign [$term getAvgXY] found x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
  }
  lrange $best 1 2
}

# Hang the SRAM clock pins
set buffer_masters [lmap master $SRAM_CLOCK_BUFFERS { [ord::get_db] findMaster $master }]
foreach item $sram_clock_pins {
  lassign $item term root_name
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set registers [sram_port_registers $term]
  set target [expr {[mean_arrival $registers slow] - $SRAM_LEAD_TARGET}]

  # Make the pin's buffer
  # The buffer and its net take different names, since a netlist can't give a cell
  # and a wire the same one.
  set label "[lindex [split [[$term getInst] getName] .] 0]_[string tolower [[$term getMTerm] getName]]"
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] ${label}_buffer]
  set pin_net [odb::dbNet_create $block $label]
  $pin_net setSigType CLOCK
  [$buffer findITerm X] connect $pin_net
  $term connect $pin_net
  set input [$buffer findITerm A]
  global_connect

  # List the nets with room for one more load, with their driver's arrival
  set candidates {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 8} continue
    set arrival [pin_arrival [term_pin $driver] slow]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival [term_distance $driver $term]]
  }

  # Try the best ranked net until the lead falls in the window at a small cost
  # A try whose cost is over the bound loses to every try within it.
  set delay 0.2
  set best ""
  for {set try 0} {$try < $SRAM_LEAD_TRIES && [llength $candidates]} {incr try} {
    set ranked [lsort -real -index 3 [lmap candidate $candidates {
      lassign $candidate net arrival distance
      list $net $arrival $distance [expr {abs($arrival + $delay - $target) + $distance * $SRAM_LEAD_PER_UM}]
    }]]
    set candidates [lrange $ranked 1 end]
    lassign [lindex $ranked 0] net arrival distance
    $buffer setLocation {*}[nearest_point $net $term]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set loads [load_outputs $net $input]
    set untapped [lmap pin $loads { pin_arrival $pin slow }]
    $input connect $net
    set found 0
    foreach master $buffer_masters {
      $buffer swapMaster $master
      estimate_parasitics -placement
      set pin_time [pin_arrival $name slow]
      set lead [expr {[mean_arrival $registers slow] - $pin_time}]
      set cost 0.0
      foreach pin $loads before $untapped {
        set after [pin_arrival $pin slow]
        if {$before ne "" && $after ne ""} { set cost [expr {max($cost, $after - $before)}] }
      }
      set cheap [expr {$cost <= $SRAM_TAP_COST}]
      if {$best eq "" || $cheap > [lindex $best 4] ||
          ($cheap == [lindex $best 4] && abs($lead - $SRAM_LEAD_TARGET) < abs([lindex $best 1] - $SRAM_LEAD_TARGET))} {
        set best [list $net $lead $try $master $cheap $cost]
      }
      if {$cheap && $lead >= [lindex $SRAM_LEAD_WINDOW 0] && $lead <= [lindex $SRAM_LEAD_WINDOW 1]} {
        set found 1
        break
      }
      if {$master eq [lindex $buffer_masters 0]} { set delay [expr {$pin_time - $arrival}] }
    }
    if {$found} break
    $input disconnect
  }
  if {$best eq ""} { error "tree: no net of $root_name can clock $name" }
  if {[$input getNet] eq "NULL"} {
    $buffer swapMaster [lindex $best 3]
    $buffer setLocation {*}[nearest_point [lindex $best 0] $term]
    $input connect [lindex $best 0]
    estimate_parasitics -placement
  }
  puts [format "tree hang %s through %s (%s) on %s, lead %.3f ns over %d registers, try %d, other loads %.3f ns later" \
    $name $label [[$buffer getMaster] getName] [[lindex $best 0] getName] [lindex $best 1] [llength $registers] \
    [lindex $best 2] [lindex $best 5]]
}

# Time the budgets against the built trees
# The SDC places the port delays at the registers' mean arrival once the flag is set,
# so it is read again.
read_sdc -mode func $SDC_FILE
estimate_parasitics -placement

# Find the latest register clock pin of a clock in a scene
proc latest_register {clock scene} {
  set latest 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [pin_arrival [get_full_name $pin] $scene]
    if {$time ne "" && $time > $latest} { set latest $time }
  }
  return $latest
}

# Report insertion and the macro offsets
# Each SRAM pin's distance to the latest register of its clock is the figure that
# the ECO rounds bound at the slow corner.
proc report_tree {} {
  set means {}
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 3
    foreach clock {rx_pclk ln_clk core_clk} {
      dict set means $scene $clock [mean_clock_arrival $clock $scene]
      dict set latest $scene $clock [latest_register $clock $scene]
      puts [format "tree %s %s mean %.3f latest %.3f" $scene $clock [dict get $means $scene $clock] \
        [dict get $latest $scene $clock]]
    }
  }
  report_clock_skew -digits 3
  foreach item $::sram_clock_pins {
    set term [lindex $item 0]
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set clock [expr {[string match */A_CLK $name] ? "core_clk" : "ln_clk"}]
    set registers [sram_port_registers $term]
    foreach scene {slow fast} {
      set pin_time [pin_arrival $name $scene]
      puts [format "tree %s %s ahead %.3f of its registers, %.3f of the latest %s register" $scene $name \
        [expr {[mean_arrival $registers $scene] - $pin_time}] [expr {[dict get $latest $scene $clock] - $pin_time}] $clock]
    }
  }
}
report_tree

# Repair limits, setup and hold of the functional mode
# Nets of ports under case analysis are buffered too, so scan_clk, scan_en and
# test_mode get trees of their own.
repair_design -case_ports
repair_timing -setup -setup_margin 0.05
set hold_area_before [cell_area]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set func_hold_area [expr {[cell_area] - $hold_area_before}]
detailed_placement
check_placement -verbose

# Add the shift mode
add_shift_mode
estimate_parasitics -placement

# Balance the trees under scan_clk
# In shift mode scan_clk reaches every tree through its root mux, and the ln_clk tree
# then lacks the divider's share of its functional insertion. Buffers on the scan_clk
# inputs of the ln_clk and rx_pclk muxes bring both trees up to the core_clk tree,
# which leaves the functional mode untouched. The ln_clk tree is taken SHIFT_LN_LATE
# past the core_clk one because tx_phase, launched there, has no setup slack in the
# functional mode to pay for hold buffers against the shift mode's mean arrival.
set SHIFT_LN_LATE 0.3
set core_shift [mean_arrival [tree_sinks [[$core_mux findITerm X] getNet]] shift_slow]
delay_to ln_scan [[$ln_mux findITerm X] getNet] {list [get_pins u_clk_rst.u_ln_mux.u_mux/A1]} \
  [expr {$core_shift + $SHIFT_LN_LATE}] shift_slow [location_of $ln_mux]
delay_to rx_scan $rx_root {list [get_pins u_clk_rst.u_rx_mux.u_mux/A1]} \
  $core_shift shift_slow [location_of $rx_mux]
delay_to divider_scan $divider_net {list [get_pins divider_clock_mux/A1]} \
  $core_shift shift_slow [location_of $divider_mux]

# Repair hold of the shift mode
# Chain hops are timed in func too, because the kit's scan flops check their scan
# input whatever scan_en holds, but only here against the scan_clk trees' arrivals.
set hold_area_before [cell_area]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
set shift_hold_area [expr {[cell_area] - $hold_area_before}]
detailed_placement
check_placement -verbose
set_mode func

# Report the tree, slack and hold cost
estimate_parasitics -placement
report_tree
report_clock_slacks
foreach scene {slow fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only -digits 3
}
set cell_area_after [cell_area]
puts [format "hold area func %.0f um2 %.2f%% shift %.0f um2 %.2f%% of %.0f um2" \
  $func_hold_area [expr {100.0 * $func_hold_area / $cell_area_after}] \
  $shift_hold_area [expr {100.0 * $shift_hold_area / $cell_area_after}] $cell_area_after]
report_tns
report_wns
report_design_area

save_stage 6_cts
