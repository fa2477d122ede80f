Downstream line side
====================

Three units receive the downstream frame. ``ds_framer`` finds the Psync in
the 16-bit rx stream, widens the stream to 32 bits on ln_clk, descrambles it
and loads the upstream frame counter. ``ds_pcbd`` reads the PCBd of each frame
(PLOAMd, BIP, PLend and bandwidth map) and gives the grants for your Alloc-IDs.
``ds_gem`` delineates the GEM frames of the payload, corrects their headers,
filters them by Port-ID and passes them to ``ds_cdc``. Line formats are those
of the Interface page, which follows the thesis "Ethernet over Passive
Optical Networks", section 2.2.

Word and time conventions
-------------------------

The rx word that rx_pclk edge *n* registers from the pins holds the stream
bits 16 *n* to 16 *n* + 15, with bit 15 of rx_data as bit 16 *n*. All times on
this page are stream bit indices, which are downstream bit times. The Psync
offset *k* (0 to 15) is the position of Psync's first bit in the rx word that
holds it, so that this bit is bit 15 - *k* of rx_data. On ln_clk a frame is
9,720 words of 32 bits, and byte *b* of the frame sits in word *b* / 4 with
its first bit in bit 31 - 8 (*b* mod 4).

Framer
------

.. list-table:: ds_framer ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_rx, rst_rx_n
     - in
     - 1, 1
     -
     - rx_pclk and its reset
   * - clk_ln, rst_ln_n
     - in
     - 1, 1
     -
     - ln_clk and its reset
   * - scan_en
     - in
     - 1
     -
     - test enable of the clock gates
   * - ln_div_q
     - in
     - 1
     - clk_rx
     - divider register of ``gtc_clk_rst``, 1 in the rx_pclk cycle that ends with an ln_clk falling edge
   * - rx_data
     - in
     - 16
     - clk_rx
     - rx pins, bit 15 first
   * - fr_valid, fr_data, fr_word
     - out
     - 1, 32, 14
     - clk_ln
     - one frame word per cycle while in sync
   * - fr_sync, sync_state
     - out
     - 1, 2
     - clk_ln
     - fr_sync is 1 in sync, sync_state is 0 in hunt, 1 in pre-sync and 2 in sync
   * - ev_sync
     - out
     - 1
     - clk_ln
     - strobe on each change of sync_state, which carries the new state
   * - ctr_load, ctr_load_value
     - out
     - 1, 19
     - clk_rx
     - counter load for ``us_burst``, held for two rx_pclk cycles and changed only at ln_clk falling edges

Frame synchronization
~~~~~~~~~~~~~~~~~~~~~

The framer compares the stream with Psync (0xB6AB31E0) at all 16 offsets in
every rx word. It has three states.

.. list-table::
   :header-rows: 1

   * - state
     - sync_state
     - leaves when
   * - hunt
     - 0
     - a Psync is found at any offset, which goes to pre-sync. When two offsets match in one word, the lower offset is taken.
   * - pre-sync
     - 1
     - one frame (311,040 bits) after the Psync that was found, Psync is checked at the same offset. A match goes to sync and a miss goes back to hunt.
   * - sync
     - 2
     - five consecutive frames miss their Psync at the expected position and offset, which goes to hunt. A match clears the count of misses.

A Psync at any other position is ignored in pre-sync and sync. After a miss,
hunt takes a Psync that begins in the rx word after the one that held the
expected position, or later.

Data path
~~~~~~~~~

Each rx word is registered at the pins. The next stage registers the byte
matches of the four Psync bytes at every bit position of the last two words,
and one more stage completes the match over three words and encodes the
offset. A shifter takes 16 bits at the locked offset, and two shifted halves
form one 32-bit word every two rx_pclk cycles. At each ln_clk falling edge the
last finished word is copied into a crossing register, together with its index
and the sync state, and ln_clk takes it from there (see "Crossing to ln_clk"
below). The descrambler then XORs the key onto words 1 to
9,719. Word 0 is Psync and is passed as it is.

The key is the sequence *s* with *s* (0) to *s* (6) equal to 1 and
*s* (*i*) = *s* (*i* - 6) XOR *s* (*i* - 7), which is x^7 + x^6 + 1 set to all
ones. Key bit *s* (*i*) goes onto frame bit 32 + *i*, so the first byte of
Ident is XORed with 0xFE.

``fr_valid`` is set for every word of a frame that starts in sync. The frame
whose Psync takes pre-sync to sync is delivered from word 0, and a frame whose
Psync is missed in sync is delivered at the expected alignment. The frame
whose fifth missed Psync returns the framer to hunt is not delivered. Words
come one per ln_clk cycle with ``fr_word`` counting 0 to 9,719.

Frame counter load
~~~~~~~~~~~~~~~~~~

At every Psync that is matched in pre-sync or sync, the framer loads the
upstream frame counter in ``us_burst``. Let edge 0 be the rx_pclk edge that
registers the word holding Psync's first bit. The match is complete at
edge 4.

When ln_clk falls at edge 4, ``ctr_load`` rises there with ``ctr_load_value``
= 15 - *k* and falls at edge 6, and the counter takes the load at edge 5.
When ln_clk rises at edge 4, the load waits one cycle. ``ctr_load`` then rises
at edge 5 with 31 - *k*, which includes the 16 bits of the extra cycle, and
falls at edge 7, and the counter takes the load at edge 6. In both phases
``ctr_load`` is high for two rx_pclk cycles and exactly one ln_clk edge sees
it.

The counter is defined by the constant *C* = 65 bits. Let *P* be the stream
index of Psync's first bit. After the load, the counter read after the ln_clk
edge that is rx_pclk edge *n* is

   counter = 16 *n* - *P* - 65 (mod 311,040)

Counter time 0 of a frame is therefore 65 bit times after Psync's first bit
was at the rx pins, for every offset and both divider phases. The loaded value
is always between 0 and 31, so the load edge is the edge at which a
free-running counter passes 0, and the frame number advances at a load as it
does at a wrap. In sync the loaded value equals the value of the free-running
counter.

.. list-table:: Latency from edge 0 to the load edge
   :header-rows: 1

   * - ln_clk rises at
     - ``ctr_load`` high
     - load edge
     - latency
     - value loaded
   * - rx_pclk edges 1, 3, 5
     - edges 4 to 6
     - edge 5
     - 5 rx_pclk cycles
     - 15 - *k*
   * - rx_pclk edges 0, 2, 4, 6
     - edges 5 to 7
     - edge 6
     - 6 rx_pclk cycles
     - 31 - *k*

The requirement allows 6 cycles.

Crossing to ln_clk
~~~~~~~~~~~~~~~~~~

ln_clk is rx_pclk divided by a register and a clock mux, so it rises at every
second rx_pclk edge. In silicon the two clock trees are balanced, and an
ln_clk register takes the value that a clk_rx register held before the common
edge. In a zero-delay simulation (RTL, or a netlist with cells of no delay)
ln_clk rises only after the clk_rx registers of that edge have taken their new
values. To make both agree, every clk_rx register that ln_clk logic reads
changes only at rx_pclk edges where ``ln_div_q`` is 1, which are ln_clk
falling edges. Such a register is stable for a whole rx_pclk cycle before the
ln_clk edge that takes it.

.. list-table:: clk_rx registers read on ln_clk
   :header-rows: 1

   * - register
     - width
     - read by
   * - crossing word, its index, its toggle and the sync state
     - 32, 14, 1, 2
     - the ln_clk stage of the framer
   * - ``ctr_load``, ``ctr_load_value``
     - 1, 5 (the upper 14 bits of the port are 0)
     - the frame counter in ``us_burst``

A testbench can check this with one rule: none of these registers changes at
an rx_pclk edge before which ``ln_div_q`` was 0.

The crossing bank is clock gated with ``ln_div_q`` as its enable. A word that
finishes at an ln_clk falling edge is copied at the next one, so the sync state
that is copied with a word is always the state after that word was finished.
Each word reaches ln_clk exactly once. Word 0 of a frame is in ``fr_data``
after rx_pclk edge 8 when ln_clk rises at even edges, and after edge 9 when it
rises at odd edges, counted as in "Frame counter load".

PCBd
----

.. list-table:: ds_pcbd ports (NT = NUM_TCONT, all on clk_ln)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_ln, rst_ln_n, scan_en
     - in
     - 1, 1, 1
     - clock, reset and clock-gate test enable
   * - fr_valid, fr_data, fr_word, fr_sync
     - in
     - 1, 32, 14, 1
     - from ``ds_framer``
   * - sh_valid, sh_onu_id, sh_eqd
     - in
     - 1, 8, 18
     - shadow settings
   * - sh_alloc_en, sh_alloc_id
     - in
     - NT, 12 NT
     - Alloc-ID of T-CONT *t* in bits 12 *t* + 11 to 12 *t*
   * - cur_frame
     - in
     - 3
     - frame number of the upstream frame counter
   * - gr_valid, gr_tcont, gr_frame, gr_time, gr_len
     - out
     - 1, 5, 3, 19, 16
     - a grant of ours
   * - gr_ploam, gr_fec, gr_dbru, gr_first
     - out
     - 1, 1, 2, 1
     - grant flags
   * - gem_start, gem_start_byte, gem_none
     - out
     - 1, 16, 1
     - GEM partition of the frame
   * - pd_valid, pd_data, pd_last
     - out
     - 1, 32, 1
     - PLOAMd words
   * - ev_bip, ev_bip_bits
     - out
     - 1, 4
     - BIP error and the number of bits in error
   * - ev_plend, ev_bwmap_crc, ev_ploamd_crc
     - out
     - 1 each
     - event strobes

``ds_pcbd`` works on the words that ``ds_framer`` delivers and restarts at
each word 0.

PLOAMd
~~~~~~

The PLOAMd (bytes 8 to 20) is checked by its CRC-8 over bytes 8 to 19. A
message with a good CRC is passed on ``pd_valid``, ``pd_data`` and
``pd_last`` as three words in three consecutive cycles (bytes 8 to 11, 12 to
15 and 16 to 19, ``pd_last`` on the third) when its ONU-ID (byte 8) is 0xFF,
or equals ``sh_onu_id`` while ``sh_valid`` is high. Every message with a bad
CRC gives ``ev_ploamd_crc``, whatever its ONU-ID.

BIP
~~~

The BIP of frame *N* is checked at its word 5. The unit folds the
descrambled bytes into a running XOR and adds the key's own share, 0xD6,
which is the XOR of the key bytes over frame bytes 4 to 20 and 22 to 38,879.
The result is compared with the descrambled BIP field (byte 21). When they
differ, ``ev_bip`` is set for one cycle with ``ev_bip_bits`` giving the
number of differing bits (1 to 8). The check is made only when frame *N* - 1
was delivered from byte 22 on, so the first frame in sync is not checked.

PLend
~~~~~

The two PLend copies are bytes 22 to 25 and 26 to 29. Copy 1 is used when
its CRC is good, else copy 2 when its CRC is good. Otherwise the CRC
syndrome of copy 1, then that of copy 2, is compared with the syndromes of
the 32 single-bit errors of its 32 bits, and the first copy that matches is
used with that bit inverted. When no copy can be used, ``ev_plend`` is set,
the frame's bandwidth map is not read, and ``gem_start`` comes with
``gem_none`` = 1.

Otherwise ``gem_start`` comes with the GEM partition's first byte,
``gem_start_byte`` = 30 + 8 Blen + 53 Alen, saturated at 65,535. A partition
that would start at or after byte 38,880 is empty. ``gem_start`` is given
once per delivered frame, four cycles after word 7 of the frame entered the
unit.

Bandwidth map
~~~~~~~~~~~~~

Entry *e* (0 to Blen - 1) is the 64 bits from bit 15 of word 7 + 2 *e* to
bit 16 of word 9 + 2 *e*: Alloc-ID (12), Flags (12), SStart (16), SStop (16)
and CRC-8 (8). An entry with a bad CRC gives ``ev_bwmap_crc`` and is dropped.
An entry with a good CRC is ours when ``sh_valid`` is high and its Alloc-ID
equals ``sh_alloc_id`` of a T-CONT whose ``sh_alloc_en`` bit is set. When
several T-CONTs carry the same Alloc-ID, the lowest T-CONT takes the grant.
An entry of ours whose SStop is below its SStart gives no grant.

Every other entry of ours becomes one grant on ``gr_*``, in map order, at
most one every two cycles, so any number of grants per map is handled.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - gr_tcont
     - the matching T-CONT
   * - gr_len
     - SStop - SStart + 1
   * - gr_ploam, gr_fec, gr_dbru
     - Flags bit 10, bit 9 and bits 8:7
   * - gr_first
     - 1 when no earlier grant of ours came from this map, or when SStart differs from the SStop of our previous grant of this map plus 1
   * - gr_frame, gr_time
     - the counter frame and time at which the grant's first byte is due

Let *F* be the value of ``cur_frame`` when word 0 of the map's frame enters
``ds_pcbd``, which is after that frame's counter load. With

   *T* = 87,091 + 2 ``sh_eqd`` + 16 SStart

the grant gets ``gr_frame`` = *F* + floor(*T* / 311,040) (mod 8) and
``gr_time`` = *T* mod 311,040. The grant is due when the counter reads this
frame and time, which is *T* + 65 bit times after the map's Psync reached the
rx pins. *T* reaches up to five frames ahead with the largest equalization
delay.

GEM delineation
---------------

.. list-table:: ds_gem ports (all on clk_ln unless stated)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_ln, rst_ln_n, scan_en
     - in
     - 1, 1, 1
     - clock, reset and clock-gate test enable
   * - fr_valid, fr_data, fr_word, fr_sync
     - in
     - 1, 32, 14, 1
     - from ``ds_framer``
   * - gem_start, gem_start_byte, gem_none
     - in
     - 1, 16, 1
     - from ``ds_pcbd``
   * - pm_men, pm_ren, pm_addr
     - out
     - 1, 1, 8
     - ``u_pid_map`` port B, address Port-ID[11:4]
   * - pm_dout
     - in
     - 16
     - ``u_pid_map`` port B read data
   * - pid_req, pid_addr, pid_data
     - in
     - 1, 8, 16
     - override request from clk_core registers
   * - pid_ack
     - out
     - 1
     - override acknowledge
   * - pid_map_ready
     - in
     - 1
     - clk_core register, map cleared and usable
   * - gm_valid, gm_head, gm_data, gm_bytes
     - out
     - 1, 1, 32, 3
     - first GEM word of a cycle for ``ds_cdc``
   * - gm_second, gm_second_head, gm_second_data, gm_second_bytes
     - out
     - 1, 1, 32, 3
     - second GEM word of the same cycle
   * - gm_room
     - in
     - 1
     - ``ds_cdc`` can take the words decided in this cycle
   * - ev_hec_fixed, ev_hec_bad, ev_gem_drop
     - out
     - 1 each
     - event strobes

The GEM stream is the GEM partitions of consecutive delivered frames joined
end to end, so a GEM frame may continue over the next frame's PCBd. The stream
breaks at a frame that is not delivered, or that comes with ``gem_none``, and
starts again at the next frame's first GEM byte. The stream is handled in
groups of four bytes, counted from its first byte after a break. A break makes
delineation hunt, and a frame that a break cuts gives ``ev_gem_drop``.

Headers
~~~~~~~

Each 40-bit header is XORed with 0xB6AB31E0F0 and checked by its BCH
syndrome and parity. Delineation chains from one header to the next on the
PLI as received, in one cycle, when the syndrome and parity are zero, so that
back-to-back idle frames (a header every 5 bytes) keep line rate.

.. list-table::
   :header-rows: 1

   * - header
     - outcome
   * - no error
     - used as received
   * - one or two bit errors
     - corrected, used, ``ev_hec_fixed``
   * - three bit errors, or any pattern that cannot be corrected
     - ``ev_hec_bad``, the frame is lost, and delineation hunts
   * - all zero after correction (idle frame)
     - no output, and ``ev_hec_fixed`` when bits were corrected

A header with a nonzero syndrome or parity holds delineation for three
cycles while it is corrected. The groups that arrive meanwhile wait in a
buffer of 13 groups in front of a head register. At line rate one group
waits in the buffer, and each corrected header adds three, so four corrected
headers fill all 13 places. The buffer empties at one group per cycle while
no group arrives, which is at least 7 cycles in each PCBd (30 bytes, plus
8 Blen and 53 Alen). After four corrected headers the next PCBd leaves at
most 5 extra groups. A frame without corrected headers keeps them, and the
PCBd after it clears them. Two corrected headers add 6, which every PCBd
clears. A group is taken when the head register takes one in the same cycle,
even with all places filled, and the stream breaks when a group finds the
buffer full otherwise. You can therefore count on no loss for up to two such
headers in every frame, or up to four in a frame whose previous frame had
none.

In hunt, the four byte positions of each group are checked, and the first
position whose header has a zero syndrome and parity is taken as a header.
A hunt that follows a bad header starts at the group after the one in which
the bad header started. No other check is made before a header found in hunt
is used.

Port-ID filter
~~~~~~~~~~~~~~

Each header's Port-ID is looked up in the Port-ID map (word Port-ID[11:4],
bit Port-ID[3:0]). A frame is passed when its bit is set and the synchronized
``pid_map_ready`` is 1. A frame whose PTI is 1xx (OAM) and whose bit is set
is dropped and gives ``ev_gem_drop``. Other frames are dropped silently.

Output
~~~~~~

A passed frame gives a header word (``gm_head`` = 1, ``gm_data`` bits 27:16
PLI, 15:4 Port-ID, 2:0 PTI, other bits zero, ``gm_bytes`` = 0), then its
payload in words of four bytes, first byte in bits 31:24. The last payload
word holds the remaining 1 to 4 bytes, left aligned with zeros after them,
and ``gm_bytes`` gives the count. A frame with PLI = 0 gives the header word
alone.

The words that one group gives leave together in the next cycle, the first
on gm_* and a second, if there is one, on gm_second_*. A group gives at most
two words: a header and the payload word that follows it, or a full payload
word and the last word of its frame. The output therefore keeps pace with the
line for every PLI, and no output buffer is needed. A frame takes
1 + ceil(PLI / 4) words in (5 + PLI) / 4 cycles of line time, which is at most
4/3 words a cycle (PLI = 1), and ``ds_cdc`` hands the core side one word in each
core_clk cycle, which is 1.54 words per ln_clk cycle.

A frame is passed only while ``ds_cdc`` reports room (gm_room) for the words of
the cycle. A header that finds no room drops its whole frame, and a payload
word that finds no room ends its frame there. Either gives ``ev_gem_drop``
once. At the rates above this happens only when the core side stops reading.

Port-ID map override
~~~~~~~~~~~~~~~~~~~~

``pid_req`` and ``pid_map_ready`` are synchronized by ``gtc_sync``. When the
synchronized request rises, the unit takes ``pid_addr`` and ``pid_data``,
which the core side holds steady, into the override register, and raises
``pid_ack`` in the same edge. When the request falls, the override is
cleared and ``pid_ack`` falls. A lookup uses the override data in place of the
macro word when, at the edge that starts the macro read, the override is
valid and its address matches.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a lookup and an override of the same map word
     - a lookup that starts before the override is valid sees the old word. One that starts while it is valid, or after it is cleared, sees the new word.
   * - a lookup on port B while port A writes the same word
     - the macro word is not used, because the override is valid for that word during the whole write
   * - ``pid_req`` while ``pid_map_ready`` is low
     - the override is taken and acknowledged, and every frame is still filtered
   * - a counter load and a counter wrap at the same edge
     - the load wins, and in sync both give the same value
   * - several event strobes in one cycle (for example ``ev_bip`` with ``ev_ploamd_crc``, or ``ev_hec_fixed`` with ``ev_gem_drop``)
     - all are given in that cycle, and ``ds_cdc`` counts each
   * - a header word and a payload word from one group
     - both are given in the next cycle, the header on gm_* and the payload word on gm_second_*

Resets
------

``rx_rst_n`` resets the clk_rx and the clk_ln registers of all three units
together. The framer returns to hunt, every output is low, and no word is
delivered before a Psync has been matched again one frame after the first.
The clk_ln registers leave reset a few cycles after the clk_rx registers,
which is far inside that frame, so the order is free. The divider restarts at
0 with the clk_rx registers, so the divider phase against the stream can
differ after each reset, and both phases behave as described above. While the
line side is in reset ``pid_ack`` is low, so no override is accepted, and the
core side writes the macro directly.

A reset of the core side alone leaves the framer and ``ds_pcbd`` running.
It drops ``pid_req`` and ``pid_map_ready``, so the override is cleared,
``pid_ack`` falls, and every Port-ID is filtered until the map has been
cleared again. ``sh_valid`` stays low until the settings have been copied
again, so no grant is given and only broadcast PLOAMd messages are passed
meanwhile. A ``pid_req`` that is high in the first cycle after either reset
is taken two ln_clk cycles later through its synchronizer.

Timing
------

No multicycle path or false path is needed inside a clock. The registers of
"Crossing to ln_clk" are held for two rx_pclk cycles, but they are timed at
one rx_pclk period against ln_clk like any other transfer. ``ln_div_q`` is an
ordinary clk_rx signal for timing, because ln_clk is generated at the output
of the clock mux and not on the divider register. ``pid_addr`` and ``pid_data`` are held data
from clk_core that is read only after the synchronized ``pid_req`` has risen.
Like every asynchronous crossing they take ``set_max_delay
-ignore_clock_latency 6.0`` and ``set_false_path -hold``, because the
two-cycle synchronization of the request leaves them at least one ln_clk
cycle to settle.

Synthesis figures
-----------------

Each unit was synthesized alone at the slow corner (1.08 V, 125 C), with 3%
uncertainty, 5% derates and the technology LEF, at NUM_TCONT = 16. These are
estimates before placement. Logic levels count gates on the latest path
without inverters and buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - estimate
     - worst slack
     - latest path
     - logic levels
   * - ds_framer
     - 1,064
     - 396
     - 1,800
     - 2.21 ns at rx_pclk
     - offset to ctr_load_value
     - 8
   * - ds_pcbd
     - 2,683
     - 699
     - 2,600
     - 5.94 ns at ln_clk
     - fr_word to the PLOAMd CRC
     - 15
   * - ds_gem
     - 7,788
     - 2,071
     - 2,800
     - 1.86 ns at ln_clk
     - frame flags to the output buffer words
     - 17

The estimates are those of the Specification, section "Data flow". ``ds_gem``
is 2.8 times its estimate, mainly because of buffers that the estimate does
not count: the output buffer that absorbed the word rate (16 by 36 bits),
the group buffer that absorbs the correction stalls (12 by 33 bits, with a
head register and its syndrome shares) and the four-word input delay that lets
``gem_start`` meet word 7. The figures are those of the unit before it gave two
words a cycle, and the output buffer has since been removed. They were not
measured again. Synthesis of the whole block went from 47,729 to 47,353 cells
with that change.
