Burst lost behind dropped grants: trace and cause
=================================================

Release 1.0 fails one point of the fec sweep: the fec case with its dropped
grant of T-CONT 3 holding 100 GEM frames of 40 bytes behind the idle grant of
1,200 bytes (run ``eco1-trace``, release 1.0's RTL at commit 6e7bd86)::

  python3 model/gen_cases.py --out CASES --tiny-frames 100 --tiny-size 40 --idle-bytes 1200 fec
  make sim-verilator-fec SIM_ARGS=+case_dir=CASES/fec

  [247523000] tx: ERROR burst 3 (grant 14, line time 598643) was not sent
  [248299000] tb: ERROR counter 0058 reads 5, expected 3
  BENCH FAIL

The same run was repeated in the simulator with the waveform of the staging
FIFO (``eco/trace/staging_dump.sv``, bound into the testbench: us_payload's
grant and write pointer, the staging reader's state, pointers, checked grant
and words left, and us_burst's grant events). ``eco/trace/staging_trace.py``
reads the VCD and prints the events and the pointers every 100 ln_clk cycles.

Which side falls behind
-----------------------

The case maps a burst at byte 5500 (grants 8 to 10, about 3,500 bytes), and
behind it, all starting inside it, the idle grant (11, 1,200 bytes), the grant
of small frames (12, 4,500 bytes) and a short grant (13, 8 bytes). The last
burst (grants 14 and 15) follows at byte 12500. Grants 11 to 13 are dropped
when the burst at 5500 ends. Their staging words must still be written by
us_payload and read and discarded by the line side, one word a cycle, before
the next grant is decided (Line upstream, Grant outcomes).

.. list-table::
   :header-rows: 1

   * - time (us)
     - event in the waveform
   * - 219.27
     - grant 11 dropped; the reader discards its words from u_stage
   * - 223.14
     - grant 12 dropped with 1,061 of its 1,126 words still to come
   * - 223.8 to 227.6
     - the reader discards the words already written and reaches the writer
   * - 227.6 to 241.8
     - the reader waits on the writer: us_payload writes 706 words in 14.15 us, 1.66 bytes per core_clk cycle, against a discard of one word per ln_clk cycle (2.59 bytes per core_clk cycle)
   * - 242.42
     - grant 12's last word is discarded and grant 13 is decided: dropped as already past
   * - 242.47, 242.51
     - grant 14, due about 242.3 us, is dropped as already past, and grant 15 behind it

From 223.1 us the write side falls behind the read side's discard. The words
of a grant dropped behind a running burst are written only once the burst has
read its own words, because u_stage holds 1 KB. us_payload builds GEM frames of
45 bytes from the queue at 1.66 bytes per core_clk cycle (a descriptor read and
a header of about 16 cycles a frame), so the 4,700 bytes that were not yet in
u_stage took 19 us. The line side decides one grant at a time, so grant 13,
and grant 14 behind it, waited on that discard until grant 14's start had
passed.

The reference model discards the words one a cycle from the end of the burst
and does not model the writer, so it expected grant 14 to be sent.

Why not a faster writer
-----------------------

The discard runs at twice the line rate. A grant dropped behind a burst has
lost its line time to that burst, so its words are written and discarded in
the gap after it, and the gap that they need grows with the dropped bytes,
which one map can make nearly as long as the upstream frame.
us_queue takes one command every two cycles, and a frame of 1 byte needs two
(read and free), so the writer can't reach the discard rate for small frames
either. The words of such a grant must not be written at all.

Fix and its size
----------------

us_grant drops a grant that begins a burst on arrival, like a grant that finds
no room, when that burst's first preamble bit would leave before the end of
the previous grant kept in the queue while that grant has not yet ended on
the frame counter, and with it the grants that continue its burst. Its record
never reaches us_payload, so nothing is written or discarded for it, and it
takes no frame, PLOAMu message or DBRu from the queues. It is counted on
gq_drop, as before in GRANT_DROP (Line upstream, Grant queue).

The change stays in one unit and its port list: us_grant gains the end of the
last kept grant (frame and time), its live flag and the dropped-burst flag,
24 registers, and takes PRE_LEN and the frame counter from the top, where the
counter's time was left open before. Synthesis of the patched RTL gives 51,593
cells and 15,682 registers against 51,219 and 15,658 (run ``eco1-synth``), so
the patch adds about 370 cells, all in u_us_grant's cone of the queue's write
enable. That is a change for a functional ECO on the routed layout of
release 1.0, not an architecture change.

With the patched RTL and the release's own case, the three grants are dropped
on arrival at 126.9 us, long before their start, and burst 3 is sent (its Ind
byte now differs from the old model, which still takes the small frames into
the dropped grant). The case and the model follow the rule in release 1.1's
test patch.
