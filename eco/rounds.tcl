# ECO round on the patched layout

source flow/load.tcl
source flow/sram_ports.tcl
source eco/common.tcl
setting ECO_SOURCE 1_patch
setting ECO_TARGET 2_round
setting ECO_LAST 0

# Read both corners and both modes
load_clocked_stage $ECO_SOURCE
set_dont_use $REPAIR_DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set start_status [read_start_cells $RESULTS_DIR/start_cells.txt]
set start_places [start_locations $start_status]

# Take the lead of each SRAM clock pin over its port registers at the slow corner
proc sram_leads {} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set name "[$inst getName]/$pin"
      dict set leads $name [expr {[mean_arrival [sram_port_registers $term] slow] - [pin_arrival $name slow]}]
    }
  }
  return $leads
}

# Take the spread of clock arrivals of each domain at the slow corner
# A register behind a generated clock's source is its divider, a point inside the
# tree and no sink. Each macro clock pin counts in the domain of its one clock.
proc clock_skews {} {
  set block [ord::get_db_block]
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      set pending [list [$block findInst [get_full_name [$source instance]]]]
      for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
        set next {}
        foreach inst $pending {
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq ""} continue
            set upstream [$driver getInst]
            if {[regexp {^sg13g2_s?dfrbpq?_} [[$upstream getMaster] getName]]} {
              lappend dividers [$upstream getName]
            } else {
              lappend next $upstream
            }
          }
        }
        set pending $next
      }
    }
  }
  set arrivals {}
  foreach clock {rx_pclk ln_clk core_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_full_name [$pin instance]]
      if {$cell in $dividers || [[[$block findInst $cell] getMaster] isBlock]} continue
      set time [pin_arrival [get_full_name $pin] slow]
      if {$time ne ""} { dict lappend arrivals $clock $time }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set term [$inst findITerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/$name"]
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      set time [pin_arrival [get_full_name $pin] slow]
      if {[llength $clocks] == 1 && $time ne ""} { dict lappend arrivals [lindex $clocks 0] $time }
    }
  }
  set skews {}
  dict for {clock times} $arrivals {
    if {$clock ni {rx_pclk ln_clk core_clk}} continue
    dict set skews $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return $skews
}

# Count what is left to mend in every mode and corner
# The SRAM leads must stay 0.3 to 0.5 ns at the slow corner and every domain 50 ps
# under its skew limit of 0.6 ns.
setting SETUP_TARGET 0.0
setting HOLD_TARGET 0.0
set SRAM_LEAD_WINDOW {0.3 0.5}
set SKEW_MARGIN_LIMIT 0.55
proc count_violations {} {
  global SRAM_LEAD_WINDOW SKEW_MARGIN_LIMIT SETUP_TARGET HOLD_TARGET
  set found 0
  dict for {key slack} [scene_slacks] {
    puts [format "eco %s slack %.3f" $key $slack]
    if {$slack < ([lindex $key end] eq "setup" ? $SETUP_TARGET : $HOLD_TARGET)} { incr found }
  }
  dict for {pin lead} [sram_leads] {
    set state [expr {$lead < [lindex $SRAM_LEAD_WINDOW 0] || $lead > [lindex $SRAM_LEAD_WINDOW 1] ? "outside" : "inside"}]
    puts [format "eco SRAM lead %s %.3f %s" $pin $lead $state]
    if {$state eq "outside"} { incr found }
  }
  dict for {clock skew} [clock_skews] {
    puts [format "eco skew %s %.3f" $clock $skew]
    if {$skew > $SKEW_MARGIN_LIMIT} { incr found }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$limits} {
    puts "eco limit violations $limits"
    report_check_types -max_slew -max_capacitance -violators
  }
  incr found $limits
  return $found
}

# Protect the nets that join start cells alone
proc protect_start_nets {cells flag} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start 1
    foreach iterm [$net getITerms] {
      if {![dict exists $cells [[$iterm getInst] getName]]} { set start 0; break }
    }
    $net setDoNotTouch [expr {$flag && ($start || [$net getSigType] eq "CLOCK")}]
  }
}

# Time on the source stage's parasitics
read_spef $RESULTS_DIR/$ECO_SOURCE.spef
set before [count_violations]
puts "eco found $before kinds of violation"

if {!$before} {

  # Keep the layout as it is, parasitics and all
  save_stage $ECO_TARGET
  file copy -force $RESULTS_DIR/$ECO_SOURCE.spef $RESULTS_DIR/$ECO_TARGET.spef
  report_clock_slacks

} else {

  # Free the rows and open the routes for edits
  remove_fillers
  set counts [pin_counts]
  global_route -start_incremental

  # Repair setup, then hold in both modes, on the new logic only
  # Start cells are locked and under dont_touch, and so are the nets between them
  # and the clock nets, so hold cells go onto the new paths. Setup repair skips its
  # last changes, which reach into the clock trees.
  protect_start $start_status {} 1
  protect_start_nets $start_status 1

  # Hold the new registers too, in size and place, since a moved clock pin opens
  # the wires of its clock net.
  set new_registers {}
  set held $start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend new_registers $inst
      dict set held [$inst getName] [list [$inst getPlacementStatus] 0]
    }
  }
  repair_timing -setup -setup_margin [expr {$SETUP_TARGET + 0.02}] -skip_last_gasp
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin [expr {$HOLD_TARGET + 0.03}]
  }
  set_mode func
  foreach inst $new_registers { $inst setDoNotTouch 0 }
  protect_start_nets $start_status 0
  protect_start $start_status {} 0

  # Legalize the new cells and route their nets
  set keepouts [clock_keepouts]
  legalize_new_cells $held $keepouts
  set rerouted [open_changed_wires $counts {}]
  puts "eco nets rerouted [llength $rerouted]"
  global_route -end_incremental
  route_and_repair_antennas $held $keepouts $ECO_TARGET

  # Fill the rows again
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose

  set moved [check_start_cells $start_status $start_places]
  puts "eco start cells moved $moved"
  if {$moved} { error "eco: $moved start cells moved" }

  save_stage $ECO_TARGET

  # Time the result on extracted wires
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $RESULTS_DIR/$ECO_TARGET.spef
  read_spef $RESULTS_DIR/$ECO_TARGET.spef
  set after [count_violations]
  puts "eco left $after kinds of violation"
  report_clock_slacks

  # The last round fails on what it could not mend
  if {$ECO_LAST && $after} { error "eco: $after kinds of violation left after the last round" }
}
