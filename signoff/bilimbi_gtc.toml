include = "signoff/bilimbi_gtc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bilimbi_gtc.v"
def = "build/flow/11_eco.def"
gds = "build/flow/11_eco.gds"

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
        "u_outcome_fifo.wr_gray", "u_outcome_fifo.rd_gray", "u_outcome_fifo.wr_request",
        "u_outcome_fifo.wr_held", "u_outcome_fifo.rd_ack",
        "u_us_payload.u_stage_wr.stage_wr_gray", "u_us_burst.u_reader.stage_rd_gray", "u_us_burst.up_hurry_gray",
        "u_us_payload.up_flush_ack", "u_us_burst.u_flush.up_flush_req",
        "u_cfg_regs.pid_req", "u_cfg_regs.pid_map_ready", "u_ds_gem.pid_ack",
        "u_cfg_shadow.sh_req", "u_cfg_shadow.sh_ack",
        "u_clk_rst.u_ln_rst.stage2", "u_clk_rst.u_core_rst.stage2"]
reason = "Gray pointers, the FIFO clear handshakes (request, held and acknowledge), the settings and Port-ID map handshakes, the flush handshake, the Port-ID map ready flag, the count of grants whose header is due soon and each side's reset state, each a single register bit or a Gray count into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ds_cdc.u_fifo.g_entry*", "u_grant_fifo.g_entry*", "u_outcome_fifo.g_entry*"]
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
# make views copies the views that flow-views builds into views/, so the committed
# ones must equal those that the build before this run has just written.
[[rebuilt]]
committed = "views/bilimbi_gtc.lef"
built = "build/flow/views/bilimbi_gtc.lef"

[[rebuilt]]
committed = "views/bilimbi_gtc.*.lib"
built = "build/flow/views/bilimbi_gtc.*.lib"

[[rebuilt]]
committed = "views/bilimbi_gtc.*.sdc"
built = "build/flow/views/bilimbi_gtc.*.sdc"

[[rebuilt]]
committed = "views/bilimbi_gtc.*.txt"
built = "build/flow/views/bilimbi_gtc.*.txt"

# Planted faults
# Each is a deliberate test bug that the faults check plants in a copy of the project.
# Faults that only a layout shows damage the routed DEF and netlist of the copy instead
# of remaking it, and name them in needs, since a build folder past 3 GB is copied
# without its large files. runs/planted_faults.rst gives the item or own check that
# catches each.
[[fault]]
name = "burst_latency"
patch = "tests/faults/burst_latency.patch"
fails = "bench:run/test=offsets"

[[fault]]
name = "psync_latency"
patch = "tests/faults/psync_latency.patch"
fails = "bench:run/test=offsets"

[[fault]]
name = "sync_stage"
patch = "tests/faults/sync_stage.patch"
build = "make flow-synth && openroad -exit -no_splash -threads 2 tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/u_ds_cdc.u_fifo.wr_gray"

[[fault]]
name = "lockups_dropped"
build = "openroad -exit -no_splash -threads 2 tests/faults/drop_lockups.tcl"
fails = "structure:listed"

# A single missing lockup latch keeps its hold slack in shift on this layout, so no
# timing item fails on it and the chain trace of the routed netlist catches it.
[[fault]]
name = "lockup_dropped"
build = "FAULT_LOCKUPS=scan_lockup_3_2036 openroad -exit -no_splash -threads 2 tests/faults/drop_lockups.tcl"
command = "make check-scan-clocks"
says = "MISS chain_clocks chain 3 position 2036: core_clk to ln_clk without a lockup latch"
needs = ["build/flow/11_eco.def", "build/flow/11_eco.v"]

# Two inverters fit in the setup slack of tx_phase, so the port check catches them.
[[fault]]
name = "tx_phase_logic"
build = "openroad -exit -no_splash -threads 2 tests/faults/tx_phase_logic.tcl"
command = "make check-port-flops"
says = "MISS port_flops tx_phase is not driven by a flop through buffers only"
needs = ["build/flow/11_eco.def", "build/flow/11_eco.v"]
