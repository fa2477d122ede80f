"""Behavioural model of bilimbi_gtc at its ports.

Line times are bit positions from the first bit of rx word 0.
"""

from dataclasses import dataclass, field

from . import bip, receiver, rs255, spec, upstream
from .upstream import TcontQueue

LN_CYCLE_BITS = 32

# A register write reaches the line side within this many bit times of the
# time that the timeline gives it
SETTLE_BITS = 16000

# us_payload writes a grant's header no earlier than this many staged bytes
# ahead of the line. It frees a frame's pages once the frame's last byte has
# left the tx pins, within FREE_BITS of that time, so a queue list, TCONT_OCC,
# the DBRu and the admission of later frames against the cap and the pool
# count a frame until then.
STAGE_LEAD_BYTES = spec.STAGE_BYTES + 128
FREE_BITS = 2000

# A grant of GEM frames whose T-CONT has a GEM grant in an earlier burst waits
# before its header for that burst's outcome, until the line side asks for the
# header about HURRY_BITS before the burst's first bit. A grant written on the
# frames of an earlier grant that is then not sent is skipped, and that holds
# for a burst that begins within SKIP_BITS of the earlier burst's first bit.
# The block's bound lies between SKIP_BITS and SENT_BITS. A PLOAMu grant that
# is written while a message of an earlier burst can still come back sends
# no message.
HURRY_BITS = 65538
SKIP_BITS = 65336
SENT_BITS = 65786

# A line reset that cuts a started burst must fall this many upstream bytes
# clear of every GEM frame boundary, which covers the pin offset and the
# cycle in which the reset stops the tx pins
CUT_MARGIN_BYTES = 16

# A CTRL write whose landing the case has measured is held only this far
# from any burst's first bit
EXACT_BITS = 300


@dataclass
class Tcont:
    alloc_id: int = 0
    enable: bool = False
    kind: int = 0
    cap: int = spec.DEFAULT_CAP_PAGES

    def register(self):
        return self.alloc_id | self.enable << 12 | self.kind << 13 | self.cap << 16


@dataclass
class Settings:
    onu_id: int = 0xFF
    eqd: int = 0
    pre_byte: int = 0xAA
    pre_len: int = 4
    delimiter: int = 0xAB5983
    up_en: bool = False
    rdi: bool = False
    tconts: dict = field(default_factory=dict)
    ports: set = field(default_factory=set)
    valid: bool = True

    def plou_bytes(self):
        return self.pre_len + spec.PLOU_FIXED

    def match(self, alloc_id):
        for index in sorted(self.tconts):
            tcont = self.tconts[index]
            if tcont.enable and tcont.alloc_id == alloc_id:
                return index
        return None


@dataclass
class OwnGrant:
    grant: receiver.Grant
    seq: int
    tcont: int
    first: bool
    start: int
    settings: Settings
    flushed: bool = False
    dropped: bool = False
    refused: bool = False
    content: object = None
    gem: bool = False
    cut: bool = False

    def length(self):
        return self.grant.sstop - self.grant.sstart + 1

    def begin(self):
        return self.start - spec.BITS_PER_UP_BYTE * self.settings.plou_bytes()

    def end(self):
        return self.start + spec.BITS_PER_UP_BYTE * self.length()


@dataclass
class Burst:
    time: int
    data: bytes
    grants: list
    end: int = 0


class BlockModel:
    """The block at its ports for one case."""

    def __init__(self, words, timeline, num_tcont, rx_resets=(), core_resets=(),
                 frames=(), ploamu=(), header_bounds=(SKIP_BITS, SENT_BITS), exact_changes=(),
                 stage_cuts=None):
        self.words = words
        self.timeline = sorted(timeline, key=lambda item: item[0])
        self.num_tcont = num_tcont
        self.rx_resets = sorted(rx_resets)
        self.core_resets = sorted(core_resets)
        self.frames = list(frames)
        self.ploamu = list(ploamu)
        self.skip_bits, self.sent_bits = header_bounds
        self.exact_changes = set(exact_changes)
        self.stage_cuts = dict(stage_cuts or {})

    def settings_at(self, time):
        current = self.timeline[0][1]
        for start, settings in self.timeline:
            if start <= time:
                current = settings
        for reset in self.core_resets:
            if reset[0] <= time < reset[1]:
                return Settings(valid=False)
        return current

    def up_en_at(self, begin):
        """UP_EN at a burst's first bit, which must lie clear of the time in which a write of it lands.

        A change in exact_changes lands within EXACT_BITS of its time.
        """
        for (_, before), (change, after) in zip(self.timeline, self.timeline[1:]):
            early, late = (EXACT_BITS, EXACT_BITS) if change in self.exact_changes else (2000, SETTLE_BITS)
            if before.up_en != after.up_en and change - early <= begin < change + late:
                raise ValueError(f"burst at {begin} falls due while UP_EN changes at {change}")
        return self.settings_at(begin).up_en

    def in_core_reset(self, time):
        return any(start <= time < end for start, end in self.core_resets)

    # Downstream path
    def receive(self):
        def onu_id(time):
            settings = self.settings_at(time)
            return settings.onu_id if settings.valid else 0x100

        def enabled(port, time):
            settings = self.settings_at(time)
            return settings.valid and port in settings.ports

        self.rx = receiver.DownstreamReceiver(self.words, onu_id, enabled, self.rx_resets).run()
        self._reassemble()

    def _reassemble(self):
        """Rebuild frames by Port-ID. A line reset drops and counts every open frame."""
        contexts = {}
        packets = []
        self.dn_drops = []
        resets = sorted([(reset[0], "core") for reset in self.core_resets]
                        + [(reset[0], "line") for reset in self.rx_resets])
        for fragment in self.rx.fragments + [None]:
            while resets and (fragment is None or resets[0][0] <= fragment.time):
                time, kind = resets.pop(0)
                if kind == "line":
                    self.dn_drops.extend([time] * len(contexts))
                contexts.clear()
            if fragment is None:
                break
            if self.in_core_reset(fragment.time):
                continue
            data = contexts.setdefault(fragment.port_id, bytearray())
            data += fragment.payload
            if fragment.pti & 1:
                packets.append((fragment.time, "data", fragment.port_id, bytes(data)))
                del contexts[fragment.port_id]
        for time, message in self.rx.ploams:
            if not self.in_core_reset(time):
                packets.append((time, "ploam", None, message))
        self.dn_packets = sorted(packets, key=lambda item: item[0])

    # Grants
    def match_grants(self):
        self.own = []
        seq = 0
        previous_stop = {}
        flushes = sorted(list(self.rx.losses)
                         + [reset[0] for reset in self.rx_resets]
                         + [reset[0] for reset in self.core_resets])
        self.flushes = flushes
        rx_reset_starts = [reset[0] for reset in self.rx_resets]
        last_time = -1
        previous = None
        refusing = False
        for grant in self.rx.grants:
            if any(last_time < start <= grant.time for start in rx_reset_starts):
                seq = 0
                previous = None
            last_time = grant.time
            settings = self.settings_at(grant.time)
            if not settings.valid:
                continue
            tcont = settings.match(grant.alloc_id)
            if tcont is None or grant.sstop < grant.sstart:
                continue
            key = grant.frame_start
            first = previous_stop.get(key) is None or grant.sstart != previous_stop[key] + 1
            previous_stop[key] = grant.sstop
            start = (grant.frame_start + spec.RESPONSE_TIME + 2 * settings.eqd
                     + spec.BITS_PER_UP_BYTE * grant.sstart)
            own = OwnGrant(grant, None, tcont, first, start, settings)
            self.own.append(own)

            # Drop on arrival a burst that would begin before the last kept grant ends
            # Such a grant takes no sequence number and never reaches us_payload,
            # and the rest of its burst goes with it.
            if first:
                refusing = previous is not None and self._begins_under(own, previous, flushes)
            if refusing:
                own.refused = True
                own.dropped = True
                own.discard_time = grant.time
                continue
            own.seq = seq & 0xFF
            seq += 1
            previous = own

        # Group into bursts
        self.bursts_planned = []
        for own in self.own:
            if own.refused:
                continue
            if own.first or not self.bursts_planned:
                self.bursts_planned.append([own])
            else:
                self.bursts_planned[-1].append(own)

        # Flush the grants in flight at a loss of sync or a reset
        for group in self.bursts_planned:
            head = group[0]
            begin = head.start - spec.BITS_PER_UP_BYTE * head.settings.plou_bytes()
            for flush in flushes:
                if head.grant.time < flush <= begin + 2000:
                    for own in group:
                        own.flushed = True

    @staticmethod
    def _begins_under(own, previous, flushes):
        """Whether a first grant's burst would begin before the last kept grant ends.

        The rule holds only while that grant has not yet ended when the first
        grant arrives.
        """
        begin = own.begin()
        end = previous.end()
        if begin >= end:
            return False
        arrival = own.grant.time
        if end - 2000 <= begin or abs(arrival - end) < 2000:
            raise ValueError(f"burst at {begin} begins or arrives too near the end {end} "
                             f"of the grant ahead of it")
        if arrival >= end:
            return False
        if any(previous.grant.time < flush <= arrival for flush in flushes):
            raise ValueError(f"burst at {begin} arrives after a flush, behind a grant that ends at {end}")
        return True

    # Upstream path
    def transmit(self):
        """Build and send the bursts, each T-CONT's queue holding its frames in order.

        A frame and a PLOAMu message belong to the epoch of the last core
        reset before the bench sends them (epoch 0 before any).
        """
        queues = {index: TcontQueue() for index in range(self.num_tcont)}
        epoch = 0
        self._load_epoch(queues, epoch)
        messages = [message for tag, message in self.ploamu if tag == epoch]
        line_free = -10 ** 12
        read_free = -10 ** 12
        previous_bip = 0
        flushes = list(self.flushes)
        self.flush_drops = []
        self.bursts = []
        self.cut_bursts = []
        self.late = []
        self.skipped = []
        self.built = []
        failed_gem = {}
        message_burst = None
        leaving = {index: [] for index in range(self.num_tcont)}
        for group in self.bursts_planned:
            head = group[0]
            settings = head.settings

            # Apply the resets and flushes that came before this burst
            if not head.flushed:
                while flushes and flushes[0] <= head.grant.time:
                    flush = flushes.pop(0)
                    previous_bip = 0
                    read_free = -10 ** 12
                    core = any(reset[0] == flush for reset in self.core_resets)
                    for index, queue in queues.items():
                        if queue.offset and not core:
                            queue.frames.pop(0)
                            queue.offset = 0
                            self.flush_drops.append((flush, index))
                    while epoch < len(self.core_resets) and self.core_resets[epoch][0] <= flush:
                        epoch += 1
                        self._load_epoch(queues, epoch)
                        messages = [message for tag, message in self.ploamu if tag == epoch]
                        leaving = {index: [] for index in range(self.num_tcont)}

            # Leave the frames and messages of flushed grants queued
            if head.flushed:
                continue

            # Send no message in a PLOAMu burst close behind one that took a message
            begin = head.start - spec.BITS_PER_UP_BYTE * settings.plou_bytes()
            message_free = True
            if message_burst is not None and any(own.grant.ploam for own in group):
                lead = begin - message_burst
                if lead < self.skip_bits:
                    message_free = False
                elif lead < self.sent_bits:
                    raise ValueError(f"burst at {begin} with a PLOAMu is due {lead} bit times after an earlier "
                                     f"burst that took a message, too near the bound of the header write")

            # Ind from the lists when the burst's header word is written
            # A frame stays listed until its last byte has left the tx pins, so
            # the frames of an earlier burst that is still to be sent count.
            # A first grant that sends no message leaves the next one waiting.
            taken = 1 if head.grant.ploam and messages and message_free else 0
            waiting = len(messages) - taken
            written = self._header_time(head)
            busy = []
            for index, queue in queues.items():
                last = max((leave for leave, _ in leaving[index]), default=None)
                if queue.empty() and last is not None and abs(last - written) < FREE_BITS:
                    raise ValueError(f"the last frame of T-CONT {index} leaves the line too near the "
                                     f"header of grant {head.seq}")
                if not queue.empty() or last is not None and last > written:
                    busy.append(index)
            kinds = sorted({settings.tconts[index].kind for index in busy})
            head.ind_heads = [queues[index].frames[0].index for index in busy
                              if not queues[index].empty() and not queues[index].offset]
            ind = upstream.ind_byte(waiting > 0, head.grant.fec, settings.rdi, kinds)

            # Build each grant on the queues as they stand
            # us_payload writes every grant, but a grant takes its frames and
            # its message only when it starts, so a burst that is not sent
            # leaves the queues and the message buffer as they were.
            saved = {own.tcont: (list(queues[own.tcont].frames), queues[own.tcont].offset) for own in group}
            saved_messages = list(messages)
            contents = []
            took_message = False
            finished = {}
            place = settings.plou_bytes()
            for own in group:
                queue = queues[own.tcont]
                ploamu = None
                if own.grant.ploam:
                    # Take the message even when the grant is too short to carry it
                    message = messages.pop(0) if messages and message_free else None
                    took_message = took_message or message is not None
                    ploamu = upstream.ploamu_field(settings.onu_id, message)
                dbru = None
                if own.grant.dbru:
                    own.dbru_frames = [frame.index for frame in queue.frames]
                    read = max(written, begin + spec.BITS_PER_UP_BYTE * (place - STAGE_LEAD_BYTES))
                    dbru = upstream.dbru_field(own.grant.dbru,
                                               self._occupancy(own, queue, leaving, finished, read, begin))
                length = own.grant.sstop - own.grant.sstart + 1
                size = rs255.data_bytes(length) if own.grant.fec else length
                own.gem = size - len(ploamu or b"") - len(dbru or b"") >= 5
                own.content = upstream.build_grant(length, own.grant.fec, queue, ploamu, dbru)
                contents.append(own.content)
                self.built.append(own)
                place += length
                for piece in own.content.pieces:
                    if piece.first + piece.count == len(piece.frame.payload):
                        finished.setdefault(own.tcont, []).append(piece.frame)

            # Drop a burst whose start has passed
            # A burst is decided once the line is free and the staging words of
            # the dropped grants before it have been discarded, one a cycle.
            begin = head.start - spec.BITS_PER_UP_BYTE * settings.plou_bytes()

            # Find the grants written on the frames of an earlier grant of their T-CONT that was not sent
            # Such a grant gives its frames back with the earlier one, so it
            # does not count as a grant not sent of its own.
            stale = []
            for own in group:
                if not own.gem or own.tcont not in failed_gem:
                    continue
                lead = begin - failed_gem[own.tcont]
                if lead < self.skip_bits:
                    stale.append(own)
                elif lead < self.sent_bits:
                    raise ValueError(f"grant {own.seq} is due {lead} bit times after an earlier grant "
                                     f"of T-CONT {own.tcont} that was not sent, too near the bound of the header write")
            if stale and head not in stale:
                raise ValueError(f"grant {stale[0].seq} follows in the burst of grant {head.seq} and was "
                                 f"written on frames of T-CONT {stale[0].tcont} that go back")
            free = max(line_free, read_free)
            if free - 2000 <= begin < free:
                raise ValueError(f"grant {head.seq} starts too near the end of the burst "
                                 f"or of the discards before it")
            enabled = self.up_en_at(begin)
            if begin < free or not enabled:
                head.decided = max(begin, free)
                for own in group:
                    own.dropped = True
                    own.discard_time = head.decided
                words = sum(1 + -(-len(own.content.data) // 4) for own in group)
                read_free = max(begin, free) + LN_CYCLE_BITS * words
                self.late.extend(group)
                failed_gem.update({own.tcont: head.decided for own in group if own.gem and own not in stale})
                if took_message:
                    message_burst = head.decided
                for index, (frames, offset) in saved.items():
                    queues[index].frames = frames
                    queues[index].offset = offset
                messages = saved_messages
                continue

            # Skip a burst whose first grant was written on frames that went back
            # The first grant counts as skipped and the rest of the burst as
            # dropped, and the queues and messages stay as they were.
            if stale:
                head.decided = begin
                for own in group:
                    own.dropped = True
                    own.discard_time = begin
                    if own.gem and own not in stale:
                        failed_gem[own.tcont] = begin
                if took_message:
                    message_burst = begin
                self.skipped.append(head)
                self.late.extend(group[1:])
                for index, (frames, offset) in saved.items():
                    queues[index].frames = frames
                    queues[index].offset = offset
                messages = saved_messages
                continue

            data, next_bip = upstream.burst_bytes(
                settings.pre_byte, settings.pre_len, settings.delimiter,
                previous_bip, settings.onu_id, ind, contents)
            previous_bip = next_bip
            end = begin + spec.BITS_PER_UP_BYTE * len(data)

            # Cut a started burst at a line reset
            # The tx pins stop at the reset, so the bench judges no byte of the
            # burst, and the queues keep what the reset leaves (_cut).
            line_resets = [reset[0] for reset in self.rx_resets]
            meeting = [flush for flush in self.flushes if begin - 2000 < flush < end + 2000]
            if meeting:
                cut = meeting[0]
                if len(meeting) > 1 or cut not in line_resets or not begin + 2000 < cut < end - 2000:
                    raise ValueError(f"burst of grant {head.seq} meets a flush")
                self._cut(group, saved, queues, begin, cut)
                self.cut_bursts.append(Burst(begin, data, group, cut))
                if took_message:
                    message_burst = begin
                line_free = cut
                continue
            offset = settings.plou_bytes()
            for own in group:
                own.line_start = begin + spec.BITS_PER_UP_BYTE * offset
                offset += own.content.length

            # Cut the burst where a data byte is missing from u_stage
            # The cut grant counts as skipped, each grant behind it as dropped.
            cut = next((own for own in group if own.seq in self.stage_cuts), None)
            if cut is not None:
                data = self._stage_cut(group, cut, saved, queues, data)
                previous_bip = bip.bip8(data[settings.pre_len + 3:])
                end = begin + spec.BITS_PER_UP_BYTE * len(data)
                behind = group[group.index(cut) + 1:]
                for own in behind:
                    own.dropped = True
                    own.discard_time = end
                failed_gem.update({own.tcont: end for own in behind if own.gem})
                self.skipped.append(cut)
                self.late.extend(behind)
                group = group[:group.index(cut) + 1]

            self.bursts.append(Burst(begin, data, group, end))
            if took_message:
                message_burst = begin
            for own in group:
                for piece in own.content.pieces:
                    if piece.first + piece.count == len(piece.frame.payload) and not own.cut:
                        last = own.content.data_position(piece.start + piece.count - 1) + 1
                        leave = own.line_start + spec.BITS_PER_UP_BYTE * last
                        leaving[own.tcont].append((leave, piece.frame.pages()))
            line_free = end

        # Count the grants dropped on arrival in arrival order
        order = {id(own): index for index, own in enumerate(self.own)}
        self.late += [own for own in self.own if own.refused]
        self.late.sort(key=lambda own: order[id(own)])
        self.queues = queues

    def _occupancy(self, own, queue, leaving, finished, read, begin):
        """Pages that the DBRu of a grant counts when it is read at line time read.

        Frames still queued count, and so does every frame taken by an earlier
        grant until its last byte has left the tx pins, which for a frame
        finished earlier in this burst is after the burst's first bit.
        """
        pages = queue.pages()
        earlier = finished.get(own.tcont, [])
        if earlier and read > begin - FREE_BITS:
            raise ValueError(f"DBRu of grant {own.seq} is read while its burst sends frames of its T-CONT")
        pages += sum(frame.pages() for frame in earlier)
        for leave, count in leaving[own.tcont]:
            if abs(leave - read) < FREE_BITS:
                raise ValueError(f"a frame of T-CONT {own.tcont} leaves the line too near the DBRu of grant {own.seq}")
            if leave > read:
                pages += count
        return pages

    def _stage_cut(self, group, cut, saved, queues, data):
        """Cut burst data after the first stage_cuts[seq] bytes of grant cut and return the bytes sent.

        The grants ahead of it are sent whole. In the cut grant, every frame
        that left the pins whole is taken, and the frame in which the cut
        falls is released and counted once its GEM header has left the pins.
        Every later frame stays queued for later grants.
        """
        sent = self.stage_cuts[cut.seq]
        if cut.grant.fec or not 0 < sent < cut.content.length:
            raise ValueError(f"grant {cut.seq} cannot be cut after {sent} bytes")
        for index, (frames, kept) in saved.items():
            queues[index].frames = list(frames)
            queues[index].offset = kept
        for own in group[:group.index(cut) + 1]:
            queue = queues[own.tcont]
            limit = sent if own is cut else own.content.length
            for piece in own.content.pieces:
                if limit >= piece.start + piece.count:
                    if piece.first + piece.count == len(piece.frame.payload):
                        queue.frames.pop(0)
                        queue.offset = 0
                    else:
                        queue.offset = piece.first + piece.count
                    continue
                if limit >= piece.start - 5 and piece.first:
                    raise ValueError(f"grant {own.seq} is cut in a fragment that an earlier grant began")
                if limit >= piece.start:
                    queue.frames.pop(0)
                    queue.offset = 0
                    self.flush_drops.append((own.line_start + spec.BITS_PER_UP_BYTE * limit, own.tcont))
                break
        cut.cut = True
        cut.cut_pieces = [piece for piece in cut.content.pieces if piece.start + piece.count <= sent]
        position = (cut.line_start - group[0].begin()) // spec.BITS_PER_UP_BYTE + sent
        return data[:position]

    def _cut(self, group, saved, queues, begin, cut):
        """Leave the queues as a line reset at cut leaves them behind a started burst.

        Every frame that went out whole is taken. The frame in progress keeps
        the bytes sent as its offset, so the flush at the reset releases it
        and counts it, and every frame that the grants had only staged stays
        queued.
        """
        for index, (frames, kept) in saved.items():
            queues[index].frames = list(frames)
            queues[index].offset = kept
        margin = CUT_MARGIN_BYTES
        offset = group[0].settings.plou_bytes()
        sent = (cut - begin) // spec.BITS_PER_UP_BYTE - offset
        for own in group:
            if own.grant.fec:
                raise ValueError(f"grant {own.seq} with FEC is cut by a line reset")
            own.cut = True
            own.line_start = begin + spec.BITS_PER_UP_BYTE * offset
            offset += own.content.length
            queue = queues[own.tcont]
            for piece in own.content.pieces:
                first = piece.start - 5
                last = piece.start + piece.count
                if any(-margin < sent - edge < margin for edge in (first, last)):
                    raise ValueError(f"line reset {sent} bytes into grant {own.seq}, too near a GEM frame boundary")
                if sent < first:
                    break
                if sent < last:
                    queue.offset = piece.first + sent - piece.start
                    break
                if piece.first + piece.count == len(piece.frame.payload):
                    queue.frames.pop(0)
                    queue.offset = 0
                else:
                    queue.offset = piece.first + piece.count
            sent -= own.content.length

    def _header_time(self, head):
        """Line time at which us_payload writes the header of a burst's first grant.

        It waits for the grant, for room in the staging FIFO, and for an earlier
        sent burst that holds a grant of its T-CONT to start, but no longer than
        until the line side asks for the header.
        """
        written = head.grant.time
        position = sum(len(own.content.data) for own in self.built) - STAGE_LEAD_BYTES
        for own in self.built:
            count = len(own.content.data)
            if position < count:
                if position >= 0:
                    time = own.discard_time if own.dropped else (
                        own.line_start + spec.BITS_PER_UP_BYTE * own.content.data_position(position))
                    written = max(written, time)
                break
            position -= count
        hurry = head.start - spec.BITS_PER_UP_BYTE * head.settings.plou_bytes() - HURRY_BITS
        for burst in self.bursts:
            if burst.time > written and any(own.tcont == head.tcont for own in burst.grants):
                written = max(written, min(burst.time, hurry))
        return written

    def _load_epoch(self, queues, epoch):
        for queue in queues.values():
            queue.frames.clear()
            queue.offset = 0
        for frame in self.frames:
            if frame.epoch == epoch:
                queues[frame.tcont].add(frame)

    def staged_times(self):
        """Line time of every data byte that us_payload writes, in write order.

        A dropped grant's bytes leave the staging FIFO when it is decided,
        and a grant dropped on arrival writes none.
        """
        times = []
        for own in self.built:
            count = len(own.content.data)
            if own.dropped:
                times.extend([own.discard_time] * count)
            else:
                base = own.line_start
                times.extend(base + spec.BITS_PER_UP_BYTE * own.content.data_position(index)
                             for index in range(count))
        return times

    def run(self):
        self.receive()
        self.match_grants()
        self.transmit()
        return self
