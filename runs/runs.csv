run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-placement,scan stitch after detailed placement,0.686,0.000,-0.654,n/a,n/a,2522721,runs/first_placement.rst
placement-tcont8,scan stitch after detailed placement,0.594,0.000,-0.656,n/a,n/a,2346184,runs/placement_tcont8.rst
clock-trees,clock trees with setup and hold repair in both modes,0.060,0.000,0.006,n/a,n/a,2443376,runs/clock_trees.rst
global-route,global route with repair and antenna diodes,0.043,0.000,-0.130,7,n/a,2458622,runs/global_route.rst
routed-eco,detailed route then fill and one ECO round,0.231,0.000,0.046,n/a,0,2458802,runs/routing_and_eco.rst
signoff-full,whole sign-off of the first routed layout (stopped in DRC),n/a,n/a,n/a,n/a,609,n/a,runs/signoff_full.rst
freeze-routed,RTL freeze layout routed with one ECO round (macro rows abutted),0.231,0.000,0.066,4,0,2458510,runs/freeze_layout.rst
signoff-freeze,whole sign-off of the RTL freeze layout (stopped: abutted rows break DRC),n/a,n/a,n/a,n/a,n/a,n/a,runs/freeze_layout.rst
rows-apart,40 um channel between the row macros routed with one ECO round,0.034,0.000,0.065,56,0,2455325,runs/freeze_layout.rst
signoff-final,whole sign-off of the separated-row layout (SIGNOFF PASS on the second run),0.248,0.000,0.064,56,0,1401698,runs/signoff_final.rst
latency-race,testbench and latency check on the RTL (counter constant 49 against 65),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
mutants-first,mutant check on the cut cases (25 of 30 caught),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
mutants-pass,mutant check after the counter cases (26 of 30 and 17 of 20),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
baseline-rebuild,commit 336686d rebuilt from empty folders to GDS (global-route figures),0.264,0.000,-0.041,56,n/a,2455254,runs/outline_and_clocks.rst
outline-trial1,global route on the outline grown by 14%,0.322,0.000,-0.027,262,n/a,2455902,runs/outline_and_clocks.rst
outline-trial2,global route with SRAM clock buffers and the Metal2 cut in the row gaps,0.278,0.000,0.050,38,n/a,2468271,runs/outline_and_clocks.rst
outline-trial3,global route with 60 um row gaps kept free of cells,0.255,0.000,0.039,7,n/a,2453386,runs/outline_and_clocks.rst
outline-trial4,routability-driven placement (placement identical to trial3; stopped in the tree stage),n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trial5,global route with the queue channel capped at 40% density,0.248,0.000,0.057,0,n/a,2453346,runs/outline_and_clocks.rst
outline-trial6,leaves pulled before the SRAM pins are hung; routed to GDS,0.248,0.000,0.033,1,n/a,2453874,runs/outline_and_clocks.rst
outline-trial7,global route with a queue channel of 129.96 um,0.275,0.000,0.002,3,n/a,2457884,runs/outline_and_clocks.rst
outline-trial8,global route with a soft blockage at the queue gap's mouth and the narrower SRAM lead window; routed to GDS,0.220,0.000,0.059,1,n/a,2461084,runs/outline_and_clocks.rst
outline-trial9,ECO stage on trial8 resizing the SRAM clock buffers,n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trial10,ECO stage on trial8 with a second buffer at a pin that leads too far,n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trial11,global route of trial8 with 300 congestion iterations,n/a,n/a,n/a,1,n/a,n/a,runs/outline_and_clocks.rst
outline-trial12,ECO stage on trial8 holding the port buffers,n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trial13,ECO stage on trial8 with the lead window narrowed for skew,n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trial14,ECO stage on trial8 choosing both buffer sizes together (own clock check passes),n/a,n/a,n/a,n/a,n/a,n/a,runs/outline_and_clocks.rst
outline-trialA,global route with the queue channel capped at 35%,n/a,n/a,n/a,2,n/a,n/a,runs/outline_and_clocks.rst
outline-trialB,global route with an 80 um soft blockage at the queue gap's mouth,n/a,n/a,n/a,1,n/a,n/a,runs/outline_and_clocks.rst
signoff-52aad6a,whole sign-off of the regrown outline from a fresh clone (record failed on moved figures; own clock check missed core_clk skew),0.432,0.000,0.072,1,0,1407588,runs/signoff_outline.rst
signoff-67e2f63,make signoff from a fresh clone with the ECO lead trim: SIGNOFF PASS; own checks passed with the SRAM lead judged at the slow corner alone,0.432,0.000,0.072,1,0,1407695,runs/signoff_outline.rst
cells-tie-group,synthesis sharing tie cells among eight pins then placement (57166 placed instances; not adopted),n/a,n/a,n/a,n/a,n/a,2347534,runs/cell_count.rst
cells-effort-high,synthesis at effort high then placement (56150 placed instances; not adopted),n/a,n/a,n/a,n/a,n/a,2340225,runs/cell_count.rst
drc-extra-67e2f63,the kit's extra DRC rules on the GDS of commit 67e2f63 (88 minutes; no marker),n/a,n/a,n/a,n/a,0,n/a,runs/signoff_outline.rst
clocks-every-corner,own clock check on the layout of commit 67e2f63 with the SRAM lead judged at every corner (typical 0.15 to 0.28 ns and fast 0.06 to 0.19 ns miss),n/a,n/a,n/a,n/a,n/a,n/a,runs/signoff_outline.rst
bench-idle,sign-off bench check alone at the start of the session (runs summed to 34.1 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/signoff_outline.rst
signoff-52aad6a-first,whole sign-off from a fresh clone stopped in equivalence (an SRAM clock buffer and its net shared a name),n/a,n/a,n/a,1,n/a,n/a,runs/signoff_outline.rst
verify-b1ec74a,tree and global-route stages rerun with the simplified scripts from the stitched database of commit 67e2f63 (same DEF and netlist byte for byte),n/a,n/a,n/a,1,n/a,n/a,runs/signoff_outline.rst
queue-channel-metal3,GDS from the tree stage of bf4e2bd with a Metal3 cut of 0.3 in the queue channel and one ECO round (u_pid_map A lead 0.300 ns),0.251,0.000,0.065,0,0,2459558,runs/queue_channel_route.rst
eco-second-pin-only,trial second ECO round that sized only the buffer beside the u_pid_map A pin (lead 0.300 to 0.308 ns; not adopted),0.251,0.000,0.065,0,0,2459558,runs/queue_channel_route.rst
eco-second-round,the same layout with a second ECO round on the first round's extracted wires (u_pid_map A lead 0.313 ns; own clock check passes at slow and misses the SRAM leads at typical and fast),0.251,0.000,0.065,0,0,2459558,runs/queue_channel_route.rst
signoff-5c1a87f,make signoff from a fresh clone: SIGNOFF PASS; own checks passed but for the SRAM lead at typical and fast,0.426,0.000,0.066,0,0,1405993,runs/queue_channel_route.rst
verify-loading-procs,the flow from synthesis to GDS with the stages' loading block in shared procedures against make signoff of commit 5c1a87f (same DEF from scan stitch to 11_eco and same netlist byte for byte),0.251,0.000,0.065,0,0,2459558,runs/queue_channel_route.rst
bench-speed,testbench runs one at a time on the sign-off command build before and after the three speed changes (27.2 to 21.7 s; 132.6 to 107.3 billion instructions),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
ci-e5ecb54,.ci/run on a fresh clone with an empty HOME (8 min 50 s; testbench runs summed to 24.6 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
signoff-e5ecb54-stopped,whole sign-off of e5ecb54 stopped by hand after the layout and the function groups had passed because the eqd case changed (the runs' walltimes summed to 44.5 s beside another function run; its report was not kept),n/a,n/a,n/a,0,n/a,n/a,runs/function_checks.rst
mutants-eqd,function groups with the interleaved eqd case (27 of 30 and 19 of 20 mutants; 95.3% lines; 90.9% branches),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
mutants-backpressure,function groups with the status-drop relation and the held e_dn_ready in backpressure (28 of 30 and 19 of 20 mutants; 95.5% lines; 91.5% branches),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
signoff-d8bb373,make signoff from a fresh clone with the faster testbench and the eqd interleaving: SIGNOFF PASS (layout as 5c1a87f; testbench runs 34.7 s; 27 of 30 and 19 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.426,0.000,0.066,0,0,1405993,runs/function_checks.rst
function-4bbbe75,sign-off function and gate-level groups on the layout of d8bb373 with the backpressure relation check (testbench runs 35.4 s; 95.5% lines; 91.5% branches; 28 of 30 and 19 of 20 mutants),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
ci-f4f96c7,.ci/run on a fresh clone with an empty HOME (8 min 22 s; testbench runs summed to 28.6 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
ci-e5c3c45,.ci/run on a fresh clone with an empty HOME beside the extra DRC run (passed; testbench runs summed to 32.0 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
drc-extra-d8bb373,the kit's extra DRC rules on the GDS of d8bb373 (97 minutes; no marker; density not checked),n/a,n/a,n/a,n/a,0,n/a,runs/queue_channel_route.rst
idle-gem-short-frames,testbench with frames of every length and idle_gem's runs of 1 to 66-byte frames at full line rate: idle_gem fails on 27344b1 (counter 0x0064 reads 478) and on abaf07f (reader behind one-byte frames; 24 dropped) and passes on a760e12,n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
downstream-rate,make signoff from a fresh clone of 732d45c with the GEM output rate change and the derived outline of 2669.76 x 1780.38 um: SIGNOFF PASS (testbench runs 33.0 s; 28 of 30 and 20 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.514,0.000,0.070,0,0,1418258,runs/downstream_rate.rst
outline-held,make signoff from a fresh clone of 9d13a1c with the former outline of 2663.04 x 1776.60 um held: SIGNOFF PASS; own clock check misses u_stage's A lead at slow (0.284 ns) as well as the leads at typical and fast,0.480,0.000,0.067,0,0,1407699,runs/downstream_rate.rst
outline-reproduced,make flow-ci on 396054a with the derived outline held in the settings: floorplan placement and scan-stitched DEF and netlist equal to those of downstream-rate byte for byte,n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
ci-195feb6,.ci/run on a fresh clone with an empty HOME beside the extra DRC run (passed in 8 min 16 s; testbench runs summed to 36.2 s; 28 of 30 and 20 of 20 mutants),n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
drc-extra-732d45c,the kit's extra DRC rules on the GDS of 732d45c (107 minutes; no marker; density not checked),n/a,n/a,n/a,n/a,0,n/a,runs/downstream_rate.rst
ci-04f465a,.ci/run on a fresh clone with an empty HOME (passed in 7 min 29 s; testbench runs summed to 28.9 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
flow-abaf07f,make flow-ci flow-gds on abaf07f (the GEM rate change in ds_gem and ds_cdc alone) in 9 minutes: flow timing met (rx_pclk setup 0.268 ns; hold 0.054 ns),0.268,n/a,0.054,0,0,n/a,runs/downstream_rate.rst
lock-design-55a720a,signoff run --only lock and design on main after the records of the rate change (passed),n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
rate-mended,make signoff from a fresh clone of 4967972 with the FIFO room judged from its full compare and the reader's pointer widths from SLOTS: SIGNOFF PASS (testbench runs 32.6 s; 28 of 30 and 20 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.513,0.000,0.071,0,0,1415198,runs/downstream_rate.rst
ci-005866c,.ci/run on a fresh clone with an empty HOME (passed in 8 min 29 s; testbench runs summed to 38.0 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/downstream_rate.rst
lead-typical,make flow-eco on a branch of b19f0c0 with the SRAM leads aimed at the typical corner (not kept: 0 of 10 pins at 0.30 ns at typical after the ECO rounds held the skew),0.256,0.000,0.060,n/a,0,n/a,runs/sram_lead_typical.rst
short-grant-fail,make sim-verilator-workload with the new workload case on the RTL before 0970dbc (failed: laser on for 179 of 9689 words; up_fill 1.84%),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
short-grant-probes,scratch workload variants with runs of short grants on 0970dbc (pass: one of 2 bytes and runs of 7 to 12 bytes; fail: two of 2 4 or 6 bytes and eight of 8),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
ci-dfb8b14,.ci/run on a fresh clone of dfb8b14 with an empty HOME (passed in 5 min 51 s; testbench runs summed to 17.2 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
short-grant,make signoff from a fresh clone of dfb8b14 with the 2-byte grant fix and the ECO's second-buffer rule: SIGNOFF PASS (testbench runs 21.5 s; 28 of 30 and 20 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.491,0.000,0.075,0,0,1416012,runs/short_grants.rst
drc-extra-short-grant,signoff run --only drc with the kit's extra rules on the GDS of run short-grant (862 rules; no marker; 56 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/short_grants.rst
ci-bddcf4f,.ci/run on a fresh clone of bddcf4f with an empty HOME (passed in 5 min 29 s; testbench runs summed to 19.2 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
probe-dbru2,make probe-short-grants on the RTL of e334005: the workload with two DBRu-only grants of 2 bytes in a row (fails as listed: laser on for 180 of 9689 words; up_fill 1.85%),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
ci-5e6ae20,.ci/run on a fresh clone of 5e6ae20 with the short-grant probe and the named ECO setting (passed in 4 min 3 s; testbench runs summed to 16.0 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/short_grants.rst
probe-lookahead-8,make probe-short-grants variants on badc640 with queues of 8 (26 of 1214 failed; 2-byte runs of 12 fell behind and of 10 from an odd byte),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
lookahead-8,make signoff from a fresh clone of badc640 without --record: SIGNOFF FAIL on clocks (167 ps slew at the divider's clock pin at typical) and record; own checks missed rx_pclk insertion (3.019 ns) and rx_pclk to ln_clk skew (0.785 ns) and utilization (53.44%) beside the SRAM leads,0.245,0.000,0.077,0,0,1485900,runs/grant_lookahead.rst
outline-lookahead,make flow-eco on 8c5c6b0 (the RTL of f2de2d9 with the outline derived again) (2736.48 x 1825.74 um): utilization 51.75% against 54.91% on the former outline,n/a,n/a,n/a,0,n/a,1531047,runs/grant_lookahead.rst
probe-lookahead-16,make probe-short-grants variants on 3f34c98 and f2de2d9 with queues of 16 (all 688 within the map limit pass; over it the first run to fall behind was 26 DBRu-only grants),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
lookahead,make signoff SIGNOFF_FLAGS=--record from a fresh clone of afbb2ce: SIGNOFF PASS (testbench runs 26.3 s; 28 of 30 and 19 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.487,0.000,0.067,0,0,1531047,runs/grant_lookahead.rst
antenna-strict-short-grant,the kit's antenna deck with diodes counted only when large enough on the GDS of run short-grant (no marker; 17 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/grant_lookahead.rst
ci-cefa8af,.ci/run on a fresh clone of cefa8af with an empty HOME (passed in 6 min 43 s; testbench runs summed to 21.0 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
antenna-strict-lookahead,the kit's antenna deck with diodes counted only when large enough on the GDS of run lookahead (no marker; 24 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/grant_lookahead.rst
function-cut-ploamu,signoff run --only lock design bench coverage mutants on the idle_gem case with four grants shorter than their PLOAMu and DBRu (passed; lines 95.77% branches 92.00%; 28 of 30 and 19 of 20 mutants),n/a,n/a,n/a,n/a,n/a,n/a,runs/cut_ploamu.rst
lookahead-cases,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 14df096: SIGNOFF PASS with the recorded figures of run lookahead and the same layout (testbench runs 18.5 s; lines 95.8% branches 92.0%); own checks passed but for the SRAM lead at typical and fast,0.487,0.000,0.067,0,0,1531047,runs/grant_lookahead.rst
ci-41023f6,.ci/run on a fresh clone of 41023f6 with an empty HOME (passed in 5 min 54 s; testbench runs summed to 16.5 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
drc-extra-lookahead,signoff run --only drc with the kit's extra rules on the GDS of run lookahead (862 rules; no marker; 63 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/grant_lookahead.rst
lookahead-16-wide,make flow-eco on 3f34c98 with the divider clock mux change of 9152856 (queues of 16 entries of 87 bits on the former outline): utilization 55.59% (own check) and the sign-off clock check passed,n/a,n/a,n/a,0,n/a,1587894,runs/grant_lookahead.rst
lookahead-unrecorded,make signoff without --record from a fresh clone of 14fca11: 28 checks passed and the comparison with the recorded figures failed since the layout had changed; figures as run lookahead,0.487,0.000,0.067,0,0,1531047,runs/grant_lookahead.rst
probe-reviewed,make probe-short-grants matrix of 688 variants within the map limit on e26715d (all pass) and single probes over it (first fall-behind at 24 DBRu-only grants; 25 opening the burst),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
reviewed,make signoff SIGNOFF_FLAGS=--record from a fresh clone of e26715d after the review fixes: SIGNOFF PASS (testbench runs 18.5 s; 28 of 30 and 19 of 20 mutants); own checks passed but for the SRAM lead at typical and fast,0.522,0.000,0.060,0,0,1528852,runs/grant_lookahead.rst
ci-0800614,.ci/run on a fresh clone of 0800614 with an empty HOME (passed in 6 min 55 s; testbench runs summed to 23.0 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/grant_lookahead.rst
antenna-strict-reviewed,the kit's antenna deck with diodes counted only when large enough on the GDS of run reviewed (no marker; 23 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/grant_lookahead.rst
drc-extra-reviewed,signoff run --only drc with the kit's extra rules on the GDS of run reviewed (862 rules; no marker; 65 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/grant_lookahead.rst
lead-chains,make flow-cts on a branch of 6d9c522 with each SRAM pin and its port registers fed by chains of small and large inverters (not kept: 5 of 10 pins in the slow window and none at 0.3 ns at fast on placement estimates),-2.042,n/a,0.036,n/a,n/a,2586563,runs/sram_lead_chains.rst
ci-6eeb5f3,.ci/run on a fresh clone of 6eeb5f3 with an empty HOME (passed in 5 min 43 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/sram_lead_chains.rst
ci-9c8b24c,.ci/run on a fresh clone of 9c8b24c with an empty HOME (passed in 6 min 58 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/sram_lead_chains.rst
cell-check,make signoff SIGNOFF_FLAGS=--record from a fresh clone of ba00800 with the placed-cell count in the utilization check: SIGNOFF PASS (lock not compared); own checks missed the SRAM lead at typical and fast and placed_cells (70260 against 31000),0.522,0.000,0.060,0,0,1528852,runs/cell_count.rst
ci-8e39955,.ci/run on a fresh clone of 8e39955 with an empty HOME (passed in 6 min 51 s; lock compared),n/a,n/a,n/a,n/a,n/a,n/a,runs/cell_count.rst
function-widen,signoff run --only bench coverage mutants on the testbench with the idle-fill check and the widened backpressure and fec cases (twelve runs 29.5 s processor time; 95.9% lines 92.2% branches; 28 of 30 and 19 of 20 mutants),n/a,n/a,n/a,n/a,n/a,n/a,runs/function_checks.rst
ir-feeds,own IR analysis fed only at TopMetal2 crossings on the layout of run reviewed (0.093% VDD and 0.136% VSS at a 400 um pitch; under 0.91% with one row),n/a,n/a,n/a,n/a,n/a,n/a,runs/ir_feeds.rst
faults-own,signoff run --only faults with six planted faults on the layout of run cell-check (6 of 6 caught in 349 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/planted_faults.rst
release-1.0,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 6e7bd86 in the workspace: SIGNOFF PASS with the lock compared (31 checks); every own check passes; 52 minutes,0.438,0.000,0.065,0,0,1521282,runs/release_1_0.rst
ci-0324b8c,.ci/run on a fresh clone of 0324b8c in the workspace with an empty HOME (passed in 5 min 48 s; lock compared),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_0.rst
drc-extra-release,signoff run --only drc with the kit's extra rules on the GDS of run release-1.0 (862 rules; no marker; 61 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/release_1_0.rst
ci-bb7e7b5,.ci/run on a fresh clone of bb7e7b5 in the workspace with an empty HOME (passed in 5 min 20 s; lock compared),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_0.rst
tie-share,make flow-scan-stitch with the tie cells of the macro pins shared in runs of eight (60203 cells after scan stitch against 61625),n/a,n/a,n/a,n/a,n/a,n/a,runs/closure_layout.rst
skew-bound-53,make flow-eco with the ECO skew bound at 0.53 ns (not kept: core_clk skew 0.549 ns),n/a,n/a,n/a,0,0,n/a,runs/closure_layout.rst
port-late,make flow-cts delaying early SRAM port registers (not kept: no pin qualified on placement estimates),n/a,n/a,n/a,n/a,n/a,n/a,runs/closure_layout.rst
skew-bound-52,make flow-eco with the ECO skew bound at 0.52 ns (failed: u_reasm1 lead 0.288 ns after a second buffer),n/a,n/a,n/a,0,0,n/a,runs/closure_layout.rst
lead-floor,make flow-eco keeping every SRAM lead over 0.305 ns (core_clk skew 0.549 ns; leads 0.324 to 0.408 ns),n/a,n/a,n/a,0,0,n/a,runs/closure_layout.rst
lead-target,make flow-eco with the tree stage aiming the leads at 0.33 ns (core_clk skew 0.513 ns; leads 0.323 to 0.382 ns),n/a,n/a,n/a,0,0,n/a,runs/closure_layout.rst
closed-rtl,make flow-ci flow-eco flow-gds on the closure RTL and own checks (all pass; core_clk skew 0.525 ns; leads 0.313 to 0.372 ns),n/a,n/a,n/a,0,0,1521282,runs/closure_layout.rst
clock-check-bad,make check-clocks and check-hold-area on DEFs with an SRAM clock pin moved to the root and a macro input's hold cells bypassed (both fail as meant),n/a,n/a,n/a,n/a,n/a,n/a,runs/closure_layout.rst
rtl-pairing,signoff run --only rtl equiv on the closure RTL without the retimed entry (failed: 971 registers differ until the filled flags were declared one register per T-CONT; then passed),n/a,n/a,n/a,n/a,n/a,n/a,runs/closure_layout.rst
eco1-trace,release 1.0's RTL in the simulator with the fec case at 100 frames of 40 bytes behind the idle grant and the staging FIFO's waveform (grant 14 dropped as past; the writer at 1.66 bytes per core_clk cycle against a discard of 2.59),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_trace.rst
eco1-synth,synthesis of the patched RTL (51593 cells and 15682 registers against 51219 and 15658 for release 1.0),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_trace.rst
eco1-fail-1.0,make sim-fec and sim-verilator-fec with release 1.1's fec case and testbench on release 1.0's RTL: BENCH FAIL (burst 3 of grant 11 at line time 598643 not sent; 0x0058 reads 5 against 3),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-fec-fixed,make sim-fec and sim-verilator-fec in the patched copy: BENCH PASS (4 of 4 bursts; 0x0058 reads 3; 4.2 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-bench-fixed,make sim in the patched copy: all 12 runs pass (46 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-pool,generator only: fec accepts at most 116 117 or 118 frames with 3 4 or 5 dropped grants (the 128-page pool),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-sweep,python3 model/sweep_fec.py --grid full --jobs 4 on the patched RTL (113 points: 79 pass; 34 pass with the frames queued by the last burst's start; 0 fail; 0 refused),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-sweep-1.0,python3 model/sweep_fec.py --grid corners --jobs 4 on release 1.0's us_grant and top level (30 points all fail as meant: 13 lose the last burst; 17 differ in its Ind byte),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-sweep-bad,the sweep script on five points with a forced refusal / missing queuing line / bench crash (1 pass; 1 pass queued by the last burst's start; 2 fail; 2 refused; exit 1 as meant),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-mutant-discard,make sim with chk_valid inverted in the staging reader's discard condition: backpressure fails (bursts 0 and 1 not sent; 0x0058 reads 14 against 12); fec and 10 other runs pass,n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-mutant-range,backpressure at --slow-frames 95 to 112 and --drop-gem-lead 25 to 1200 on the patched and the mutant RTL: patched passes and mutant fails at all 10 points; other slow-frames values refused by the generator,n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-watch-probe,make sim-fec with three faulted copies of the testbench's rx driver: BIP and PLOAMd faults in the first appended frame fail; a BIP fault in the second passes (the run ends before it),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
eco1-rate-probe,staging write rate probe on release 1.1's RTL (small-frame grant behind a used lead: 1 B pass 58 fail 59; 4 B pass 71 fail 72; 8 B pass 87 fail 88; 16 B pass to 127; first in its burst all pass to 104/115/127/127),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_rate_probe.rst
eco1-bench-time-base,the function checks of release 1.1 at four jobs on a loaded machine (12 runs pass; rtl_simulation_s 44.71 s; 5592.3 us simulated),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
rel10-bench,the testbench runs of release 1.0 at four jobs right after run eco1-bench-time-base (rtl_simulation_s 47.29 s; 5576.9 us simulated),n/a,n/a,n/a,n/a,n/a,n/a,runs/eco1_tests.rst
record-1.1,make eco-signoff-run SIGNOFF_FLAGS=--record in a fresh clone of 677a106 after make signoff built it: SIGNOFF PASS (32 passed; 16 figures written to runs/signoff.csv; 43 minutes),0.438,0.000,0.065,0,0,1541944,runs/release_1_1.rst
eco1-spares-150,make eco-layout with spare groups in bins of 150 um (not kept: groups in the empty channels along the macros),n/a,n/a,n/a,0,0,n/a,runs/eco1_layout.rst
eco1-slew,whole sign-off of the ECO layout with the added registers beside their logic (failed: clock slew 197.37 ps at typical against 150 on 8 of 15684 pins),0.438,0.000,0.065,0,0,n/a,runs/eco1_layout.rst
eco1-dev,whole sign-off of the final ECO layout in the working build (31 passed; faults failed for a missing netlist in the fault's copy; no record yet),0.438,0.000,0.065,0,0,1541944,runs/eco1_layout.rst
ci-677a106,.ci/run on a fresh clone of 677a106 in the workspace with an empty HOME (passed in 17 min 0 s beside a record run),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_1.rst
release-1.1,make signoff SIGNOFF_FLAGS=--release from a fresh clone of b0c7406 in the workspace: SIGNOFF PASS with the lock compared and the record compared (33 checks); every own check passes; 88 minutes,0.438,0.000,0.065,0,0,1541944,runs/release_1_1.rst
drc-extra-1.1,signoff run --only drc with the kit's extra rules on the GDS of run record-1.1 which equals the release run's apart from its dates (862 rules; no marker; 127 minutes),n/a,n/a,n/a,n/a,0,n/a,runs/release_1_1.rst
ci-1a8b12a,.ci/run on a fresh clone of 1a8b12a in the workspace with an empty HOME (passed in 16 min 5 s; both configurations' function checks and the flow to the early sign-off),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_1.rst
layout-1.2-wip,flow to GDS on the working tree before the last core-side mends (every stage passed; 0 router markers; utilization 57.04% and 82030 placed cells against 52% and 69000; slacks are the flow's own),0.334,0.000,0.046,0,0,n/a,runs/release_1_2.rst
trial-1.2-eq,make signoff on commit b1cee91 in a worktree (stopped at the equivalence step: the reference named an x from us_payload and one from us_burst),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_2.rst
trial-1.2,make signoff on commit 7100e3e in a worktree (trial of the mended RTL; SIGNOFF FAIL only on rebuilt with release 1.1's views and on the record and one planted fault; own clock check missed with core_clk skew 0.667 ns at a tree skew bound of 0.2 ns),0.440,0.000,0.070,0,0,1817419,runs/release_1_2.rst
trees-1.2,flow from the clock trees with a tree skew bound of 0.15 ns and 0.1 ns (rx_pclk insertion 2.731 and 2.712 ns over the 2.7 ns limit; core_clk skew 0.525 and 0.537 ns),n/a,n/a,n/a,0,0,n/a,runs/release_1_2.rst
release-1.2,make signoff SIGNOFF_FLAGS=--record from a fresh clone of 64a7aac: SIGNOFF PASS with the lock compared (31 checks); every own check passes but utilization (57.08% and 82551 cells); 47 minutes,0.480,0.000,0.071,0,0,1812408,runs/release_1_2.rst
ci-f8533a6,.ci/run on a fresh clone of f8533a6 in the workspace with an empty HOME (passed in 5 min 55 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_2.rst
ci-69949cf,.ci/run on a fresh clone of 69949cf in the workspace with an empty HOME (passed in 6 min 55 s; bench 43 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_2.rst
rate-probe,staging small-frame bound in the testbench on ffa2068 and f770580 (1 byte 56 to 63 frames; 4 bytes 68 to 77; 8 bytes 84 to 98),n/a,n/a,n/a,n/a,n/a,n/a,runs/rate_probe.rst
trial-close,make flow-gds in a fresh clone of 096b253 (5 min 15 s; every stage passed; SRAM leads left outside their windows by the ECO stages),0.259,0.000,0.049,0,n/a,2926146,runs/trial_close.rst
unit-east-tx,unit testbench of ds_cdc and east_tx outside the project (one map's runs under a 1499-byte data frame: 4 of 5 sent with four entries; all sent with 2 x NUM_TCONT + 2),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
close-cases,fragment's close pairs and stale runs and the hurry case on the close-burst RTL (the single hurry flag sent far grants ahead; the Gray count of 25f10c3 passes),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
cut-trial,RTL that frees pages behind the line's count of sent words outside main: every run and cut_grant pass; flow-ci floorplan check fails at 61.5% utilization (22275 scan flops),0.503,n/a,n/a,n/a,n/a,n/a,runs/cut_trial.rst
ci-2742ba6,.ci/run on a fresh clone of 2742ba6 with an empty HOME (passed in 5 min 52 s; bench 34 s; coverage 96.69/93.92; mutants 29/30 and 20/20),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
ci-14bab92,.ci/run on a fresh clone of 14bab92 with an empty HOME (failed: the equivalence reference left an x in two us_payload flags; mutants passed with two new survivors),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
ci-0c9bdef,.ci/run on a fresh clone of 0c9bdef with an empty HOME (passed in 6 min 36 s; survivors context entry 6 and the hurry compare's frame difference; both since caught),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
ci-5598c03,.ci/run on a fresh clone of 5598c03 with an empty HOME (passed in 6 min 29 s; bench 52 s; coverage 96.68/93.90; mutants 29/30 and 20/20),n/a,n/a,n/a,n/a,n/a,n/a,runs/since_release_1_2.rst
tree-taps,make flow-gds at 8 threads of the tree stage that taps each SRAM buffer nearest its pin (RTL of 584ade3) and the own clock and hold checks,0.224,0.000,0.066,0,0,n/a,runs/release_1_3.rst
ci-7d5d6c9,.ci/run on a fresh clone of 7d5d6c9 with an empty HOME (passed in 5 min 54 s; bench 32.7 s; coverage 96.29/93.26; mutants 29/30 and 20/20),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_3.rst
release-1.3-outside,make signoff in a fresh clone of cbe5440 outside the workspace (no lock to compare; faults failed on two clean runs without the routed netlist; own checks missed utilization only),0.407,0.000,0.078,0,0,1935332,runs/release_1_3.rst
release-1.3,make signoff SIGNOFF_FLAGS=--record in a fresh clone of 358cc58 in the workspace (SIGNOFF PASS with the lock compared and 31 checks; own checks missed utilization only; 59 min),0.407,0.000,0.078,0,0,1935332,runs/release_1_3.rst
ci-d31f436,.ci/run on a fresh clone of d31f436 with an empty HOME (passed in 6 min 13 s; bench 33 s; coverage 96.29/93.26; mutants 29/30 and 20/20),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_3.rst
ci-5238513,.ci/run on a fresh clone of 5238513 with an empty HOME while views were rebuilt beside it (passed in 7 min 13 s; bench 55 s),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_3.rst
layout-1.3-check,make flow-gds at 8 threads on main's final RTL with the tree-stage change (4 min 58 s; ECO left no violation) and the own clock/hold/utilization checks (clocks and hold pass; 59.54% and 89825 cells miss),n/a,n/a,n/a,0,0,n/a,runs/release_1_3.rst
cut-sweep,scratch cases outside the repository: 11 line resets 230 to 2200 bytes into the cut grant and two missing-byte cuts behind a 3000-byte grant on the frees-at-END RTL (all release only the cut frame or keep a frame cut inside its header),n/a,n/a,n/a,n/a,n/a,n/a,runs/release_1_3.rst
