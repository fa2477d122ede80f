# Synthesis of bilimbi_gtc

# Take the output folder, the constraints and the file list
lassign $argv out_dir sdc_file file_list
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 8

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the kit's layers
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Bar the cells that later steps add
# The scan stage swaps every flop for its scan twin, so synthesis maps to plain flops
# only. Delay cells are left to hold repair and latches to the scan stitch.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_dl*}

# Read the RTL
set sources [split [string trim [read [set list_channel [open $file_list]]]] "\n"]
close $list_channel
read_rtl -top bilimbi_gtc $sources

# Keep every register
# The sign-off RTL check pairs registers by name and can't follow merged or
# constant registers, so synthesis keeps them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design bilimbi_gtc
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/bilimbi_gtc.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
