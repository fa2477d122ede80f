include = "signoff/bilimbi_gtc_eco1.limits.toml"
design = "build/eco1/design.json"

# The patched RTL and its synthesis, and the layout that the ECO makes from
# release 1.0's routed database
[files]
synth = "build/eco1/synth/bilimbi_gtc.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches the chains by location after placement"

# Functional ports in shift
# The tester drives and strobes the data pins at scan_clk like the scan ports, in the
# capture cycles as well as while it shifts, so they get the scan ports' 10 ns budget and
# every input and output keeps a bounded path in that mode.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Reset pins
# In mode shift the tester holds both reset pins high and test_mode forces every reset
# synchronizer's output inactive, so a reset pin reaches only the six synchronizer
# registers there.
[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "reset pins held high by the tester in shift, with the synchronizer outputs forced inactive by test_mode"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-stage synchronizer in each domain"

# Crossings between ln_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ds_cdc.u_fifo.wr_gray", "u_ds_cdc.u_fifo.rd_gray", "u_ds_cdc.u_fifo.wr_request",
        "u_ds_cdc.u_fifo.wr_held", "u_ds_cdc.u_fifo.rd_ack",
        "u_grant_fifo.wr_gray", "u_grant_fifo.rd_gray", "u_grant_fifo.wr_request",
        "u_grant_fifo.wr_held", "u_grant_fifo.rd_ack",
        "u_us_payload.u_stage_wr.stage_wr_gray", "u_us_burst.u_reader.stage_rd_gray",
        "u_us_payload.up_flush_ack", "u_us_burst.u_flush.up_flush_req",
        "u_cfg_regs.pid_req", "u_cfg_regs.pid_map_ready", "u_ds_gem.pid_ack",
        "u_cfg_shadow.sh_req", "u_cfg_shadow.sh_ack",
        "u_clk_rst.u_ln_rst.stage2", "u_clk_rst.u_core_rst.stage2"]
reason = "Gray pointers, the FIFO clear handshakes (request, held and acknowledge), the settings and Port-ID map handshakes, the flush handshake, the Port-ID map ready flag and each side's reset state, each a single register bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ds_cdc.u_fifo.g_entry*", "u_grant_fifo.g_entry*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.g_tcont*", "u_cfg_regs.u_delim.q", "u_cfg_regs.u_eqd.q", "u_cfg_regs.u_preamble.q",
        "u_cfg_regs.u_onu_id.q", "u_cfg_regs.cfg_up_en"]
reason = "line-side settings, held while the settings request is high and taken on the line side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.map_pending_addr", "u_cfg_regs.map_pending_data"]
reason = "Port-ID map write, held while pid_req is high and taken on the line side when the synchronized request rises"

# The kit's extra DRC rules run on one core each over the whole die and took over an
# hour here; they are left to a release run, as the sign-off command does above
# 10,000 cells.
[decks]
extra_rules = false


# Hand-off views
# make eco-views copies the views that the ECO's view rules build into views/eco1/,
# beside release 1.0's, so the committed ones must equal those just built.
[[rebuilt]]
committed = "views/eco1/bilimbi_gtc.lef"
built = "build/eco1/flow/views/bilimbi_gtc.lef"

[[rebuilt]]
committed = "views/eco1/bilimbi_gtc.*.lib"
built = "build/eco1/flow/views/bilimbi_gtc.*.lib"

[[rebuilt]]
committed = "views/eco1/bilimbi_gtc.*.sdc"
built = "build/eco1/flow/views/bilimbi_gtc.*.sdc"

[[rebuilt]]
committed = "views/eco1/bilimbi_gtc.*.txt"
built = "build/eco1/flow/views/bilimbi_gtc.*.txt"

# Planted faults
# Each is a deliberate test bug that the faults check plants in a copy of the project.
# The first takes the fix out of the patched copy's RTL, so the fec run's failing point
# must fail again. The second leaves a plain flop off every chain of the ECO's routed
# netlist, which the release's scan trace did not count.
[[fault]]
name = "fix_reverted"
build = "cp rtl/us_grant.sv rtl/bilimbi_gtc.sv build/eco1/src/rtl/"
fails = "bench:run/test=fec,case_dir=fec"

[[fault]]
name = "unstitched_flop"
build = "python3 eco/faults/unstitched_flop.py build/eco1/flow/final.v"
needs = ["build/eco1/flow/final.v"]
command = "make -C build/eco1/src --no-print-directory check-scan-clocks SCAN_CLOCK_NETLIST=../flow/final.v CHECK_DIR=../checks"
says = "scan: FAIL 1 flops on no chain (sg13g2_dfrbpq_1), first eco1_unstitched"

# Frozen against release 1.0's routed layout
# The names below are the 118 dead gates of the old cones, which drove only the
# endpoints that the patch rewired; the patch stage lists them in
# build/eco1/flow/1_patch_removed.txt. Fill is not judged.
[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_041067_", "_041073_", "_041076_", "_041080_", "_041083_", "_041085_", "_041087_", "_041089_",
          "_041101_", "_041103_", "_041105_", "_041107_", "_041110_", "_041112_", "_041114_", "_041115_",
          "_041118_", "_041120_", "_041121_", "_041122_", "_041123_", "_041124_", "_041125_", "_041126_",
          "_041127_", "_041128_", "_041129_", "_041130_", "_041131_", "_041132_", "_041133_", "_054911_",
          "_054913_", "_054915_", "_054919_", "_054920_", "_054924_", "_054925_", "_054927_", "_069415_",
          "_069419_", "_069423_", "_069426_", "_069430_", "_069433_", "_069435_", "_069436_", "_069437_",
          "_069442_", "_069445_", "_069453_", "_069924_", "_069928_", "_069931_", "_069934_", "_069935_",
          "_071323_", "rebuffer12843", "rebuffer8253", "_041088_", "_041066_", "_041065_", "rebuffer8160", "rebuffer8159",
          "_054926_", "_069414_", "_069418_", "_069425_", "_069432_", "_069434_", "_069400_", "_069441_",
          "_069444_", "_069452_", "_069927_", "_069930_", "_069925_", "_069933_", "_069932_", "_054923_",
          "_069431_", "_069451_", "_041134_", "_069929_", "_069926_", "_054922_", "_054921_", "_069429_",
          "_069443_", "_069450_", "_041117_", "_069923_", "_054918_", "_069428_", "_069439_", "_069440_",
          "_041116_", "_054916_", "_069427_", "_069438_", "_069399_", "_054914_", "_069424_", "_040800_",
          "_069398_", "_054912_", "_069422_", "_040799_", "_069421_", "_040798_", "_069420_", "_040797_",
          "_040790_", "_069417_", "_069416_", "_069413_", "_040796_", "_040795_"]
reason = "dead gates of the old cones, which drove only the endpoints that the patch rewired to their new cones, and are swept"

# ECO size, from the trace's estimate
# Synthesis of the patched RTL adds about 370 gates and 24 registers in u_us_grant
# (runs/eco1_trace.rst), and the spares take about 1,330 cells, 1% of the
# standard-cell area in groups of twelve. Allowing twice the patch's own cells for
# buffers and repair gives 2,100 cells. The patch's cone, endpoint and
# scan nets, the clock leaf nets of the new flops and the spares' tie nets come to
# about 1,000 nets, held to twice that.
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "nets_rerouted"
max = 2000
