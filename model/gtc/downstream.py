"""Downstream GTC frame builder.

A frame lasts 125 us at 2.48832 Gb/s and holds 38,880 bytes: Psync, Ident,
PLOAMd, BIP, PLend sent twice, the bandwidth map, an ATM partition of Alen
cells and the GEM partition. The layout follows ITU-T G.984.3 as the thesis
"Ethernet over Passive Optical Networks", section 2.2, describes it, with the
choices of the interface page (ATM cells are skipped, GEM fragments may cross
frames).
"""

from dataclasses import dataclass, field

from . import bch, bip, crc8, scrambler

FRAME_BYTES = 38880
FRAME_BITS = 8 * FRAME_BYTES
PSYNC = 0xB6AB31E0
PCBD_FIXED = 30
ENTRY_BYTES = 8
ATM_CELL = 53
BIP_BYTE = 21
PLOAM_NONE = 0x0B
PAD_PORT = 4094


@dataclass
class Allocation:
    alloc_id: int
    sstart: int
    sstop: int
    ploam: bool = False
    fec: bool = False
    dbru: int = 0
    plsu: bool = False
    crc_error: int = 0

    @property
    def flags(self):
        return self.plsu << 11 | self.ploam << 10 | self.fec << 9 | (self.dbru & 3) << 7

    def field(self):
        data = bytes([
            self.alloc_id >> 4 & 0xFF,
            (self.alloc_id & 0xF) << 4 | self.flags >> 8,
            self.flags & 0xFF,
            self.sstart >> 8, self.sstart & 0xFF,
            self.sstop >> 8, self.sstop & 0xFF,
        ])
        entry = bytearray(crc8.append_crc(data))
        entry[7] ^= self.crc_error
        return bytes(entry)


@dataclass
class GemFrame:
    port_id: int
    pti: int
    payload: bytes = b""
    header_error: int = 0
    user: int = None

    @property
    def idle(self):
        return self.port_id == 0 and self.pti == 0 and not self.payload

    def size(self):
        return 5 + len(self.payload)

    def field(self):
        header = bch.encode(len(self.payload), self.port_id, self.pti)
        return bch.line_bytes(header ^ self.header_error) + bytes(self.payload)


IDLE_GEM = GemFrame(0, 0)


def ploam_message(onu_id, message_id, data=b""):
    data = bytes(data) + bytes(10 - len(data))
    return bytes([onu_id, message_id]) + data


@dataclass
class DownstreamFrame:
    superframe: int
    ploam: bytes = field(default_factory=lambda: ploam_message(0x7E, PLOAM_NONE))
    ploam_error: int = 0
    allocations: list = field(default_factory=list)
    alen: int = 0
    plend_errors: tuple = (0, 0)
    gem: list = field(default_factory=list)
    bip_error: int = 0
    psync_error: int = 0

    def gem_start(self):
        return PCBD_FIXED + ENTRY_BYTES * len(self.allocations) + ATM_CELL * self.alen

    def partition_length(self):
        return FRAME_BYTES - self.gem_start()

    def plend(self):
        value = len(self.allocations) << 12 | self.alen
        return crc8.append_crc(value.to_bytes(3, "big"))

    def clear_bytes(self):
        """The frame before scrambling, with a zero BIP field."""
        out = bytearray()
        out += PSYNC.to_bytes(4, "big")
        out += (self.superframe & 0x3FFFFFFF).to_bytes(4, "big")
        ploam = bytearray(crc8.append_crc(self.ploam))
        ploam[12] ^= self.ploam_error
        out += ploam
        out.append(0)
        for copy, error in zip((self.plend(), self.plend()), self.plend_errors):
            value = int.from_bytes(copy, "big") ^ error
            out += value.to_bytes(4, "big")
        for allocation in self.allocations:
            out += allocation.field()
        out += bytes(ATM_CELL * self.alen)
        for gem in self.gem:
            out += gem.field()
        if len(out) != FRAME_BYTES:
            raise ValueError(f"frame {self.superframe} holds {len(out)} bytes")
        return out


class FrameChain:
    """Scrambles frames in line order and fills in their BIP bytes."""

    def __init__(self):
        self.tail = 0

    def line_bytes(self, frame):
        clear = frame.clear_bytes()
        psync = int.from_bytes(clear[:4], "big") ^ frame.psync_error
        line = bytearray(psync.to_bytes(4, "big")) + scrambler.scramble(clear[4:])
        parity = bip.bip8(line[:BIP_BYTE], self.tail)
        keystream_byte = scrambler.keystream(BIP_BYTE - 3)[-1]
        line[BIP_BYTE] = parity ^ frame.bip_error ^ keystream_byte
        self.tail = bip.bip8(line[BIP_BYTE + 1:])
        return bytes(line)


class GemSource:
    """User frames waiting for the GEM partition, fragmented at frame ends."""

    def __init__(self):
        self.waiting = []
        self.offset = 0
        self.log = []

    def add(self, port_id, payload, oam=False):
        entry = (port_id, bytes(payload), oam, len(self.log))
        self.waiting.append(entry)
        self.log.append(entry)

    def pending(self):
        return bool(self.waiting)

    def pending_bytes(self):
        if not self.waiting:
            return 0
        return sum(5 + len(entry[1]) for entry in self.waiting) - self.offset

    def take(self, room):
        """Return the GEM frame for at most room bytes, or None."""
        if not self.waiting or room < 6:
            return None
        port_id, payload, oam, number = self.waiting[0]
        rest = payload[self.offset:]
        base = 4 if oam else 0
        if len(rest) + 5 <= room:
            self.waiting.pop(0)
            self.offset = 0
            gem = GemFrame(port_id, base | 1, rest)
        else:
            size = room - 5
            self.offset += size
            gem = GemFrame(port_id, base, rest[:size])
        gem.user = number
        return gem


def fill_partition(length, source=None, budget=None):
    """Fill a GEM partition of exactly length bytes.

    User frames start only within the first budget bytes (all of them when
    budget is None), and only the last one may be fragmented. A gap of 1 to
    4 bytes is never left. The frame before it is cut short by five bytes and
    an idle frame follows, or a padding frame on PAD_PORT takes the odd bytes.
    """
    out = []
    room = length
    budget = length if budget is None else budget
    while room:
        if source is not None and source.pending() and length - room < budget:
            port_id, payload, _, _ = source.waiting[0]
            rest = len(payload) - source.offset
            left = room - 5 - rest
            if left >= 0 or length == budget or source.offset:
                gem = source.take(room - 5 if 0 < left < 5 else room)
                if gem is not None:
                    out.append(gem)
                    room -= gem.size()
                    continue
        if room % 5 == 0:
            out.append(IDLE_GEM)
            room -= 5
        elif room >= 6:
            size = room % 5 + 5
            out.append(GemFrame(PAD_PORT, 1, bytes(size - 5)))
            room -= size
        else:
            raise ValueError("partition gap below one GEM header")
    return out
