# Layout settings for bilimbi_gtc

# Let the environment override a setting
proc setting {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::$name $::env($name)
  } else {
    set ::$name $value
  }
}

# Design and kit
setting DESIGN_NAME bilimbi_gtc
setting RESULTS_DIR build/flow
setting SYNTH_NETLIST_FILES build/synth/bilimbi_gtc.v
setting SDC_FILE constraints/func.sdc
setting NUM_CORES 8
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's copy of the technology LEF adds the via rules that the kit's lacks,
# and is the one that sign-off reads.
set TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set SC_LEF $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set SINGLE_PORT_SRAM RM_IHPSG13_1P_512x64_c2_bm_bist
set TWO_PORT_SRAMS {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set SRAM_MASTERS [concat $SINGLE_PORT_SRAM $TWO_PORT_SRAMS]
set ADDITIONAL_LEFS [lmap master $SRAM_MASTERS { string cat $kit/sg13g2_sram/lef/$master.lef }]
set SLOW_LIB_FILES [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $SRAM_MASTERS { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set FAST_LIB_FILES [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $SRAM_MASTERS { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set PLACE_SITE CoreSite

# Keep repairs off the clock gates and the cells without layout use
set REPAIR_DONT_USE {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}

# Floorplan
# The core is sized from the netlist with every flop counted as its scan twin and
# the standard cells grown by LAYOUT_GROWTH, the share that the trees, repairs, hold
# buffers and tie cells add up to the routed layout. CORE_AREA ("width height" in um)
# overrides that size.
setting CORE_UTILIZATION 52
setting LAYOUT_GROWTH 1.14
setting UTILIZATION_TOLERANCE 5
setting CORE_ASPECT_RATIO [expr {1.0 / 1.5}]

# Hold the outline that the integration notes give
# It is the size derived from the netlist with the planned-grant queue of the
# upstream read side. A later netlist would move the derived size by a few um,
# which the chip's floorplan must not follow.
setting CORE_AREA "2736.48 1825.74"
setting CORE_MARGIN 10
setting LINE_REGION_WIDTH 450
setting MACRO_PLACE_HALO 20
setting MACRO_CHANNEL_MIN 40
setting MACRO_ROW_GAP 60
setting QUEUE_CHANNEL 130
set QUEUE_CHANNEL_RANGE {120 130}
setting PIN_PITCH 5.04
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2

# Scan
set SCAN_TWINS {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set SCAN_ENABLE_PORT scan_en

# Power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 2.2
set PDN_TOP_PITCH 75.6
set PDN_SRAM_WIDTH 2.0
set PDN_SRAM_SPACING 2.0
set PDN_SRAM_PITCH 16.0
set PDN_SRAM_OFFSET 4.0
set PDN_TURNED_VDD_INSET 20.0
set TURNED_VDD_BAND {0 47}
set TURNED_ARRAY_BAND {53 137}

# Placement
setting PLACE_DENSITY 0.60
setting LINE_MAX_DENSITY 50
setting QUEUE_MAX_DENSITY 40
setting QUEUE_MOUTH_WIDTH 40
set LINE_DENSITY_RATIO_MAX 2.0
setting GPL_TIMING_DRIVEN 1
setting PLACE_SEED 1
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# Spare cells, about 1% of the standard-cell area, added before global routing
setting SPARE_AREA 15000
setting SPARE_BIN 75

# Scan chains, stitched after placement
set SCAN_CHAINS 8
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_TEST_MODE_PORT test_mode
set SCAN_OUT_GATE_CELL sg13g2_and2_1
set SCAN_BUFFER_CELL sg13g2_buf_2
set SCAN_BAND_WIDTH 60.48
set SCAN_LOCKUP_CELL sg13g2_dllrq_1
set SCAN_TIE_HIGH_CELL sg13g2_tiehi
set SCAN_CLOCK_GATE_CELL sg13g2_slgcp_1
set SCAN_SYNC_FIRST_STAGE {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)}
