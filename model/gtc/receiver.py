"""Downstream receive model: framer, PCBd parser and GEM delineation.

The framer hunts for Psync at every bit offset, confirms it in pre-sync and
keeps it in sync. PLend, the bandwidth map and PLOAMd are checked by CRC-8,
and GEM headers by their HEC, after ITU-T G.984.3 and the thesis "Ethernet
over Passive Optical Networks", section 2.2.

Times are line bit positions from the first bit of rx word 0.
"""

from dataclasses import dataclass, field

from . import bch, bip, crc8, downstream, scrambler, spec
from .line import BitView

HUNT, PRESYNC, SYNC = 0, 1, 2


@dataclass
class Grant:
    time: int
    frame_start: int
    entry: int
    alloc_id: int
    flags: int
    sstart: int
    sstop: int

    @property
    def ploam(self):
        return bool(self.flags >> 10 & 1)

    @property
    def fec(self):
        return bool(self.flags >> 9 & 1)

    @property
    def dbru(self):
        return self.flags >> 7 & 3


@dataclass
class Fragment:
    time: int
    port_id: int
    pti: int
    payload: bytes


@dataclass
class Received:
    frames: list = field(default_factory=list)
    sync_events: list = field(default_factory=list)
    grants: list = field(default_factory=list)
    ploams: list = field(default_factory=list)
    fragments: list = field(default_factory=list)
    events: list = field(default_factory=list)
    losses: list = field(default_factory=list)

    def count(self, name, start=0, end=None):
        return sum(value for time, kind, value in self.events
                   if kind == name and time >= start and (end is None or time < end))


class DownstreamReceiver:
    """Line-side downstream path of the block.

    onu_id(time) and port_enabled(port, time) give the settings in force.
    resets is a list of (start, end) bit times during which rx_rst_n is low.
    """

    def __init__(self, words, onu_id, port_enabled, resets=()):
        self.view = BitView(words)
        self.onu_id = onu_id
        self.port_enabled = port_enabled
        self.resets = sorted(resets)
        self.out = Received()
        self._gem_break()

    def _reset_between(self, start, end):
        for reset in self.resets:
            if reset[1] > start and reset[0] < end:
                return reset
        return None

    def _event(self, time, state):
        self.out.sync_events.append((time, state))

    def run(self):
        candidates = self.view.find_all(downstream.PSYNC, 32)
        found = set(candidates)
        state = HUNT
        position = 0
        last = None
        count = 0
        previous = None
        while True:
            if state == HUNT:
                later = [c for c in candidates if c >= position]
                if not later:
                    break
                reset = self._reset_between(position, later[0] + 32)
                if reset:
                    position = reset[1]
                    continue
                last = later[0]
                count = 1
                state = PRESYNC
                self._event(last + 32, PRESYNC)
                continue

            expected = last + spec.FRAME_BITS
            if expected + 32 > self.view.bits:
                break
            reset = self._reset_between(last + 32, expected + 32)
            if reset:
                state = HUNT
                position = reset[1]
                previous = None
                continue
            hit = expected in found

            if state == PRESYNC:
                if not hit:
                    state = HUNT
                    position = expected
                    self._event(expected + 32, HUNT)
                    continue
                count += 1
                last = expected
                if count >= spec.SYNC_CONFIRM:
                    state = SYNC
                    count = 0
                    self._event(expected + 32, SYNC)
                    previous = self._parse(expected, None)
                continue

            count = 0 if hit else count + 1
            if count >= spec.SYNC_LOSS:
                state = HUNT
                position = expected + 32
                previous = None
                self.out.events.append((expected + 32, "sync_losses", 1))
                self.out.losses.append(expected + 32)
                self._event(expected + 32, HUNT)
                continue
            last = expected
            if hit or spec.PARSE_MISSED_PSYNC:
                previous = self._parse(expected, previous)
            else:
                previous = None
        return self.out

    def _parse(self, start, previous):
        """Parse one frame. previous is the BIP tail of the frame before, if that was parsed."""
        line = self.view.take_bytes(start, downstream.FRAME_BYTES)
        if line is None:
            return None
        reset = self._reset_between(start, start + downstream.FRAME_BITS)
        limit = reset[0] if reset else start + downstream.FRAME_BITS + 1

        def at(index):
            return start + 8 * index

        clear = line[:4] + scrambler.scramble(line[4:])
        self.out.frames.append(start)

        def count(index, name, value=1):
            self.out.events.append((at(index), name, value))

        # BIP of the frame before
        if previous is not None and at(22) <= limit:
            value = bip.bip8(line[:downstream.BIP_BYTE], previous)
            count(22, "bip_bits", bip.bit_errors(clear[downstream.BIP_BYTE], value))
        tail = bip.bip8(line[downstream.BIP_BYTE + 1:])

        # PLOAMd
        ploam = clear[8:21]
        if at(21) <= limit:
            if crc8.syndrome(ploam) != 0:
                count(21, "ploamd_crc")
            elif ploam[0] in (self.onu_id(at(21)), 0xFF):
                self.out.ploams.append((at(21), bytes(ploam[:12])))

        # PLend
        plend = None
        for copy in (clear[22:26], clear[26:30]):
            if crc8.syndrome(copy) == 0:
                plend = copy
                break
        if plend is None:
            for copy in (clear[22:26], clear[26:30]):
                plend = crc8.correct_single(copy)
                if plend is not None:
                    break
        if at(30) > limit:
            self._gem_break()
            return tail
        if plend is None:
            count(30, "plend")
            self._gem_break(at(30))
            return tail
        blen = plend[0] << 4 | plend[1] >> 4
        alen = (plend[1] & 0xF) << 8 | plend[2]

        # Bandwidth map
        for entry in range(blen):
            offset = downstream.PCBD_FIXED + downstream.ENTRY_BYTES * entry
            data = clear[offset:offset + 8]
            if at(offset + 8) > limit:
                self._gem_break()
                return tail
            if crc8.syndrome(data) != 0:
                count(offset + 8, "bwmap_crc")
                continue
            self.out.grants.append(Grant(
                time=at(offset + 8), frame_start=start, entry=entry,
                alloc_id=data[0] << 4 | data[1] >> 4,
                flags=(data[1] & 0xF) << 8 | data[2],
                sstart=data[3] << 8 | data[4], sstop=data[5] << 8 | data[6]))

        # GEM partition
        first = downstream.PCBD_FIXED + downstream.ENTRY_BYTES * blen + downstream.ATM_CELL * alen
        last = min(downstream.FRAME_BYTES, (limit - start) // 8)
        if previous is None:
            self._gem_break(start)
        self._gem_feed(clear[first:last], [at(index) for index in range(first, last)])
        if last < downstream.FRAME_BYTES:
            self._gem_break()
        return tail

    def _gem_break(self, time=None):
        """Restart delineation. A GEM frame whose header was taken and that the break cuts is counted."""
        if time is not None and self.gem_hunt_from is None and len(self.gem_data) >= 5:
            header, errors = bch.decode(bch.from_line(self.gem_data[:5]))
            if errors < 3 and header != bch.IDLE_HEADER:
                self.out.events.append((time, "gem_drop", 1))
        self.gem_data = bytearray()
        self.gem_times = []
        self.gem_base = 0
        self.gem_hunt_from = 0

    def _gem_feed(self, data, times):
        """Delineate the joined GEM stream, where a header may wait for the next frame."""
        self.gem_data += data
        self.gem_times += times
        buffer = self.gem_data
        index = 0
        while index + 5 <= len(buffer):
            stream_index = self.gem_base + index
            header = bch.from_line(buffer[index:index + 5])
            if self.gem_hunt_from is not None:
                if stream_index < self.gem_hunt_from or bch.syndrome(header) != (0, 0):
                    index += 1
                    continue
                self.gem_hunt_from = None
            fixed, errors = bch.decode(header)
            time = self.gem_times[index + 4]
            if errors == 3:
                self.out.events.append((time, "hec_bad", 1))
                self.gem_hunt_from = (stream_index // 4 + 1) * 4
                index += 1
                continue
            pli, port_id, pti = bch.fields(fixed)
            if index + 5 + pli > len(buffer):
                break
            if errors:
                self.out.events.append((time, "hec_fixed", 1))
            end = index + 5 + pli
            if fixed != bch.IDLE_HEADER:
                enabled = self.port_enabled(port_id, time)
                if pti & 4:
                    if enabled:
                        self.out.events.append((self.gem_times[end - 1], "gem_drop", 1))
                elif enabled:
                    payload = bytes(buffer[index + 5:end])
                    self.out.fragments.append(Fragment(self.gem_times[end - 1], port_id, pti, payload))
            index = end
        del self.gem_data[:index]
        del self.gem_times[:index]
        self.gem_base += index
