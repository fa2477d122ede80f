Core side
=========

The core side runs on core_clk. Downstream, ``ds_cdc`` brings the GEM words,
the PLOAMd words and the line-side events across from ln_clk in one stream,
``ds_reassembly`` rebuilds the frames in the two reassembly macros, and
``east_tx`` sends frames, PLOAMd messages, status events and read responses
on e_dn. Upstream, ``east_rx`` takes the e_up packets apart and hands them to
``us_queue``, to ``cfg_regs`` and to the PLOAMu buffer. ``cfg_regs`` holds the
register map of the Interface page, and ``cfg_shadow`` copies the line-side
settings into ln_clk registers. ``gtc_async_fifo`` is the flop FIFO that
every wide crossing uses.

Formats and registers are those of the Interface page, and the signal names
between units are those of Units and their connections. This page gives the
behaviour behind them, the limits, and what happens when two requests meet.

Clock crossing FIFO
-------------------

``gtc_async_fifo`` holds 2\ :sup:`DEPTH_LOG2` words of WIDTH bits in flops,
one clock gate for each word, and DEPTH_LOG2 must be 2 or more. The write and
read pointers cross in Gray code through ``gtc_sync`` and then one more
register, so that a pointer never arrives ahead of the control bits that go
with it. The read side has an
output register: rd_valid and rd_data come straight from flops, and the FIFO
holds one word more than its depth.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - wr_valid, wr_ready, wr_data
     - in, out, in
     - wr_clk
     - a word is written when both are high, and wr_ready is low while full or clearing
   * - wr_clear
     - in
     - wr_clk
     - synchronous clear of the whole FIFO, from the write side
   * - rd_valid, rd_ready, rd_data
     - out, in, out
     - rd_clk
     - a word is taken when both are high
   * - rd_clear
     - in
     - rd_clk
     - synchronous clear of the whole FIFO, from the read side
   * - scan_en
     - in
     -
     - test enable of the word clock gates

A word written in write cycle *n* is offered on rd_valid four or five read
cycles later. The write side sees a freed word after four or five write
cycles, so a reader that is faster than the writer and always ready never
lets the FIFO fill.

A clear or a reset of either side empties both sides. The read side runs the
clear as a handshake: it acknowledges a clear request from the write side or
its own rd_clear, the write side holds its pointer at zero while it sees the
acknowledge, and the read side ends the clear only after it has seen the
write side hold for three cycles in a row. Until then wr_ready and rd_valid
are low. Words in the FIFO when the clear starts are lost. A clear on one
side is enough: you do not need to clear both, and you can clear both at
once. Both sides run again within about ten cycles of the slower clock
after the last clear input falls.

Downstream crossing
-------------------

``ds_cdc`` writes at most one entry per ln_clk cycle into a 16-entry
``gtc_async_fifo`` of 74 bits. An entry holds one word, or the two GEM words
that ``ds_gem`` gives in one cycle. Each word carries the kind, a three-bit tag
and 32 data bits, and the core side gives the words out one per core_clk cycle
as dn_valid, dn_kind, dn_data, dn_bytes and dn_last, so an entry of two words
takes two cycles.

The line writes at most 4/3 GEM words per ln_clk cycle (Line downstream,
Output), and the core side reads 1.54 words in the same time, so at line rate
the FIFO holds only the words on their way through the pointer synchronizers,
about seven entries. ``ds_gem`` passes a frame only while the FIFO has two free
entries as the write side sees them (gm_room). While the write side is held
in a clear, gm_room stays high and the words are discarded, as every word
written then is.

.. list-table::
   :header-rows: 1

   * - dn_kind
     - content
     - dn_data
     - dn_bytes, dn_last
   * - 0
     - GEM header word
     - as gm_data
     - 0, 0
   * - 1
     - GEM payload word
     - as gm_data
     - gm_bytes, 0
   * - 2
     - PLOAMd word
     - as pd_data
     - 0, pd_last
   * - 3
     - event
     - 20:16 code, 15:0 value
     - 0, 0

In each ln_clk cycle the GEM words are written when there are any. Otherwise
the oldest waiting PLOAMd word is written, and otherwise one event. GEM words
are never delayed. PLOAMd words wait in a four-word buffer, so one message waits
while GEM words fill every cycle. A PLOAMd word that finds the buffer full is
lost, which needs a whole downstream frame of back-to-back GEM words.

Events wait on the line side in one accumulator per code. An accumulator can
take a strobe in every cycle, several codes can strike in one cycle, and
nothing is lost while an event waits. A staging register takes the next
accumulator in round-robin order after the last code sent, so no code waits
behind a busy one.

.. list-table::
   :header-rows: 1

   * - code
     - event
     - value in the entry
   * - 0
     - BIP errors
     - sum of ev_bip_bits since the last entry, saturated at 65,535
   * - 1
     - PLend error
     - number of strobes since the last entry, saturated at 65,535
   * - 2
     - bandwidth map entry with a bad CRC
     - as code 1
   * - 3
     - PLOAMd with a bad CRC
     - as code 1
   * - 4
     - GEM header corrected
     - as code 1
   * - 5
     - GEM header uncorrectable
     - as code 1
   * - 6
     - GEM OAM frame dropped
     - as code 1
   * - 7
     - sync state change
     - 1:0 the new state, one entry for each change
   * - 8
     - grant dropped
     - 15:8 count *n*, 7:0 sequence number *s*: the grants *s* to *s* + *n* - 1
   * - 9
     - grant skipped
     - as code 8
   * - 10
     - grant drops not queued
     - number of code 8 strobes that found their queue full since the last entry, saturated at 65,535
   * - 11
     - grant skips not queued
     - as code 10, for code 9

A strobe of code 8 or 9 whose sequence number follows the last waiting run
of its code adds to that run, which holds up to 255 grants. Any other strobe
starts a run. Code 7 keeps two waiting entries. Codes 8 and 9 keep
2 x NUM_TCONT runs each (16 at NUM_TCONT = 8), as many as the grants of ours
that one bandwidth map can carry, so the runs of one map fit whatever their
mix of drops and skips.

While GEM words fill every ln_clk cycle, events cross only in the PCBd, a
few in each, because at least 7 of its cycles carry no GEM word and a PLOAMd
message takes 3 of them. Under such a load over several frames, the runs of
more than one map can gather, and they share the PCBd with the other codes.
A strobe that finds its queue full gives no status packet. Code 10 or 11
counts it instead and crosses like codes 0 to 6, so 0x0058 and 0x005C count
every grant dropped or skipped, and 0x0074 counts each status packet lost.

Reassembly
----------

``ds_reassembly`` takes every GEM header and payload word from ``ds_cdc`` in
the cycle it arrives. It never stalls the stream.

Buffer
~~~~~~

The two reassembly macros form one buffer of 1,024 words of 64 bits. The
buffer is 32 pages of 32 words (256 bytes), and a frame takes a chain of
pages. The page links and the free list are registers. Address bit 0 selects
the macro, so consecutive words of a frame alternate between u_reasm0 and
u_reasm1. Bytes are packed most significant byte first, eight to a word,
and the unused bytes of a frame's last word are zero.

Frames
~~~~~~

A header word opens a fragment of PLI bytes for its Port-ID. The following
payload words carry four bytes each, except the last word of the fragment,
which carries the rest. The byte count of a word therefore comes from the
PLI. A fragment with PTI bit 0 set ends its frame. A fragment with PTI bit 0
clear leaves its frame open in a context, and the next fragment of the same
Port-ID continues it, even when fragments of other Port-IDs come in between.
A header with PLI 0 carries nothing and leaves the frame of its Port-ID as it
was.

A finished frame goes to a queue of eight frames and is read out to
``east_tx`` in the order in which the frames finished. Frames of different
Port-IDs can therefore leave in another order than they started. The reader
sends the e_dn header word and then the frame's words, reading one buffer
word for every two e_dn words, and frees the frame's pages after the last
read.

Limits and drops
~~~~~~~~~~~~~~~~

A frame is dropped whole and counted in the downstream drop counter (0x0064)
in these cases.

.. list-table::
   :header-rows: 1

   * - case
     - limit
   * - the frame's next buffer word needs a page and none is free
     - 32 pages of 256 bytes in all
   * - its first fragment does not end it and all contexts are taken
     - 4 frames open across fragments at once
   * - it grows beyond 4,095 bytes
     - the length field of e_dn
   * - it ends while the frame queue is full
     - 8 finished frames waiting
   * - a header arrives before its fragment's last byte
     - the fragment was cut, for example by an uncorrectable header
   * - it waits in a context for its next fragment too long
     - dropped after 3 steps of 16,384 core cycles, 273 to 410 us
   * - the line side is reset
     - every open frame

A frame that is dropped for any other reason while it still has fragments to
come keeps its context until its last fragment, which is discarded with the
rest. A frame that times out, or whose fragment is cut, frees its context,
and its later fragments arrive as a frame of their own. A frame that finds
no context cannot do so, and its later fragments arrive as new
frames. The same happens to a frame whose context a reset of either side
has cleared: GEM marks no first fragment, so the fragments that follow the
reset are delivered as a frame of their own. The Ethernet FCS of such a
frame fails at the bridge.

At full line rate with e_dn ready, every frame is delivered, including
frames of one byte back to back, which arrive every 2.31 core_clk cycles. The
reader starts the next frame in the cycle of the current frame's last read,
and its eight output slots keep a frame's header and words while its reads
are under way, so e_dn carries the two words of such a frame every two
cycles. The testbench's idle_gem run sends 200 of them in a row.

Macro access
~~~~~~~~~~~~

The write of a buffer word has priority over a read of the same macro in the
same cycle, and the read follows in the next cycle. The macro inputs are
registered, and each macro output is registered next to the macro with no
logic in between. A read reaches east_tx four cycles after it is issued.

Downstream transmitter
----------------------

``east_tx`` sends four kinds of packets on e_dn and switches between them
only at packet boundaries. When one packet ends, the next starts in the
following cycle, in this priority: read response, PLOAMd, status event,
data frame.

.. list-table::
   :header-rows: 1

   * - packet
     - source
     - buffering
   * - read response
     - rr_* from cfg_regs
     - one response, held by cfg_regs
   * - PLOAMd
     - dn_kind 2 words from ds_cdc
     - one message of three words
   * - status event
     - dn_kind 3 entries of codes 7, 8 and 9
     - 2 x NUM_TCONT + 2 entries (18 at NUM_TCONT = 8), where a run of *n* grants gives *n* packets with consecutive sequence numbers
   * - data frame
     - ra_* from ds_reassembly
     - the reassembly buffer

A PLOAMd message that arrives while the previous one still waits is dropped
and counted (0x0070). The event queue holds the 2 x NUM_TCONT runs that the
dropped and skipped grants of one map can give, in any mix, and the two sync
changes that ds_cdc keeps beside them. All of them can cross in one PCBd while
a data frame holds e_dn, and they wait until the frame ends. An event entry
that finds every entry taken, which needs the runs of more than one map or
e_dn held, is dropped, and the status packets it would have given are counted
(0x0074).

e_dn has a full register slice at the pins: e_dn_valid, e_dn_data and
e_dn_last come from registers, and e_dn_ready only steers the slice
registers. The slice holds two words, so the bridge can hold e_dn_ready low
in any cycle.

Upstream receiver
-----------------

``east_rx`` registers e_up at the pins and keeps the words in a four-word
buffer. e_up_ready is a register. It is low during a core reset. It rises at
the first core_clk edge after the reset synchronizer has released the core
side, which is the third edge after core_rst_n rises, or the fourth when the
release falls close to an edge. It falls while two words or more wait. A word
that is taken while e_up_ready is high is never lost.

Each packet is checked against its type as it arrives.

.. list-table::
   :header-rows: 1

   * - type
     - checks
     - action
   * - 0x1 data
     - T-CONT below NUM_TCONT, length 1 to 2,047, last on word ceil(length / 4) after the header
     - header word unchanged as the descriptor beat (uq_first), then the words to us_queue. A last that comes early or late ends the frame with uq_error.
   * - 0x2 configuration write
     - one data word with last
     - write request to cfg_regs
   * - 0x3 configuration read
     - last on the header
     - read request to cfg_regs
   * - 0x4 PLOAMu
     - three words, last on the third
     - message into the PLOAMu buffer (pu_data is bytes 0 to 10)
   * - any other
     - none
     - dropped

A packet that fails its check is dropped from the point where it fails and
counted once as malformed (0x0068). A data packet that was already passed to
``us_queue`` ends with uq_last and uq_error on the word where the fault shows,
and us_queue drops it. The rest of a malformed packet is discarded up to its
last word.

The PLOAMu buffer holds four messages. us_payload reads them in order at a
read index (pu_read), which counts the messages that grants have read and
not yet popped. pu_valid and pu_data show the message at the index. A grant
that starts removes the oldest message (pu_pop), a grant that is not sent
gives its message back (pu_return), and a flush sets the index to zero
(pu_rewind). A message stays in the buffer until it is popped, so a message
that finds four waiting when its header word is taken is dropped and counted
(0x006C), even when some of them have been read. A push and a pop in the
same cycle both take effect.

Configuration requests wait for cfg_regs, and data words wait for
us_queue. e_up stalls while they wait, and the other packet types wait
behind them in arrival order.

Registers
---------

``cfg_regs`` takes one request at a time from east_rx and completes it before
it takes the next, so requests are carried out in arrival order and a read
after a write returns the written value. A read answers on rr_* three cycles
after it is taken, and the response stays there until east_tx takes it.

Two writes are held back in cfg_regs' request register. A later configuration
request waits behind them with e_up stalled, but data packets go on to the
queues:

* a write of a line-side setting (CTRL, ONU_ID, EQD, PREAMBLE, DELIMITER,
  TCONT_CFG) while a settings copy is in its request phase, up to about ten
  core cycles, because the settings must not change while the line side
  takes them,
* a write of PID_MAP while the previous map write is still pending.

Counters
~~~~~~~~

Each counter adds the amount of its events in one cycle and saturates at
65,535.

.. list-table::
   :header-rows: 1

   * - address
     - source
   * - 0x0040
     - event code 0, by its value
   * - 0x0044, 0x0048
     - event codes 4 and 5, by their value
   * - 0x004C, 0x0050, 0x0054
     - event codes 1, 2 and 3, by their value
   * - 0x0058, 0x005C
     - event codes 8 and 9 by their run count, plus codes 10 and 11 by their value
   * - 0x0060
     - a change of sync state from sync to another state
   * - 0x0064
     - event code 6, plus the frames that ds_reassembly drops
   * - 0x0068, 0x006C
     - malformed packets and PLOAMu drops from east_rx
   * - 0x0070, 0x0074
     - PLOAMd and status drops from east_tx. 0x0074 also adds event codes 10 and 11 by their value.
   * - 0x0300 + 4 t
     - ev_tail_drop and ev_flush_drop for T-CONT t from us_queue and us_payload. A flush that meets a tail drop counts one cycle later, which needs tail drops at least two cycles apart (one per descriptor beat).

A write to a counter clears it one cycle after the write is taken. Events
counted in that cycle count after the clear. A read returns the value of the
cycle in which it is looked up, the cycle after it is taken.

STATUS bits 1:0 follow the code 7 events and read hunt while the line side is
in reset. When the core side leaves a reset of its own, the line side sends
its present sync state once more as a code 7 event, so STATUS and the bridge
learn it without waiting for the next change. If the line side is then in
reset, the state is sent when it leaves reset. Bit 2 is ln_reset_core. Bit 3 is high while Port-ID lookups are off
(pid_map_ready low), and bit 4 while a settings copy is neither pending nor
in its request phase.

Port-ID map
~~~~~~~~~~~

``cfg_regs`` owns port A of u_pid_map. A PID_MAP write is first kept in a
pending register of address and data, outside the handshake, and is
completed in one of two ways.

* While lookups are on and the line side runs, the pending write goes to the
  line side as an override by the four-phase handshake of Units and their
  connections (pid_req, pid_addr, pid_data, pid_ack). The macro is written
  when pid_ack is seen, and pid_req then falls.
* While the line side is in reset, lookups are turned off (pid_map_ready
  low), and after 8 cycles the macro is written directly. Lookups come back
  on 8 cycles later. A handshake that is under way when the line side enters
  reset ends the same way.

After a core reset, pid_map_ready stays low while all 256 words are written
with zero, then any pending write is made, and then lookups come back on.
The walk takes about 280 cycles, and a PID_MAP write that arrives during it
waits in the pending register. A second one stalls e_up until the walk ends.

Settings copy
~~~~~~~~~~~~~

``cfg_shadow`` copies the line-side settings (ONU_ID, EQD, PREAMBLE,
DELIMITER, UP_EN and the Alloc-IDs with their enables) into ln_clk shadow
registers by a four-phase handshake. A copy is pending after every write of a
line-side setting, after a core reset and while the line side is in reset.
A pending copy starts when the previous acknowledge has fallen: the core side
raises sh_req, the line side takes the whole bundle when it sees the request
and raises sh_ack, and the core side drops the request when it sees the
acknowledge. sh_valid rises with the first copy after a reset of either
side and falls when either side is reset. Writes that come during a copy
start another copy after it.

The bundle crosses without synchronizers. It is held still from before
sh_req rises until the acknowledge comes back, and the line side takes it
two or three ln_clk cycles after the request, so the bundle paths need only
the 6.0 ns limit of every crossing.

Resets
------

A reset of one side alone leaves no stale pointer or stale word in any unit.
The other side's reset reaches a unit only as ln_reset_core or core_reset_ln,
a synchronous clear.

.. list-table::
   :header-rows: 1

   * - unit
     - core reset alone
     - line reset alone
   * - ds_cdc
     - the line side clears its PLOAMd buffer, accumulators and FIFO write side, and waiting events are lost
     - the FIFO read side clears by the handshake, and dn_valid stays low until both sides run
   * - ds_reassembly
     - empty, all pages free
     - open frames and contexts are dropped and counted, and finished frames are still delivered
   * - east_tx
     - empty, with e_dn_valid low
     - a PLOAMd message still arriving is discarded, and waiting packets are sent
   * - east_rx
     - empty, with e_up_ready low during the reset
     - no effect
   * - cfg_regs
     - reset values, counters zero, map cleared with lookups off, settings copy pending
     - STATUS shows the reset, map writes go directly to the macro, and a settings copy follows the reset
   * - cfg_shadow
     - sh_valid low until the copy of the reset values arrives
     - shadow registers at reset values, sh_valid low until the next copy arrives

A request on any port in the first cycle after a reset ends is treated like
any other: e_up_ready is the only port that refuses it, and only during the
reset. The one exception is a word into ``ds_cdc`` or the grant record FIFO,
which is refused until the FIFO's clear handshake has ended, within about
ten ln_clk cycles. The line side sends no GEM word that early, because it
must first find two Psyncs.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - GEM word, PLOAMd word and event in one ln_clk cycle
     - GEM word first, then PLOAMd, then events in round-robin order
   * - two strobes of one event code in one cycle
     - both counted
   * - buffer write and read on one reassembly macro
     - write first, read one cycle later
   * - pages freed by a drop and by the reader in one cycle
     - the drop first, the reader one cycle later
   * - packets ready for e_dn together
     - read response, PLOAMd, status event, data frame
   * - counter clear and event in one cycle
     - the event counts after the clear (the counter reads 1 after one event)
   * - counter read and event in one cycle
     - the read does not include that cycle's event
   * - PLOAMu push and pop in one cycle
     - both take effect
   * - PID_MAP write and line-side lookup of the same word
     - the lookup uses the override while the line runs, and is off while the line is in reset
   * - settings write and a copy in its request phase
     - the write waits for the request phase to end

Ports between core units
------------------------

These signals join the core units beside those of Units and their
connections.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - cq_valid, cq_ready, cq_write, cq_tag (8), cq_addr (16), cq_data (32)
     - east_rx, cfg_regs
     - a configuration write or read
   * - rr_valid, rr_ready, rr_tag (8), rr_addr (16), rr_data (32)
     - cfg_regs, east_tx
     - a read response
   * - ra_valid, ra_ready, ra_data (32), ra_last
     - ds_reassembly, east_tx
     - data packets, header word included
   * - ra_drop (2)
     - ds_reassembly, cfg_regs
     - frames dropped in this cycle
   * - rx_malformed, rx_ploamu_drop
     - east_rx, cfg_regs
     - one-cycle strobes
   * - tx_ploamd_drop, tx_event_drop (8)
     - east_tx, cfg_regs
     - a dropped PLOAMd message, and the status packets lost in this cycle
   * - ev_tail_drop, ev_tail_tcont (5)
     - us_queue, cfg_regs
     - a frame dropped at the tail of a T-CONT
   * - ev_flush_drop, ev_flush_tcont (5)
     - us_payload, cfg_regs
     - a partly sent frame released by a flush
   * - tcont_occ (7 NT)
     - us_queue, cfg_regs
     - occupancy in pages for each T-CONT
   * - cfg_up_en, cfg_rdi, cfg_onu_id (8), cfg_eqd (18), cfg_pre_byte (8), cfg_pre_len (5), cfg_delim (24)
     - cfg_regs, cfg_shadow and us_payload
     - settings
   * - tcont_alloc_id (12 NT), tcont_alloc_en (NT), tcont_type (2 NT), tcont_cap (7 NT)
     - cfg_regs, cfg_shadow, us_payload and us_queue
     - per-T-CONT settings, T-CONT t in the bits from t times the width
   * - set_changed, copy_hold, copy_done
     - cfg_regs and cfg_shadow
     - a line-side setting was written, the settings must hold still, and STATUS bit 4

Checks
------

Each unit passes Verilator's lint with every warning on. The results below
come from scratch testbenches run in Verilator. They are not part of the
project's testbench, which checks the block at its pins.

.. list-table::
   :header-rows: 1

   * - run
     - units
     - result
   * - GEM frames of 1 to 1,600 bytes from six Port-IDs, fragmented and interleaved over up to four open frames, one word per ln_clk cycle with an 8-cycle pause each downstream frame, a PLOAMd message at a random point of each frame, e_dn always ready
     - ds_cdc, ds_reassembly, east_tx
     - every byte (100.00%) of 185 frames and every PLOAMd message delivered
   * - frames of 1 to 8 bytes back to back
     - the same
     - every byte delivered, 3,000 frames
   * - frames of 1,400 to 1,522 bytes, fragmented
     - the same
     - every byte delivered, 150 frames
   * - frames of 4,095, 4,096, 4,094 and 5,000 bytes in fragments, with short frames between
     - the same
     - the 4,095 and 4,094-byte frames delivered, the two longer ones dropped and counted
   * - e_dn ready in 60% and 30% of the cycles
     - the same
     - every frame not counted as dropped arrives intact
   * - eight line resets, then eight core resets, of 30 to 130 ns in mid-traffic
     - the same
     - no corrupted frame, and frames cut by a reset are lost or arrive as tails
   * - 200 clears and resets of either side under random traffic
     - gtc_async_fifo
     - no word out of order or left from before a clear
   * - register reads and writes, counters and their clear, settings copy, events, status packets, map writes with the line running and in a line reset, data and PLOAMu packets, malformed packets, a reset of each side alone, a read in the first cycle after a core reset
     - east_rx, cfg_regs, cfg_shadow, ds_cdc, east_tx
     - all as specified on this page

These scratch runs fed ``ds_cdc`` one word per ln_clk cycle, which is slower
than back-to-back frames of one or two bytes at line rate. The run of one to
eight bytes therefore did not show that the reader, as first written, fell
behind one-byte frames at line rate. The testbench's idle_gem run does.

Each check was seen to fail on a bad design: the FIFO run fails when the
read side skips the clear handshake, and the reassembly buffer's assertions
(no page taken from an empty list, never more than 32 free pages) fail when
a frame is not dropped for want of a page.

Each unit was also synthesized alone at the slow corner, with 3% clock
uncertainty, 5% derates, its inputs 1.0 ns after the clock and its outputs
due a quarter of a period before the next one (4.2 ns on the east pins).
Layout and scan are not included.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - worst path
     - slack (ns)
   * - ds_cdc (16 x 37-bit FIFO inside, since widened to 74 bits)
     - 3,143
     - 1,049
     - event pick to a run queue, ln_clk
     - 1.65
   * - ds_reassembly (reader of four slots, since eight)
     - 6,217
     - 1,742
     - fragment size to the context registers
     - 0.22
   * - east_tx
     - 1,070
     - 257
     - e_dn_ready to the slice
     - 1.68
   * - east_rx
     - 1,402
     - 575
     - input buffer to the packet word count
     - 1.48
   * - cfg_regs (NUM_TCONT = 16)
     - 5,048
     - 1,386
     - tail-drop incrementer
     - 0.26
   * - cfg_shadow (NUM_TCONT = 16)
     - 341
     - 280
     - settings bundle to the shadow registers
     - 4.77
