# Clock arrivals and the registers at the SRAM ports

# Take a pin's clock arrival in a scene, the mean of its early and late edges
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} { return "" }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin $scene]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

# Find the registers at a macro port
# A port's registers are the flops that drive its inputs or take its outputs, through
# buffers and delay cells only.
proc port_registers {iterm} {
  set found {}
  set pending [list [list $iterm 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item term depth
    set net [$term getNet]
    if {$net eq "NULL" || $depth > 6} continue
    foreach other [$net getITerms] {
      if {$other eq $term} continue
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      set pin [[$other getMTerm] getName]
      if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
        if {($pin eq "Q" && [$term isInputSignal]) || ($pin eq "D" && [$term isOutputSignal])} {
          lappend found "[$inst getName]/CLK"
        }
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        if {[$term isInputSignal] && [$other isOutputSignal]} {
          lappend pending [list [$inst findITerm A] [expr {$depth + 1}]]
        } elseif {[$term isOutputSignal] && [$other isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [list $output [expr {$depth + 1}]] }
          }
        }
      }
    }
  }
  lsort -unique $found
}

# Find the registers at the port of an SRAM clock pin
# The port is the letter that starts the pin's name; its clock and BIST pins are
# left out.
proc sram_port_registers {clock_term} {
  set port [string index [[$clock_term getMTerm] getName] 0]
  set registers {}
  foreach other [[$clock_term getInst] getITerms] {
    set name [[$other getMTerm] getName]
    if {$other eq $clock_term || ![string match ${port}_* $name] || [string match *CLK $name] || [string match *BIST* $name]} continue
    lappend registers {*}[port_registers $other]
  }
  lsort -unique $registers
}
