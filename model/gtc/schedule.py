"""Send windows of the e_up packets.

A frame may be sent once its T-CONT's queue and the page pool have room for
it, counting each page of an earlier frame as held until FREE_BITS after its
last byte has left the tx pins. us_payload frees a frame somewhere within
that time, so a frame is never sent while its admission hangs on such a free.
It must have been taken before us_payload can reach it, which is never
earlier than its grant's bandwidth map entry nor more than the staging
FIFO's worth of bytes ahead of the line. A frame that the Ind
byte or a DBRu of an earlier grant counts must be there when that grant
starts.
"""

from dataclasses import dataclass

from . import spec
from .onu import FREE_BITS

WORD_BITS = 16
STAGE_LEAD = spec.STAGE_BYTES + 128
EARLY_MARGIN_WORDS = 16
LATE_MARGIN_WORDS = 64
CORE_PER_RX_WORD = 6.430 / 8.333
SEND_FACTOR = 1.5


@dataclass
class Window:
    packet: object
    earliest: int
    deadline: int
    words: int


def _frame_spans(model):
    """First and last staged byte index, grants and staged index of every payload byte.

    A grant that is not sent writes its frames too, but only the bytes of
    sent grants free pages.
    """
    spans = {}
    index = 0
    for own in model.built:
        for piece in own.content.pieces:
            first = index + piece.start - 5
            last = index + piece.start + piece.count - 1
            span = spans.setdefault(piece.frame.index, [first, last, own, own, {}])
            span[1] = last
            span[3] = own
            if not own.dropped:
                for offset in range(piece.count):
                    span[4][piece.first + offset] = index + piece.start + offset
        index += len(own.content.data)
    return spans


def _page_releases(frame, staged, times):
    """Line time by which each page of a frame has surely been freed.

    Every page of a frame is freed within FREE_BITS of its last byte leaving
    the tx pins. A frame whose bytes are not all sent is never counted as
    freed.
    """
    last = len(frame.payload) - 1
    release = times[staged[last]] + 8 + FREE_BITS if last in staged else 10 ** 15
    return [release] * frame.pages()


def _reach(times, position, own):
    """Earliest line time at which us_payload can read staged byte position."""
    earlier = position - STAGE_LEAD
    limit = times[earlier] if earlier >= 0 else -10 ** 12
    return max(own.grant.time, limit)


def frame_windows(model, epoch_starts, caps, parked=None, freed=None):
    """Windows in rx words for the frames that the bursts consume.

    epoch_starts[e] is the line time from which frames of epoch e may be
    sent, and caps[e][t] is T-CONT t's cap in pages during epoch e. parked
    maps frames that no grant takes to the line time by which each must be
    queued, and those hold their pages to the end. freed gives the line time
    before which the pages of a frame are taken as held, where us_payload
    may read the frame later than the model puts it.
    """
    parked = parked or {}
    freed = freed or {}
    times = model.staged_times()
    spans = _frame_spans(model)
    frames = [frame for frame in model.frames if frame.index in spans or frame.index in parked]

    # Deadlines
    deadline = {}
    for frame in frames:
        if frame.index in spans:
            first, last, own, _, _ = spans[frame.index]
            deadline[frame.index] = _reach(times, first, own)
        else:
            deadline[frame.index] = parked[frame.index]

    # Ind counts a T-CONT by the frame at its head, and DBRu by all its frames
    for own in model.built:
        needed = list(getattr(own, "ind_heads", ())) + list(getattr(own, "dbru_frames", ()))
        for index in needed:
            if index in deadline:
                deadline[index] = min(deadline[index], own.grant.time)

    # Keep each T-CONT's frames in queue order
    # A frame is sent no later than the frames queued behind it, so a later
    # frame's earlier deadline holds for every frame ahead of it.
    latest = {}
    for frame in reversed(frames):
        key = (frame.epoch, frame.tcont)
        if key in latest:
            deadline[frame.index] = min(deadline[frame.index], latest[key])
        latest[key] = deadline[frame.index]

    releases = {frame.index: _page_releases(frame, spans[frame.index][4], times)
                if frame.index in spans else [10 ** 15] * frame.pages() for frame in frames}
    for index, time in freed.items():
        if index in releases:
            releases[index] = [max(release, time) for release in releases[index]]

    # Earliest times in deadline order
    order = sorted(frames, key=lambda frame: (frame.epoch, deadline[frame.index], frame.index))
    windows = []
    sent = []
    floor = 0
    for frame in order:
        floor = max(floor, epoch_starts[frame.epoch])
        held = [other for other in sent if other.epoch == frame.epoch]
        candidates = sorted({floor} | {time for other in held for time in releases[other.index]
                                      if floor < time < 10 ** 15})
        chosen = None
        for time in candidates:
            counts = [(other.tcont, sum(1 for release in releases[other.index] if release > time))
                      for other in held]
            own_pages = sum(count for tcont, count in counts if tcont == frame.tcont)
            pool_pages = sum(count for _, count in counts)
            if (own_pages + frame.pages() <= caps[frame.epoch][frame.tcont]
                    and pool_pages + frame.pages() <= spec.QUEUE_POOL_PAGES):
                chosen = time
                break
        if chosen is None:
            raise ValueError(f"frame {frame.index} never fits its queue")
        floor = chosen
        sent.append(frame)
        words = 1 + -(-len(frame.payload) // 4)
        windows.append(Window(frame, chosen, deadline[frame.index], words))
    return windows


def to_words(windows, extra=(), factor=SEND_FACTOR):
    """Convert to rx words, merge extra windows, and check that they can be met."""
    out = []
    for window in list(windows) + list(extra):
        earliest = -(-window.earliest // WORD_BITS) + EARLY_MARGIN_WORDS
        deadline = window.deadline // WORD_BITS - LATE_MARGIN_WORDS
        out.append(Window(window.packet, max(0, earliest), deadline, window.words))
    out.sort(key=lambda window: (window.earliest, window.deadline))
    clock = 0.0
    for window in out:
        start = max(clock, window.earliest)
        clock = start + factor * window.words / CORE_PER_RX_WORD
        if clock > window.deadline:
            name = getattr(window.packet, "index", window.packet)
            raise ValueError(f"e_up packet {name} cannot be sent between rx words "
                             f"{window.earliest} and {window.deadline}")
    return out
