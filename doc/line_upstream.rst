Line upstream
=============

Two units on ln_clk send the upstream bursts. ``us_grant`` keeps the grants
that ``ds_pcbd`` finds for our Alloc-IDs, numbers them and hands each one to
the grant record FIFO and, in the same order, to ``us_burst``. ``us_burst``
holds the upstream frame counter, reads each grant's words from ``u_stage``
before the grant is due, and builds the burst: preamble, delimiter, BIP,
ONU-ID and Ind, then the grant bytes with RS(255,239) parity where the grant
asks for it, scrambled and shifted to the exact line time. The line formats
are those of the Interface page, which follows the thesis "Ethernet over
Passive Optical Networks", section 2.2.

Ports
-----

Both units run on clk_ln and reset on rst_ln_n. ``NT`` is ``NUM_TCONT``.

.. list-table:: us_grant
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - clk_ln, rst_ln_n
     - in
     - 1, 1
     - clock and asynchronous reset
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - up_flush_ln
     - in
     - 1
     - from us_burst, empties the queue while high
   * - gr_valid, gr_tcont, gr_frame, gr_time, gr_len, gr_ploam, gr_fec, gr_dbru, gr_first
     - in
     - 1, 5, 3, 19, 16, 1, 1, 2, 1
     - grants from ds_pcbd
   * - rec_valid, rec_data
     - out
     - 1, 34
     - write side of the grant record FIFO (wr_valid, wr_data)
   * - rec_ready
     - in
     - 1
     - wr_ready of the grant record FIFO
   * - hd_valid, hd_seq, hd_frame, hd_time, hd_len, hd_fec, hd_first, hd_tcont, hd_ploam, hd_dbru
     - out
     - 1, 8, 3, 19, 16, 1, 1, 5, 1, 2
     - head grant for us_burst
   * - hd_ready
     - in
     - 1
     - us_burst takes the head grant
   * - gq_drop, gq_drop_seq
     - out
     - 1, 8
     - a grant dropped for want of room, to us_burst

``rec_data`` is {seq, tcont, len, ploam, fec, dbru, first}, seq in bits
33:26. A transfer takes place at a rising edge where valid and ready are
both high, on both outputs.

.. list-table:: us_burst
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - clk_ln, rst_ln_n
     - in
     - 1, 1
     - clock and asynchronous reset
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - ctr_load, ctr_load_value
     - in
     - 1, 19
     - frame counter load from ds_framer
   * - cur_frame, cur_time
     - out
     - 3, 19
     - frame counter
   * - fr_sync, core_reset_ln
     - in
     - 1, 1
     - causes of a flush
   * - up_flush_ack
     - in
     - 1
     - from us_payload, asynchronous
   * - up_flush_req
     - out
     - 1
     - register, to us_payload
   * - up_flush_ln
     - out
     - 1
     - high while the line side flushes, to clear us_grant and the write side of the grant record FIFO
   * - sh_valid, sh_up_en, sh_onu_id, sh_pre_byte, sh_pre_len, sh_delim
     - in
     - 1, 1, 8, 8, 5, 24
     - line-side settings from cfg_shadow
   * - hd_valid, hd_seq, hd_frame, hd_time, hd_len, hd_fec, hd_first, hd_tcont, hd_ploam, hd_dbru
     - in
     - 1, 8, 3, 19, 16, 1, 1, 5, 1, 2
     - head grant from us_grant
   * - hd_ready
     - out
     - 1
     - takes the head grant
   * - gq_drop, gq_drop_seq
     - in
     - 1, 8
     - drops from us_grant
   * - st_b_men, st_b_ren, st_b_addr
     - out
     - 1, 1, 8
     - port B of u_stage
   * - st_b_dout
     - in
     - 32
     - port B read data
   * - stage_wr_gray
     - in
     - 9
     - write pointer of u_stage, asynchronous
   * - stage_rd_gray
     - out
     - 9
     - read pointer of u_stage, register
   * - tx_data, tx_burst_en, tx_phase
     - out
     - 16, 1, 1
     - PHY transmit, each from a register at the pin
   * - ev_grant_drop, ev_drop_seq
     - out
     - 1, 8
     - a grant dropped, with its sequence number
   * - ev_grant_skip, ev_skip_seq
     - out
     - 1, 8
     - a grant skipped for its staging header, with its sequence number
   * - go_valid, go_sent, go_toggle, go_seq
     - out
     - 1, 1, 1, 8
     - outcome of a grant taken from us_grant, 1 when it starts and 0 when it is not sent, whether it turned its T-CONT's epoch over, and its sequence number (Grant outcomes)
   * - go_event, go_event_tcont
     - out
     - 2, 5
     - frame event, 0 none, 1 BEGUN, 2 END, 3 CUT, with its T-CONT (Frames on the line)
   * - up_hurry_gray
     - out
     - 8
     - register, to us_payload: Gray count up to the sequence number after the last grant whose header is due soon (Grant outcomes)

Both event strobes, the outcome and the frame event are registers and last
one cycle. ev_grant_drop carries
the drops of us_grant as well, so the top connects only us_burst's strobes to
``ds_cdc`` (ev_strobe bits 8 and 9).

Sub-modules of us_burst, one per file: ``us_frame_counter``,
``us_start_compare`` (two instances, for the start of the oldest first grant
not yet decided and for up_hurry_gray), ``us_stage_reader``, ``us_codeword_plan``
(three instances, for the two grants at the head of the planned-grant queue
and the next codeword of the grant being sent), ``us_grant_bytes`` (three
instances, for the grant whose header is checked, the grant taken from
us_grant and the grant whose GEM frames are followed to the pins),
``us_grant_gem`` (two instances, for whether the grant taken from us_grant
takes its T-CONT's frames and for the PLOAMu and DBRu bytes of the grant
followed to the pins, the same module that us_payload uses), ``us_byte_step`` (two
instances, one for each byte of a cycle), ``us_rs_encoder``, ``us_scrambler``,
``us_align_shifter`` and ``us_flush``.

Grant queue
-----------

Every grant that arrives while there is room gets the next 8-bit sequence
number and is written into the queue. Numbers restart at 0 after a line
reset and run on over flushes. Grants leave the queue in arrival order, which
is start-time order, first towards the grant record FIFO and then towards
us_burst, so us_burst never takes a grant before its record has been read out
for the FIFO. Forwarding waits while rec_ready is low.

The queue holds 4 x NT grants (32 at NT = 8), enough for NT grants of ours
in each of four consecutive bandwidth maps. P + 3 more wait behind it:
us_grant's head register, and in us_burst the planned-grant queue of P, which
is 2 x NT rounded up to a power of two (Staging read side), and the two
grants due next. So up to 4 x NT + P + 3 grants can be outstanding (51 at NT = 8).
A first grant keeps its entry of the start queue, which is also P deep, until
it leaves the next-grant slot, so when every grant begins a burst the places
number 4 x NT + P + 1. A grant that arrives when all of these are taken,
or while ``up_flush_ln`` is high, is dropped and reported on gq_drop. It gets
no sequence number, so its event carries the number that the next grant kept
will get.

A grant that begins a burst is also dropped on arrival when the burst would
overlap the last grant kept in the queue. The burst's first preamble bit is
due 16 (PRE_LEN + 6) downstream bit times before the grant, and a kept grant
of L bytes ends 16 L bit times after its own due time, so the grant is
dropped when

   G - 16 (PRE_LEN + 6) < G_last + 16 L_last

while the frame counter has not yet reached G_last + 16 L_last. Times compare
with their frame numbers as in the start compare below, and the end of a
grant is taken at most one frame after its start, which every grant of
19,440 bytes or fewer meets. A grant that continues the burst of a grant
dropped on arrival, for any of these reasons, is dropped on arrival too.

A grant dropped on arrival never reaches the record FIFO, so us_payload takes
no frame, PLOAMu message or DBRu occupancy for it and writes no staging word,
and the line side has nothing to discard. In release 1.0 such a grant was
queued and dropped at its start, and its words were written and discarded
behind the burst that it overlapped. The discard waited on the writer, and a
grant after them could pass before its header was read (Staging read side).

A map may carry up to 2 x NT grants of ours. The queue accepts one grant in
every cycle.

Frame counter
-------------

The counter holds a 3-bit frame number and a 19-bit time in downstream bit
times. It adds 32 at every ln_clk edge and wraps from 311,040 to 0, when the
frame number advances. At an edge where ``ctr_load`` is high it takes
``ctr_load_value`` instead. The frame number then advances when the load
moves the time back by more than half a frame, and goes back by one when the
load moves it forward by more than half a frame, so that a load behaves like a
wrap. In steady state the loaded value equals the value that the counter
would have reached.

The framer's constant is C = 65 (Line downstream, "Frame counter load"). The
counter reads V at an ln_clk edge that coincides with rx_pclk edge *n* when
16 *n* = P + 65 + V (mod 311,040), where P is the stream index of the
Psync's first bit and 16 *n* the stream index of the first bit of the rx word
registered at edge *n*.

Burst timing
------------

Line time of a tx word
~~~~~~~~~~~~~~~~~~~~~~

The word that the tx registers take at an ln_clk edge is said to leave the
pins at that edge. When that edge coincides with rx_pclk edge *n*, bit 15 of
the word has line time 16 *n*, bit 14 has 16 *n* + 2, and so on, two
downstream bit times to an upstream bit. The counter reads V at the same edge,
so the word carries counter times V to V + 31.

Start time and T_FIX
~~~~~~~~~~~~~~~~~~~~

A grant is due at counter frame ``gr_frame`` and time ``gr_time``. us_burst
places the first bit of the grant's first byte at exactly that counter time,
or one downstream bit time earlier when that time and the counter's readings
differ in their lowest bit.
The first preamble bit of a burst therefore leaves at counter time
G - 16 (PRE_LEN + 6), with the same rounding, where G is the due time of the
burst's first grant.

The start compare aims at 160 bit times before that point, which is the
latency of the start path, so the second part of T_FIX is zero and

   T_FIX = C = 65 downstream bit times.

For a grant of the map of frame N, its first byte leaves the pins at line
time P(N) + 65 + 87,091 + 2 EQD + 16 SStart, and the burst's first preamble
bit 16 (PRE_LEN + 6) earlier, each less one bit time where the rounding above
applies. Across Psync offsets the burst moves by at most one downstream bit
time (half an upstream bit), and for a given offset it lands at the same line
time after every reset, re-lock and divider phase.

Start compare
~~~~~~~~~~~~~

When a grant that begins a burst enters us_burst, its target, the first
preamble time less 160, is worked out once, with a borrow into the frame
number, and is written into a start queue of its own. The compare works on
the oldest first grant not yet decided, and its result is valid from the
third cycle after the first grant before it was decided, however short the
grants between the two. A burst holds at least 7 bytes, so the next start hit
comes no sooner than that. The compare then
subtracts the counter from the target in every cycle, frame and time apart,
and joins them as one signed difference D:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target frame less counter frame (mod 8)
     - D
   * - 0
     - time difference
   * - 1
     - time difference + 311,040
   * - 2 or 3
     - positive, the grant lies ahead
   * - 4 to 7
     - negative, the grant has passed

The burst starts when 0 <= D < 32, and bits 4:1 of D give the shift of the
burst within the tx word. A first grant with D < 0 is late. Grants up to three
frames ahead are therefore told apart from grants already missed. G.984.3
keeps StartTime inside the upstream frame, which puts a grant at most 2.97
frames after its map. A larger SStart can put a grant four frame numbers
ahead, where it counts as passed and is dropped.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 1
     - frame and time differences registered
   * - 2
     - start hit and shift registered
   * - 3
     - first two burst bytes registered, from the burst state
   * - 4
     - RS parity filled in
   * - 5
     - scrambled, shifted and taken into the tx registers

The first burst bit leaves the pins 5 ln_clk cycles after the counter value
that was compared, within the limit of 6.

Burst contents
--------------

A burst is a continuous string of bytes, sent most significant bit first, two
bytes for each ln_clk cycle, with no gap between the grants of the burst.
Either byte of a cycle can end a grant and go on with the next, so grants of
one byte are sent like any other, two in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bytes
     - content
   * - preamble
     - PRE_LEN
     - PRE_BYTE, not scrambled
   * - delimiter
     - 3
     - DELIMITER, bits 23:16 first, not scrambled
   * - BIP
     - 1
     - see below
   * - ONU-ID
     - 1
     - ONU_ID
   * - Ind
     - 1
     - bits 23:16 of the staging header word of the burst's first grant
   * - grants
     - L each
     - the grant bytes in order

PRE_LEN may be 0 to 31. The tx word that holds the first preamble bit and the
word that holds the last burst bit are padded with zero bits, and every bit
outside a burst is zero. ``tx_burst_en`` is high for every tx word that holds
a burst bit, including the word that takes the bits spilled by the shift.
``tx_phase`` toggles at every ln_clk edge from reset on, whatever is sent.

Grant bytes
~~~~~~~~~~~

A grant without FEC carries its D = L data bytes from u_stage. A grant with
FEC carries codewords from its first byte: 239 data bytes and 16 parity
bytes for as long as 255 or more bytes remain, then, with r bytes left,
r - 16 data bytes and 16 parity bytes when r > 16, or r zero bytes when
r <= 16. The code is RS(255,239) over GF(2^8) with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and generator polynomial the product of
(x + a^i) for i = 0 to 15, a = 2, as in G.984.3. Parity bytes follow their
data highest degree first. Each grant uses its own FEC flag, so grants with
and without FEC can alternate within one burst.

Scrambling and BIP
~~~~~~~~~~~~~~~~~~

The scrambler x^7 + x^6 + 1 is set to all ones at the first bit of the BIP
byte and runs over every following byte of the burst, across grants. Its
first bytes are 0xFE, 0x04, 0x18, 0x51. It is XORed onto the bytes, so the
parity bytes are computed before scrambling.

The BIP byte is the XOR of every byte of the previous burst that was sent,
from its BIP byte to its last byte, taken as on the line (scrambled). It is
then scrambled like the bytes after it. After a line reset or a flush the BIP
starts from zero, so the first burst sends 0x00 scrambled (0xFE on the line).
A burst cut by a flush is not carried into the next BIP, and a burst cut
short for a missing byte is carried as far as it was sent.

Staging read side
-----------------

us_payload writes a header word {seq, Ind, D} and then the grant's D data
bytes, four to a word, for every grant in order. The read side takes the
write pointer through a two-stage synchronizer and never reads a word before
the pointer has passed it. It publishes its own read pointer in Gray code, one
cycle after the macro has taken the read. Read data is registered at the
macro.

us_burst takes one grant a cycle from us_grant and queues up to P planned
grants behind the two grants due next. P is 2 x NT rounded up to a power of
two (16 at NT = 8, 64 at NT = 32), and the start queue holds P entries too.
The two grants due next wait in two next-grant slots, which are refilled from
the head of the queue in the cycle that empties them, two grants in a cycle
when both are sent. A grant's first codeword is worked out as it enters a
slot. Headers are checked in grant order,
from the oldest grant whose header has not been checked, so a header is
usually checked long before its grant is due. The header is compared with
the grant's sequence number and its data byte count D, which us_burst works
out from L and the FEC flag. When both match, the grant's data words are read
into a word queue of P words as room frees up, so the first words are there before
the grant is due and no SRAM read lies on the start path. A header is held
until a grant is there to compare it with.

The read side reads the first data word in the cycle after the header, before
the header has been checked, and issues its next read in the cycle of the
check. A word read ahead of a header that does not match is taken back. It is
not queued, the read pointer returns to it, and the published read pointer
counts it only once the header has matched. The published pointer moves by at
most one word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - header found
     - outcome
   * - same seq and D
     - the grant matches and its words are read
   * - same seq, other D
     - the grant is marked bad, the header and the D words it gives are discarded
   * - older seq
     - a header left by a grant that was skipped. It is discarded with its D words, and the next header is read
   * - newer seq
     - the grant is marked bad, and the header is kept for its own grant
   * - none yet
     - the grant stays pending

The header word must be written into u_stage at least 10 ln_clk cycles
before the cycle whose tx word holds the burst's first bit, with its data
words following at one word per cycle or faster. A grant whose header has not
matched when the grant is due is skipped.

A grant of D data bytes takes the read port for one cycle more than its
D / 4 data words, and two cycles when D is 4 or less, against L / 2 cycles on
the line. Only grants under 4 bytes and grants of 5 bytes take longer to read
than to send.
The planned-grant queue and the word queue let the read side run ahead of the
line by up to P grants and P words. A run of G grants of 2 bytes, one word
each, is sent in G cycles and read in 2 G, so G / 2 words must be queued when
it begins. A run of grants of 1 byte is sent two grants a cycle, and needs
3 G / 4 words. For the 2 x NT grants of ours that a map can carry that is
NT and 1.5 x NT words, within P, so every run of short grants that a map can
carry is sent without a gap at every NT from 8 to 32. With a word queue of NT
words instead, a run of 62 grants of 2 bytes at NT = 32 fell behind after
about 60 of them, and then a grant is skipped and its burst ends there.

The words of a grant that is dropped or skipped at its start are discarded
at one word a cycle, twice the line's rate, as fast as us_payload writes them.
Such a grant keeps its own line time, because a later burst that would begin
inside it is dropped on arrival, so its 1 + D / 4 words take at most half of
its L / 2 cycles to discard. The next grant is then reached in time whenever
us_payload writes at least as fast as the line sends, which holds for grants
of about 42 bytes or more whose GEM frames are 24 bytes or longer. The writer
spends about 24 core_clk cycles on a grant up to the end of its first GEM
frame and about one more for every 4 payload bytes after it (Core upstream,
Rate), while the line sends 1.30 bytes per core_clk cycle, so a shorter grant
that carries GEM bytes is written more slowly than it is sent, whatever the
size of its frames. A grant dropped on arrival adds no words at all, whatever
its content.

Grant outcomes
--------------

us_burst decides each grant in grant order, a first grant at its start hit
and a following grant in the cycle that builds the last byte of the grant
before it. Each grant that is not sent is counted once, on ev_grant_drop or
ev_grant_skip with its own sequence number. A grant dropped on arrival, for a
full queue, a flush or an overlap, and each grant of its burst, has no
sequence number of its own. Its event carries the number that the next kept
grant gets.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - case
     - on the line
     - event
   * - first grant, header matched, sh_valid and UP_EN high, start hit
     - burst starts
     - none
   * - first grant at its start hit, header bad or not yet matched
     - nothing
     - skip
   * - first grant at its start hit, sh_valid or UP_EN low
     - nothing
     - drop
   * - first grant that overlaps the last kept grant, and the grants of its burst
     - nothing
     - drop on arrival (us_grant)
   * - first grant already past, also when an earlier burst still runs
     - nothing
     - drop
   * - grant that follows a grant of the burst, header matched in time
     - sent with no gap
     - none
   * - grant that follows a grant of the burst, not matched when the grant before it ends
     - burst ends after the grant before it
     - skip, in the cycle of that last byte
   * - grant behind a skipped, dropped or cut grant of its burst
     - nothing
     - drop (skip if its own header is bad)
   * - a data byte missing from u_stage while the grant is sent
     - burst cut at once
     - skip of that grant, and a CUT for a grant that takes its T-CONT's frames
   * - burst running when a flush starts
     - burst cut at once
     - drop of the grant being sent

A header matches only while it carries the epoch of its T-CONT in Ind bit 0,
for a grant that takes its T-CONT's frames (5 or more data bytes after its
PLOAMu and DBRu, on a T-CONT below NUM_TCONT). us_burst works that out from
hd_tcont, hd_ploam and hd_dbru as the grant enters, keeps an epoch for each
T-CONT, and turns it over whenever such a grant is not sent, unless the grant
was refused for its epoch, and when a missing byte cuts such a grant after it
started. us_payload turns its own copy over as it rolls the
T-CONT back (Core upstream, Grant outcomes), so a header with the old epoch
was written on frames that go back to the queue, and its grant is handled
like one whose header has not matched. Both sides clear the epochs in a
flush.

The words of every grant whose header matched but which is not sent are read
and discarded at one word per cycle, before the next grant is decided. A
burst that is cut never loses bytes silently, since its grant is always
counted.

us_burst counts, on up_hurry_gray, the grants whose header it wants soon. The
count runs up to the sequence number after the oldest grant whose header has
not been checked once that grant's burst has been decided or has its start
compare within 65,536 bit times, one step a cycle, so that it crosses to
core_clk as a Gray count. A second us_start_compare judges that time, with
the compare target of the grant's burst less 65,536 bit times, and its result
counts only once it has seen that burst for two cycles. us_payload stops
waiting for the outcome of an earlier burst before it writes the header of a
grant that the count has passed (Core upstream, Grant outcomes). The 65,536
bit times (26.3 us) cover the time in which us_payload fills u_stage with its
slowest content, about 2,900 core_clk cycles, and the crossing. The count
starts at 0 after a line reset, like the sequence numbers, and holds during
a flush.

Every grant that us_burst takes from us_grant gets exactly one outcome on
go_valid, go_sent, go_toggle and go_seq, in grant order: go_sent is 1 when
the grant starts and 0 when it is not sent, and go_toggle is 1 when the grant
turned its T-CONT's epoch over. A grant that starts and is then cut keeps
the outcome 1 that it was given. The outcome is registered and is high in the
cycle after the one that decides the grant. With h the cycle of the burst's
start hit and b the place of the grant's first byte in the burst (0 for the
first preamble byte, plus 1 when the burst took the second byte of its first
cycle), it is given in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - grant
     - go_sent
     - go_valid high in cycle
   * - first grant that starts
     - 1
     - h + 1
   * - first grant skipped or dropped at its start hit
     - 0
     - h + 1
   * - first grant found past in cycle c
     - 0
     - c + 1
   * - following grant that is sent, or skipped when the grant before it ends
     - 1 or 0
     - h + 1 + floor((b - 1) / 2)
   * - grant behind one of its burst that is not sent, decided in cycle c
     - 0
     - c + 1

At most one outcome is given in a cycle. Two grants leave in one cycle when a
grant of one byte is sent, and then the second outcome waits in a queue of P
flags, with every outcome after it one cycle later until the queue is empty.
A run of 2 x NT grants of one byte leaves at most NT outcomes waiting. Nothing
is given while up_flush_ln is high or at the edge that raises it, and a flush
empties the queue, so the grants that it discards and the outcomes still
waiting get none. The RTL checks that the grants taken equal the grants held
plus the outcomes given, and that the outcomes follow the sequence numbers.

Frames on the line
------------------

us_burst follows the data bytes of each grant that takes its T-CONT's frames
as they leave the pins, and tells us_payload which frames have begun and
which have left, so that their pages are freed only then (Core upstream,
Frames on the line). After the grant's PLOAMu and DBRu bytes come GEM
headers of 5 bytes, each followed by PLI payload bytes, and a tail under 5
bytes is zero fill. The header is sent XORed with B6 AB 31 E0 F0. PLI is its
first 12 bits, PTI the 3 bits after the 12-bit Port-ID, and PTI bit 0 is 1 on
a frame's last fragment. A header with PLI 0 is an idle frame. FEC parity
bytes and the zero bytes of a short FEC tail are not data bytes and are
skipped.

The place in the grant is stepped at the byte step, for both bytes of a
cycle, and each event travels beside its byte through the pipeline to the tx
registers. A byte counts as sent at the edge at which the tx registers take
its last bit. With a burst shift above 0 the second byte of a word spills into
the next tx word, and so does the first byte with a shift above 8, so their
events go out a cycle later. A flush clears the pipeline, and with it the
events of bytes still in it. Nothing is reported while up_flush_ln is high.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - event
     - given when
   * - BEGUN
     - the whole header of a fragment with PLI above 0 has been sent
   * - END
     - the last byte of a fragment with PTI bit 0 set has been sent. An END stands for a BEGUN of the same cycle, which only a fragment of 1 byte gives
   * - CUT
     - a byte missing from u_stage cuts a started grant that takes its T-CONT's frames. It follows the events of every byte sent before the cut, and the T-CONT's epoch turns over at the cut

A fragment is at least 6 bytes long, so one event a cycle is enough, and a
CUT waits a cycle when an event is due in its cycle. The event is registered
on go_event and go_event_tcont. It goes into the same entry of
``u_outcome_fifo`` as the outcome of its cycle, so events and outcomes reach
us_payload in the order in which they were given. An entry is written when
either is valid. The RTL checks that an event held back a cycle meets only the
END of its own fragment of 1 byte.

The laser stays off for every grant that is not sent. While sh_valid or UP_EN
is low, grants still pass through the queue and their records go to
us_payload, and each first grant is dropped as it falls due, with the rest of
its burst. us_payload writes such grants, and their outcome rolls the frames
they took back into the queue, so the frames of a grant that is not sent are
sent whole by later grants (Core upstream, Grant outcomes).

Settings
--------

PRE_BYTE, DELIMITER and ONU_ID are taken from the shadow registers in every
cycle without a burst, and held for the length of a burst. PRE_LEN is taken
when a grant enters us_burst, because the start time of that grant's burst
depends on it. A change of PRE_LEN therefore applies to grants that enter
us_burst after the change arrives on the line side. sh_valid and UP_EN are
looked at only when a first grant falls due, so a burst that has started runs
to its end.

Flush and resets
----------------

us_burst owns the line side of the four-phase flush in Units and their
connections. It raises ``up_flush_req`` while ``core_reset_ln`` is high or
``fr_sync`` is low, and at the same edge raises ``up_flush_ln``. While
``up_flush_ln`` is high:

* The tx registers and the burst pipeline are cleared, so the laser goes off
  at the next edge.
* us_grant is emptied and drops every arriving grant.
* us_burst empties its grant stages, its planned-grant queue and its word
  queue, sets its read pointer to 0 and does not look at ``stage_wr_gray``.
* The BIP and the scrambler start again.

When the synchronized ``up_flush_ack`` is seen high, us_burst waits two more
cycles and then drops the request as soon as neither cause is present. It
lowers ``up_flush_ln`` when it sees the acknowledge low again. Grants that
were waiting when a flush began are discarded without an event of their own.
Only the grant of a burst that the flush cuts is reported.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect on the line upstream units
   * - line side (rx_rst_n)
     - every register resets. The flush starts with the request high and stays until the framer is in sync. Sequence numbers and the frame counter start from 0, and tx_burst_en is low from the reset on.
   * - core side alone (core_rst_n)
     - core_reset_ln starts a flush, which cuts a running burst and drops every grant that arrives until the core side has left reset and acknowledged the flush. The frame counter keeps running.
   * - loss of sync (fr_sync low)
     - the same flush as a core reset, held until sync is found again.

After the flush ends, the first grant that arrives is accepted in the same
cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ctr_load at the edge where the counter would wrap
     - the load wins, and the frame number follows the load rule
   * - a grant arrives in the cycle in which the head grant leaves a full queue
     - the grant is dropped, because room is judged at the start of the cycle
   * - record forwarding and the head read want the queue's one read port
     - they take turns, and the order does not change what either side sees
   * - a drop in us_grant and a drop in us_burst in the same cycle
     - us_grant's event goes first. us_burst holds its own and makes no further drop until it has gone out, so no event is lost
   * - a header matches in the cycle its grant is dropped or skipped
     - the grant's words are read and discarded
   * - a grant is skipped or dropped while its header is being read
     - the header is compared with the following grant instead, found older, and skipped with its words. A word read ahead of it is taken back
   * - a burst's start hit falls in the last cycle of the previous burst, whose last byte is the first of that cycle
     - the new burst takes the second byte of that cycle and keeps the previous burst's shift, which puts it at the same line time. A burst that would begin less than a byte after that last byte, which only a change of EQD between the two can cause, is found past and dropped
   * - a new burst starts while the last word of the previous one is still in the pipeline
     - each word is shifted by its own burst's shift and the two are ORed. The bits meet only when the two bursts overlap on the line
   * - two grants leave the next-grant slots in one cycle
     - both outcomes are given, the second one a cycle later (Grant outcomes)
   * - a frame event and an outcome in one cycle
     - both go into one entry of u_outcome_fifo, and us_payload applies the event first
   * - a CUT and a frame event due in one cycle
     - the event goes first and the CUT a cycle later (Frames on the line)
   * - u_stage read and write of one address
     - cannot happen, because the reader stays behind the synchronized write pointer and the writer behind the published read pointer

Implementation figures
----------------------

First synthesis of each unit alone, at the slow corner (1.08 V, 125 C) with
the kit's technology LEF, ln_clk at 12.86 ns, 3% uncertainty and 5% derates,
inputs at 3.0 ns from the clock. The netlists were not placed, so wire delays
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - unit
     - cells
     - registers
     - worst path
   * - us_burst
     - 5,045
     - 1,180
     - RS step of two symbols, stage 1 to the RS remainder, 21 cells, 2.28 ns slack
   * - us_grant, NT = 8
     - 3,395
     - 1,702
     -
   * - us_grant, NT = 16
     - 6,451
     - 3,245
     - up_flush_ln to the occupancy count, 16 cells, 5.11 ns slack
   * - us_grant, NT = 32
     - 12,384
     - 6,324
     -

Both units exceed the plan's estimate of 3,500 cells each. The queue of
us_grant is 4 x NT entries of 48 bits in registers (3,072 at NT = 16) with a
one-in-64 read, about 390 cells for each T-CONT. In us_burst the word queue,
the two grant slots and the RS remainder take most of the registers. The
build for area deepens the RS step to 21 cells, past the guide of 18 for
ln_clk, but it keeps 2.28 ns of slack, and a build for speed of the same unit
reaches a period of 3.5 ns. The planned-grant queue and the word queue,
added after these figures, bring about 1,300 more registers into us_burst at
NT = 8.

us_burst alone at NT = 8, with the planned-grant, start and word queues, the
second next-grant slot and the outcome queue, synthesizes to 10,268 cells and
2,481 registers at the slow corner, against 8,979 and 2,374 for release 1.1's
us_burst in the same build (3% uncertainty, no derates, inputs at 3.0 ns and
outputs due 3.0 ns before the edge). Its worst path, from the header check
order to the read side, keeps 0.55 ns of slack, where release 1.1's path
into the next-grant slot missed by 0.47 ns in that build. Each entry of P holds 99 registers (36 in the
planned-grant queue, 27 in the start queue, 35 in the word queue and one
outcome flag), so the same build at NT = 32 gives 23,013 cells and 7,258
registers. Its worst paths there fan out from the queue inputs to 64 entries,
which synthesis leaves unbuffered, so its timing is left to placement.

Following the frames to the pins added 136 registers and 1,250 cells to
us_burst at NT = 8, in the synthesis of every unit kept apart, and widening
u_outcome_fifo from 10 to 18 bits added 72 registers.
