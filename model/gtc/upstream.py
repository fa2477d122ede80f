"""Upstream burst builder.

A burst is the physical-layer overhead (preamble, delimiter, BIP, ONU-ID,
Ind) and the bytes of a run of contiguous grants. Each grant carries an
optional PLOAMu, an optional DBRu and GEM frames of its T-CONT, fragmented
where they do not fit, then idle GEM frames and a zero tail. Grants that ask
for FEC carry RS(255,239) codewords. Everything after the delimiter is
scrambled. Formats after ITU-T G.984.3 as described in the thesis "Ethernet
over Passive Optical Networks", section 2.2.
"""

from dataclasses import dataclass, field

from . import bch, bip, crc8, rs255, scrambler, spec

DBRU_BYTES = {1: 1, 2: 2, 3: 4}


@dataclass
class UpFrame:
    """A data packet of e_up, which is one frame for one T-CONT."""

    tcont: int
    port_id: int
    payload: bytes
    index: int = 0
    epoch: int = 0

    def pages(self):
        size = len(self.payload) + spec.QUEUE_DESCRIPTOR_BYTES
        return -(-size // spec.QUEUE_PAGE_BYTES)


@dataclass
class Piece:
    """Bytes of one frame placed in a grant."""

    frame: UpFrame
    first: int
    count: int
    start: int


class TcontQueue:
    def __init__(self):
        self.frames = []
        self.offset = 0

    def add(self, frame):
        self.frames.append(frame)

    def empty(self):
        return not self.frames

    def pages(self):
        return sum(frame.pages() for frame in self.frames)


def ploamu_field(onu_id, message):
    """message is Message-ID and 10 data bytes, or None for no message."""
    if message is None:
        message = bytes([spec.PLOAMU_NONE]) + bytes(10)
    return crc8.append_crc(bytes([onu_id]) + bytes(message))


def dbru_field(mode, occupancy):
    size = DBRU_BYTES[mode]
    data = bytes([min(occupancy, 255)]) + bytes(size - 1)
    return crc8.append_crc(data)


def fill_gem(queue, room, start=0):
    """Take GEM frames for room bytes from queue and return (bytes, pieces)."""
    out = bytearray()
    pieces = []
    while room >= 6 and not queue.empty():
        frame = queue.frames[0]
        rest = len(frame.payload) - queue.offset
        if rest + 5 <= room:
            count, pti = rest, 1
        else:
            count, pti = room - 5, 0
        header = bch.encode(count, frame.port_id, pti)
        pieces.append(Piece(frame, queue.offset, count, start + len(out) + 5))
        out += bch.line_bytes(header)
        out += frame.payload[queue.offset:queue.offset + count]
        room -= count + 5
        if pti:
            queue.frames.pop(0)
            queue.offset = 0
        else:
            queue.offset += count
    while room >= 5:
        out += bch.line_bytes(bch.IDLE_HEADER)
        room -= 5
    out += bytes(room)
    return bytes(out), pieces


@dataclass
class GrantContent:
    """The data bytes of one grant, before FEC and scrambling."""

    length: int
    fec: bool
    data: bytes = b""
    pieces: list = field(default_factory=list)

    def line_clear(self):
        if self.fec:
            return rs255.encode_grant(self.data, self.length)
        return self.data

    def data_position(self, index):
        """Byte position in the grant of data byte index."""
        if self.fec:
            return index + rs255.PARITY * (index // rs255.DATA)
        return index


def build_grant(length, fec, queue, ploamu=None, dbru=None):
    size = rs255.data_bytes(length) if fec else length
    head = bytearray()
    if ploamu is not None:
        head += ploamu
    if dbru is not None:
        head += dbru

    # Cut PLOAMu and DBRu to a short grant's data bytes
    head = head[:size]
    gem, pieces = fill_gem(queue, size - len(head), len(head))
    return GrantContent(length, fec, bytes(head) + gem, pieces)


def ind_byte(ploamu_waiting, fec, rdi, traffic_types):
    value = ploamu_waiting << 7 | fec << 6 | rdi << 5
    for kind in traffic_types:
        value |= 1 << (4 - kind)
    return value


def burst_bytes(pre_byte, pre_len, delimiter, previous_bip, onu_id, ind, grants):
    """Return (line bytes, BIP of these bytes for the next burst)."""
    clear = bytearray([previous_bip, onu_id, ind])
    for grant in grants:
        clear += grant.line_clear()
    line = scrambler.scramble(clear)
    head = bytes([pre_byte]) * pre_len + delimiter.to_bytes(3, "big")
    return head + line, bip.bip8(line)
