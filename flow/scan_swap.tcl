# Scan flop swap

source flow/load.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: $SCAN_ENABLE_PORT has no net" }

# Collect the flops first, since the loop below changes the list
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $SCAN_TWINS [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Swap each flop for its scan twin under the same name
# Until the chains are stitched each scan input reads the flop's own output, so no pin
# floats and the functional netlist stays as synthesized while scan_en is low.
set swapped 0
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $SCAN_TWINS [[$flop getMaster] getName]]]
  set pins {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "scan_swap: $swapped flops swapped for their scan twins"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[dict exists $SCAN_TWINS [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] is still a plain flop"
  }
}

save_stage 2_scan_swap
