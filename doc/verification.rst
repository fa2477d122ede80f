Verification
============

The block is verified against a Python reference model (``model/``) by a
self-checking top-level testbench (``tb/``). The model builds each test's
stimulus and expected results and writes them as case files into
``tests/cases/``. Its generator, ``model/gen_cases.py``, writes every case
again from scratch, and the files say that they are generated. The testbench
reads them and judges the design only at its ports.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files. Numbers are
hexadecimal unless stated.

``rx.hex``
  One 16-bit word per rx_pclk cycle, in order, as ``$readmemh`` reads it. The
  testbench drives word 0 on the first rx_pclk cycle after it releases
  rx_rst_n and the following words on the following cycles.

``cfg.txt``
  Register writes to make before traffic, one per line as ``W ADDR DATA``,
  and Port-ID map words as ``W 001C DATA`` like any other write. Lines that
  start with ``#`` are comments.

``eup.hex``
  The e_up words to send, one per line, 33 bits: bit 32 is e_up_last and bits
  31:0 are e_up_data. Configuration packets of cfg.txt are not repeated here.

``edn.hex``
  The expected e_dn data (type 0x1) and PLOAMd (type 0x5) packets in the
  order in which they end on the line, in the same 33-bit form. Because e_dn
  gives a waiting PLOAMd priority, data packets and PLOAMd packets are each
  compared in their own order. Read responses and status events are not
  listed; the testbench checks those from what it asked for.

``tx.txt``
  The expected bursts in order. Each burst starts with a line
  ``B TIME NBYTES FIRSTGRANT`` (decimal): TIME is the line time of the burst's
  first preamble bit in downstream bit times after the first bit of the first
  Psync in rx.hex reached the rx pins, without the block's constant offset
  T_FIX; NBYTES is the number of bytes of the burst from its first preamble
  byte to its last byte; FIRSTGRANT is the sequence number of its first grant.
  The burst's bytes follow, 16 to a line, as on the line (scrambled).

``meta.txt``
  ``KEY VALUE`` lines: the Psync bit offset, the number of frames, the number
  of grants, expected counter values (``COUNT ADDR VALUE``) and anything else
  that a test of this case needs. tests/cases/README.rst lists the keys.

End of a run
------------

A run follows its case until every expected burst has been judged, every
expected e_dn packet has arrived, every e_up packet has been sent and every
action of ``meta.txt`` has been taken. It then reads the counters that the
case lists, and the event sum of a run without a reset.

The stream then goes on with the case's own idle fill up to its last rx word,
and the testbench watches it as follows:

.. list-table::
   :header-rows: 1

   * - pins
     - the run fails on
   * - e_dn
     - any data, PLOAMd or status event packet (only answers to the
       testbench's own reads may come)
   * - tx_burst_en
     - any tx word with tx_burst_en high
   * - registers
     - any counter (0x0040 to 0x0074 and every TCONT_DROP) that reads
       otherwise at the last rx word than at the start of the fill

Note that the counters of the fill are read one at a time. Posted together,
their reads would queue behind the random e_dn stalls of ``backpressure``
and hold e_up off for longer than the testbench allows.

Line start
----------

The testbench releases core_rst_n first, reads the settings back and only
then releases rx_rst_n. ds_reassembly ages its contexts in steps of 16,384
core_clk cycles from the release of core_rst_n, so the rx word at which each
step falls depends on when the line side starts. In ``eqd`` the line side is
released exactly 250 rx words after the core side, and the run fails if the
read-back ends later. Every other run starts the line as soon as the
read-back is done.

Checks at the block's limits
----------------------------

These scenarios sit in the run that covers their part of the block. Each
follows a rule of the documents, and the run fails when the block breaks it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - run
     - scenario
     - rule
     - the run fails on
   * - ``backpressure``
     - T-CONT 3's grant of 600 bytes is dropped with UP_EN low while it would carry 99 frames of 1 byte and the first byte of a frame of 100 bytes
     - Line upstream, Grant outcomes (a grant that is not sent takes no frame)
     - the first burst after UP_EN returns, which must send all 100 frames whole
   * - ``errors``
     - eleven grants are dropped on arrival, then bursts 1, 3 and 4 of five are dropped with UP_EN low while GEM words fill every line cycle of the partition, so that the drops of bursts 3 and 4 join one run in the thirteenth entry of ds_cdc's drop queue
     - Interface, Status events and Counters, and Core side, Downstream crossing
     - 0x0058 and the event sum
   * - ``errors``
     - in the next frame, also full of GEM words, bursts 1, 3, 5, 7 and 9 of ten are dropped with UP_EN low and a sent burst between each two, so that five separate runs wait in ds_cdc for the next PCBd, and cross while a data frame holds e_dn
     - Interface, Status events and Counters (the events of one full map always fit)
     - 0x0058, which must read 19 after both frames, 0x0074, which must read 0, and the event sum
   * - ``errors``
     - a late burst of ten grants is outstanding when the next map arrives, and that map's first burst, on other T-CONTs, fills the context queue of 2 x NUM_TCONT + 4 entries while its eleventh grant waits, with the late burst's first grant in entry 6
     - Core upstream, Grant outcomes, and Interface, Counters (TCONT_OCC)
     - the burst of T-CONTs 0 and 1 after it, which must be sent whole, a third frame's grant that sends every frame left on T-CONT 0, TCONT_OCC and TCONT_DROP of T-CONT 0 at the end, and 0x0058 and 0x005C
   * - ``eqd``
     - under the largest EQD, the first map opens with a one-grant burst of T-CONT 0 dropped with UP_EN low, and the grant of T-CONT 0 that opens the next burst 4,800 bytes later, which us_payload reaches more than two upstream frames ahead, must wait for that outcome
     - Core upstream and Line upstream, Grant outcomes (a grant goes ahead only once the line side counts it as due soon)
     - that burst, which must be sent, every burst after it, and 0x0058 and 0x005C
   * - ``fragment``
     - one-grant bursts on T-CONT 3 right behind each other, PLOAMu bursts 13 to 29 bytes behind a PLOAMu grant while messages wait, and bursts of 40 to 80 bytes 16 to 29 bytes behind a grant of 6 to 13 bytes of the same T-CONT
     - Core upstream and Line upstream, Grant outcomes (a grant goes ahead once the line side counts it as due soon, and a PLOAMu grant then sends no message)
     - every burst, which must be sent whole with its own fragments, Message-ID 0x04 with Ind bit 7 set in each second PLOAMu grant, and 0x005C
   * - ``fragment``
     - three runs of one-grant bursts skipped behind a grant of their T-CONT dropped with UP_EN low, the first two on an idle line and the last under a GEM frame, so that its three skips join one run in the third entry of ds_cdc's skip queue
     - Line upstream, Grant outcomes (a header with the old epoch), and Core side, Downstream crossing
     - the bursts, 0x0058 and 0x005C, which must read 3 and 5, and the event sum
   * - ``pidmap``
     - in two runs of one-grant bursts on T-CONT 1, the first burst waits for the outcome of an anchor burst 4,210 bytes ahead, and each later burst follows the one before it 28 to 72 bytes later, so that in the second run the outcome of a grant often arrives in the cycle that stages it
     - Line upstream and Core upstream, Grant outcomes (each outcome is applied to its own grant, in grant order)
     - us_payload's assertion that each outcome carries the sequence number of the oldest staged grant still without one, every burst of the runs, and 0x005C
   * - ``pidmap``
     - three bursts in which 58 frames of 1 byte, 71 of 4 and 87 of 8 follow a grant of 3,000 bytes in large frames that has used the staging lead, each with a grant of 200 bytes after them
     - Core upstream, Rate
     - the three bursts, which must be sent whole, and 0x0058 and 0x005C
   * - ``errors``
     - four corrected GEM headers in the frame after a frame without header errors
     - Line downstream, Headers
     - every e_dn data packet, and 0x0064
   * - ``idle_gem``
     - a burst whose first preamble bit follows the last bit of the burst before it in the same tx word
     - Line upstream, Grant queue and Where requests meet
     - the second burst, and 0x0058
   * - ``idle_gem``
     - a grant of 1 byte on the second byte of a line cycle inside a burst, and at the end of a burst that the next burst follows 2 bytes later
     - Line upstream, Staging read side and Burst contents
     - the three bursts, and 0x0058 and 0x005C
   * - ``frames1522``
     - e_up data packets of 2,045, 2,046 and 2,047 bytes
     - Interface, e_up packets
     - the bursts that carry them, and 0x0068
   * - ``workload_nt32``
     - the workload with the block built with 32 T-CONTs: data packets on T-CONTs 0 to 3 and a run of 57 grants of 2 bytes, 64 grants of ours in the map
     - Interface, e_up packets, and Line upstream, Staging read side
     - the burst, and 0x0058, 0x005C and 0x0068
   * - ``held_runs``
     - a grant that waits for the outcome of an earlier burst of its T-CONT until it is due soon, with 14 grants of 2 bytes or of 8 to 30 bytes behind it in its burst, and 16 grants of 2 to 31 bytes in bursts a few bytes apart
     - Core upstream, Grant outcomes and Rate, and Line upstream, Staging read side
     - every burst, which must be sent whole, each DBRu, and 0x0058 and 0x005C
   * - ``held_runs_nt32``
     - ``held_runs`` with the block built with 32 T-CONTs
     - the same
     - the same

Bursts with no empty tx word between them come as one run of tx words with
tx_burst_en high. The testbench then matches each burst from the bit where
the one before it ended, and checks the pad bits around all of them.

``workload_nt32`` stays outside the twelve runs of the sign-off, which build
the block at its default of NUM_TCONT. ``make sim-verilator-workload_nt32``
builds the testbench with the block at NUM_TCONT = 32 and runs it, and
``make sim-workload_nt32`` runs it in the four-state simulator. Both put the
defparam of ``tb/bilimbi_gtc_tb_nt32.svh`` into a copy of the bench, since
Verilator takes a defparam of one level only.

Skipped grants
--------------

A grant that carries GEM frames, or asks for a PLOAMu, waits before its
header for the outcome of an earlier burst that can give back its frames or
its message, but only until us_burst counts it as due soon (Core upstream,
Grant outcomes). It is then written on the earlier grant's frames with its
T-CONT's epoch, and it is skipped if the earlier grant is not sent. A PLOAMu
grant written then sends no message. us_burst counts a grant as due soon
65,536 bit times before its burst's start compare. The model takes such a
header as written 65,538 bit times before its own burst begins, or when the
earlier burst is decided if that comes first. It skips a burst whose first
grant is a GEM grant due less than 65,336 bit times after an earlier grant
of its T-CONT that was not sent, and sends no message in a PLOAMu burst due
less than 65,336 bit times after an earlier burst that took one. The
generator refuses a case with such a burst due between 65,336 and 65,786
bit times after the earlier one. A skipped burst's first grant counts in 0x005C and
the rest of its burst in 0x0058, and its frames stay queued.

In the runs of ``pidmap`` each burst follows one of the same T-CONT that is
sent, 448 to 1,152 bit times after its first bit, 23,904 for the second
run's anchor and 67,360 for the first burst of each run, and the block sends
every one of them.

Mutants that no input shows
---------------------------

One mutant of the function sign-off's draw changes no output under any input
that the documents allow: the lost reset of ds_pcbd's frame_ref. ds_pcbd
loads frame_ref from the upstream frame counter at word 0 of every frame
that the framer passes, and reads it only to number the grants of that
frame's map. The framer passes words only in sync, and it enters sync at the
edge that also restarts its word count, so word 0 is the first word passed
after every reset and every new lock. The reset value is therefore never
read. The check's proof does not settle it in the time it allows, so it is
listed as a survivor.

Catches that depend on the case
-------------------------------

Two mutant catches rest on where the case places its traffic. Each of these
cases is laid out so that the catch holds over a wide range, and the
generator takes options that move the traffic, so you can sweep the range
again after a change:

.. list-table::
   :header-rows: 1

   * - case
     - generator option
     - value in the case
     - values that catch the mutant
   * - ``backpressure``
     - ``--drop-gem-lead``
     - 600 rx words
     - 25 to 1,150 rx words
   * - ``fec``
     - ``--tiny-frames``
     - 100 frames
     - 25 to 110 frames
   * - ``fec``
     - ``--idle-bytes``
     - 1,200 bytes
     - 400 to 2,000 bytes
   * - ``fec``
     - ``--tiny-size``
     - 1 byte
     - 1 to 32 bytes

The mutant of ``backpressure`` holds bit 2 of the amount added to the
status-drop counter (0x0074) at 0, and that of ``fec`` inverts the discard
condition of the staging read side.

In ``backpressure`` the first run of six dropped grants must meet an idle
line, so that each grant gives an event entry of its own and the entries
fill east_tx's event queue. The second run comes 1,474 rx words later,
under a GEM frame of 2,400 bytes, so its drops merge into one entry of five
grants that east_tx drops. e_dn_ready is held low until 300 rx words after
that frame, because the merged entry leaves the crossing only once the frame
has passed. The generator refuses a lead that brings the frame within 300 rx
words of the first run.

In ``fec`` three grants that start inside the third burst are dropped when it
ends: an idle grant of 1,200 bytes, a grant of 100 frames of 1 byte and a
grant of 8 bytes. The staging read side discards the idle grant's words
faster than the line would have sent them, so us_payload starts the small
frames with little lead, and it writes them more slowly than they are
discarded. The short grant is therefore dropped before its header is written.
With frames of 36 bytes the mutant passes, because us_payload then writes
them about as fast as the read side discards them.

If you move the traffic of either case, sweep its option again with the
mutant in a scratch copy of the RTL, as the run record "Testbench, latency
and mutant runs" describes under "Sweeps of the backpressure and fec
catches".

These are release 1.0's cases. Release 1.1 moves the catch of the inverted
discard condition from ``fec`` to ``backpressure`` (Release 1.1 below).

Listed misses
-------------

A listed miss is a case that follows the documents and fails on the RTL. It
stays out of the twelve runs until the defect is mended, and you run it
alone with ``make sim-NAME`` or ``make sim-verilator-NAME``. No case fails on
the RTL of release 1.3.

Cut grants
----------

Two cases outside the twelve runs show that a started grant that is cut, by
a line reset or by a data byte missing from u_stage, releases and counts
only the frame in which the cut falls and keeps the frames behind it queued.
``make sim-cut_grant`` and ``make sim-cut-stage`` run them, and ``make ci``
includes both. Both fail on the RTL that freed a started grant's pages as
the writer stepped past them (commit 584ade3) and pass on the RTL that frees
a frame's pages only once its last byte has left the tx pins.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - case
     - defect
     - rule
     - the run fails on
   * - ``cut_grant``
     - a started grant that a line reset cuts loses the frames it had taken ahead of the line
     - Core upstream, Admission and Flush and resets, and Interface, Counters (TCONT_DROP)
     - TCONT_OCC and TCONT_DROP read after the re-lock, the burst of the later grant, and TCONT_DROP at the end
   * - ``cut_stage``
     - a started grant that the line side cuts for a data byte missing from u_stage loses the frames it had taken ahead of the line
     - Line upstream, Grant outcomes, Core upstream, Rate, and Interface, Counters (TCONT_OCC, TCONT_DROP)
     - TCONT_OCC and TCONT_DROP read after the cut, the burst of the later grant, and TCONT_DROP at the end

In ``cut_grant`` the line is in sync with UP_EN set, and T-CONT 0 holds 40
frames of 62 bytes under a cap of 60 pages, so TCONT_OCC reads 40 before
the map. One grant of 2,600 bytes at SStart 500 takes them. rx_rst_n falls
378 bytes into its burst, in the sixth frame after five have gone out
whole, and stays low for 47 rx_pclk cycles (about 300 ns). The testbench
does not judge a burst that a reset cuts. After the re-lock TCONT_OCC must
read 34 and TCONT_DROP 1, and a grant of 3,500 bytes for T-CONT 0 must send
those 34 frames whole. The frame in progress is released and counted, and
the frames that the cut grant had staged ahead of the line stay queued.
On the RTL of commit 584ade3 the four-state simulator gives::

  [293819000] tb: ERROR register 0200 reads 18 at rx word 45570, expected 34
  [293853000] tb: ERROR register 0300 reads 0 at rx word 45571, expected 1
  [354505000] tx: ERROR burst 0 (grant 0) differs from byte 15 of 3510: got 06, expected fe
  [355999000] tb: ERROR counter 0300 reads 0, expected 1

On commit 25f10c3 Verilator gave the same four errors about 0.1 us later,
the first at 293928000. TCONT_OCC falls by 22, the frames that the cut grant
had sent or read, and none of them is counted, so the later grant carries
other frames than the seventh to the 40th.

``cut_stage`` (Testbench cases) cuts a grant of 110 frames of 7 bytes 2,524
bytes into its burst, inside the 92nd frame, where us_payload has fallen
behind the line. The cut burst itself matches on the RTL of commit 584ade3,
and 0x005C counts the cut grant, but the 18 frames behind the cut, which the
grant had read, are freed and lost::

  [251366000] tb: ERROR register 020c reads 0 at rx word 38944, expected 18
  [251399000] tb: ERROR register 030c reads 0 at rx word 38945, expected 1
  [421763000] tx: ERROR burst 1 (grant 2) differs from byte 9 of 1333: got 18, expected 1a
  [423288000] tb: ERROR counter 030c reads 0, expected 1

Byte 9 is the later burst's Ind byte, which no longer counts T-CONT 3. The
check that matters does not depend on where the cut falls: no frame may be
lost without a count, and none may be sent twice. ``make sim-cut-stage``
therefore writes the case again for the cut that a run shows when it falls
elsewhere (Testbench cases). It was tried with the case written for a cut at
2,500 bytes, where the run reported::

  [179416000] tx: ERROR burst 0: laser on for 1263 words, the burst needs 1251 (2500 bytes from bit 10)

and the case written from that log is the committed one.

The page mend also changes what the model expects of two of the twelve
runs, since a frame now counts in TCONT_OCC, the DBRu and Ind until its last
byte has left the line. On the RTL of commit 584ade3 they failed::

  [549073000] tb: ERROR counter 0200 reads 1, expected 3
  [354917000] tx: ERROR burst 1 (grant 29) differs from byte 9 of 3074: got 00, expected 02

The first is ``errors``, whose T-CONT 0 then ended with a frame partly
sent, and the second ``backpressure``, whose burst of T-CONTs 0 to 2 has its
header written while T-CONT 3's frames are still on the line.

The mend also holds a frame's pages against its T-CONT's cap and the pool
until us_payload frees them, about 40 core_clk cycles after the frame's END
event has crossed. The send windows of ``eup.hex`` opened 64 bit times after
the last byte of the frames whose pages a packet needed had left the tx
pins, so four runs sent frames that us_queue then dropped whole at the tail.
On the RTL of commit 381cd6f the four-state simulator gave::

  [287942000] tx: ERROR burst 0 (grant 0) differs from byte 3580 of 19376: got 8c, expected a3
  [376526000] tb: ERROR counter 0300 reads 1, expected 0
  [219302000] tx: ERROR burst 2 (grant 8) differs from byte 1985 of 3481: got 0a, expected 17
  [279724000] tx: ERROR burst 0 (grant 0) differs from byte 12194 of 18347: got 68, expected 17
  [393227000] tx: ERROR burst 1 (grant 0) differs from byte 202 of 5010: got e0, expected a5

in ``workload``, ``fec``, ``frames1522`` and ``resets_rx``, with more
counter errors in each. A monitor kept outside the project showed every drop
12 or 13 core_clk cycles after the END of an earlier frame of the same
T-CONT had crossed, while that frame's free was still waiting. Each
dropped frame would have taken its T-CONT past its cap, so each drop
follows Core upstream, Admission.

.. list-table::
   :header-rows: 1

   * - run
     - T-CONT
     - pages held
     - frame
     - cap
   * - ``workload``
     - 0, 1, 3
     - 27, 25, 24
     - 8, 9, 9
     - 32
   * - ``fec``
     - 0
     - 28
     - 8
     - 32
   * - ``frames1522``
     - 0, 1
     - 9, 9
     - 17, 17
     - 24
   * - ``resets_rx``
     - 0
     - 34
     - 11
     - 40

The model now opens a window only 2,000 bit times (FREE_BITS) after that
last byte, so no frame is sent while its admission hangs on a free that may
not have been made. ``workload`` then needs a cap of 34 pages on T-CONTs 0
to 3 (Testbench cases), and the four runs pass with no tail drop.

Planted faults
--------------

The sign-off configuration plants six deliberate faults, each in a copy of the
project and its build, and each must turn a passing check into a failing one.
The patches and scripts are in ``tests/faults/``, and
``runs/planted_faults.rst`` records the runs that tried them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - fault
     - what it changes
     - caught by
   * - ``burst_latency``
     - a second register in front of the tx pins, one ln_clk cycle more from the grant start to the first burst bit
     - the offsets run of the testbench
   * - ``psync_latency``
     - a second register at the rx pins, one rx_pclk cycle more from Psync to the frame counter
     - the offsets run of the testbench
   * - ``sync_stage``
     - the read acknowledge of the asynchronous FIFOs crosses through one register in place of a synchronizer
     - the crossings check
   * - ``lockups_dropped``
     - both lockup latches taken out of the routed layout
     - the structure check, whose allowed latches are then gone
   * - ``lockup_dropped``
     - one lockup latch taken out (chain 3, core_clk tree to ln_clk tree)
     - ``make check-scan-clocks``, which traces every chain element's clock to its root mux in the routed netlist
   * - ``tx_phase_logic``
     - tx_phase driven through two inverters instead of straight from its flop
     - ``make check-port-flops``, which wants every registered output driven by a flop through buffers only

Note that no timing item catches the last two. A single missing lockup latch
keeps 0.28 ns of hold slack in shift on this layout, and tx_phase behind two
inverters still meets its setup (0.451 ns against 0.522 ns on the layout of
run ``reviewed``), so the two own checks stand for them. In run
``release-1.0`` the faults check caught all six in 72 s. Gate-level
simulation, equivalence and the decks are not run on the faults. To repeat
them alone, run ``signoff run signoff/bilimbi_gtc.toml --only faults`` with
the routed layout in ``build/``.

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's layout. us_grant drops a
grant on arrival when its burst would begin before the last kept grant ends
(Line upstream, Grant queue), so no staging word is written or discarded for
it. The release's RTL and test changes are kept as patches beside release
1.0's tree, and ``make eco-source`` applies them to a copy in
``build/eco1/src`` and writes that copy's cases again from its own model.
The cases of this section are therefore release 1.1's and exist only in that
copy. The tree's own cases, and the text above, stay those of release 1.0.
The run record "Release 1.1 test runs" gives every run named below.

The fec case
~~~~~~~~~~~~

Release 1.1's ``fec`` case carries the point at which release 1.0 failed.
A grant of 8 bytes with a PLOAMu, an idle grant of 1,200 bytes and a grant of
4,500 bytes on T-CONT 3, sized for 100 queued frames of 40 bytes, would each
begin before the third burst ends. Each is dropped as it arrives and counted
at 0x0058, none takes a frame or a PLOAMu message, and the last burst must be
sent with bit 1 of its Ind byte set. On release 1.0's RTL the words of these
grants are written and discarded behind the third burst, and the last burst
passes before its header is read (run ``eco1-fail-1.0``)::

  tx: ERROR burst 3 (grant 11, line time 598643) was not sent
  tb: ERROR counter 0058 reads 5, expected 3

The same case passes on release 1.1's RTL (run ``eco1-fec-fixed``). The
sign-off configuration of release 1.1 puts release 1.0's us_grant and top
level back into the copy as its planted fault ``fix_reverted`` and expects
this run to fail.

The discard mutant and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because release 1.1's ``fec`` drops its grants on arrival, it has no staging
words to discard, and it passes with the mutant that inverts chk_valid in the
staging reader's discard condition. ``backpressure`` is now the named run for
that mutant. With UP_EN low it drops an idle grant of 1,200 bytes, a grant of
frames of 1 byte on T-CONT 3 and a grant of 8 bytes at their start.
us_payload writes the small frames more slowly than the read side discards
them, so the short grant falls due before its header is read, and that header
must then be skipped as older than the next grant's. With the mutant, the
bursts sent after UP_EN returns are lost (run ``eco1-mutant-discard``)::

  tx: ERROR burst 0 (grant 12, line time 495411) was not sent
  tb: ERROR counter 0058 reads 14, expected 12

.. list-table::
   :header-rows: 1

   * - generator option
     - value in the case
     - values run, each catching the mutant
   * - ``--slow-frames``
     - 100 frames
     - 95, 100, 110 and 112 frames (the generator then accepted 95 to 112)
   * - ``--drop-gem-lead``
     - 600 rx words
     - 25, 300, 600, 900, 1,150 and 1,200 rx words, at 100 frames

The values come from run ``eco1-mutant-range``, where the design passed at
every point. Below 95 frames the generator refuses the case, because by its
estimate the small frames would be written less than 2,000 bit times after
the short grant falls due. Above 115 frames the send windows of e_up can't
be met. The ``--drop-gem-lead`` range of the status-drop mutant has not been
measured again on this case.

The case has changed since that run. The last of its frames on T-CONT 3 is
now 100 bytes long, the frames stay queued after their grant is dropped and
are sent by the first burst after UP_EN returns, and the generator accepts
95 to 115 of them. With the inverted discard condition in the RTL that keeps
those frames queued, the case at 100 frames still loses both bursts::

  tx: ERROR burst 0 (grant 12, line time 495411) was not sent
  tb: ERROR counter 0058 reads 14, expected 12

The ranges in the table above have not been measured again on this case.

Appended frames
~~~~~~~~~~~~~~~

After the case's last frame the testbench appends four empty frames of its
own, each with a correct BIP, a PLOAMd for another ONU, an empty map and idle
GEM frames. In release 1.1 the watch of the idle fill goes on for 256 rx
words past the case's last word (``APPENDED_WATCH_WORDS``), or past the end of
the case's checks if that comes later, and the counters are read again at its
end. The run fails on the same events as in the idle fill (End of a run
above). The 256 words cover the first appended frame's PCBd, so its PLOAMd,
its BIP over the case's last frame and its empty map are all judged. In
``fec`` the run ends about 500 rx words into that frame, and the other three
appended frames are never sent. In run ``eco1-watch-probe`` a flipped bit in
the first appended frame's BIP failed the run on 0x0040, and that frame's
PLOAMd sent to the block's own ONU-ID failed it on e_dn.

Sweep of the fec case
~~~~~~~~~~~~~~~~~~~~~

``model/sweep_fec.py`` writes ``fec`` at every point of a grid of four
generator options and runs each point on the RTL folder that ``--rtl`` names,
four points at a time (``--jobs``). It writes ``results.tsv`` with a verdict
for each point and ends with a summary line such as this one from run
``eco1-sweep``::

  sweep: 79 pass, 34 pass (frames queued by the last burst's start), 0 fail, 0 refused by the generator

.. list-table::
   :header-rows: 1

   * - generator option
     - range
     - values in the full grid
   * - ``--tiny-size``
     - 1 to 64 bytes
     - 1, 8, 16, 24, 32, 40, 48, 56, 64
   * - ``--tiny-frames``
     - 25 up to what the page pool holds
     - 25, 60, 100, 110, 112, 115 and the pool's top (116 to 118)
   * - ``--idle-bytes``
     - none to 2,000 bytes
     - 0, 400, 1,200, 2,000
   * - ``--short-drops``
     - 1 to 3 short grants
     - 1, 2, 3

Every small frame takes one page of the 128-page pool and holds it to the end
of the case. When the last burst starts, its frames on T-CONTs 0 and 1 hold
12 pages, or one page less for each dropped grant beyond three, since each
of these replaces a grant of the first burst. The generator therefore
accepts at most 116 frames with one short grant (117 with two and 118 with
three, when the idle grant is there), and refuses more (run ``eco1-pool``).
The sweep does not rely on these numbers. For each frame size, idle grant
and number of short grants at the top of its grid (21 in the full grid, 6 in
the corner grid), it asks the generator for one more frame at a time from 110
until the case is refused, and runs the last count accepted. The full grid
then holds 113 points and the corner grid 30.

Where the pool leaves too little time to queue the small frames by the end
of the third burst, the generator queues them by the start of the last burst
and says so. Such a point no longer tests the grant sized for the frames, so
the sweep gives it the verdict "pass (frames queued by the last burst's
start)" and lists it apart. A point that the generator refuses, whose
generator output does not say where the frames are queued, or whose run ends
without a verdict fails the sweep, and the script then exits with status 1.

Release 1.1's RTL passed all 113 points of the full grid (run
``eco1-sweep``). At 34 of them the frames were queued by the last burst's
start: every point of 48 to 64 bytes from 100 frames up, and 7 points of 40
bytes (3 of the points at 100 frames with two or three short grants, and all
4 from 115 frames up). Release
1.0's RTL failed all 30 points of the corner grid (run ``eco1-sweep-1.0``),
but lost the last burst at only 13 of them: frames of 32 bytes behind 2,000
idle bytes, of 40 bytes from 100 frames behind 1,200 or 2,000 idle bytes,
and of 64 bytes. At the other 17 (frames of 1 or 16 bytes, and frames of 32
or 40 bytes with fewer frames or a smaller idle grant) release 1.0 sent the
burst, and only its Ind byte showed that the dropped grant had taken the
small frames.

Release 1.2
-----------

The cases of this section fail on release 1.2's RTL (commit 64a7aac) and
pass on the RTL with the mend. Each run takes the same case files in both
simulators, with ``SIM_RTL`` naming release 1.2's RTL for the failing runs.

Outcome lost as its grant is staged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2, us_payload could commit the grant in progress with its
outcome in the very cycle that staged that grant. The push cleared
grant_started, so the grant was staged as still waiting, and each later
outcome was applied to the grant before its own. The rate bursts of
``pidmap`` fail first on release 1.2, so the pairs were also run alone, with
``--rate-counts 10,10,10``, which release 1.2 sends whole. Verilator stops
at the assertion::

  [257400000] %Error: us_payload.sv:1631: Assertion failed in bilimbi_gtc_tb.dut.u_us_payload: 'assert' failed.

The four-state simulator reports the failed assertion at line 1631 of
us_payload and goes on, losing every burst after it::

  [257811000] tx: ERROR burst 6 (grant 12, line time 631971) was not sent
  [258582000] tx: ERROR burst 7 (grant 13, line time 632819) was not sent
  [314471000] tb: ERROR counter 005c reads 17, expected 0

In Verilator the run failed the same way at every line lead from 430 to
442 rx words (``+line_lead``), which moves the core_clk phase over ten
cycles, and at divider phase 1, and so does the whole case. On the RTL of
commit ffa2068, which holds this mend and not the next, the staging cycle
meets the outcome at three to seven of the ten pairs at each of these
points, which is how often release 1.2 meets the fault. With ``--pair-sizes
74`` it met it at two to four, and with 78 or 82 at none at most leads. On
main's RTL, whose writer is faster since commit f770580, it meets it at one
or two pairs at 13 of the 14 points and at none at one of them. The whole
case passes on main's RTL in both simulators at each of these points.

Since commit 096b253 a grant whose burst is due within 2,048 bit times no
longer waits for an earlier burst's outcome, so the second grants of the
pairs, due 832 to 880 bit times after the first burst, were written long
before their bursts, and at the default start in Verilator the pairs met the
fault at none. ``pidmap`` now holds two runs of one-grant bursts in their
place (Testbench cases), and the generator's ``--pair-sizes`` option went
with the pairs. A run's first
burst was due 2,592 bit times or more after its anchor burst, so its header
waited for the anchor's outcome, and each later burst was written as the one
before it started. The runs were timed on main's RTL of commit 25f10c3.
Since us_burst counts a header as due soon 65,536 bit times ahead, a run's
first burst follows its anchor by 4,210 bytes so that it still waits. The
first three bursts of a run are then written long before their outcomes,
and at the default line start the runs met the fault at none. From the
fourth burst on, us_payload writes the bursts back to back, so the second
run was laid out again (Testbench cases): three steps of 28 bytes bring the
writer up to the line, and steps of 56 bytes then keep each write within
about a cycle of its own outcome.

The cycles that meet the fault were counted with a monitor kept outside the
project. It counts the cycles in which sq_push is high while every other
term of live_commit holds.

.. list-table::
   :header-rows: 1

   * - RTL
     - simulator
     - points
     - bursts that meet the fault
   * - main
     - four-state
     - line leads 430 to 439 rx words at divider phases 0 and 1 (20 points)
     - 4 to 7 of 10 at every point
   * - main
     - four-state
     - default line start, divider phases 0 and 1
     - 7 and 5
   * - main
     - Verilator
     - default line start, divider phases 0 and 1
     - 5 and 7
   * - release 1.2
     - four-state
     - the same 20 points
     - 1 at every point, and the assertion fails

Every point passes on main's RTL. On release 1.2 the rate bursts still fail
first, and the whole case and the runs alone (``--rate-counts 10,10,10``)
then stop at the assertion in Verilator::

  [255550000] %Error: us_payload.sv:1631: Assertion failed in bilimbi_gtc_tb.dut.u_us_payload: 'assert' failed.

The four-state simulator reports the failed assertion at line 1631 at
255907971 ps, goes on and loses the next burst of the run::

  [256641000] tx: ERROR burst 7 (grant 13, line time 628531) was not sent

A copy of main's us_payload without ``!sq_push`` in live_commit fails the
same assertion, now at line 1711, in the second run. Verilator gives::

  [293011000] %Error: us_payload.sv:1711: Assertion failed in bilimbi_gtc_tb.dut.u_us_payload: 'assert' failed.

and the four-state simulator fails it at 292910931 ps and then::

  [293639000] tx: ERROR burst 12 (grant 18) differs from byte 15 of 52: got 9c, expected 9d

On the RTL that frees a frame's pages at its end (commit 381cd6f), the same
monitor gives these counts with the second run laid out again. Every point
passes.

.. list-table::
   :header-rows: 1

   * - RTL
     - simulator
     - points
     - bursts that meet the fault
   * - 381cd6f
     - four-state
     - line leads 430 to 439 rx words at divider phases 0 and 1 (20 points)
     - 2 to 5 of 14
   * - 381cd6f
     - four-state
     - default line start, divider phases 0 and 1
     - 4 and 4
   * - 381cd6f
     - Verilator
     - default line start, divider phases 0 and 1
     - 3 and 5
   * - 381cd6f
     - Verilator
     - line leads 430, 433, 436 and 439 rx words at divider phase 0
     - 5, 5, 3 and 5

The bursts that meet it are the eighth to the fourteenth of the second run,
and the first run meets it at none. A copy of that RTL's us_payload without
``!sq_push`` in live_commit fails the outcome assertion, now at line 1853,
in the second run. Verilator stops there::

  [322463000] %Error: us_payload.sv:1853: Assertion failed in bilimbi_gtc_tb.dut.u_us_payload: 'assert' failed.

The four-state simulator reports it five times, the first at 321279867 ps,
and the run fails on the failed assertions while every burst still matches.

Status events of one map lost under GEM load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2, east_tx's event queue held four entries. ds_cdc sends the
runs that wait under a full GEM partition in the next PCBd, so when a data
frame held e_dn then, the fifth run found the queue full, and its status
packet was dropped and counted at 0x0074 with e_dn_ready high throughout.
``errors`` had the five runs, but its partition ended on a long GEM frame,
whose data packet began only as the runs crossed, so east_tx took the first
run before it and never held more than three. The run also checked 0x0074
only through the event sum, which a lost packet keeps. The partition now
ends on a short frame, so the frame before it is still on e_dn when the
runs cross, and every case that keeps e_dn_ready high lists 0x0074 as 0.
Neither change catches the fault alone. On release 1.2 the packet of burst
9 (sequence number 0x0E) is lost::

  [549048000] tb: ERROR counter 0074 reads 1, expected 0
  [549048000] tb: 18 grant events and 1 lost add up to 19 dropped and 0 skipped

The four-state simulator gives the same error at 548940000. On main's RTL,
whose event queue holds 2 x NUM_TCONT + 2 entries since commit ca4bfe0, all
19 events arrive and the run passes in both simulators.

Status-drop count behind a full event queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With east_tx's queue of 2 x NUM_TCONT + 2 entries, the twelve drops of
``backpressure`` all fit, no status packet was lost, and the sign-off
mutant that holds bit 2 of the amount added to 0x0074 at 0
(``u_cfg_regs.g_counter[13].u_counter``) passed the run. ``backpressure``
now drops a full map of one-grant bursts ahead of its twelve grants, all
while e_dn_ready is held low (Testbench cases). The 22 single drops come as
entries of their own, so the queue is full when the last run's merged entry
of five grants arrives, and east_tx drops it with a single add of 5. The
event sum then needs 10 lost packets. With the mutant in a scratch copy of
cfg_regs_counter, Verilator gives::

  [367759000] tb: ERROR 18 grant events and 6 lost, counters give 28 dropped and 0 skipped

The four-state simulator gives the same error at 367159000. Main's RTL
passes in both simulators with 18 grant events and 10 lost, and the case's
old layout passes with the mutant. In the four-state simulator the catch
holds with the GEM frame started 25 to 1,200 rx words ahead of the last
run's drop (``--drop-gem-lead``). At 1,300 the run's drops no longer merge
and the mutant passes. The inverted discard condition of the staging read
side still fails the run there, with bursts 0 and 1 not sent.

Small-frame rate
~~~~~~~~~~~~~~~~

On release 1.2, us_payload wrote small frames more slowly than release 1.1.
After the outcome of a started grant, the frees of the pages it had stepped
past held the queue port ahead of the writer's descriptor and payload reads,
so a frame of 1 byte took 22 core_clk cycles in place of 18. Behind a grant
that had used the staging lead the grant of small frames then ran out of
staged bytes a few bytes before its end, and the grant behind it was
skipped. ``pidmap`` fails at each of its three rate bursts. With
``--pair-sizes 62``, at which no pair meets the fault above, Verilator
gives::

  [186837000] tx: ERROR burst 1 (grant 1) differs from byte 3354 of 3558: got 00, expected 29
  [186837000] tx: ERROR burst 1: laser on for 1678 words, the burst needs 1780 (3558 bytes from bit 11)
  [216595000] tx: ERROR burst 2 (grant 4) differs from byte 7 of 3849: got 99, expected 9f
  [216595000] tx: ERROR burst 2: laser on for 1818 words, the burst needs 1926 (3849 bytes from bit 11)
  [249683000] tx: ERROR burst 3 (grant 7) differs from byte 7 of 4341: got 31, expected ef
  [249683000] tx: ERROR burst 3: laser on for 2071 words, the burst needs 2171 (4341 bytes from bit 3)
  [314163000] tb: ERROR counter 0058 reads 2, expected 0
  [314163000] tb: ERROR counter 005c reads 3, expected 0

A burst whose first difference is byte 7 differs first in its BIP, which
covers the bytes that the cut burst before it did not send, and so does
every burst after them. With ``--rate-counts`` of ``58,10,10``,
``10,71,10`` and ``10,10,87`` (and ``--pair-sizes 62``) each burst at the
bound is cut on its own, at bytes 3,354, 3,634 and 4,130. The four-state
simulator reports the same differences about 0.1 us earlier. The RTL of
commit f770580, which keeps frees and rewinds off the queue port ahead of the
writer's reads, passes in both simulators, and in Verilator also at every
line lead from 430 to 442 rx words and at divider phase 1.

Close bursts
------------

``fragment`` passes on the RTL of the close-burst change and fails on the
RTL before it (commit fa78a25), on which a grant behind an earlier burst of
its T-CONT waited for that burst's outcome whatever the time left. It fails
there at each kind of close burst::

  [200661000] tx: ERROR burst 5 (grant 9, line time 494259) was not sent
  [204519000] tx: ERROR burst 7 (grant 11, line time 503859) was not sent
  [204635000] tx: ERROR burst 8 (grant 12, line time 504147) was not sent
  [204750000] tx: ERROR burst 9 (grant 13, line time 504435) was not sent
  [213752000] tx: ERROR burst 11 (grant 15, line time 526339) was not sent
  [325917000] tx: ERROR burst 17 (grant 25, line time 805427) was not sent
  [549836000] tx: ERROR burst of 8 words at line time 1364275 matches no expected burst (late or unexpected)
  [572742000] tb: ERROR counter 005c reads 8, expected 5

Grants 9 and 11 to 13 are the bursts of T-CONT 3, grant 15 is the PLOAMu
burst at a lead of 13 bytes and grant 25 the GEM burst at a lead of 16
bytes. The other GEM pairs were sent there, at leads of 18 bytes and more.
The last line is the first skip of a stale run, which the old RTL wrote
after the drop and sent. Without the stale runs (commit 16a5cd7) the GEM
burst at a lead of 18 bytes was not sent either, and 0x005C read 7.

The stale runs of ``fragment`` catch two mutants of the function sign-off
that no other run catches. With the merge of
``u_ds_cdc.u_skip.g_entry[2]`` removed, the third run's skips leave as
separate counts::

  [572742000] tb: ERROR counter 005c reads 3, expected 5

With us_burst's ``next_stale`` held at 0, the stale bursts are sent::

  [549836000] tx: ERROR burst of 8 words at line time 1364275 matches no expected burst (late or unexpected)
  [558195000] tx: ERROR burst of 8 words at line time 1385075 matches no expected burst (late or unexpected)
  [566759000] tx: ERROR burst of 24 words at line time 1405875 matches no expected burst (late or unexpected)
  [572742000] tb: ERROR counter 005c reads 0, expected 5

Both mutants pass the other twelve runs. The catch rests on the ``CTRL``
writes that set UP_EN again, which must land between the start of the
dropped grant and that of the first skip, 1,120 bit times later. The case
passes with these writes moved from 32 rx words earlier to 37 later, and
fails at 33 earlier (the dropped grants are sent) and 38 later (the first
skips are dropped), at both divider phases and three line leads. If you move
the stale runs, try these edges again with a copy of ``meta.txt`` whose
``CFG_AT`` words are moved.

Headers of far grants
~~~~~~~~~~~~~~~~~~~~~

``hurry`` checks that a grant due beyond the time in which the line side
counts a header as due soon still waits for an earlier burst's outcome, and
that a grant due within it does not. A PLOAMu grant 4,400 bytes behind an
earlier message-taking burst of the same map must send the next message,
and one 400 bytes behind must send Message-ID 0x04. Behind a grant of
T-CONT 2 that is dropped with UP_EN low, a burst 1,500 bytes on is written
on the dropped grant's frames and skipped, and two bursts 4,400 bytes on
must wait for the outcome and be sent.

The case first had its PLOAMu pairs 400 bytes apart and its far bursts
1,500 bytes behind the drop, for a wait that ended 2,048 bit times before a
burst. It failed while the line side raised a single hurry flag, which
stood for the grant in a next-grant slot from the map's arrival and was
still high for the grant written just before::

  [165881000] tx: ERROR burst 2 (grant 2) differs from byte 11 of 24: got e0, expected ed
  [168479000] tx: ERROR burst 4 (grant 4) differs from byte 11 of 27: got e0, expected ed
  [197105000] tx: ERROR burst 6 (grant 7, line time 485971) was not sent
  [197208000] tx: ERROR burst 7 (grant 8, line time 486227) was not sent
  [198470000] tb: ERROR counter 005c reads 2, expected 0

Byte 11 is the Message-ID, 0x04 in place of 0x09. The count of grants due
soon (up_hurry_gray) mended that. Since us_burst counts a header as due soon
65,536 bit times ahead (commit 584ade3), that layout shows the new wait and
no longer the old fault, and the case was laid out again. On the RTL before
that commit (7e88c57) the new layout fails at the PLOAMu burst 400 bytes
behind a pair, which takes the next message, and at the burst 1,500 bytes
behind the drop, which is sent, so that the far bursts after it carry other
frames and the second of them is lost::

  [222465000] tx: ERROR burst 6 (grant 6) differs from byte 9 of 23: got 10, expected 90
  [248134000] tx: ERROR burst of 9 words at line time 614007 matches no expected burst (late or unexpected)
  [266884000] tx: ERROR burst 7 (grant 9) differs from byte 7 of 16: got 11, expected 1a
  [266884000] tx: ERROR burst 7: pad bit 142 of its words is not zero
  [266884000] tx: ERROR burst 7: laser on for 17 words, the burst needs 9 (16 bytes from bit 14)
  [267295000] tx: ERROR burst 8 (grant 10, line time 660627) was not sent
  [268459000] tb: ERROR counter 005c reads 0, expected 1

Byte 9 is the Ind byte, whose bit 7 says that a message still waits. The
case passes on the RTL of commit 584ade3. The sign-off's bench takes twelve
runs, so ``hurry`` runs beside them as ``make sim-hurry``, which ``make ci``
includes.

Context entry 6
~~~~~~~~~~~~~~~

The sign-off mutant that inverts cq_push in the clock-gate enable of
context-queue entry 6 (``u_us_payload.g_context[6].u_entry_gate.enable``)
passed all twelve runs. With it, entry 6 is loaded in every cycle in which
the write index stands on it without a push. In ``errors`` the late burst's
first grant still takes entry 6, and the write index stands there while the
full queue holds the early burst's eleventh grant, so the entry takes that
grant's T-CONT 2 and no pages. The late grant's commit then goes to T-CONT 2.
T-CONT 0 keeps a pending context that never leaves, and the 2 pages that the
grant stepped past are never freed.

On release 1.2 that pending context held the header of T-CONT 0's next
grant until its burst was lost. Since commit 096b253 the grant goes ahead
once it is due soon and is sent, and no burst or counter of the case
changed. ``errors`` now lists TCONT_OCC of every enabled T-CONT as a
``COUNT`` (Testbench cases). With the mutant in a scratch copy of
us_payload, Verilator gives::

  [549181000] tb: ERROR counter 0200 reads 3, expected 1

The four-state simulator gives the same error at 549073000. Main's RTL
passes in both simulators, and the mutant passes the case's earlier layout.

Once a frame counts in TCONT_OCC until its last byte has left the line, the
model counts T-CONT 0's partly sent frame whole, and T-CONT 0 must read 3.
That is what the mutant read, and on the RTL of commit 381cd6f the mutant
passed all twelve runs of the function sign-off. There, a commit on the wrong
entry leaves T-CONT 0's commit page 2 pages behind, and us_payload frees a
sent frame only once the commit page has left its head page. ``errors``
therefore ends with a third frame whose grant of 5,000 bytes sends every
frame left on T-CONT 0, which must then read 0. With the mutant, frees of
T-CONT 0 wait, a later e_up frame is dropped at the tail, and Verilator's
mutant bench gives::

  [695694000] tx: ERROR burst 11 (grant 39) differs from byte 1027 of 5010: got 73, expected 46
  [697327000] tb: ERROR counter 0200 reads 2, expected 0
  [697327000] tb: ERROR counter 0300 reads 1, expected 0

The case passes on that RTL in both simulators.

Far grants under the largest EQD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant that holds ``frame_diff == 3'd2`` at 0 in us_burst's
second start compare (``u_us_burst.u_hurry_compare.later_frame``) passed all
twelve runs. With it, a target two upstream frames ahead counts as past, so
us_payload stops waiting for an earlier outcome for a grant that is still
two frames away. us_burst counts only the oldest grant whose header is not
checked, which is the grant right behind the staging FIFO's head. The
mutant therefore shows only where such a grant waits behind a one-grant
burst of its T-CONT that is not sent, with both bursts two frames out, and
no run had one. The first map of ``eqd`` now opens with that burst
(Testbench cases). With the mutant in a scratch copy of us_burst and
us_start_compare, the grant is written with the old epoch and skipped, and
every later burst differs from its BIP on. Verilator gives::

  [486571000] tx: ERROR burst 0 (grant 1, line time 1191057) was not sent
  [491946000] tx: ERROR burst 1 (grant 9) differs from byte 7 of 710: got fe, expected e7
  [751764000] tb: ERROR counter 0058 reads 12, expected 5
  [751764000] tb: ERROR counter 005c reads 1, expected 0

and five more bursts that differ from byte 7. The four-state simulator gives
the same errors about 0.1 us earlier, the first at 486462000. Main's RTL
passes in both simulators and at divider phase 1 in Verilator, where the
mutant fails the same way. The mutant passes the case's earlier layout. The
dropped burst takes a grant of the same map, so the run is no longer than
before.

The dropped burst began at SStart 15,000, 1,800 bytes ahead of the grant
that waits. Since us_burst counts a header as due soon 65,536 bit times
ahead, that grant would be written on the dropped grant's frames and
skipped, and the run failed in the same way as with the mutant. The dropped
burst now begins at SStart 12,000, 76,800 bit times ahead. The case passes
on the RTL of commit 584ade3, and with the mutant in scratch copies of that
commit's us_burst and us_start_compare it fails as before, in Verilator
with::

  [486571000] tx: ERROR burst 0 (grant 1, line time 1191057) was not sent
  [491946000] tx: ERROR burst 1 (grant 9) differs from byte 7 of 710: got fe, expected e7

and in the four-state simulator with the same errors at 486462000 and
491837000.

Short grants behind a held grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

us_payload holds a grant that takes its T-CONT's frames, or a PLOAMu grant,
before its header while a grant of its T-CONT in an earlier burst has no
outcome, until us_burst counts the grant as due soon. Up to commit 7e88c57
that was 2,048 bit times before the burst's start compare. The writer then
had about 128 bytes of lead in place of 1 KB, so a run of short grants
behind the held grant, which the read side takes longer to read than the
line takes to send, was cut. Commit 584ade3 counts the grant as due soon
65,536 bit times ahead, the time that us_payload needs to fill u_stage with
its slowest content, so a grant that waited leaves the line as much lead as
one that never waited.

``held_runs`` (Testbench cases) holds such runs, and every grant must be
sent. On the RTL of commit 7e88c57 the first burst Y ends after 62 of its
72 bytes, where its tenth grant of 2 bytes (sequence number 11) is skipped,
and the second after 80 of the 137 words it needs::

  [164106000] tx: ERROR burst 1 (grant 1) differs from byte 62 of 72: got 00, expected d1
  [164106000] tx: ERROR burst 1: laser on for 32 words, the burst needs 37 (72 bytes from bit 8)
  [288360000] tx: ERROR burst 2 (grant 16) differs from byte 7 of 23: got d4, expected 8f
  [289723000] tx: ERROR burst 3 (grant 17) differs from byte 7 of 273: got 84, expected df
  [289723000] tx: ERROR burst 3: laser on for 80 words, the burst needs 137 (273 bytes from bit 8)
  [417071000] tb: ERROR counter 0058 reads 11, expected 0
  [417071000] tb: ERROR counter 005c reads 2, expected 0

Every later burst differs from its BIP on (byte 7), so the third map's
bursts show no fault of their own there. ``held_runs_nt32`` fails on that RTL
with the same first two lines. Both cases pass on the RTL of commit 584ade3.
The sign-off's bench takes twelve runs, so ``make sim-held-runs`` runs both
beside them, and ``make ci`` includes it.
