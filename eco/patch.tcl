# Functional patch of the routed layout

source flow/load.tcl
source eco/common.tcl
setting ECO_START build/flow/11_eco
setting ECO_EDITS build/eco1/flow/edits.tcl
setting ECO_TARGET 1_patch
setting SPARE_AREA 15000
setting SPARE_BIN 75

# Read release 1.0 with both corners and both modes
set eco_results $RESULTS_DIR
set RESULTS_DIR [file dirname $ECO_START]
load_clocked_stage [file tail $ECO_START]
set RESULTS_DIR $eco_results
set_dont_use $REPAIR_DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set db [ord::get_db]
set block [ord::get_db_block]

# Count the fill before it is taken out
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers }
}
remove_fillers
puts "eco fill removed $fillers"

# Record the start cells, their placement state and the pin count of every net
set start_status [start_cells]
set start_places [start_locations $start_status]
set start_pins [pin_counts]
set keepouts [clock_keepouts]
puts "eco clock keepouts [llength $keepouts]"
global_route -start_incremental

# Read the edits
source $ECO_EDITS
set touched {}
set created {}

# Resolve a reference of the edit list to a net of the database
proc reference_net {reference location} {
  global block
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    nets { return [nearest_net [lmap candidate $name { $block findNet $candidate }] $location] }
    pin - added {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: $name not found" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      return [nearest_net [buffered_copies $net] $location]
    }
    const {
      global eco_ties
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_[incr eco_ties]"]
      place_at $tie $location
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "eco: reference $reference not understood"
}

# Connect a pin, noting the nets that lose or gain it
proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Create the added registers as scan flops, named as synthesis named them
set added_names {}
foreach item $eco_added {
  lassign $item name master clock q_net
  set twin [$db findMaster [dict get $SCAN_TWINS $master]]
  set inst [odb::dbInst_create $block $twin [database_name $name]]
  lappend created [$inst getName]
  lappend added_names [$inst getName]
  set net [$block findNet $q_net]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block [database_name $q_net]] }
  [$inst findITerm Q] connect $net
}

# Create the cone cells at the middle of their anchors
foreach item $eco_cells {
  lassign $item name master connections anchors
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: $name could not be created" }
  lappend created $name
  place_at $inst [anchor_location $anchors]
}

# Place each added register at the middle of the cone cells around it
foreach item $eco_added {
  set name [lindex $item 0]
  set anchors {}
  foreach cell $eco_cells {
    if {[string first "\{$name\}" [lindex $cell 2]] >= 0} { lappend anchors [lindex $cell 0] }
  }
  foreach endpoint $eco_endpoints {
    lassign $endpoint kind target pin reference
    if {$target eq $name && [lindex $reference 0] eq "net"} {
      lappend anchors [string range [lindex $reference 1] 0 [string last _ [lindex $reference 1]]-1]
    }
  }
  place_at [$block findInst $name] [anchor_location $anchors]
}

# Wire the cone cells
foreach item $eco_cells {
  lassign $item name master connections anchors
  set inst [$block findInst $name]
  set location [inst_location $inst]
  foreach {pin reference} $connections {
    reconnect [$inst findITerm $pin] [reference_net $reference $location]
  }
}

# Move every changed endpoint onto its new cone
foreach item $eco_endpoints {
  lassign $item kind target pin reference
  if {$kind eq "port"} {
    set bterm [$block findBTerm $target]
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "eco: output $target has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst $target]
    if {$inst eq "NULL"} { error "eco: endpoint $target not found" }
    set iterm [$inst findITerm $pin]
  }
  reconnect $iterm [reference_net $reference [inst_location [$iterm getInst]]]
}
puts "eco cone cells [llength $eco_cells], endpoints [llength $eco_endpoints]"

# Settle the new logic between the cells that it connects
relax_cells $created 40

# Hang each added register on its clock tree and join the scan enable
# The clock pin goes on the nearest leaf net of the register's own tree that has a
# load to spare, so the tree keeps its buffers and their wires. The register then
# moves among that leaf's registers, because the leaves next to the new logic are
# full and a leaf wire stretched to it broke the clock slew limit at typical.
set scan_enable_nets [buffered_copies [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
foreach item $eco_added {
  lassign $item name master clock q_net
  set inst [$block findInst $name]
  set location [inst_location $inst]
  set leaf [nearest_net [clock_leaves [$block findInst $clock]] $location]
  set sinks [lmap iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getName
  }]
  reconnect [$inst findITerm CLK] $leaf
  place_at $inst [anchor_location $sinks]
  set location [inst_location $inst]
  puts "eco clock $name on [$leaf getName] at [format {%.1f %.1f} {*}$location]"
  reconnect [$inst findITerm SCE] [nearest_net $scan_enable_nets $location]
}

# Stitch each added register into a chain of its own tree
# It goes in front of the nearest flop of the same tree whose chain neighbour
# before it is a flop of that tree too, so no lockup latch is needed.
foreach name $added_names {
  set inst [$block findInst $name]
  set root [clock_root [$inst findITerm CLK]]
  set location [inst_location $inst]
  set candidates {}
  foreach flop [$block getInsts] {
    if {$flop eq $inst || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} continue
    if {[$flop findITerm SCD] eq "NULL" || [[$flop findITerm SCD] getNet] eq "NULL"} continue
    lassign [inst_location $flop] x y
    lappend candidates [list [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}] $flop]
  }
  set stitched 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set flop [lindex $candidate 1]
    if {[clock_root [$flop findITerm CLK]] ne $root} continue
    set before [chain_predecessor [$flop findITerm SCD]]
    if {$before eq "" || ![string match sg13g2_sdfrbp* [[$before getMaster] getName]]} continue
    if {[clock_root [$before findITerm CLK]] ne $root} continue
    reconnect [$inst findITerm SCD] [[$flop findITerm SCD] getNet]
    reconnect [$flop findITerm SCD] [[$inst findITerm Q] getNet]
    puts "eco scan $name between [$before getName] and [$flop getName]"
    set stitched 1
    break
  }
  if {!$stitched} { error "eco: no chain of tree $root found for $name" }
}

# Sweep the gates left without loads
# The old cones go first, the removed registers' own inputs with them, so that a
# removed register then drives its chain alone.
foreach name $eco_removed {
  set data [[$block findInst $name] findITerm D]
  if {[$data getNet] ne "NULL"} {
    lappend touched [[$data getNet] getName]
    $data disconnect
  }
}
set removed [sweep_dead_cells $touched]

# Take out the removed registers and bridge their chains
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: removed register $name not found" }
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set before [chain_predecessor [$inst findITerm SCD]]
  foreach iterm [$output getITerms] {
    if {$iterm eq [$inst findITerm Q]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq_* [[$load getMaster] getName]] && $pin eq "D")} {
      reconnect $iterm $scan_in
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} [[$load getMaster] getName]]} {
      reconnect $iterm $scan_in
    } else {
      error "eco: removed register $name still drives [$load getName]/$pin"
    }
  }

  # Give a lockup latch behind it the clock of the flop now in front of it
  foreach iterm [$scan_in getITerms] {
    set load [$iterm getInst]
    if {[string match sg13g2_dllrq_* [[$load getMaster] getName]] && [[$load findITerm GATE_N] getNet] eq $clock} {
      if {$before eq "" || [[$before getMaster] getName] eq [[$load getMaster] getName]} {
        error "eco: the lockup latch [$load getName] behind $name has no flop in front"
      }
      reconnect [$load findITerm GATE_N] [[$before findITerm CLK] getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend touched [$net getName] }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
  puts "eco removed register $name"
}

# Sweep the cones of the removed registers
lappend removed {*}[sweep_dead_cells $touched]
puts "eco dead gates removed [expr {[llength $removed] - [llength $eco_removed]}]"
set report [open $RESULTS_DIR/${ECO_TARGET}_removed.txt w]
foreach name $removed { puts $report $name }
close $report

# Check that the new logic is whole
foreach name $created {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} { error "eco: $name/[[$iterm getMTerm] getName] is open" }
  }
}

# Add the spare cells
set spares [place_spares $SPARE_AREA $SPARE_BIN]
puts "eco spare cells [llength $spares]"

# Legalize the new cells with every start cell locked
global_connect
legalize_new_cells $start_status $keepouts
check_placement -verbose

# Repair limits and setup on the new nets only
# Start cells, clock nets and the start nets that kept their pins are held under
# dont_touch, and setup repair skips its last changes, which reach into the clock
# trees, so the trees stay as they are.
estimate_parasitics -placement
protect_start $start_status $start_pins 1
foreach name $spares { [$block findInst $name] setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
protect_start $start_status $start_pins 0
legalize_new_cells $start_status $keepouts
check_placement -verbose

# Open the wires of every net whose pins changed, the clock nets excepted
set rerouted [open_changed_wires $start_pins $touched]
puts "eco nets rerouted [llength $rerouted]"
global_route -end_incremental

# Route in detail and repair antennas
route_and_repair_antennas $start_status $keepouts $ECO_TARGET

# Fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every start cell stands where it stood
set moved [check_start_cells $start_status $start_places]
puts "eco start cells moved $moved"
if {$moved} { error "eco: $moved start cells moved" }

save_stage $ECO_TARGET
write_start_cells $start_status $RESULTS_DIR/start_cells.txt
report_new_cells $start_status $spares $RESULTS_DIR/${ECO_TARGET}_cells.txt
extract_and_report $ECO_TARGET
