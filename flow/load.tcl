# Design loading for every stage

source flow/settings.tcl
set_thread_count $NUM_CORES

proc read_libraries {} {
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  foreach lef $::ADDITIONAL_LEFS { read_lef $lef }
  foreach lib $::SLOW_LIB_FILES { read_liberty $lib }
}

proc read_constraints {} {
  read_sdc $::SDC_FILE
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Open a stage's database at the slow and fast corners
proc load_corners {stage} {
  define_corners slow fast
  foreach lef [concat $::TECH_LEF $::SC_LEF $::ADDITIONAL_LEFS] { read_lef $lef }
  foreach lib $::SLOW_LIB_FILES { read_liberty -corner slow $lib }
  foreach lib $::FAST_LIB_FILES { read_liberty -corner fast $lib }
  read_db $::RESULTS_DIR/$stage.odb
}

# Add mode shift with a scene for each corner
proc add_shift_mode {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::SLOW_LIB_FILES
  define_scene shift_fast -mode shift -liberty $::FAST_LIB_FILES
  read_sdc -mode shift constraints/shift.sdc
}

# Open a stage after the tree with both modes
proc load_clocked_stage {stage} {
  load_corners $stage
  set ::clock_tree_built 1
  read_sdc -mode func $::SDC_FILE
  add_shift_mode
  set_mode func
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Open the previous stage's database with its timing views
proc load_stage {stage} {
  read_libraries
  read_db $::RESULTS_DIR/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::RESULTS_DIR/$stage.odb
  write_def $::RESULTS_DIR/$stage.def
  write_verilog $::RESULTS_DIR/$stage.v
  puts "saved $::RESULTS_DIR/$stage.odb"
}

# Print the worst setup and hold slack of each clock, crossing and reset group
proc report_clock_slacks {} {
  set worst {}
  foreach {delay label} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [$path_end target_clk]
      set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      if {[$path_end is_path_delay]} {
        set group "crossing_$group"
      } elseif {[string match */RESET_B [get_full_name [[$path_end path] pin]]]} {
        set group "reset_$group"
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $group $label] || $slack < [dict get $worst $group $label]} {
        dict set worst $group $label $slack
      }
    }
  }
  dict for {group slacks} $worst {
    set line "slack $group"
    dict for {label slack} $slacks { append line [format " %s %.3f" $label $slack] }
    puts $line
  }
}
