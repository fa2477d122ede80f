Core upstream
=============

Two units on core_clk prepare the upstream data. ``us_queue`` holds the GEM
frames that east_rx takes from e_up, one queue per T-CONT, in a shared pool
of pages in the four queue macros. ``us_payload`` takes the grant records in
the order us_grant sends them and writes, for each grant, a header word and
the grant's data bytes into the staging macro ``u_stage``: PLOAMu, DBRu, GEM
frames of the grant's T-CONT with their fragments, idle GEM frames and a
zero tail. us_burst reads these words on ln_clk. The formats are those of the
Interface page, which follows the thesis "Ethernet over Passive Optical
Networks", section 2.2.

Both units run on clk_core and reset on rst_core_n. ``NT`` is ``NUM_TCONT``.

Frame queues
------------

The four macros u_queue0..3 form one pool of 2,048 words of 64 bits, cut
into 128 pages of 16 words (128 bytes). Page p lies in macro p[6:5] at
addresses {p[4:0], word}. Every frame starts on a fresh page:

* word 0 of its first page is the descriptor, the e_up data header word
  unchanged in bits 63:32 and zeros in bits 31:0;
* the payload follows from word 1, eight bytes to a word with the first
  byte in bits 63:56, and the last word is padded with zeros;
* further pages hold 16 payload words each.

A frame of L bytes therefore takes ceil((L + 8) / 128) pages. A frame of
1,518 or 1,522 bytes takes 12 pages, and one of 2,047 bytes takes 17.

The pages of each T-CONT form a linked list of whole frames, in arrival
order. The free pages form one more list. Each T-CONT's list has three
places:

* the head page, the first page of the oldest frame that has not fully left
  the tx pins;
* the commit page, where us_payload's committed frame context lies (Grant
  outcomes). The frames between the head and the commit page have been taken
  by grants that started, and are being sent or wait for the line;
* the read page, where us_payload reads. It runs ahead of the commit page over
  the frames that grants have taken but that have not started.

A page also carries a flag that marks the last page of its frame, which the
write side sets as it fills a kept frame. The links, the flags, the list
heads, commit pages, read pages and tails and the free list are registers, so
a list operation takes one cycle. After a reset every page is free.

Admission
~~~~~~~~~

us_queue decides at the descriptor whether a frame is kept. With ``need``
the frame's page count, ``occ`` the T-CONT's occupancy and ``cap`` its
TCONT_CFG cap, the frame is kept when

   occ + need <= cap   and   need <= free pages

and otherwise dropped whole. A drop raises ev_tail_drop for one cycle with
the T-CONT on ev_tail_tcont, and cfg_regs counts it in TCONT_DROP. uq_ready
never depends on the pool or a cap, so a full T-CONT never holds up e_up.

The pages of a kept frame are reserved at the descriptor and taken from the
free list as the words arrive. When the frame's last beat arrives the frame
is appended to its T-CONT's list, and only then can us_payload see it.

Some frames are discarded without a count, because east_rx counts them as
malformed:

* a descriptor with a T-CONT at or above NT, with length 0, or with uq_last
  set;
* a frame whose uq_last comes with uq_error;
* a frame whose uq_last does not fall on beat ceil(L / 4) after the
  descriptor. A frame that runs longer is cut at that beat and its remaining
  beats are ignored up to uq_last.

The pages of a discarded frame go back to the free list in one cycle, and
its reservation leaves the occupancy.

Occupancy
~~~~~~~~~

tcont_occ gives, for each T-CONT, the pages of its list plus the whole
reservation of a frame that is being written into it. It rises by the
frame's page count at admission and falls by one for each page that
us_payload frees. us_payload frees the pages of a frame only once its last
byte has left the tx pins (Frames on the line), so the occupancy includes the
frames that written grants have taken and the frames being sent. The value
feeds the TCONT_OCC registers and the DBRu. frame_ready[t] is 1 while the
list of T-CONT t holds at least one complete frame, taken, being sent or not,
and feeds the Ind byte. frame_unread[t] is 1 while a complete frame lies at
or after the read page, and tells us_payload whether the T-CONT has a frame
left to take. head_held[t] is 1 while the commit page of T-CONT t lies on its
head page, and tells us_payload that the head frame cannot be freed yet. It
is judged on the head that a free waiting in the command stage leaves, so
that the next free can be issued while that one is carried out.

Reading the queue
~~~~~~~~~~~~~~~~~

us_payload drives one command at a time on the qc port. A command is taken
when qc_valid and qc_ready are both high, and qc_ready is low while the
previous command waits, so at most one command is taken every two cycles.
While a command is offered, qc_head_last tells whether the head page of
T-CONT qc_tcont is the last page of its frame, so that us_payload knows when
a free or release has taken a whole frame.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - command (qc_op)
     - effect
   * - read (0)
     - reads word qc_word of the read page of T-CONT qc_tcont. The word appears on qr_data with qr_valid four or more cycles after the command is taken. Words come back in command order and cannot be held, so the reader must have room for every read it has issued.
   * - next (1)
     - moves the read page of T-CONT qc_tcont to the next page of its list. qc_end must be 1 when the page is the last of its frame. From the list's last page the read page passes the tail, and the first page of the next frame appended to the list becomes the read page.
   * - free (2)
     - returns the head page of T-CONT qc_tcont to the free list, and the next page of the list becomes the head. The head page must lie behind the commit and read pages.
   * - rewind (3)
     - sets the read page of T-CONT qc_tcont back to its commit page.
   * - step (4)
     - moves the commit page of T-CONT qc_tcont to the next page of its list. From the list's last page it passes the tail like the read page, and the first page of the next frame appended becomes the commit page.
   * - release (5)
     - frees the head page like a free, but may take the commit or read page, which then moves on with the head. Only a cut or a flush releases pages, and it restarts the T-CONT afterwards.
   * - restart (6)
     - sets the read page and the commit page of T-CONT qc_tcont to its head page.

The macros have one port. Queue writes go through a four-word write buffer,
and a read and a buffered write take turns when both want the port. A read
waits while its page still has a word in the write buffer.

us_queue ports
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - function
   * - clk_core, rst_core_n
     - in
     - 1, 1
     - clock and asynchronous reset
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - uq_valid, uq_first, uq_data, uq_last, uq_error
     - in
     - 1, 1, 32, 1, 1
     - frame beats from east_rx. uq_first marks the descriptor, and uq_error qualifies uq_last
   * - uq_ready
     - out
     - 1
     - a beat moves when uq_valid and uq_ready are both high
   * - tcont_cap
     - in
     - 7 NT
     - cap of each T-CONT in pages, T-CONT t in bits 7t+6:7t
   * - tcont_occ
     - out
     - 7 NT
     - occupancy of each T-CONT in pages, packed like tcont_cap
   * - frame_ready
     - out
     - NT
     - the T-CONT's list holds a complete frame
   * - frame_unread
     - out
     - NT
     - a complete frame lies at or after the T-CONT's read page
   * - head_held
     - out
     - NT
     - the T-CONT's commit page lies on its head page
   * - ev_tail_drop, ev_tail_tcont
     - out
     - 1, 5
     - one-cycle strobe for each frame dropped at admission, with its T-CONT
   * - qc_valid, qc_op, qc_end, qc_tcont, qc_word
     - in
     - 1, 3, 1, 5, 4
     - commands from us_payload
   * - qc_ready
     - out
     - 1
     - the command is taken
   * - qc_head_last
     - out
     - 1
     - the head page of T-CONT qc_tcont is the last page of its frame
   * - qr_valid, qr_data
     - out
     - 1, 64
     - read words, in command order
   * - q_men, q_wen, q_ren
     - out
     - 4, 4, 4
     - enables of u_queue0..3, macro i in bit i
   * - q_addr, q_din
     - out
     - 36, 256
     - address and data, macro i in bits 9i+8:9i and 64i+63:64i
   * - q_dout
     - in
     - 256
     - read data of u_queue0..3, registered next to each macro

Grant payload
-------------

us_payload takes one grant record at a time from the grant record FIFO
(rd_data = {seq, tcont, len, ploam, fec, dbru, first}, 34 bits) and writes
the grant into u_stage before it takes the next one.

Data bytes
~~~~~~~~~~

A grant of L bytes without FEC carries D = L data bytes. With FEC, and with
n = floor(L / 255) and r = L - 255 n, it carries D = 239 n + max(0, r - 16).
The FEC parity is added by us_burst and is not written into u_stage. L must
be below 65,535, which every grant meets since an upstream frame holds
19,440 bytes.

Staging words
~~~~~~~~~~~~~

For each grant us_payload writes a header word {seq, Ind, D} and then the D
data bytes, four to a word with the first byte in bits 31:24. The last word
is padded with zero bytes, so a grant takes 1 + ceil(D / 4) words. Bits 7 to 1 of
Ind are zero unless the record's first bit is set, and bit 0 carries the
epoch of the grant's T-CONT when the grant takes its T-CONT's frames (Grant
outcomes). us_burst clears bit 0 before the Ind byte goes on the line.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Ind bit
     - value
   * - 7
     - first grant of a burst: a PLOAMu message still waits in east_rx's buffer after this grant has taken its own, counted from the read index
   * - 6
     - first grant of a burst: the grant's FEC flag
   * - 5
     - first grant of a burst: cfg_rdi
   * - 4, 3, 2, 1
     - first grant of a burst: frame_ready of some T-CONT of type 2, 3, 4 or 5 (tcont_type 0, 1, 2 or 3), taken when the grant's header word is written, before it takes its own frames
   * - 0
     - a grant that takes its T-CONT's frames: the T-CONT's epoch when the grant was claimed

The data bytes come in this order:

1. The PLOAMu, when the record's ploam bit is set: cfg_onu_id, the
   Message-ID and 10 data bytes of the message at the read index (pu_data),
   and a CRC-8 over these 12 bytes. The grant reads the message when it is
   written (pu_read) and pops it when it starts (Grant outcomes). With no
   message at the index, and for a grant that goes ahead while a message of
   an earlier burst can still come back (Grant outcomes), Message-ID 0x04 and
   ten zero bytes are sent.
2. The DBRu, when dbru is 1, 2 or 3 (mode 0, 1 or 2): the T-CONT's
   occupancy as the first DBA byte, zero for the other DBA bytes (none, one
   or three), and a CRC-8 over the DBA bytes. The occupancy is taken just
   before the header word is written.
3. GEM frames of the grant's T-CONT, with G the bytes that are left:

   * a frame whose remaining R bytes fit (G >= R + 5) is sent whole, or as
     its last fragment, with PLI = R and PTI = 001;
   * a frame that does not fit is fragmented when G >= 6, with PLI = G - 5
     and PTI = 000, and the rest is sent in the T-CONT's next grant;
   * when G = 5 and a frame is waiting, one idle GEM frame is sent.

4. When the T-CONT holds no frame at a GEM boundary, the rest of the grant
   is floor(G / 5) idle GEM frames (B6 AB 31 E0 F0) and G mod 5 zero bytes.
   A tail of G < 5 is sent as zero bytes.

The Port-ID of each GEM header is that of the frame's descriptor, and the
HEC is the BCH code and parity of the Interface page, sent XORed with
0xB6AB31E0F0. A grant shorter than its PLOAMu and DBRu carries only their
first D bytes, and it still reads its message.

A frame that has begun to be sent stays the T-CONT's current frame until
its last byte is sent. us_payload keeps, for each T-CONT, a frame context:
the current frame's Port-ID, the bytes still to send and the place of the
next byte in the read page. A frame whose descriptor was read but of which
no fragment was written is read again at the next grant.

us_payload steps the read page on (next) once all its bytes have been read.
A page that still holds bytes of its frame stays the read page.

Grant outcomes
~~~~~~~~~~~~~~

us_payload writes a grant before the line side knows whether it will be
sent, so it takes the grant's frames speculatively and keeps two frame
contexts for each T-CONT: the one it writes from, and a committed copy as of
the end of the last grant of that T-CONT that started. The committed copy
lies at the T-CONT's commit page. The pages stay in the list until their
frame has left the line (Frames on the line).

Each written grant enters the staged-grant queue of 4 x NT + 4 entries, in
grant order, with a flag for a frame context and one for a PLOAMu message.
A grant that took its T-CONT's frame context also takes an entry of the
context queue (2 x NT + 4 entries) with its T-CONT, its frame context at the
end of the grant and the number of pages its read page stepped past. Grants with
neither, such as DBRu-only grants, cost one small entry, so two maps of
2 x NT short grants can be written ahead as u_stage allows. us_payload takes
no grant record while the staged-grant queue is full.

us_burst gives every grant it takes one outcome, started or not sent, in
grant order and at most one per ln_clk cycle (Line upstream, Grant
outcomes). The outcomes cross to core_clk through ``u_outcome_fifo`` (18
bits, 8 entries), beside the frame events of Frames on the line. us_payload
empties the FIFO in every cycle, and the outcomes wait in a 32-entry queue
until their grant is staged. That queue holds the outcomes of
every record in the grant record FIFO and of the grant being written. The
oldest staged grant with an outcome is then applied:

* started: the committed context of its T-CONT takes the grant's end
  context, the commit page steps over the pages that the grant stepped past,
  one step command each, and its PLOAMu message is popped;
* not sent: its PLOAMu message goes back to the buffer (pu_return). When the
  outcome says that the line side turned the T-CONT's epoch over (oc_toggle),
  the T-CONT is rolled back. Its writing context takes the committed one, a
  rewind command returns the read page to the commit page, and the T-CONT's
  epoch turns over on this side too. The rollback waits while the writer
  holds that T-CONT's context, that is while it writes a grant of the same
  T-CONT.

When the outcome of the grant being written arrives and says started, the
grant is committed at once, and the commit page steps over every page that
the grant has read or will read as it goes.

The writer waits before a grant's header word, before it reads the PLOAMu
message or the DBRu occupancy, in these cases:

* the grant will carry GEM frames (5 or more bytes after its PLOAMu and
  DBRu) and a rollback or the restart of a cut of its T-CONT is under way,
  or the context queue is full;
* the grant will carry GEM frames and a staged grant of its T-CONT from an
  earlier burst has not been applied, or the grant asks for a PLOAMu and a
  staged grant of an earlier burst that took a message has not been applied,
  but only until the line side counts the grant as due soon.

Both us_payload and us_burst decide whether a grant takes its T-CONT's
frames with the module ``us_grant_gem``, so the two sides always agree on it.
The writer then takes the T-CONT's frame context with the occupancy. us_burst counts
on up_hurry_gray, as a Gray count of sequence numbers, the grants whose
header it wants soon: a grant is counted once it is the oldest grant whose
header has not been checked and its burst has been decided or has its start
compare within 65,536 bit times (26.3 us, Line upstream, Grant outcomes).
us_payload takes the count through a synchronizer and goes ahead with a
grant whose sequence number the count has passed. A grant that goes ahead
then is written on the frames that the earlier grant took, and a PLOAMu grant
takes no message, so that it holds none that can come back. The wait lets
the earlier outcome arrive first whenever the burst is due late enough.

The wait ends early enough for the writer to fill u_stage behind the held
grant before that grant is due. Its slowest content, frames of 1 byte, fills
the 255 words in about 2,900 core_clk cycles (24 us, Rate), so a grant that
waited leaves the line as much lead as one that never waited, and a run of
short grants behind it is sent whole. The wait has these bounds:

* A PLOAMu grant whose burst begins less than about 65,340 bit times after
  the start of an earlier burst that took a message sends Message-ID 0x04
  and leaves the message for a later grant. From about 65,790 bit times on
  it takes the message, and in between either can happen.
* A GEM grant whose burst begins less than about 65,340 bit times after the
  start of an earlier burst with a grant of its T-CONT that is not sent was
  written on that grant's frames and is skipped for its old epoch. From
  about 65,790 bit times on it waits for that outcome and is sent.

Each grant that takes its T-CONT's frames writes the T-CONT's epoch into Ind
bit 0 of its header. Both sides hold an epoch for each T-CONT, and both turn
it over for each such grant that is not sent, us_burst when it decides the
grant and us_payload when it rolls the T-CONT back. A header written in
between carries the old epoch, because its grant was written on frames that
the rollback gives back. us_burst skips that grant without turning the epoch
over, and us_payload then rolls nothing back for it. One committed context
per T-CONT is therefore enough, and so is one read index, since every grant
that holds a message was written after the earlier ones were applied or
belongs to their burst. The frames of a grant
that is not sent therefore stay queued, and later grants send them whole. A
grant that starts and is then cut keeps only the frames that have fully left
the line (Frames on the line).

Frames on the line
~~~~~~~~~~~~~~~~~~

The line side follows the GEM frames of every grant that takes its T-CONT's
frames to the tx pins and reports three events with the T-CONT (Line
upstream, Frames on the line):

* BEGUN, once the whole header of a fragment with PLI above 0 has left;
* END, once the last byte of a frame's last fragment has left. It stands for
  BEGUN as well when both fall in one cycle;
* CUT, when a byte missing from u_stage cuts such a grant after it started.
  The line side turns the T-CONT's epoch over at the cut.

An entry of u_outcome_fifo holds an event, an outcome or both, and
us_payload applies the event first. It keeps, for each T-CONT, a flag that
the oldest frame not yet ended has begun, a count of ended frames still to
free and a flag for a cut that waits. BEGUN sets the flag, and END clears it
and adds one to the count.

For each ended frame, us_payload frees the T-CONT's head pages up to the
frame's last page, as qc_head_last shows, and then takes one off the count.
A free waits while head_held shows the commit page on the head page, since
the outcome that steps the commit page past the frame has then not been
applied yet. Frees use the queue port in cycles that the writer leaves free
(Rate). They go ahead of step commands, which nothing waits for but a
rollback and a free of the commit page, and wait while a rollback or a cut
is carried out.

An END reaches us_payload about 5 core_clk cycles after the tx registers
took the frame's last bit. A frame of 12 pages was freed within 40 cycles of
that in the testbench, with the writer busy, one page every two to four
cycles.

A CUT is applied once every staged grant whose outcome has crossed has been
applied, which includes the cut grant, once the frees of the frames that
ended before it are done, and while the writer holds neither that T-CONT's
context nor a started grant. Outcomes that wait for grants not yet written
do not hold it up. Each T-CONT has room for one waiting cut, which is
enough, since no grant of the T-CONT is sent before its cut is applied. When the T-CONT's head frame has begun, it is released
with release commands up to its last page and counted on ev_flush_drop, so
TCONT_DROP counts it. A restart command then returns the read and commit
pages to the head, both frame contexts are left without a current frame, and
the T-CONT's epoch turns over. A header that the writer wrote for the
T-CONT between the cut and this point carries the old epoch, so the line side
refuses it and nothing is rolled back for it. The frames behind the released
one stay queued, and the next grant of the T-CONT sends them whole.

Staging FIFO
~~~~~~~~~~~~

us_payload writes u_stage port A from registers at its 9-bit write pointer,
which starts at 0 after every flush. stage_wr_gray is the Gray code of the
pointer and changes one cycle after the macro has taken the word, so the
line side never reads a word before it is written. stage_rd_gray is taken
through gtc_sync. A word is written only while the room flag, taken from the
pointers one cycle earlier, shows fewer than 254 words in use. Since one more
word may be under way when the flag is taken, at most 255 of the 256 words
are ever in use, and a word that the line side has not read is never
overwritten.

Rate
~~~~

The line sends 16 bits per ln_clk cycle, which is 1.30 bytes per core_clk
cycle, and u_stage holds 1 KB ahead of it. us_payload writes at most one word
per cycle.

A grant that does not wait before its header writes its header word five
cycles after its record is taken, and issues its first descriptor read two
cycles later. A GEM frame of up to 4 bytes then takes 17 cycles: six while
its descriptor is read, two in S_GEM, the second of which issues the next
descriptor read, one to set up the GEM header and two to write its five
bytes, five while the payload word is read and written, and one in
S_GEM_WAIT. Each further 4 payload bytes add about one cycle.

Each page costs a next command as it is read, a step command once its grant
has started and a free command once its frame has left the line. A command
holds the queue port for two cycles, and queue reads can run at one word
every two cycles. The writer's reads and next commands go first, then the
frees of sent frames, then the steps, rewinds and releases of the outcomes.
These take the port only in cycles that the writer leaves free, and never in
the cycle before the writer's descriptor or payload read or while the last
words of a payload can still be written. A frame therefore costs the writer
the same before and after its grant starts, also while steps and frees are
still going out.

Run ``rate-probe`` counted the cycles of each state of us_payload over a
grant of small frames in the testbench:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - frame bytes
     - cycles a frame
     - bytes per core_clk cycle
     - against the line
   * - 1
     - 17
     - 0.35
     - 0.27 times
   * - 4
     - 17
     - 0.53
     - 0.41 times
   * - 8
     - 18
     - 0.72
     - 0.56 times
   * - 16
     - 20
     - 1.05
     - 0.81 times
   * - 24
     - 22, with u_stage full at times
     - 1.32
     - 1.01 times

The writer keeps pace with the line from frames of about 24 bytes. Idle fill
and frames of 64 bytes and more are written at 2.3 to 3 bytes per cycle
(measured in the unit testbench of release 1.0 and not measured again). A
grant made mostly of shorter frames is written more slowly than the line
sends it, and only the 1 KB in u_stage covers the difference, so a long run
of such grants can starve the burst. Ethernet frames are at least 60 bytes,
so this does not arise in normal traffic.

A frame of 1 byte costs 17 cycles to write and 4.6 cycles on the line, so
each one uses about 12.4 cycles of the lead, and the 1 KB lead (about 790
cycles) covers about 64 of them. Behind a grant of its burst that has used
the lead, a grant with more small frames than the table below allows is
written too late. The next grant's header is then missing, so that grant is
skipped and the burst ends, and with a few more frames the small-frame grant
itself is cut, which releases and counts the frame in which the cut falls and
keeps the later ones queued (Grant outcomes). The bound therefore applies
to the burst and not only to the grant that carries the frames.

Run ``rate-probe`` found the largest number N of frames of S bytes that is
sent with the burst whole, each point a case of its own in the testbench's
fec run at divider phase 0 and an rx_pclk period of 6.43 ns. The burst has
three grants: 3,000 bytes for T-CONT 0, which holds three frames of 1,500
bytes, at SStart 500, then N (5 + S) bytes for T-CONT 1 (cap 127) with its N
frames, then 200 bytes for T-CONT 0.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - frame bytes
     - largest N sent whole
     - smallest N that fails
     - release 1.1
   * - 1
     - 63
     - 64
     - 58
   * - 4
     - 77
     - 78
     - 71
   * - 8
     - 98
     - 99
     - 87
   * - 16
     - 127 (cap limit)
     - none
     - 127

A grant dropped on arrival (Line upstream, Grant queue) takes no frames, so
the rate applies only to grants that are sent or dropped at their start.

us_payload ports
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - function
   * - clk_core, rst_core_n
     - in
     - 1, 1
     - clock and asynchronous reset
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - ln_reset_core
     - in
     - 1
     - line side in reset, a synchronous clear that starts and holds a flush
   * - rd_valid, rd_data
     - in
     - 1, 34
     - read side of the grant record FIFO
   * - rd_ready
     - out
     - 1
     - a record moves when rd_valid and rd_ready are both high
   * - up_flush_req
     - in
     - 1
     - flush request from us_burst, asynchronous
   * - up_flush_ack
     - out
     - 1
     - flush acknowledge, a register
   * - up_flush_core
     - out
     - 1
     - high while the core side flushes, clears the record FIFO's read side
   * - cfg_onu_id, cfg_rdi
     - in
     - 8, 1
     - ONU_ID and CTRL.RDI
   * - tcont_type
     - in
     - 2 NT
     - type code of each T-CONT (0 to 3 for types 2 to 5)
   * - tcont_occ, frame_ready, frame_unread, head_held
     - in
     - 7 NT, NT, NT, NT
     - from us_queue
   * - oc_valid, oc_sent, oc_toggle, oc_seq
     - in
     - 1, 1, 1, 8
     - grant outcome from the read side of u_outcome_fifo, taken in every cycle: started (oc_sent = 1) or not sent, and whether us_burst turned the T-CONT's epoch over for it
   * - oc_event, oc_event_tcont
     - in
     - 2, 5
     - frame event of the same FIFO entry, applied before its outcome: 0 none, 1 BEGUN, 2 END, 3 CUT, with its T-CONT
   * - up_hurry_gray
     - in
     - 8
     - from us_burst, asynchronous: Gray count up to the sequence number after the last grant whose header is due soon
   * - pu_valid, pu_data
     - in
     - 1, 88
     - PLOAMu message at the read index: Message-ID in bits 87:80, then 10 data bytes
   * - pu_read
     - out
     - 1
     - the grant takes the message at the read index, which moves on by one
   * - pu_pop
     - out
     - 1
     - removes the oldest message and moves the read index back by one
   * - pu_return
     - out
     - 1
     - gives back a message that a grant not sent had read, moving the read index back by one
   * - pu_rewind
     - out
     - 1
     - sets the read index to zero during a flush
   * - qc_valid, qc_op, qc_end, qc_tcont, qc_word
     - out
     - 1, 3, 1, 5, 4
     - commands to us_queue
   * - qc_ready, qc_head_last
     - in
     - 1, 1
     - from us_queue
   * - qr_valid, qr_data
     - in
     - 1, 64
     - read words from us_queue
   * - st_a_men, st_a_wen, st_a_addr, st_a_din
     - out
     - 1, 1, 8, 32
     - port A of u_stage
   * - stage_wr_gray
     - out
     - 9
     - write pointer in Gray code, a register
   * - stage_rd_gray
     - in
     - 9
     - read pointer from us_burst, asynchronous
   * - ev_flush_drop, ev_flush_tcont
     - out
     - 1, 5
     - one-cycle strobe for each frame released by a flush or a cut, with its T-CONT

Flush and resets
----------------

us_payload owns the core side of the four-phase flush of Units and their
connections. It starts a flush when it sees up_flush_req high through its
synchronizer, or when ln_reset_core is high. It then:

1. stops writing u_stage and stages the grant in progress as far as it was
   written;
2. lets the commands already issued to us_queue finish and discards the
   words that come back;
3. applies the outcomes and frame events that are still crossing for 15
   cycles, and frees every frame that they report sent;
4. for every T-CONT whose head frame has begun, releases that frame up to its
   last page and raises ev_flush_drop. It then restarts every T-CONT at its
   head, leaves both frame contexts without a current frame, sets the PLOAMu
   read index to zero, clears the epochs and empties the staged-grant,
   context and outcome queues. Frames and messages taken by grants that did
   not start stay queued, and so do frames of started grants whose first
   header had not left the line;
5. holds the write pointer and stage_wr_gray at 0 and up_flush_core high.

It then raises up_flush_ack once the synchronized request is high and
ln_reset_core is low, and it leaves the flush when it sees the request low
again. While ln_reset_core is high the acknowledge stays low, so after a
line reset the core side waits for a whole request and acknowledge. rd_ready
is low during the flush. us_queue takes no part in a flush and keeps
accepting frames.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect on the core upstream units
   * - core side (core_rst_n)
     - every register resets. The pool is empty and every queued frame is lost, every TCONT_OCC reads 0, and us_payload starts in the flush and waits for the line side's request and its release, which core_reset_ln brings. uq_ready and qc_ready are low during the reset and in the first cycle after it.
   * - line side alone (rx_rst_n)
     - ln_reset_core starts a flush as above and clears u_outcome_fifo. Partly sent frames are released, and the queues keep every other frame and keep taking frames from e_up. A grant that started just before the reset and whose outcome had not crossed is rolled back, and its frames are sent again. Events lost with the FIFO change what is kept: a frame whose END was lost is released and counted when its BEGUN had crossed, and sent again otherwise, and a frame whose BEGUN was lost is kept whole and sent again. us_payload stays in the flush until the line side has left reset and completed a flush.
   * - loss of sync
     - us_burst raises the request, and the flush is the same as for a line reset without ln_reset_core.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - an event and an outcome in one entry of u_outcome_fifo
     - the event is applied first
   * - the free of a sent frame while the commit page lies on the head page
     - the free waits until the step commands of the outcome before it have moved the commit page on
   * - the frees of sent frames and the steps of outcomes
     - the frees go first
   * - the frees of sent frames and a rollback or cut in progress
     - the rollback or cut goes first
   * - a CUT and outcomes or frees that are not done, or the writer in a grant of the cut T-CONT or in a started grant
     - the cut waits, and the writer does not wait for it. A header written meanwhile carries the old epoch and is refused by the line side
   * - the writer about to take the context of a T-CONT that a cut restarts
     - the writer waits before the header until the restart has been carried out
   * - an admission and a page free in the same cycle
     - the admission sees the pool and the occupancy without that free, so a frame that needs the freed page is dropped. Frees and discards of earlier cycles are always counted.
   * - a new page for a frame being written and a page free in the same cycle
     - the writer takes the freed page directly, and the free list is unchanged
   * - a free and the append of a finished frame, or a free and a discard
     - the free waits one cycle, so that one link changes per cycle and a list never sees an append and a removal together
   * - a queue read and a buffered queue write want the macro port
     - they take turns
   * - a read of a page that still has a buffered write
     - the read waits until the write is done
   * - a grant record and a flush request in the same cycle
     - the flush wins and the record stays in the FIFO, which the flush then clears
   * - the last free of a release and the end of the flush
     - the acknowledge is raised only after the release has issued its last free
   * - pu_pop and a message written into the buffer
     - free, since the buffer belongs to east_rx
   * - pu_pop or pu_return and pu_read in the same cycle
     - the read takes the message at the index before the pop, which is the one after the popped message, and the index moves by the sum
   * - a next command and a cycle in which the writer may take a new page
     - the next command waits a cycle, because both need the one link read
   * - a command of the writer and a free or rewind that applies an outcome
     - the writer's command goes first. Outcomes use the port in cycles the writer leaves free, and never while the writer waits for its own commands to finish at a GEM boundary
   * - a rollback and the writer in a grant of the same T-CONT
     - the rollback waits until the grant is written
   * - the outcome of the grant being written and the cycle that stages that grant
     - the outcome stays in the queue and is applied to the staged grant in the next cycle
   * - the writer about to take the context of a T-CONT that is being rolled back
     - the writer waits before the header until the rewind has been carried out, so that frame_unread is current

Checks in the RTL
-----------------

These assertions in us_queue hold in every cycle after reset:

* the free pages, the occupancies of all T-CONTs less the part of a
  reservation not yet taken, and the pages of the frame being written add
  up to exactly 128;
* a next command on a list's last page carries qc_end;
* a read or a next command finds a frame at the read page, since a read
  page that has passed the tail holds a stale link until the next append
  loads it with the new frame's first page;
* the link value shared by the 128 links is the one that the chain, commit,
  abort or free of the cycle needs;
* a free takes neither the commit page nor the read page, which only a
  release may take;
* a step finds a frame at the commit page and never passes the read page.

east_rx checks that a pop or a return finds a read message, and never comes
with the other in one cycle.

Assertions in us_payload check that:

* every outcome carries the sequence number of the oldest staged grant
  still without one;
* an outcome that arrives while no grant is staged belongs to the grant
  being written;
* none of the outcome, staged-grant and context queues is written when
  full.

Synthesis
---------

Synthesis at the slow corner (1.08 V, 125 C) with an 8.333 ns clock, 3%
uncertainty, 5% derate and 2.5 ns on the unit's ports, at NT = 16:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - unit
     - cells
     - registers
     - worst path
   * - us_queue
     - 7,552
     - 2,121
     - beat decision to a T-CONT's occupancy, 0.41 ns slack
   * - us_payload
     - 5,705
     - 1,269
     - PLOAMu field to its CRC byte, 0.16 ns slack

Both units are above their estimates in the plan (4,500 and 3,000 cells).
In us_queue the 128 links take 896 registers and 128 clock gates, and the
read data registers of the four macros take 256. In us_payload the
per-T-CONT frame contexts take 480 registers at NT = 16. Each T-CONT costs
about 160 cells in us_queue and 75 in us_payload (6,267 and 5,108 cells at
NT = 8, 10,069 and 6,926 at NT = 32).

Freeing pages as frames leave the line added 201 registers and 443 cells
to us_queue and 69 registers and 549 cells to us_payload at NT = 8, in the
synthesis of every unit kept apart. The last-page flags take 128 of the
registers in us_queue, and the commit pages with their flags 64.
