Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. That review found R1 to R11, and the plan
was fixed as the Specification now describes. A second review of the fixed
plan, also made by reading, found S1 to S6. D1 was found after RTL freeze, when
a testbench run first sent short frames at full line rate, and its fix widened
the downstream crossing's entries. D2 was found after RTL freeze by a variant
of the workload case with a DBRu-only grant, and probes of longer runs of
short grants then widened its fix. P1 and P2 correct two statements of the
plan that runs of the first full pass showed to be wrong. E1 to E5 were found by
reading the plan of release 1.1, the functional ECO on release 1.0's routed
layout, before its patch was written. G1 to G9 were found by reading the
plan of release 1.2's change that lets only a grant that starts take its
frames and PLOAMu message, before its RTL was finished. Each row gives the failing case,
its fix and the run that shows it; the status column gives the outcome on the
design as it stands.

The runs named below are the testbench runs (``+test=NAME``) and the flow and
sign-off runs of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Equal queue regions give each T-CONT 1,024 bytes at NUM_TCONT = 16. A 1,518-byte frame needs 190 words of 64 bits against 128, so all full-size frames are dropped, and sixteen of them would need 3,040 words of the 2,048 that exist.
     - serious
     - One pool of 128 pages of 16 words, with linked lists and a free list in registers and a cap per T-CONT (24 pages after reset). A frame is dropped only when the pool or its cap would overflow.
     - +test=frames1522, +test=workload, +test=backpressure
     - fixed
   * - R2
     - Idle GEM frames arrive every 1.25 ln_clk cycles. Chaining on the PLI after a three-stage correction finds one header in three cycles, so delineation falls behind and frames are lost.
     - serious
     - Chain on the raw PLI in one cycle with a zero-syndrome check beside it, and keep the correction out of that loop. A header that needs correction holds delineation while the words behind it wait in a buffer.
     - +test=idle_gem, +test=errors
     - fixed
   * - R3
     - The Psync bit offset, counted in downstream bits, was added to a counter of upstream bits. A re-lock from offset 0 to offset 14 moved the burst by 14 upstream bits instead of 7.
     - serious
     - The frame counter counts downstream bit times, 32 per ln_clk cycle, and the alignment shifter drops the lowest bit. Across offsets the burst may move by half an upstream bit (0.40 ns).
     - +test=offsets
     - fixed
   * - R4
     - The Ind byte was built on the line side from core-side state that never crossed, so it was always sent as zeros.
     - serious
     - us_payload writes Ind into the staging header word of the first grant of each burst.
     - +test=workload
     - fixed
   * - R5
     - No ONU response time was applied. A grant at StartTime 0 fell due a few cycles after Psync, before its map entry had been parsed.
     - serious
     - The start time adds 87,091 bit times (35 us) and twice the equalization delay to the frame reference, and us_grant is sized for the longer wait.
     - +test=workload, +test=offsets
     - fixed
   * - R6
     - An equalization delay of about 196 us puts grants 1.85 to 2.85 frames after their map. A counter that repeats every frame matched them one or two frames early, in another ONU's slot.
     - serious
     - An upstream frame number in the counter and a target frame in each grant. A grant whose time has passed is dropped, and a loss of sync flushes the grants.
     - +test=eqd
     - fixed
   * - R7
     - A core reset alone emptied the record FIFO, us_payload and u_stage but not us_grant, so each later burst carried the payload of a grant 19 places later and the slip did not close. An rx reset alone failed the same way.
     - serious
     - A reset of either side or a loss of sync flushes us_grant, the record FIFO, us_payload and u_stage together. Each grant's words start with a header word holding its sequence number and length. Without a matching header no burst is sent, and the event is counted.
     - +test=resets_rx, +test=resets_core
     - fixed
   * - R8
     - FEC was a register setting, but the bandwidth map sets it per allocation (Flags bit 9). A grant whose flag differs from the setting loses its burst at the OLT.
     - serious
     - The FEC flag travels with each grant to us_payload and us_burst. There is no FEC setting.
     - +test=fec
     - fixed
   * - R9
     - From the word holding Psync's first bit, the hunt took three words, a compare, an encode and the load, up to 7 rx_pclk cycles against the limit of 6.
     - serious
     - Partial byte matches are registered as each word arrives, and one stage completes the match and encodes the offset. The load lands in cycle 5 or 6.
     - +test=offsets, and the latency measured inside the design for both divider phases and all offsets
     - fixed
   * - R10
     - On the rotated two-port macros the Metal4 supply pins run west to east, parallel to the Metal5 straps, which meet them only by chance. Their supplies would be left open.
     - serious
     - TopMetal1 straps cross them and drop to Metal4 through stacked vias, with a VDD strap over the array band for VDDARRAY!.
     - flow run (supply check at placement in CI), sign-off grid and lvs
     - fixed
   * - R11
     - The unit table summed to 29,900 synthesized cells, or 33,000 to 34,400 placed, not 31,000. 7,500 scan flops alone take 476,000 um2, so the 710,000 um2 planned was too low, and the line region ran at about 60% against 26% in the core region.
     - minor
     - Plan on 790,000 um2 and a core of 2,310 x 1,540 um, set density targets per region and size the line region from the derivation in the Specification. NUM_TCONT is set from the first synthesis.
     - first synthesis and placement runs (runs/first_placement.rst, runs/placement_tcont8.rst)
     - outline derived from the synthesis at NUM_TCONT = 8 with the layout's growth included (2,670 x 1,780 um, 51.96% routed), but the block is still about twice the planned 31,000 placed cells, which stays open
   * - S1
     - One side's reset, applied asynchronously to registers of the other side, can fall inside their setup window while that side runs. Some bits of a page link or of the free list then clear and others do not, so the pool loses or doubles a page.
     - serious
     - The other side's reset is synchronized for assertion and release (ln_reset_core, core_reset_ln) and applied only as a synchronous clear.
     - +test=resets_rx and +test=resets_core (each reset alone in mid-traffic with a grant in flight, then bursts and frames checked); the us_queue assertion that the free list and the T-CONT lists hold exactly 128 pages, which held in every run; sign-off crossings, which finds ln_reset_core and core_reset_ln as synchronizers
     - fixed
   * - S2
     - With a 2-bit frame number, a grant three frames ahead carries the same number as a grant of the previous frame that was missed. The start compare either drops the valid grant or holds the missed one and sends it three frames late in another ONU's slot.
     - serious
     - A 3-bit frame number, and one signed compare of frame and time together.
     - +test=eqd: with the largest EQD, 48 grants outstanding are each sent at their time; EQD is then cut under traffic and four grants that fall in the past are dropped and counted, never sent late
     - fixed
   * - S3
     - When the first grant of a burst is skipped for a missing staging header, or dropped as late, the next grant of the burst goes out with no preamble, delimiter or BIP, and the OLT cannot receive it.
     - serious
     - us_grant carries a first-of-burst mark. After a skipped or dropped grant the rest of its burst is discarded with the laser off, and each grant is counted.
     - +test=eqd: two bursts of two grants whose first grant has passed are dropped whole with the laser off and each grant counted; the grant after them starts a burst with its own preamble
     - fixed
   * - S4
     - tx_phase is launched on ln_clk and timed against the next ln_clk edge, but the PHY samples it on the next rx_pclk edge, 6.43 ns after launch. A path that meets the ln_clk budget of 7.37 ns can miss the 1.14 ns that the PHY leaves.
     - serious
     - tx_phase also gets the 5.1 ns output delay against rx_pclk, and it is a flop at the pin with nothing after it.
     - constraints/func.sdc holds tx_phase to the next rx_pclk edge with the 5.1 ns budget; sign-off slack in mode func at every corner
     - fixed
   * - S5
     - us_grant holds the grants of three bandwidth maps, but with a large equalization delay, and grants kept until their bursts end, four maps can be outstanding. The grants of the fourth map are lost.
     - serious
     - us_grant holds 4 x NUM_TCONT grants and us_burst eighteen more, so at NUM_TCONT = 8 the 48 grants of three full maps (2 x NUM_TCONT each) are held. A grant that finds the queue full is dropped and counted.
     - +test=eqd: at most three maps can be outstanding with EQD up to 262,143 upstream bits and StartTime inside the upstream frame, and three maps of 16 grants of ours, 48 outstanding at the peak, are held and sent
     - already handled by the queue depth of 4 x NUM_TCONT, since deepened by us_burst's planned-grant queue
   * - S6
     - A Port-ID map write while the line side is in reset waits for an acknowledge that cannot come. The write is lost if the handshake is abandoned, and otherwise e_up stalls behind the configuration packet until the line side returns.
     - serious
     - The pending address and data are held in core registers outside the handshake. While the line side is in reset the core side writes the macro directly, and lookups stay disabled (pid_map_ready low) until the write is done.
     - +test=resets_rx writes the Port-ID map while rx_rst_n is low: the write is taken within its deadline, e_up keeps moving, and the frames after the re-lock follow the new map
     - fixed
   * - D1
     - GEM frames for this ONU arrive back to back at full line rate with a PLI of 1 or 2 mod 4 (65 or 66 bytes, or 1 to 6 bytes). ds_gem sent one word a cycle and a header word for every frame, which is 1 + ceil(PLI / 4) words in (5 + PLI) / 4 cycles, so its buffer overflowed and frames were lost. Behind it, the reassembly reader took 2.65 core_clk cycles for a frame of one byte, which arrives every 2.31.
     - serious
     - ds_gem gives the one or two words of each cycle together, and a ds_cdc entry holds both (74 bits), so the line writes at most 4/3 words per ln_clk cycle against the 1.54 that the core side reads. The reassembly reader starts a frame in the cycle of the last read of the one before, and holds eight output slots.
     - +test=idle_gem: runs of 200 back-to-back frames of 1, 2, 5 and 6 bytes and 80 of 65 and 66 bytes, every byte checked on e_dn and the drop counter 0
     - fixed
   * - D2
     - An allocation that carries only a DBRu of 2 bytes is sent in one ln_clk cycle. us_burst refilled its next-grant slot only in the cycle after the slot was taken, so the grant after the short one was not ready when it fell due. The laser went off after the short grant, and every later grant of the burst was skipped or dropped. With that mended, two grants under 12 bytes in a row still fell behind, because the read side took 3 cycles on a header before the first data word and us_burst 3 cycles to plan a grant.
     - serious
     - The next-grant slot is refilled in the cycle that takes its grant. us_burst plans one grant a cycle into a queue of sixteen and checks headers ahead, in two cycles a grant, reading the first data word before the check, so every run of short grants that a map can carry is sent without a gap.
     - +test=workload: nine DBRu-only grants of 2 bytes in a row after the PLOAMu grant, from an odd byte of the burst, sixteen grants of ours in the map, every burst byte checked and the skip and drop counters 0; ``make probe-short-grants`` variants up to the map limit
     - fixed
   * - P1
     - The plan asked for SRAM clock pins 0.3 to 0.5 ns ahead of their registers with no corner named. A lead made of tree cells scales about 2.5 times between fast and slow, so 0.33 to 0.46 ns at slow was 0.14 to 0.18 ns at fast, and five layouts could not hold the window at every corner.
     - serious
     - The window holds at the slow corner, where it buys read-path setup. At typical and fast each macro clock pin stays within 0.6 ns of its clock's registers and hold is met into every macro input inside the hold-buffer budget.
     - own clock and hold checks at every corner, seen to fail on a layout with one SRAM clock pin moved to the core_clk root and on one with a macro input's hold cells bypassed; run ``release-1.0``: leads 0.313 to 0.372 ns at slow, worst macro input hold 0.059 ns at fast
     - fixed in the plan and met
   * - P2
     - The plan estimated 31,400 synthesized cells and 7,500 registers at NUM_TCONT = 16. The built RTL synthesizes to about 51,300 cells and 15,658 registers at NUM_TCONT = 8 and places about 61,600.
     - minor
     - The planned size is the measured one, with a per-unit breakdown and the register files that set it. No function is cut and nothing is padded. The die-area goal follows from the routed netlist at 52% utilization.
     - the specification, Cells, registers and area; own utilization check against 69,000 routed cells within 10%; goals check on the die area; run ``release-1.0``: 68,982 cells, die 5,095,400 um2
     - fixed in the plan and met
   * - E1
     - The fix edited in the RTL and tests of release 1.0 makes the build lay out a new design, so the start layout is no longer release 1.0's and its checksum fails, or ``[frozen]`` compares two layouts of release 1.1.
     - serious
     - Release 1.0's RTL, tests and scripts stay as they are. The RTL and test changes are patches under eco/ that the build applies to a copy, and the ECO has its own configuration, ``bilimbi_gtc_eco1``, with the locked limits under that name.
     - ``make eco-start`` compares the rebuilt routed DEF with release 1.0's SHA-256 (c5d41c946a275e55) before the ECO starts; lock item of the ECO configuration; run ``release-1.1``
     - fixed
   * - E2
     - A register added by the patch sits on the synthesized clock net, off every tree leaf and every chain. The scan check counts only one scan flop type and passes, and a register whose synthesized name gains a cell suffix is taken as removed, so its chain is cut.
     - serious
     - Registers are paired by RTL name. Each added register is a scan flop on a leaf of its own clock's tree, stitched into a chain of that tree, a removed register's chain is bridged, and the scan check counts flops of every type that are off the chains.
     - own scan checks on the ECO netlist, seen to fail on the planted fault ``unstitched_flop`` (a plain flop added off the chains); clock and skew items of run ``release-1.1``
     - fixed
   * - E3
     - Release 1.0's ECO round removes port buffers by setup repair and runs an unlocked detailed placement, so ``[frozen]`` placement fails on start cells. It times on the previous parasitics, so the patch nets have no wires, and incremental routing moves clock trunks under an SRAM lead that is 8 ps over its floor.
     - serious
     - The ECO's rounds lock every start cell around each detailed placement, let no repair remove one, time on parasitics extracted after the patch route and keep the clock wiring.
     - ``[frozen]`` placement of run ``release-1.1`` (no start cell moved, the swept gates listed under except); own clock check of run ``release-1.1``
     - fixed
   * - E4
     - A fix too wide for a patch, laid out again in full, fails ``[frozen]`` placement on nearly every cell, and an except that wide leaves the check empty.
     - serious
     - A change too wide for a patch stops as an architecture change, with its cells and units recorded, before its RTL is written.
     - the trace record (run ``eco1-trace``): the fix adds about 370 synthesized cells, all in u_us_grant
     - did not arise
   * - E5
     - The mutant that inverts the staging reader's discard condition is caught only while the writer is slower than the discard. A fix of the write rate removes that condition, and 27 of 30 mutants caught still passes the 85% bar.
     - serious
     - A named run must catch that mutant on the fixed RTL.
     - +test=backpressure (run ``eco1-mutant-discard``); mutants item of run ``release-1.1``
     - fixed
   * - G1
     - A grant that has started and is then cut, by a flush or by a data byte missing from u_stage, has its frames taken. The frames after the cut in that grant never reach the line and are not counted, and after a missing byte the frame that was cut is continued by the T-CONT's next grant as a lone last fragment.
     - serious
     - Pages are freed as frames leave the line. us_burst follows the GEM frames of each grant to the tx registers and reports BEGUN, END and a cut for a missing byte beside the outcomes. us_payload frees a frame's pages at its END, keeps its committed position in us_queue's commit page apart from the head, and at a cut or flush releases and counts only a frame whose header has left, restarting the T-CONT at its head (Core upstream, Grant outcomes and Flush and resets).
     - cut_grant (a line reset inside a grant of 62-byte frames), cut_stage (a missing byte inside a grant of 7-byte frames), both outside the twelve runs and in make ci
     - fixed
   * - G2
     - A grant starts while us_payload still writes it, or is dropped while its record still waits in the record FIFO, so its outcome arrives before its entry is complete or exists. The plan applied every outcome at once to the oldest entry.
     - serious
     - Outcomes wait in a core-side queue of 32 until their grant is staged, and a started grant that is still being written is committed at once and steps its commit page as it reads. An assertion compares each outcome's sequence number with its grant.
     - all twelve testbench runs with the RTL's assertions; backpressure (a grant dropped with UP_EN low behind a grant of 99 frames of 1 byte)
     - fixed
   * - G3
     - The writer waited for an earlier burst's grant of the same T-CONT at the grant's GEM part, after its header. A grant whose wait ended late then missed its first GEM byte and was cut, which loses frames (G1), instead of being skipped.
     - serious
     - The writer waits before the grant's header word, before it reads the PLOAMu message, the DBRu occupancy or the frame context, so a late grant is skipped and rolled back whole.
     - all twelve testbench runs; eqd has the closest bursts of one T-CONT (290 bytes apart)
     - fixed
   * - G4
     - With the wait inside a grant, a rollback of the T-CONT waited for the writer to leave that grant, while the writer waited for the earlier grant to be decided and rolled back, so both waited for ever.
     - serious
     - The wait before the header leaves the writer outside every grant. It ends once the earlier grant's outcome has been applied, rewind included, or once us_burst counts the grant as due soon (up_hurry_gray), and a grant written then on the earlier grant's frames is skipped if that grant is not sent (Core upstream, Grant outcomes).
     - all twelve testbench runs
     - fixed
   * - G5
     - A grant that is not sent lost its PLOAMu message, which was taken when the grant was written, and a grant of a later burst could send the next message while the first was returned.
     - serious
     - Messages stay in east_rx's buffer at a read index until their grant starts, and come back when it is not sent. A grant that asks for a PLOAMu waits before its header while a message-taking grant of an earlier burst is undecided, and sends no message if the count ends the wait. Index and head move on the same edge.
     - model self-check frames_kept_behind_dropped_grant; all twelve testbench runs
     - fixed
   * - G6
     - ``next`` off the last page of a T-CONT's list could leave the read page on a stale link, so a frame appended later would be skipped and another T-CONT's page read.
     - serious
     - us_queue keeps a flag for a frame at or after the read page; an append while it is clear loads the new frame's first page. An assertion checks that every read and ``next`` finds a frame there.
     - the assertion in all twelve testbench runs
     - did not arise; asserted
   * - G7
     - Once the second byte of a line cycle can move to the following grant, two grants can be decided in one ln_clk cycle, against a crossing of one outcome per cycle.
     - serious
     - us_burst queues the second outcome and gives at most one per cycle, with an assertion that every grant taken gets exactly one outcome in order.
     - idle_gem (one-byte grants on the second byte of a cycle); workload_nt32 (57 grants of 2 bytes at NUM_TCONT = 32)
     - fixed
   * - G8
     - A staged-grant queue of 2 x NT + 4 full entries stops the writer four grants into a second map's run of DBRu-only grants, where release 1.1 wrote all 32 headers ahead.
     - minor
     - One small entry per grant (4 x NT + 4) and frame contexts only for the grants that took one (2 x NT + 4).
     - not simulated: no case has two back-to-back maps of 16 DBRu-only grants
     - fixed by sizing, not shown
   * - G9
     - Pages stay in the queue until their grant starts, so the cap admits fewer frames and the DBRu reports pages that an earlier grant will already have carried.
     - minor
     - Kept. TCONT_OCC, the DBRu and the cap count a frame's pages until its last byte has left the tx pins, and the Interface and Core upstream pages say so. The default cap was not derived again.
     - backpressure (frames kept behind a dropped grant of T-CONT 3)
     - accepted
