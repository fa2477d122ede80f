Interface
=========

This page gives what you see at the ports of ``bilimbi_gtc``: the pins, the
line formats on the PHY side, the in-band packets on the two east streams and
the register map. Line formats follow ITU-T G.984.3 as described in the thesis
"Ethernet over Passive Optical Networks", section 2.2. Where the standard
leaves a choice, the choice made here is stated.

Ports
-----

Every port is a plain digital pin. Bit 15 of the PHY words is the first bit in
time on the fibre.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - rx_pclk
     - in
     - 1
     -
     - recovered clock from the PHY, 155.52 MHz
   * - rx_rst_n
     - in
     - 1
     - async
     - line-side reset, active low
   * - rx_data
     - in
     - 16
     - rx_pclk
     - downstream bits, bit 15 first
   * - tx_data
     - out
     - 16
     - ln_clk
     - upstream bits, bit 15 first, one word per ln_clk cycle
   * - tx_burst_en
     - out
     - 1
     - ln_clk
     - laser enable, high for every word of a burst
   * - tx_phase
     - out
     - 1
     - ln_clk
     - toggles at every ln_clk edge. The PHY sees the change at the next rx_pclk edge and takes tx_data and tx_burst_en at the edge after it
   * - core_clk
     - in
     - 1
     -
     - SoC clock, 120 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core-side reset, active low
   * - e_up_valid, e_up_data, e_up_last
     - in
     - 1, 32, 1
     - core_clk
     - upstream packets from the bridge
   * - e_up_ready
     - out
     - 1
     - core_clk
     - the block takes a word when valid and ready are both high
   * - e_dn_valid, e_dn_data, e_dn_last
     - out
     - 1, 32, 1
     - core_clk
     - downstream packets to the bridge
   * - e_dn_ready
     - in
     - 1
     - core_clk
     - the bridge takes a word when valid and ready are both high
   * - scan_clk
     - in
     - 1
     -
     - tester clock, 25 MHz, mode shift only
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk on every tree and holds the reset synchronizers inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - eight scan chains

Downstream line format
----------------------

The downstream frame lasts 125 us and holds 38,880 bytes, which is 9,720
words of 32 bits. Bytes are sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - use
   * - 0 to 3
     - Psync
     - 0xB6AB31E0, not scrambled
   * - 4 to 7
     - Ident
     - bit 31 FEC indication, bit 30 reserved, bits 29:0 superframe counter
   * - 8 to 20
     - PLOAMd
     - ONU-ID, Message-ID, 10 data bytes, CRC-8
   * - 21
     - BIP
     - BIP-8 of the previous frame
   * - 22 to 25, 26 to 29
     - PLend, sent twice
     - Blen (12 bits), Alen (12 bits), CRC-8
   * - 30 to 30 + 8 Blen - 1
     - US BWmap
     - Blen entries of Alloc-ID (12), Flags (12), SStart (16), SStop (16), CRC-8
   * - then 53 Alen bytes
     - ATM partition
     - skipped, since only GEM is carried
   * - to the end
     - GEM partition
     - GEM frames, each a 5-byte header and PLI bytes of payload

Scrambling uses x^7 + x^6 + 1. The scrambler is set to all ones at the first
bit of Ident and runs to the end of the frame. Its sequence is XORed onto the
data, and it does not depend on the data.

The BIP byte of frame N is the XOR of every byte of frame N-1 from the byte
after its BIP field to its last byte, and of frame N from Psync to the byte
before the BIP field, all taken as they are on the line (scrambled). A frame
whose BIP differs counts the number of differing bits.

Every CRC-8 uses g(x) = x^8 + x^2 + x + 1 with a zero start value and is sent
most significant bit first. The PLend CRC covers its first three bytes, a
BWmap entry's its first seven, and a PLOAM message's its first twelve.

PLend. When the first copy's CRC is correct it is used. Otherwise the second
copy is used when its CRC is correct. Otherwise a copy whose CRC syndrome
points at a single bit is corrected and used. When neither can be used, the
frame's bandwidth map and GEM partition are discarded and the event is
counted.

Bandwidth map. Each entry is checked by its CRC, and an entry with a bad CRC
is discarded and counted. An entry whose Alloc-ID equals an enabled Alloc-ID
of one of the T-CONTs becomes a grant of that T-CONT. Flags bit 11 (PLSu) is
ignored. Bit 10 asks for a PLOAMu, bit 9 for FEC, bits 8:7 for a DBRu of mode
0, 1 or 2 (1, 2 or 4 DBA bytes and a CRC-8).

GEM header. The 40-bit header holds PLI (12 bits), Port-ID (12), PTI (3) and
HEC (13). The HEC is the 12 check bits of the BCH code with generator
x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 over the first 27 bits, then a bit
that makes the parity of all 40 bits even. The header is sent XORed with
0xB6AB31E0F0. An idle GEM frame has an all-zero header before that XOR and
no payload. Headers with up to two bit errors are corrected, and a header with
three is detected and counted, after which delineation hunts for the next
valid header. A frame whose Port-ID is not enabled in the Port-ID map is
dropped. GEM frames of PTI 1xx (OAM) are dropped and counted.

Upstream line format
--------------------

The upstream rate is 1.24416 Gb/s, 16 bits per ln_clk cycle, and an upstream
frame is 19,440 bytes. Time in the block is counted in downstream bit times,
two for each upstream bit.

A burst is sent for a run of contiguous grants of this ONU: a grant is
contiguous when its SStart is one more than the SStop of this ONU's previous
grant in the same bandwidth map. The first grant of a burst is preceded by the
physical-layer overhead, which ends exactly at the grant's start time:

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - content
   * - preamble
     - PRE_LEN (register)
     - PRE_BYTE repeated, not scrambled
   * - delimiter
     - 3
     - DELIMITER register, not scrambled
   * - BIP
     - 1
     - XOR of every byte of this ONU's previous burst that was sent, from its BIP byte to its last byte, as on the line (scrambled)
   * - ONU-ID
     - 1
     - ONU_ID register
   * - Ind
     - 1
     - bit 7 PLOAMu waiting, bit 6 FEC of this grant, bit 5 RDI, bits 4 to 1 traffic waiting in T-CONTs of type 2 to 5, bit 0 zero

A grant occupies the bytes from SStart to SStop, L = SStop - SStart + 1
bytes. In order, these carry the PLOAMu (13 bytes, when asked for), the DBRu
(when asked for) and GEM frames of the grant's T-CONT. Space that no frame
fills is filled with idle GEM frames, and a tail of one to four bytes with
zero bytes. A frame that does not fit is fragmented, provided that the
fragment carries at least one byte, and continues in the T-CONT's next grant.

With FEC, a grant's bytes form RS(255,239) codewords from its first byte on,
each of 239 data bytes and 16 parity bytes, and the last one shortened. A
grant of L bytes then carries D data bytes, where with n = floor(L / 255) and
r = L - 255 n, D = 239 n + max(0, r - 16); a tail of r <= 16 bytes is sent as
zero bytes with no parity.

Everything after the delimiter is scrambled with x^7 + x^6 + 1, set to all
ones at the first bit of BIP and running through all grants of the burst.

PLOAMu is ONU-ID, the Message-ID and 10 data bytes taken from the oldest
message written on e_up that no sent grant has carried, then a CRC-8. A
PLOAMu grant whose burst begins less than about 65,340 bit times (26.3 us)
after the start of an earlier burst that took a message sends Message-ID
0x04 and leaves its message for a later grant. From about 65,790 bit times
on it takes the message, and in between either can happen. A grant that is
not sent leaves its message for the next PLOAMu grant. With no
message waiting, Message-ID is 0x04 (no message) and the data bytes are
zero. DBRu mode 0 carries one DBA
byte, mode 1 two and mode 2 four, then a CRC-8 over them. The first DBA byte
is the T-CONT's occupancy in pages of 128 bytes, saturated at 255, and the
others are zero. The occupancy counts the pages of every frame still queued,
including frames that grants already written will carry and frames that are
being sent, until the last byte of the frame has left the tx pins.

Timing of a burst. For a grant from the bandwidth map of downstream frame N,
the start time in downstream bit times after frame N's Psync reached the rx
pins is

   T = 87,091 + 2 EQD + 16 SStart + T_FIX

where 87,091 is the ONU response time of 35 us, EQD is the equalization
delay register in upstream bits and T_FIX is the block's constant
pin-to-pin offset given in the specification. The first preamble bit leaves
tx_data 16 (PRE_LEN + 6) downstream bit times before T for the first grant of
a burst. This holds to half an upstream bit after every reset, re-lock and
divider phase.

A grant whose start has already passed when it comes up is dropped and
counted, and so are the remaining grants of its burst; the laser stays off
for all of them.

East streams
------------

Both streams carry packets of 32-bit words. A word moves when valid and
ready are high at a rising edge of core_clk, and last marks the final word of
a packet. The first word of a packet is its header, whose bits 31:28 give the
type. Bytes are packed most significant byte first.

e_up packets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - header bits
     - words after the header
   * - 0x1 data
     - 27:23 T-CONT, 22:11 Port-ID, 10:0 length in bytes (1 to 2,047)
     - ceil(length / 4)
   * - 0x2 configuration write
     - 27:20 tag, 15:0 byte address
     - one data word
   * - 0x3 configuration read
     - 27:20 tag, 15:0 byte address
     - none
   * - 0x4 PLOAMu
     - none
     - three words: Message-ID and 10 data bytes, then a zero byte

A packet of another type, or whose last falls on another word than its
length gives, is dropped whole and counted as malformed. A data packet for a
T-CONT at or above NUM_TCONT is dropped and counted.

e_dn packets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - header bits
     - words after the header
   * - 0x1 data
     - 27:16 Port-ID, 11:0 length in bytes
     - ceil(length / 4)
   * - 0x3 read response
     - 27:20 tag, 15:0 byte address
     - one data word
   * - 0x5 PLOAMd
     - none
     - three words: ONU-ID, Message-ID, 10 data bytes (CRC already checked)
   * - 0x6 status event
     - 27:24 event code, 15:0 value
     - none

e_dn is arbitrated at packet boundaries only, in fixed priority: read
responses, then PLOAMd, then status events, then data.

Registers
---------

Registers are 32 bits at byte addresses, reached by configuration write and
read packets. An address that is not listed, also one that is not a
multiple of four, reads as zero, and a write to it is ignored. A counter
is cleared by a write of any value; an event in the same cycle as the clear
counts after it, so the counter reads 1.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x0000
     - ID
     - 31:0 RO
     - 0x47544301
     - block identifier
   * - 0x0004
     - CTRL
     - 0 UP_EN, 1 RDI
     - 0
     - UP_EN allows bursts; RDI is sent in Ind bit 5
   * - 0x0008
     - ONU_ID
     - 7:0
     - 0xFF
     - ONU-ID for PLOAMd filtering and PLOu
   * - 0x000C
     - EQD
     - 17:0
     - 0
     - equalization delay in upstream bits
   * - 0x0010
     - PREAMBLE
     - 7:0 PRE_BYTE, 12:8 PRE_LEN
     - 0xAA, 4
     - preamble pattern and length in bytes
   * - 0x0014
     - DELIMITER
     - 23:0
     - 0xAB5983
     - delimiter, sent most significant byte first
   * - 0x0018
     - STATUS
     - RO: 1:0 sync state, 2 line in reset, 3 map clear busy, 4 settings copied
     - 
     - 
   * - 0x001C
     - PID_MAP
     - WO: 23:16 word address, 15:0 enable bits
     -
     - writes one word of the Port-ID map; bit i enables Port-ID 16 x address + i. Reads as zero.
   * - 0x0100 + 4 t
     - TCONT_CFG[t]
     - 11:0 Alloc-ID, 12 enable, 14:13 type (0 to 3 for types 2 to 5), 22:16 cap in pages
     - 0, 0, 0, 24
     - one register for each T-CONT t below NUM_TCONT

Sync state is 0 hunt, 1 pre-sync, 2 sync. Writing a line-side setting
(ONU_ID, EQD, PREAMBLE, DELIMITER, UP_EN, TCONT_CFG) starts a new
copy to the line side; STATUS bit 4 is low until it has arrived.

Every write of a line-side setting, TCONT_CFG included, waits while a copy is
in its request phase, but data packets behind it on e_up go on to the queues.
A data packet whose header word is taken on e_up at most 7 core_clk cycles
after the last word of a TCONT_CFG write (9 with the largest delays that the
crossing constraints allow) can therefore be admitted against the cap before
that write. When an earlier configuration request is still waiting, count
from the cycle it is done. A data packet that you send after the response to
a read that follows the write is always judged against the new cap.

Counters
~~~~~~~~

All counters are 16 bits, saturate, and read back at these addresses.

.. list-table::
   :header-rows: 1

   * - address
     - counts
   * - 0x0040
     - BIP bit errors
   * - 0x0044
     - GEM headers corrected, idle headers included
   * - 0x0048
     - GEM headers uncorrectable
   * - 0x004C
     - PLend errors (frame discarded)
   * - 0x0050
     - BWmap entries with a bad CRC
   * - 0x0054
     - PLOAMd messages with a bad CRC
   * - 0x0058
     - grants dropped (late, or behind a dropped grant of their burst, or no room)
   * - 0x005C
     - grants skipped for a missing or wrong staging header
   * - 0x0060
     - sync losses
   * - 0x0064
     - downstream frames dropped (no reassembly space, too long, OAM)
   * - 0x0068
     - malformed e_up packets
   * - 0x006C
     - PLOAMu messages dropped (buffer full)
   * - 0x0070
     - PLOAMd messages dropped (the previous one still waiting for e_dn)
   * - 0x0074
     - status event packets dropped (event queue full on the line side, or while e_dn is held)
   * - 0x0200 + 4 t
     - TCONT_OCC[t] (read only): occupancy in pages, counting each frame until its last byte has left the tx pins
   * - 0x0300 + 4 t
     - TCONT_DROP[t]: frames dropped at the tail of T-CONT t, or released after the GEM header of their first fragment had left the tx pins and a flush or a byte missing from u_stage cut their grant

Status events
~~~~~~~~~~~~~

A status event packet is sent on e_dn for each change of sync state (code 1,
value the new state) and for each grant dropped or skipped (code 2, value
the grant's sequence number). A grant dropped on arrival, for a full queue,
a flush or an overlap, and each grant of its burst, has no sequence number
of its own. Its event carries the number that the next kept grant gets.
The line side holds 2 x NUM_TCONT runs of dropped grants and as many of
skipped grants, where a run is a set of grants with consecutive sequence
numbers, and the core side holds 2 x NUM_TCONT + 2 runs and sync changes for
e_dn, so the events of one full map always fit, also while a data frame is
being sent. Under a full GEM load that lasts several frames, or while e_dn is
held, more can wait, and a packet that finds no room is not sent but counted
in 0x0074, while 0x0058 and 0x005C still count its grant.
After a line reset one event of code 1 reports hunt, also when the framer
was in hunt before. A line reset is not counted in 0x0060.
