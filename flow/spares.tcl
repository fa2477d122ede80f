# Spare cells

# Take a cell's middle in um
proc inst_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# Move a cell to a place in um
proc place_at {inst location} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Place groups of spare cells where the logic is
# The core is cut into square bins, and the groups go to the densest bins clear of
# macros and their halos, taking every other one in row order so that they spread.
# With bins small enough that twice the group count leaves sparse bins out, the
# groups stay within the logic and out of the empty channels along the macros.
# The spare flop is a plain flop, because spares stay off the scan chains.
set SPARE_GROUP {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_mux2_1 1 sg13g2_dfrbpq_1 1}
set SPARE_TIE sg13g2_tielo
set SPARE_TIE_LOADS 7

proc place_spares {area bin} {
  global SPARE_GROUP SPARE_TIE SPARE_TIE_LOADS MACRO_PLACE_HALO
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($bin * $dbu)))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($bin * $dbu)))}]

  # Sum the cell area of each bin and bar the bins near macros and blockages
  set used {}
  set barriers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend barriers [list [expr {double([$box xMin]) / $dbu - $MACRO_PLACE_HALO}] [expr {double([$box yMin]) / $dbu - $MACRO_PLACE_HALO}] \
        [expr {double([$box xMax]) / $dbu + $MACRO_PLACE_HALO}] [expr {double([$box yMax]) / $dbu + $MACRO_PLACE_HALO}]]
      continue
    }
    lassign [inst_location $inst] x y
    set key [list [expr {int(($x - $x0) / $bin)}] [expr {int(($y - $y0) / $bin)}]]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend barriers [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set bins {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {$x0 + $column * $bin}]
      set bottom [expr {$y0 + $row * $bin}]
      set clear 1
      foreach box $barriers {
        lassign $box low_x low_y high_x high_y
        if {$low_x < $left + $bin && $high_x > $left && $low_y < $bottom + $bin && $high_y > $bottom} { set clear 0; break }
      }
      if {!$clear || ![dict exists $used [list $column $row]]} continue
      lappend bins [list [dict get $used [list $column $row]] $column $row]
    }
  }

  # Size the groups and choose their bins
  set group_area 0.0
  set inputs 0
  foreach {master count} $SPARE_GROUP {
    set cell [$db findMaster $master]
    set group_area [expr {$group_area + $count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
      if {[$mterm getSigType] eq "CLOCK"} { incr inputs $count }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $SPARE_TIE_LOADS))}]
  set tie_master [$db findMaster $SPARE_TIE]
  set group_area [expr {$group_area + $ties * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  set groups [expr {int(ceil($area / $group_area))}]
  set dense [lrange [lsort -integer -decreasing -index 0 $bins] 0 [expr {2 * $groups - 1}]]
  set chosen {}
  set index 0
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $dense]] {
    if {$index % 2 == 0 || [llength $dense] < 2 * $groups} { lappend chosen $item }
    incr index
  }
  set chosen [lrange $chosen 0 [expr {$groups - 1}]]
  puts [format "spare groups %d of %.1f um2 in %d bins of %d um" [llength $chosen] $group_area [llength $bins] $bin]

  # Create each group around its bin's middle, inputs on its own tie cells
  set spares {}
  set group 0
  foreach item $chosen {
    lassign $item area column row
    set location [list [expr {$x0 + ($column + 0.5) * $bin}] [expr {$y0 + ($row + 0.5) * $bin}]]
    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master "spare_${group}_tie$tie"]
      place_at $inst $location
      set net [odb::dbNet_create $block "spare_${group}_low$tie"]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
      lappend spares [$inst getName]
    }
    set pin 0
    foreach {master count} $SPARE_GROUP {
      set kind [regsub {^sg13g2_} $master ""]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_${kind}_$copy"]
        place_at $inst $location
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          $iterm connect [lindex $tie_nets [expr {$pin / $SPARE_TIE_LOADS}]]
          incr pin
        }
        lappend spares [$inst getName]
      }
    }
    incr group
  }
  return $spares
}
