# Scan chain stitching by location

source flow/load.tcl
load_stage 4_place

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $SCAN_TWINS]

# Trace a clock pin back to the root of its tree
# The root is the first driver that is neither a buffer, an inverter nor a clock gate,
# which is one of the root clock muxes.
proc clock_root {iterm} {
  global SCAN_CLOCK_GATE_CELL
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $SCAN_CLOCK_GATE_CELL} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] traced beyond 64 levels"
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Group the scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend trees [clock_root [$inst findITerm CLK]] $inst
}
dict for {root flops} $trees { puts "scan_stitch: tree $root has [llength $flops] flops" }

# Order each tree by location in west-to-east bands, alternating north and south
set order {}
foreach root [lsort [dict keys $trees]] {
  set keyed {}
  foreach inst [dict get $trees $root] {
    lassign [location $inst] x y
    set band [expr {int($x / $SCAN_BAND_WIDTH)}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  foreach item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lappend order [list $root [lindex $item 3]]
  }
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set first [expr {$chain * $total / $SCAN_CHAINS}]
  set last [expr {($chain + 1) * $total / $SCAN_CHAINS - 1}]
  lappend chains [lrange $order $first $last]
}

# Keep chain ends off synchronizer first stages
# A first stage at the end would drive scan_out straight from a metastable node, so the
# last flop that is no first stage is moved to the end. Lockup latches are placed after
# this, so a move across trees still gets its latch.
set reordered {}
foreach links $chains {
  set end [expr {[llength $links] - 1}]
  for {set position $end} {$position >= 0} {incr position -1} {
    if {![regexp $SCAN_SYNC_FIRST_STAGE [[lindex $links $position 1] getName]]} break
  }
  if {$position < 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
  if {$position != $end} {
    set moved [lindex $links $position]
    set links [linsert [lreplace $links $position $position] end $moved]
  }
  lappend reordered $links
}
set chains $reordered

# Give an output pin a net where it has none
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Find the cells that the stitch adds
set tie_high [$db findMaster $SCAN_TIE_HIGH_CELL]
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set scan_out_gate [$db findMaster $SCAN_OUT_GATE_CELL]

# Buffer test_mode for the eight output gates
# test_mode is under case analysis, so repair leaves its net alone, and the gates would
# take it over the fanout limit.
set mode_term [$block findBTerm $SCAN_TEST_MODE_PORT]
set mode_buffer [odb::dbInst_create $block [$db findMaster $SCAN_BUFFER_CELL] scan_out_mode_buffer]
$mode_buffer setLocation [[$mode_term getBBox] xMin] [[$block getCoreArea] yMin]
$mode_buffer setPlacementStatus PLACED
[$mode_buffer findITerm A] connect [$mode_term getNet]
set test_mode [odb::dbNet_create $block scan_out_mode]
[$mode_buffer findITerm X] connect $test_mode


# Stitch each chain from its scan_in to its scan_out
set lockups 0
set index 0
foreach links $chains {
  set in_term [$block findBTerm "$SCAN_IN_PORT\[$index\]"]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "$SCAN_IN_PORT\[$index\]"]
    $in_term connect $source
  }
  set previous_root ""
  set previous ""
  set hop 0
  foreach link $links {
    lassign $link root flop

    # Add a lockup latch where the chain changes clock tree
    # The latch opens on the low phase of the launching flop's clock, so the next tree
    # captures half a cycle later whatever the skew between the trees.
    if {$previous ne "" && $root ne $previous_root} {
      set name "scan_lockup_${index}_$hop"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      incr lockups
    }

    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net $flop Q "[$flop getName]_scan_q"]
    set previous $flop
    set previous_root $root
    incr hop
  }

  # Drive scan_out from the chain end, gated by test_mode
  # The gate holds scan_out low outside test mode, as the RTL ties it, so the chain end
  # adds no functional output path.
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
  lassign [[lindex $links end 1] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated

  # Feed the port buffer where there is one
  set out_term [$block findBTerm "$SCAN_OUT_PORT\[$index\]"]
  set out_net [$out_term getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach candidate [$out_net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
  }
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $gated
  } else {
    if {$out_net ne "NULL"} { $out_term disconnect }
    $out_term connect $gated
  }

  puts "scan_stitch: chain $index has [llength $links] flops, ends on [[lindex $links end 1] getName]"
  incr index
}
puts "scan_stitch: $total flops in $SCAN_CHAINS chains, $lockups lockup latches"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Buffer long chain hops, then legalize the new cells and join their supplies
# Chains cross the die where they change tree, and an unbuffered hop there was slower
# than the crossing bound.
global_connect
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_slacks

save_stage 5_scan_stitch
