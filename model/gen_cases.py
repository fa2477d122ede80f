#!/usr/bin/env python3
"""Testbench case generator."""

import argparse
import dataclasses
import functools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gtc import bch, casefiles, crc8, downstream, onu, rs255, schedule, scrambler, spec, upstream  # noqa: E402
from gtc.downstream import Allocation, DownstreamFrame, GemFrame, GemSource  # noqa: E402
from gtc.line import BitView, RxStream  # noqa: E402
from gtc.onu import BlockModel, Settings, Tcont  # noqa: E402
from gtc.upstream import UpFrame  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEAD_WORDS = 64
GUARD_BYTES = 32
WORD_BITS = 16
FRAME_WORDS = downstream.FRAME_BITS // WORD_BITS

# Both PLend copies fail their CRC, and neither is one bit from a good one
UNUSABLE_PLEND = (0x00000300, 0x00005000)

# Reassembly contexts age in steps of 16,384 core cycles from the core reset,
# which the bench releases about 150 rx words before rx word 0
AGE_STEP_WORDS = 16384 / schedule.CORE_PER_RX_WORD
AGE_ORIGIN_WORD = -150

# The TCONT_CFG writes of a cap change, each of which can wait for a
# settings copy, are taken well within this many rx words
CAP_SETTLE_WORDS = 1000

# Grants that backpressure drops while e_dn_ready is held low
# UP_EN is low until the last run has fallen due, so each burst is dropped
# at its start and keeps its sequence numbers. A full map of one-grant
# bursts comes first, then the first run, the idle grant, the grant of small
# frames and the short grant, all dropped on an idle line, each grant as an
# event entry of its own. These entries fill the e_dn register slice and
# east_tx's event queue of 2 x NUM_TCONT + 2 entries. A long GEM frame is sent
# across the last run, whose drops behind the first then merge into one entry
# of five, and east_tx drops it with the entries before it, adding 5 to
# 0x0074 in one cycle. The frame is centred on that run's drops. The drops
# and the bursts sent after them take the 2 x NUM_TCONT grants of ours that
# the second map may carry.
FILL_FIRST_BYTES = 600
FILL_SPACING_BYTES = 400
FILL_TCONTS = (4, 5, 6, 7)
DROP_RUNS = (3, 6)
DROP_FIRST_BYTES = 600
DROP_RUN_GAP_BYTES = 4000
DROP_GEM_SIZE = 2400
DROP_GEM_LEAD_WORDS = DROP_GEM_SIZE // 4
DROP_MARGIN_WORDS = 300
UP_EN_AFTER_WORDS = 200
SENT_AFTER_BYTES = 1400

# Slow discard in backpressure
# The idle grant fills the staging FIFO, so us_payload starts the small
# frames only about when the idle grant is dropped, and writes them at about
# 16 core cycles a frame. The read side discards their words as they come,
# past the start of the short grant, which is then dropped before its header
# has been read. That header is older than the last run's first grant and
# must be discarded with its words.
SLOW_TCONT = 3
SLOW_IDLE_BYTES = 1200
SLOW_FRAMES = 100
SLOW_FRAME_CYCLES = 16

# The last frame of T-CONT 3 is longer, so that the dropped grant holds only
# the first byte of it and must leave the whole frame queued for a later grant
CUT_FRAME_BYTES = 100

# Lengths of e_up data packets of 512 words, the longest that e_up takes
LONGEST_FRAMES = (2045, 2046, 2047)

# Grants of ours that one bandwidth map may carry, per T-CONT
MAP_GRANTS_PER_TCONT = 2

# T-CONTs of the widest build, whose workload case is written beside the others
WIDE_NUM_TCONT = 32

# Places of a run of short grants in the workload burst, and the T-CONTs
# without traffic that its grants take in turn
SHORT_RUN_PLACES = ("ploamu", "first", "middle")
SHORT_RUN_CYCLE = (6, 7, 4)

# Dropped grants of the fec case
# us_payload writes frames of 40 bytes more slowly than the staging reader
# would discard them, so the grant sized for them must be dropped before its
# record reaches us_payload, or the last burst waits behind the discard.
TINY_FRAMES = 100
TINY_SIZE = 40
DROP_IDLE_BYTES = 1200
SHORT_DROPS = 1

# T-CONTs 0 and 1 of fec carry frames of up to 1,200 bytes, which hold their
# pages until their last byte has left the line. With the default cap of 24
# pages a frame can then be sent on e_up only after us_payload needs it.
FEC_TRAFFIC_CAP = 32

# Cap of workload's four traffic T-CONTs
# Its frames are sent on e_up as the burst frees room. With 32 pages and
# frees counted FREE_BITS after each frame has left, T-CONT 2's frame of
# 1,424 bytes could be sent only after us_payload needs it.
WORKLOAD_CAP = 34

# Burst of PLOAMu grants in idle_gem shorter than their PLOAMu and DBRu
# The grant of 8 bytes cuts its PLOAMu, the FEC grant of 16 bytes carries no
# data byte, the FEC grant of 20 bytes carries 4 and the grant of 14 bytes cuts
# its DBRu after the occupancy byte. The idle grants follow 400 bytes later.
SHORT_PLOAMU_GRANTS = [
    (2, 8, {"ploam": True, "dbru": 1}),
    (3, 16, {"ploam": True, "fec": True, "dbru": 2}),
    (1, 20, {"ploam": True, "fec": True, "dbru": 1}),
    (0, 14, {"ploam": True, "dbru": 3}),
]
SHORT_PLOAMU_LEAD = 401

# Bursts that follow one another closely in idle_gem
# The FEC grant's burst begins in the line cycle in which the idle grants'
# burst ends. At offset 9 and divider phase 0 a burst whose first byte is an
# even number of bytes after the case's first burst starts on bit 14 of its
# tx word, and one an odd number of bytes after starts on bit 6 (the
# testbench prints the shift with +verbose). The idle burst starts on bit 6
# and holds an odd number of bytes, so its last bit is tx_data[2] of the word
# in which the FEC burst begins.
# A first grant of 101 bytes after a preamble of 4 bytes ends on the first
# byte of a line cycle, so the 1-byte grant after it takes the second byte.
# The grants of that burst, and of the burst whose 1-byte grant ends it, go
# to T-CONTs 4 to 7, which hold frames that no other grant takes.
IDLE_GEM_SHIFT = 14
IDLE_GRANT_BYTES = (3000, 499)
ODD_BURST_GAP = 1500
ODD_FIRST_BYTES = 101
ODD_BEFORE_GAP_BYTES = 2
SHORT_PLOAMU_MESSAGES = [bytes([message_id]) + bytes(range(first, first + 10))
                         for message_id, first in ((0x09, 0x50), (0x08, 0x60), (0x02, 0x70), (0x05, 0x80))]

# Short GEM frames that give more output words than line cycles, with the
# length of the run of each in idle_gem and of the run that mixes them
SHORT_GEM_SIZES = (1, 2, 5, 6, 65, 66)
SHORT_GEM_RUNS = {1: 200, 2: 200, 5: 200, 6: 200, 65: 80, 66: 80}
SHORT_MIXED_RUN = 200

# Corrected GEM headers that ds_gem's group buffer takes in one frame, and in
# a frame whose previous frame had none
HEADER_FIXES = 2
HEADER_FIXES_AFTER_CLEAN = 4

# Grant drops between sent bursts under full downstream GEM load
# CTRL is written 0 ahead of each dropped burst and 1 ahead of each sent one.
# A sent burst keeps the sequence numbers of the drops on either side apart,
# and the last two bursts are dropped together, so their drops join one run.
# The refused burst goes ahead of the first burst in time but behind it in
# the map, and each of its grants is dropped on arrival as a run of its own.
# Its runs and the single drop take the first 12 places of ds_cdc's drop
# queue, so the joined run is built in the 13th while the single drop waits
# in the staging register for the next PCBd.
EVENT_PATTERN = (True, False, True, False, False)
EVENT_REFUSED = 11
EVENT_REFUSED_SSTART = 100
EVENT_REFUSED_BYTES = 8
EVENT_FIRST_SSTART = 300
EVENT_SPACING_BYTES = 1400
EVENT_GRANT_BYTES = 40
EVENT_PORT = 0x222
EVENT_GEM_BYTES = 1499
EVENT_WRITE_LAG_BITS = 3000

# Separate drops in the frame after the event frame
# Every other one of ten bursts is dropped, so five runs wait under the GEM
# frames at once. The grants are too short for a GEM part and take no frame
# context, which keeps the late burst of frame 1 in its context entry.
SPREAD_PATTERN = (True, False) * 5
SPREAD_GRANT_BYTES = 4

# The frame ends on a short GEM frame, so the long one before it is still on
# e_dn when the five runs cross at the next PCBd, and all of them must wait
# in east_tx's event queue
SPREAD_TAIL_BYTES = 100

# Full context queue in errors
# The late burst of frame 1 starts after the map of frame 2 has arrived, and
# the early burst of frame 2 goes to other T-CONTs, so us_payload writes both
# ahead and the context queue of 2 x NUM_TCONT + 4 entries fills up. Six
# contexts are written before the late burst, so the full queue's oldest
# entry, which the waiting writer must leave alone, is entry 6.
CONTEXT_LATE_SSTART = 16000
CONTEXT_LATE_GRANTS = 10
CONTEXT_EARLY_GRANTS = 11
CONTEXT_LEAD_BYTES = 300
CONTEXT_GRANT_BYTES = 8
CONTEXT_ENTRY = 6
CONTEXT_MARGIN_BITS = 10000
CONTEXT_DRAIN_BYTES = 5000

# Dropped grant ahead of a grant two frames out in eqd
# The first map begins with a one-grant burst of T-CONT 0 that is dropped with
# UP_EN low. The next burst begins with T-CONT 0, so us_payload reaches that
# grant more than two upstream frames ahead of its burst and must hold its
# header until the dropped grant's outcome. The dropped burst lies 4,800
# bytes ahead, beyond the time in which the line side counts a header as due
# soon, since a grant due within it would be skipped for its old epoch. UP_EN
# falls EQD_UP_EN_LOW_BITS ahead of the dropped burst and rises
# EQD_UP_EN_BITS after it.
EQD_DROP_SSTART = 12000
EQD_UP_EN_LOW_BITS = 20000
EQD_UP_EN_BITS = 6000

# Close bursts in fragment
# One-grant bursts of CLOSE_TCONT follow each other CLOSE_GRANT_BYTES plus the
# PLOu apart, in a pair and then a run of four, so that each falls due before
# the outcome of the one before it reaches us_payload. Each header is then
# written on the frames of the burst before it, and every burst is sent. A GEM
# frame holds e_dn across the run of four.
CLOSE_TCONT = 3
CLOSE_COUNT = 6
CLOSE_FIRST_SSTART = 6000
CLOSE_SECOND_BYTES = 600
CLOSE_GRANT_BYTES = 8
CLOSE_GEM_BYTES = 1200

# PLOAMu bursts close behind each other in fragment
# Each map of the case holds one pair: a PLOAMu grant of T-CONT 0, then a
# one-grant burst with a PLOAMu on T-CONT 1 whose first preamble byte follows
# the first grant's SStart by the lead, while messages wait in the buffer. The
# second grant is written before the first burst's outcome, so it sends no
# message, and the first grant of the next map's pair sends that message.
# Each map holds one pair. Entries are (first grant bytes, lead bytes, second
# grant bytes).
CLOSE_PLOAMU_PAIRS = ((13, 13, 40), (14, 21, 13), (17, 29, 60))
CLOSE_PLOAMU_SSTART = 8000
CLOSE_PLOAMU_MESSAGES = [bytes([0x09]) + bytes(range(first, first + 10)) for first in (0x10, 0x20, 0x30, 0x40)]

# GEM bursts close behind each other in fragment
# Each pair is a short grant of T-CONT 0 and a one-grant burst of T-CONT 0
# whose first preamble byte follows the short grant's SStart by the lead. The
# second grant is written on the frames of the first before its outcome, so
# both carry their own fragments. The pairs go into the second and third maps.
# Entries are (first grant bytes, lead bytes, second grant bytes).
CLOSE_GEM_PAIRS = ((6, 16, 40), (7, 29, 80), (8, 22, 46), (9, 18, 69),
                   (10, 26, 52), (11, 20, 75), (12, 28, 57), (13, 24, 63))
CLOSE_GEM_SPLIT = 3
CLOSE_GEM_SSTART = (6000, 300)
CLOSE_PAIR_GAP = 400

# Stale skips in fragment
# Each run begins with a GEM grant of a T-CONT of its own that is dropped with
# UP_EN low, and one-grant bursts of that T-CONT follow it. They are written
# on the dropped grant's frames before its outcome, so each carries the old
# epoch and is skipped. CTRL returns to 1 between the dropped grant's start
# and the first skipped burst's start. The first two runs meet an idle line
# and take the first two entries of ds_cdc's skip queue. A GEM frame holds
# e_dn across the third, so its drop waits in the staging register and its
# three skips join one run in the third entry. Entries are (T-CONT, skips).
STALE_RUNS = ((4, 1), (5, 1), (6, 3))
STALE_SSTART = 2000
STALE_GAP = 1300
STALE_GRANT_BYTES = 6
STALE_LEAD = 60
STALE_GEM_LEAD_BYTES = 300

# A CTRL write lands about 100 ns (250 bit times) after its CFG_AT word. The
# write that sets UP_EN again lands STALE_UP_EN_BITS after the dropped grant's
# first bit, halfway to the first skipped burst, and the write that clears it
# lands STALE_LOW_BITS ahead of the dropped grant.
STALE_WRITE_BITS = 250
STALE_UP_EN_BITS = 560
STALE_LOW_BITS = 17000

# Grants written long before their burst in hurry
# Three PLOAMu pairs lie in one map, 4,400 bytes apart, so that each pair's
# first grant is due beyond the time in which the line side counts a header
# as due soon (65,536 bit times, 4,096 bytes) after the last burst that took
# a message, and must wait for its outcome. A PLOAMu burst 400 bytes behind
# the third pair's first grant is due within that time and sends no message.
# A GEM grant of T-CONT 2 is dropped with UP_EN low. A one-grant burst of
# T-CONT 2 1,500 bytes behind it is written on its frames before the outcome
# and skipped, and two more follow it 4,400 bytes behind the drop, where they
# must wait for the outcome and be sent.
HURRY_PAIRS_SSTART = 300
HURRY_PAIR_GAP = 4400
HURRY_NEAR_BYTES = 400
HURRY_NEAR_GRANT_BYTES = 13
HURRY_DROP_SSTART = 12000
HURRY_STALE_BYTES = 1500
HURRY_FAR_BYTES = 4400
HURRY_FAR_COUNT = 2
HURRY_UP_EN_BITS = 2500

# Runs of short grants behind a held grant in held_runs
# Burst X is one grant of T-CONT 0, and burst Y opens with another grant of
# T-CONT 0 that us_payload must hold before its header until the line side
# counts it as due soon, since X has no outcome yet. The grants behind it in
# Y are written only then, so they have no more lead than that time gives.
# Every grant carries a DBRu of mode 0. Each T-CONT holds frames of 60 to 119
# bytes under a cap of 40 pages. The first map has 14 DBRu-only grants of 2
# bytes behind Y's first grant, the second map 14 grants of 8 to 30 bytes,
# and the third 16 grants of 2 to 31 bytes on T-CONTs 0 to 3 in bursts of one
# to three grants, HELD_PACK_GAP bytes or so apart.
HELD_TCONTS = 4
HELD_CAP = 40
HELD_FRAMES = 10
HELD_FIRST_SSTART = 300
HELD_FIRST_BYTES = 13
HELD_LEAD_BYTES = 54
HELD_SECOND_BYTES = 34
HELD_RUN = 14
HELD_RUN_SIZES = ((2, 2), (8, 30))
HELD_PACK_GRANTS = 16
HELD_PACK_SIZES = (2, 31)
HELD_PACK_GAP = (3, 6)

# Runs of one-grant bursts on T-CONT 1 in pidmap
# Each run starts with an anchor burst, a grant of 8 bytes with one frame of
# 3 bytes. The run's first burst is due 4,200 bytes (67,200 bit times) after
# it, beyond the time in which the line side counts a header as due soon, so
# its header waits for the anchor's outcome. Each later burst carries two
# frames. A run is the anchor's SStart, the lead from there to the first
# preamble byte, the first burst's frame sizes and, for each later burst, its
# frame size and its distance in bytes from the burst before.
# From the fourth burst of a run on, the line side counts a burst due soon
# only once it has taken the header three bursts ahead of it, and the writer
# runs back to back. A burst of two frames of 4 bytes takes it 43 core cycles, the line
# time of about 56 bytes. The three steps of 28 bytes in the second run bring
# the writer up to the line, and from then on each write ends within a cycle
# or two of its own outcome. Two cycles later the burst is cut, so the steps
# stay at 56 bytes, which lets the writer gain a little on each burst. These
# sizes and steps were measured in the simulator.
OUTCOME_TCONT = 1
OUTCOME_ANCHOR_FRAME = 3
OUTCOME_RUNS = (
    (14100, 4200, (1, 1, 1, 1, 1, 5, 5), ((12, 64), (16, 72))),
    (500, 4200, (1,) * 7, ((12, 62), (16, 64), (4, 52), (4, 28), (4, 28), (4, 28), (4, 52))
     + ((4, 56),) * 6),
)
OUTCOME_CAP = 48

# Grants of small frames behind a grant that has used the staging lead, in pidmap
# Each burst is a grant of 3,000 bytes that carries two frames of 1,495
# bytes, which us_payload writes faster than the line sends them, so the
# staging FIFO is full when the grant behind it is written. That grant
# carries a count of small frames, which are written more slowly than the
# line sends them, and a grant of 200 bytes with one frame of 195 bytes
# follows it. The counts are the bound of release 1.1. Each burst has two
# T-CONTs of its own, because Ind counts the head frame of every T-CONT at
# the map's arrival, and a T-CONT that held all three counts would pass
# the pool. These T-CONTs and that of the pairs below are all of traffic
# type 1, so that Ind is the same whether or not the burst before has
# started when us_payload writes a burst's header.
RATE_POINTS = ((1, 58), (4, 71), (8, 87))
RATE_TCONTS = ((2, 3), (4, 5), (6, 7))
RATE_KIND = 1
RATE_LARGE_BYTES = 1495
RATE_AFTER_BYTES = 195
RATE_LARGE_CAP = 32
RATE_SMALL_CAP = 127
RATE_FIRST_SSTART = 300
RATE_GAP_BYTES = 800
RATE_FREE_BITS = 2000

# Grant cut by a line reset in cut_grant
# T-CONT 0 holds RESET_CUT_FRAMES frames, all queued before the map, and one
# grant takes them. The reset falls RESET_CUT_SENT_BYTES into the burst, in
# the sixth frame after five have gone out whole, while us_payload has staged
# the frames behind it up to its lead. The grant after the re-lock must send
# every frame behind the sixth whole.
RESET_CUT_TCONT = 0
RESET_CUT_FRAMES = 40
RESET_CUT_FRAME_BYTES = 62
RESET_CUT_CAP = 60
RESET_CUT_SSTART = 500
RESET_CUT_GRANT_BYTES = 2600
RESET_CUT_SENT_BYTES = 378
RESET_CUT_CYCLES = 47
RESET_CUT_LATER_BYTES = 3500
RESET_CUT_LOCK_OFFSET = 5

# Grant cut where a data byte is missing from u_stage, in cut_stage
# T-CONT 2 holds two frames of 700 bytes, which us_payload writes faster than
# the line sends them, so the staging FIFO is full when it writes the grant of
# STAGE_CUT_FRAMES frames of STAGE_CUT_SIZE bytes on T-CONT 3 behind them. Those are written
# more slowly than the line sends them, so the lead runs out and the line side
# cuts the burst inside that grant. STAGE_CUT_BYTES is where the cut falls, in
# bytes of the burst that leave the tx pins, as measured in the simulator. A
# later grant of T-CONT 3 must send every frame behind the cut one whole.
STAGE_CUT_LARGE_TCONT = 2
STAGE_CUT_SMALL_TCONT = 3
STAGE_CUT_LARGE_BYTES = 700
STAGE_CUT_FRAMES = 110
STAGE_CUT_SIZE = 7
STAGE_CUT_SSTART = 300
STAGE_CUT_BYTES = 2524
STAGE_CUT_LARGE_CAP = 32
STAGE_CUT_SMALL_CAP = 127

COUNTER_NAMES = [
    (0x0040, "bip_bits"), (0x0044, "hec_fixed"), (0x0048, "hec_bad"),
    (0x004C, "plend"), (0x0050, "bwmap_crc"), (0x0054, "ploamd_crc"),
    (0x0060, "sync_losses"), (0x0064, "gem_drop"),
]


def num_tcont_from_rtl():
    path = os.path.join(ROOT, "rtl", "bilimbi_gtc.sv")
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+NUM_TCONT\s*=\s*(\d+)", handle.read())
    if not match:
        raise SystemExit(f"no NUM_TCONT default in {path}")
    return int(match.group(1))


class Case:
    unchecked = ()
    map_limit_lifted = False
    header_bounds = (onu.SKIP_BITS, onu.SENT_BITS)
    send_factor = schedule.SEND_FACTOR
    exact_changes = ()
    stage_cuts = {}

    def __init__(self, name, seed, offset, num_tcont, notes=()):
        self.name = name
        self.rng = random.Random(seed)
        self.offset = offset
        self.num_tcont = num_tcont
        self.stream = RxStream()
        self.stream.add_bits(0, WORD_BITS * LEAD_WORDS + offset)
        self.chain = downstream.FrameChain()
        self.frames = []
        self.superframe = 0x2A0
        self.source = GemSource()
        self.settings = Settings()
        self.timeline = []
        self.up_frames = []
        self.ploamu = []
        self.rx_resets = []
        self.core_resets = []
        self.meta = []
        self.timed_writes = []
        self.lost_users = set()
        self.locks = []
        self.notes = list(notes)
        self.epoch_starts = [0]
        self.dropped_at_tail = []
        self.parked = {}
        self.freed = {}
        self.queued_by = {}

    # Settings
    def configure(self, time=0, **changes):
        settings = dataclasses.replace(self.settings, **changes)
        settings.tconts = dict(changes.get("tconts", self.settings.tconts))
        settings.ports = set(changes.get("ports", self.settings.ports))
        self.settings = settings
        self.timeline.append((time, settings))
        return settings

    def writes(self, settings):
        out = [
            (0x0008, settings.onu_id),
            (0x000C, settings.eqd),
            (0x0010, settings.pre_len << 8 | settings.pre_byte),
            (0x0014, settings.delimiter),
        ]
        for index in sorted(settings.tconts):
            out.append((0x0100 + 4 * index, settings.tconts[index].register()))
        words = {}
        for port in settings.ports:
            words[port >> 4] = words.get(port >> 4, 0) | 1 << (port & 15)
        for address in sorted(words):
            out.append((0x001C, address << 16 | words[address]))
        out.append((0x0004, settings.up_en | settings.rdi << 1))
        return out

    def tcont_set(self, count, caps=None):
        """Enable count T-CONTs with Alloc-IDs 0x100 + t and types 2 to 5 in turn."""
        tconts = {}
        for index in range(count):
            cap = caps[index] if caps else spec.DEFAULT_CAP_PAGES
            tconts[index] = Tcont(0x100 + index, True, index % 4, cap)
        return tconts

    # Downstream frames
    def now(self):
        return self.stream.bits

    def add_frame(self, allocations=(), ploam=None, budget=None, gem=None,
                  plend_errors=(0, 0), bip_error=0, psync_error=0, ploam_error=0, alen=0,
                  keep_bits=None, edit=None):
        frame = DownstreamFrame(superframe=self.superframe, allocations=list(allocations),
                                plend_errors=plend_errors, bip_error=bip_error,
                                psync_error=psync_error, ploam_error=ploam_error, alen=alen)
        if ploam is not None:
            frame.ploam = ploam
        if gem is None:
            gem = downstream.fill_partition(frame.partition_length(), self.source, budget)
        frame.gem = gem
        if edit is not None:
            edit(frame)
        self.superframe += 1
        start = self.now()
        line = self.chain.line_bytes(frame)
        if keep_bits is None:
            self.stream.add_bytes(line)
        else:
            value = int.from_bytes(line, "big") >> (downstream.FRAME_BITS - keep_bits)
            self.stream.add_bits(value, keep_bits)
        self.frames.append((start, frame))
        return start, frame

    def rebuild_line(self):
        """Lay the frames on the line again after their GEM lists were edited."""
        if self.locks or self.rx_resets:
            raise ValueError("rebuild_line only takes a plain run of frames")
        self.stream = RxStream()
        self.stream.add_bits(0, WORD_BITS * LEAD_WORDS + self.offset)
        self.chain = downstream.FrameChain()
        for start, frame in self.frames:
            if start != self.now():
                raise ValueError("frame moved while rebuilding the line")
            self.stream.add_bytes(self.chain.line_bytes(frame))

    def align(self, offset, gap_words=64):
        """Pad the line so that the next frame's Psync has the given bit offset."""
        bits = WORD_BITS * gap_words + (offset - self.now()) % WORD_BITS
        self.slip(bits)
        self.locks.append((self.now(), offset))

    def rx_reset(self, time, cycles=20):
        word = time // WORD_BITS
        self.rx_resets.append((WORD_BITS * word, WORD_BITS * (word + cycles)))
        self.meta.append(("RX_RESET", word, cycles))

    def feed(self, ports, count_bytes, low=64, high=1518):
        """Queue downstream user frames of count_bytes on the given ports."""
        total = 0
        while total < count_bytes:
            size = self.rng.randint(low, high)
            port = self.rng.choice(ports)
            payload = bytes(self.rng.getrandbits(8) for _ in range(size))
            self.source.add(port, payload)
            total += size + 5

    def full_rate(self, ports, allocations=(), **options):
        """A frame whose GEM partition is full of user frames."""
        room = downstream.FRAME_BYTES - downstream.PCBD_FIXED - 8 * len(allocations)
        self.feed(ports, room - self.source.pending_bytes() + 2000)
        return self.add_frame(allocations, **options)

    def idle_frame(self, allocations=(), **options):
        return self.add_frame(allocations, budget=0, **options)

    def slip(self, bits):
        self.stream.add_bits(0, bits)

    # Upstream traffic
    def up_frame(self, tcont, port_id, size, epoch=0, rng=None):
        rng = rng or self.rng
        payload = bytes(rng.getrandbits(8) for _ in range(size))
        frame = UpFrame(tcont, port_id, payload, len(self.up_frames), epoch)
        self.up_frames.append(frame)
        return frame

    def up_traffic(self, tcont, port_id, count_bytes, low=64, high=1518, epoch=0):
        total = 0
        while total < count_bytes:
            frame = self.up_frame(tcont, port_id, self.rng.randint(low, high), epoch)
            total += len(frame.payload) + 5

    def tail_drops(self, time, port_base, cap=1, size=121):
        """Lower every T-CONT's cap at time, then send each one a frame that needs more pages.

        us_queue drops such a frame whole whatever the T-CONT still holds.
        The frames are kept out of the model, since no grant can reach them.
        """
        if any(burst.end > time for burst in self.model.bursts):
            raise ValueError(f"{self.name}: the caps fall before the last burst has gone")
        word = time // WORD_BITS
        for index in range(self.num_tcont):
            tcont = dataclasses.replace(self.settings.tconts[index], cap=cap)
            self.timed_writes.append((word, 0x0100 + 4 * index, tcont.register()))
        earliest = WORD_BITS * (word + CAP_SETTLE_WORDS)
        deadline = WORD_BITS * (len(self.words) - 1000)
        for index in range(self.num_tcont):
            payload = bytes(self.rng.getrandbits(8) for _ in range(size))
            frame = UpFrame(index, port_base + index, payload, -1 - index)
            if frame.pages() <= cap:
                raise ValueError(f"{self.name}: a frame of {frame.pages()} pages fits the cap of {cap}")
            self.dropped_at_tail.append(schedule.Window(frame, earliest, deadline,
                                                        1 + -(-size // 4)))

    def plou(self):
        return self.settings.plou_bytes()

    # Model
    def run(self):
        words = self.stream.words()
        model = BlockModel(words, self.timeline, self.num_tcont, self.rx_resets,
                           self.core_resets, self.up_frames, self.ploamu, self.header_bounds,
                           self.exact_changes, self.stage_cuts).run()

        # Keep only the e_up frames that the bursts reach, then run again
        used = {piece.frame.index for own in model.built for piece in own.content.pieces}
        used |= set(self.parked)
        kept = [frame for frame in self.up_frames if frame.index in used]
        if len(kept) != len(self.up_frames):
            self.up_frames = kept
            model = BlockModel(words, self.timeline, self.num_tcont, self.rx_resets,
                               self.core_resets, self.up_frames, self.ploamu, self.header_bounds,
                               self.exact_changes, self.stage_cuts).run()
        self.words = words
        self.model = model
        self.check_psyncs()
        self.check_map_limit()
        ends = [burst.end for burst in model.bursts] + [own.start for own in model.own]
        if ends and max(ends) + 4000 > WORD_BITS * len(words):
            raise ValueError(f"{self.name}: a burst is due after the last rx word")
        return model

    def check_psyncs(self):
        found = set(BitView(self.words).find_all(downstream.PSYNC, 32))
        meant = {start for start, frame in self.frames if not frame.psync_error}
        if found != meant:
            extra = sorted(found - meant)[:4]
            raise ValueError(f"{self.name}: Psync found where none was sent: {extra}")

    def check_map_limit(self):
        if self.map_limit_lifted:
            return
        limit = MAP_GRANTS_PER_TCONT * self.num_tcont
        counts = {}
        for own in self.model.own:
            counts[own.grant.frame_start] = counts.get(own.grant.frame_start, 0) + 1
        for start, count in sorted(counts.items()):
            if count > limit:
                raise ValueError(f"{self.name}: {count} grants in the map at rx word {start // WORD_BITS}, "
                                 f"above 2 x NUM_TCONT = {limit}")

    def first_psync(self):
        return self.frames[0][0]

    # Checks against the builder's intent
    def intended_packets(self):
        model = self.model
        processed = set(model.rx.frames)
        dropped = {start for start, frame in self.frames if self._plend_lost(frame)}
        placed = {}
        for start, frame in self.frames:
            for index, gem in enumerate(frame.gem):
                if gem.user is not None:
                    placed.setdefault(gem.user, []).append((start, index, gem))
        out = []
        for port_id, payload, oam, number in self.source.log:
            if number not in placed or oam or number in self.lost_users:
                continue
            pieces = placed[number]
            if not pieces[-1][2].pti & 1:
                continue
            if any(start not in processed or start in dropped for start, _, _ in pieces):
                continue
            time = pieces[-1][0]
            if not model.settings_at(time).valid or port_id not in model.settings_at(time).ports:
                continue
            out.append((pieces[-1][:2], port_id, payload))

        # Deliver in the order in which the frames end on the line
        return [(port_id, payload) for _, port_id, payload in sorted(out, key=lambda item: item[0])]

    @staticmethod
    def _plend_lost(frame):
        for error in frame.plend_errors:
            field = (int.from_bytes(frame.plend(), "big") ^ error).to_bytes(4, "big")
            if crc8.correct_single(field) is not None:
                return False
        return True

    def check_downstream(self):
        got = [(port, data) for _, kind, port, data in self.model.dn_packets if kind == "data"]
        want = self.intended_packets()
        if got != want:
            raise ValueError(f"{self.name}: the model delivers other frames than were sent "
                             f"({len(got)} against {len(want)})")

    def check_upstream(self):
        """Parse the bursts again and hold their GEM frames to the e_up frames.

        A grant that is not sent takes no frame. A frame that a flush releases
        is left out, since it reaches the OLT broken, and so is every frame of
        a burst that a line reset cuts, which the bench does not judge.
        """
        model = self.model
        fields = {}
        for burst in model.bursts:
            settings = burst.grants[0].settings
            head = settings.plou_bytes() - 3
            preamble = bytes([settings.pre_byte]) * settings.pre_len
            if burst.data[:head] != preamble + settings.delimiter.to_bytes(3, "big"):
                raise ValueError(f"{self.name}: burst {burst.grants[0].seq} preamble or delimiter")
            clear = scrambler.scramble(burst.data[head:])
            if clear[1] != settings.onu_id:
                raise ValueError(f"{self.name}: burst {burst.grants[0].seq} ONU-ID")
            position = 3
            for own in burst.grants:
                length = own.grant.sstop - own.grant.sstart + 1
                fields[id(own)] = clear[position:position + length]
                position += length
            if burst.grants[-1].cut:
                position = min(position, len(clear))
            if position != len(clear):
                raise ValueError(f"{self.name}: burst {burst.grants[0].seq} length")

        # Walk the grants and the flushes in time order
        steps = [(own.grant.time, 1, own) for own in model.built]
        steps += [(time, 0, tcont) for time, tcont in model.flush_drops]
        steps += [(reset[0], 0, None) for reset in self.core_resets]
        reassembled = {}
        partial = {}
        broken = set()
        for _, kind, item in sorted(steps, key=lambda step: (step[0], step[1])):
            if kind == 0:
                for tcont in ([item] if item is not None else list(partial)):
                    partial.pop(tcont, None)
                    broken.discard(tcont)
                continue
            if item.dropped or item.cut:
                continue
            length = item.grant.sstop - item.grant.sstart + 1
            data = self._grant_data(item, fields[id(item)], length)

            # Check PLOAMu and DBRu, of which a short grant keeps only the first bytes
            if item.grant.ploam:
                ploamu, data = data[:13], data[13:]
                if (ploamu[:1] not in (b"", bytes([item.settings.onu_id]))
                        or len(ploamu) == 13 and crc8.syndrome(ploamu) != 0):
                    raise ValueError(f"{self.name}: PLOAMu of grant {item.seq}")
            if item.grant.dbru:
                size = upstream.DBRU_BYTES[item.grant.dbru] + 1
                dbru, data = data[:size], data[size:]
                if len(dbru) == size and crc8.syndrome(dbru) != 0:
                    raise ValueError(f"{self.name}: DBRu of grant {item.seq}")
            self._take_gem(item, data, reassembled, partial, broken)

        # Frames whose every fragment went out in a sent grant
        pieces = {}
        for own in model.built:
            if own.dropped or own.cut:
                continue
            for piece in own.content.pieces:
                pieces.setdefault(piece.frame.index, []).append((own, piece))
        expected = {}
        for frame in self.up_frames:
            placed = pieces.get(frame.index, [])
            if placed and placed[0][1].first == 0 and placed[-1][1].first + placed[-1][1].count == len(frame.payload):
                expected.setdefault(frame.tcont, []).append(frame.payload)
        if reassembled != expected:
            raise ValueError(f"{self.name}: the bursts carry other frames than the e_up packets")

    def _grant_data(self, own, field, length):
        if not own.grant.fec:
            return field
        data = b""
        for start in range(0, length, rs255.BLOCK):
            block = field[start:start + rs255.BLOCK]
            if len(block) <= rs255.PARITY:
                if any(block):
                    raise ValueError(f"{self.name}: FEC tail of grant {own.seq}")
                break
            if rs255.syndromes(block) != [0] * rs255.PARITY:
                raise ValueError(f"{self.name}: FEC codeword of grant {own.seq}")
            data += block[:-rs255.PARITY]
        return data

    def _take_gem(self, own, data, reassembled, partial, broken):
        position = 0
        while position + 5 <= len(data):
            header = bch.from_line(data[position:position + 5])
            if bch.syndrome(header) != (0, 0):
                raise ValueError(f"{self.name}: GEM header of grant {own.seq}")
            pli, port_id, pti = bch.fields(header)
            if header != bch.IDLE_HEADER:
                partial.setdefault(own.tcont, bytearray()).extend(
                    data[position + 5:position + 5 + pli])
                if pti & 1:
                    frame = bytes(partial.pop(own.tcont))
                    if own.tcont in broken:
                        broken.discard(own.tcont)
                    else:
                        reassembled.setdefault(own.tcont, []).append(frame)
            position += 5 + pli
        if position > len(data) or any(data[position:]):
            raise ValueError(f"{self.name}: GEM frames overrun grant {own.seq}")

    def check_header_corrections(self):
        """Hold the header corrections of every parsed frame within ds_gem's group buffer.

        A frame may hold two, or four when the frame before it held none.
        """
        previous = 0
        for start, frame in self.frames:
            if start not in self.model.rx.frames:
                previous = 0
                continue
            count = sum(1 for gem in frame.gem if gem.header_error)
            if count > (HEADER_FIXES_AFTER_CLEAN if previous == 0 else HEADER_FIXES):
                raise ValueError(f"{self.name}: more header corrections in a frame than ds_gem buffers")
            previous = count

    def send_windows(self):
        """Send windows of every e_up packet in rx words, in send order."""
        model = self.model
        tconts = self.timeline[0][1].tconts
        cap = {index: tconts[index].cap if index in tconts else spec.DEFAULT_CAP_PAGES
               for index in range(self.num_tcont)}
        caps = [cap] * len(self.epoch_starts)
        windows = schedule.frame_windows(model, self.epoch_starts, caps, self.parked, self.freed)
        windows = [dataclasses.replace(window, deadline=min(window.deadline, self.queued_by[window.packet.index]))
                   if window.packet.index in self.queued_by else window for window in windows]
        extra = []
        for epoch, message in self.ploamu:
            first = [own.grant.time for own in model.built
                     if sum(1 for reset in self.core_resets if reset[0] <= own.grant.time) == epoch]
            extra.append(schedule.Window(("ploamu", message), self.epoch_starts[epoch],
                                         min(first), 4))
        extra += self.dropped_at_tail
        return schedule.to_words(windows, extra, self.send_factor)

    # Output
    def write(self, root):
        model = self.model
        self.check_upstream()
        writer = casefiles.CaseWriter(root, self.name)
        origin = self.first_psync()
        writer.rx(self.words)
        writer.cfg(self.writes(self.timeline[0][1]), self.notes)

        # e_up packets with their send windows
        windows = self.send_windows()
        packets = []
        sends = []
        for number, window in enumerate(windows):
            if isinstance(window.packet, tuple):
                packets.append(casefiles.ploamu_packet(window.packet[1]))
            else:
                packets.append(casefiles.data_packet_up(window.packet))
            sends.append(("SEND", number, window.earliest, window.deadline))
        writer.eup(packets)

        # e_dn packets in line order
        down = []
        for time, kind, port, data in model.dn_packets:
            if kind == "data":
                down.append(casefiles.data_packet_down(port, data))
            else:
                down.append(casefiles.ploamd_packet(data))
        writer.edn(down)

        # Bursts
        bursts = [(burst.time - origin, burst.data, burst.grants[0].seq) for burst in model.bursts]
        if any(time < 0 for time, _, _ in bursts):
            raise ValueError(f"{self.name}: a burst starts before the first Psync")
        writer.tx(bursts)

        # Counters and facts
        last_reset = max([reset[0] for reset in self.core_resets], default=0)
        items = [
            ("CASE", self.name),
            ("NUM_TCONT", self.num_tcont),
            ("PSYNC_OFFSET", self.offset),
            ("PSYNC_WORD", origin // WORD_BITS),
            ("RX_WORDS", len(self.words)),
            ("FRAMES", len(self.frames)),
            ("FRAMES_PARSED", len(model.rx.frames)),
        ]
        for start, offset in self.locks:
            items.append(("LOCK", start // WORD_BITS, offset))
        own_grants = len(model.own)
        items += [
            ("GRANTS", own_grants),
            ("GRANTS_SENT", sum(len(burst.grants) for burst in model.bursts)),
            ("GRANTS_DROPPED", len(model.late)),
            ("GRANTS_FLUSHED", sum(1 for own in model.own if own.flushed)),
            ("BURSTS", len(model.bursts)),
            ("DN_PACKETS", len(down)),
            ("EUP_PACKETS", len(packets)),
        ]
        items += self.meta
        for word, address, value in self.timed_writes:
            items.append(("CFG_AT", word, f"{address:04x}", f"{value:08x}"))
        for address, name in COUNTER_NAMES:
            if address in self.unchecked:
                continue
            value = model.rx.count(name, last_reset)
            if name == "gem_drop":
                value += sum(1 for time in model.dn_drops if time >= last_reset)
            items.append(("COUNT", f"{address:04x}", f"{min(value, 0xFFFF):04x}"))
        if 0x0058 not in self.unchecked:
            items.append(("COUNT", "0058", f"{min(len(model.late), 0xFFFF):04x}"))
        items.append(("COUNT", "005c", f"{min(len(model.skipped), 0xFFFF):04x}"))

        # Lose no status packet while e_dn_ready stays high
        if not any(item[0].startswith("EDN_READY") for item in self.meta):
            items.append(("COUNT", "0074", "0000"))
        for address in (0x0068, 0x006C, 0x0070):
            items.append(("COUNT", f"{address:04x}", "0000"))
        for index in range(self.num_tcont):
            drops = sum(1 for time, tcont in model.flush_drops
                        if tcont == index and time >= last_reset)
            drops += sum(1 for window in self.dropped_at_tail
                         if window.packet.tcont == index and window.earliest >= last_reset)
            items.append(("COUNT", f"{0x0300 + 4 * index:04x}", f"{drops:04x}"))
        items += sends
        writer.meta(items)
        return writer.size()


def grant_run(first_sstart, plan, alloc_base=0x100):
    """Contiguous allocations: plan is a list of (tcont, length, options)."""
    out = []
    sstart = first_sstart
    for tcont, length, options in plan:
        out.append(Allocation(alloc_base + tcont, sstart, sstart + length - 1, **options))
        sstart += length
    return out


def fill_plan(case, tconts, first_sstart, last_sstop, head=(), inserts=()):
    """Share an upstream frame between tconts, after the allocations in head.

    inserts holds (position, allocation) pairs, and each allocation goes in
    front of the share of tconts[position].
    """
    stray = [place for place, _ in inserts if not 0 <= place < len(tconts)]
    if stray:
        raise ValueError(f"fill_plan: no share at insert position {stray[0]}")
    used = sum(length for _, length, _ in list(head) + [item for _, item in inserts])
    room = last_sstop - first_sstart + 1 - used
    share = room // len(tconts)
    plan = list(head)
    for position, tcont in enumerate(tconts):
        plan += [item for place, item in inserts if place == position]
        length = share if position < len(tconts) - 1 else room - share * (len(tconts) - 1)
        plan.append((tcont, length, {}))
    return grant_run(first_sstart, plan)


def split_user(case, port_id, payload, sizes):
    """Log a user frame and cut it into GEM fragments of the given sizes."""
    if sum(sizes) != len(payload):
        raise ValueError("fragments do not add up to the frame")
    number = len(case.source.log)
    case.source.log.append((port_id, bytes(payload), False, number))
    out = []
    offset = 0
    for position, size in enumerate(sizes):
        pti = 1 if position == len(sizes) - 1 else 0
        out.append(GemFrame(port_id, pti, bytes(payload[offset:offset + size]), user=number))
        offset += size
    return out


def place_gem(frame, blocks):
    """Put blocks of GEM frames at byte offsets of a frame, after its user frames.

    blocks is a list of (offset, frames) in line order. Idle fill takes the gaps,
    and a gap of 1 to 4 bytes grows by 5.
    """
    users = [index for index, gem in enumerate(frame.gem) if gem.user is not None]
    out = frame.gem[:users[-1] + 1] if users else []
    position = frame.gem_start() + sum(gem.size() for gem in out)
    for offset, gems in blocks:
        gap = offset - position
        gap += 5 if 0 < gap < 5 else 0
        if gap < 0:
            raise ValueError(f"GEM block at byte {offset} overlaps byte {position}")
        out += downstream.fill_partition(gap)
        out += gems
        position += gap + sum(gem.size() for gem in gems)
    out += downstream.fill_partition(downstream.FRAME_BYTES - position)
    frame.gem = out


def gem_word(case, gem, end=False):
    """The rx word that holds the first byte of a placed GEM frame, or its last."""
    for start, frame in case.frames:
        position = frame.gem_start()
        for placed in frame.gem:
            if placed is gem:
                byte = position + (gem.size() - 1 if end else 0)
                return (start + 8 * byte) // WORD_BITS
            position += placed.size()
    raise ValueError("GEM frame not placed")


def even_words(case, size):
    """Random bytes with bit 0 of every four-byte word clear."""
    return bytes(case.rng.getrandbits(8) & (0xFE if index % 4 == 3 else 0xFF)
                 for index in range(size))


def short_run(lengths, place="ploamu", fec=False):
    """Grants of a run of short grants, each with a DBRu of mode 0, or with FEC
    and no DBRu, since a FEC grant of 16 bytes or less carries no data byte."""
    if place not in SHORT_RUN_PLACES:
        raise ValueError(f"no place {place} for a short run")

    # Start a run after the PLOAMu grant on T-CONT 5
    # The frame of T-CONT 5 can be fragmented by a run grant of 8 bytes or more,
    # and a DBRu must never follow a fragment, so T-CONT 5 takes no later grant
    # of the run and no run that comes before its own DBRu-only grant.
    tconts = [5, 6, 7] if place == "ploamu" else []
    while len(tconts) < len(lengths):
        tconts += SHORT_RUN_CYCLE
    options = {"fec": True} if fec else {"dbru": 1}
    return [(tcont, length, dict(options)) for tcont, length in zip(tconts, lengths)]


def widen_before(allocations, index):
    """Lengthen the allocation before allocations[index] by one byte and take it from the last."""
    out = list(allocations[:index - 1])
    out.append(dataclasses.replace(allocations[index - 1], sstop=allocations[index - 1].sstop + 1))
    for allocation in allocations[index:-1]:
        out.append(dataclasses.replace(allocation, sstart=allocation.sstart + 1, sstop=allocation.sstop + 1))
    out.append(dataclasses.replace(allocations[-1], sstart=allocations[-1].sstart + 1))
    return out


# Cases
def case_workload(num_tcont, run=None, place="ploamu", odd=True, layout="full", name="workload",
                  note=None, map_limit=True):
    """The sustained workload, with a run of short grants in its burst.

    The committed case holds 2 x NUM_TCONT - 7 DBRu-only grants of 2 bytes
    after the PLOAMu grant. With the burst's seven other grants that is the
    most grants of ours that a map may carry. The probe passes its own run from
    short_run, placed after the PLOAMu grant, at the start of the burst or
    between the fill grants of T-CONTs 0 and 1.

    odd True moves the run to an odd byte of the burst, odd False leaves it
    where the plan puts it. layout "lean" leaves out the grants of T-CONT 5
    and fills the frame with T-CONTs 0 and 1, and "bare" keeps only the run,
    the PLOAMu grant when the run follows it and the fill grants around the
    run, so that longer runs fit in the map. map_limit False lets the map
    carry more grants of ours than 2 x NUM_TCONT.
    """
    if run is None:
        run = short_run([2] * (MAP_GRANTS_PER_TCONT * num_tcont - 7))
    if note is None:
        note = (f"Sustained traffic on four T-CONTs with back-to-back grants, {len(run)} DBRu-only grants "
                f"of 2 bytes in a row from an odd byte and one of 6 bytes among them, "
                f"and full-rate downstream GEM")
    case = Case(name, 101, 0, num_tcont, [note])
    case.map_limit_lifted = not map_limit
    traffic = [0, 1, 2, 3]
    tconts = case.tcont_set(num_tcont, caps=[WORKLOAD_CAP if index in traffic else 8
                                             for index in range(num_tcont)])
    ports = [0x010 + index for index in range(8)]

    # Lengthen the preamble to move a run that opens the burst
    pre_len = 9 if odd and place == "first" else 8
    case.configure(onu_id=0x05, eqd=2000, pre_len=pre_len, up_en=True, tconts=tconts,
                   ports=set(ports))
    for tcont in traffic:
        case.up_traffic(tcont, 0x200 + tcont, 19440 // len(traffic) + 4000, 64, 1518)
    case.up_frame(5, 0x205, 64)
    case.ploamu = [(0, bytes([0x09]) + bytes(range(1, 11)))]
    first = case.plou() + GUARD_BYTES
    last = 19439 - GUARD_BYTES

    # Lay out the burst around the run
    # T-CONT 5 holds one frame. Its DBRu-only grant of 2 bytes follows the
    # PLOAMu grant, and its grant of 6 bytes, which sends the frame's first
    # byte, lies between two fill grants. Every grant of the run takes the
    # staging read side longer than it takes on the line.
    ploamu = (4, 40, {"ploam": True, "dbru": 3})
    head = [(0, 300, {}), ploamu]
    inserts = [(2, (5, 6, {}))]
    extra = [(5, 2, {"dbru": 1})]
    shares = traffic
    if layout == "lean":
        inserts, extra, shares = [], [], traffic[:2]
    elif layout == "bare":
        head = [ploamu] if place == "ploamu" else []
        inserts, extra = [], []
        shares = traffic[:2] if place == "middle" else traffic[:1]
    if place == "ploamu":
        head += run
        index = len(head) - len(run)
    elif place == "first":
        head = run + head + extra
        index = 0
    else:
        head += extra
        inserts = [(1, grant) for grant in run] + inserts
        index = len(head) + 1

    # Fill one upstream frame under full-rate downstream traffic
    case.idle_frame()
    plan = fill_plan(case, shares, first, last, head, inserts)
    if odd and (case.plou() + plan[index].sstart - plan[0].sstart) % 2 == 0:
        plan = widen_before(plan, index)
    byte = case.plou() + plan[index].sstart - plan[0].sstart
    if odd and byte % 2 == 0:
        raise ValueError(f"{case.name}: the run starts on byte {byte} of the burst")
    case.full_rate(ports + [0x020], plan, ploam=downstream.ploam_message(0x05, 0x12, b"\x01\x02\x03"))
    case.full_rate(ports + [0x020], ploam=downstream.ploam_message(0xFF, 0x03, b"\xAA" * 10))
    case.run()
    case.check_downstream()
    case.check_header_corrections()
    if len(case.model.bursts) != 1:
        raise ValueError(f"{case.name}: the upstream frame is not one burst")
    case.run_byte = byte
    print(f"case {case.name}: a run of {len(run)} grants from byte {byte} of the burst, "
          f"{len(case.model.own)} grants of ours in the map", flush=True)
    return case


def case_offsets(num_tcont):
    case = Case("offsets", 202, 1, num_tcont, [
        "Psync at the offsets that no other case uses, re-locked after a loss of sync and after rx resets"])
    tconts = case.tcont_set(2)
    case.configure(onu_id=0x21, up_en=True, tconts=tconts, ports={0x010})
    base = case.plou() + GUARD_BYTES
    grant = [Allocation(0x100, base, base + 63, ploam=True, dbru=1)]
    case.locks.append((case.now(), case.offset))

    # Lock at offset 1, then miss Psyncs
    # Only four frames carry a bad Psync. The fifth missed Psync falls in the
    # gap that align lays down, which saves a frame of line time. The frames
    # are still parsed, so the first one also takes the unusable PLend of
    # the errors case.
    case.idle_frame()
    case.idle_frame(grant)
    for number in range(spec.SYNC_LOSS - 1):
        plend_errors = UNUSABLE_PLEND if number == 0 else (0, 0)
        case.idle_frame(psync_error=0x00010000, plend_errors=plend_errors)

    # Re-lock after the loss of sync, then after rx resets
    later = [14, 12, 15]
    for position, offset in enumerate(later):
        case.align(offset, gap_words=256 if position == 0 else 64)
        case.idle_frame()
        if position == len(later) - 1:
            case.idle_frame(grant)
        else:
            start = case.now()
            case.idle_frame(grant, keep_bits=100000)
            case.rx_reset(start + 96000)
    case.unchecked = (0x0060,)
    case.run()
    case.check_downstream()
    if len(case.model.bursts) != 1 + len(later):
        raise ValueError("offsets: a lock gave no burst")
    counts = {name: case.model.rx.count(name) for name in ("sync_losses", "plend")}
    if counts != {"sync_losses": 1, "plend": 1}:
        raise ValueError(f"offsets: counters {counts}")
    return case


def header_error(bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return value


def mark_header(frame, number, error):
    """Put a header error on the number-th user frame of a frame's GEM list."""
    users = [index for index, gem in enumerate(frame.gem) if gem.user is not None]
    index = users[number]
    frame.gem[index] = dataclasses.replace(frame.gem[index], header_error=error)
    return frame.gem[index]


def case_errors(num_tcont):
    case = Case("errors", 303, 5, num_tcont, [
        "GEM header errors of 1, 2 and 3 bits, PLend, BWmap, PLOAMd and BIP errors"])
    tconts = case.tcont_set(4)
    ports = [0x010, 0x011, 0x012]
    case.configure(onu_id=0x33, up_en=True, tconts=tconts, ports=set(ports) | {EVENT_PORT})
    case.up_traffic(0, 0x200, 6000, 64, 600)
    small = case.plou() + GUARD_BYTES

    def grants(first=small):
        return [Allocation(0x100, first, first + 999), Allocation(0x101, first + 1000, first + 1199)]

    case.idle_frame()
    case.event_frames = []
    event_drops(case, EVENT_PATTERN, EVENT_REFUSED)
    event_drops(case, SPREAD_PATTERN, grant_bytes=SPREAD_GRANT_BYTES, tail_bytes=SPREAD_TAIL_BYTES)

    # Frame 1: PLend copy 1 bad, four corrected headers and an OAM frame
    # The frame before it holds no header error, so ds_gem's group buffer
    # must take all four corrections.
    case.feed(ports, 6000, 64, 400)
    case.source.add(0x011, bytes(range(60)), oam=True)
    case.feed(ports, 6000, 64, 400)

    def first_errors(frame):
        mark_header(frame, 3, header_error([20]))
        mark_header(frame, 5, header_error([0]))
        mark_header(frame, 9, header_error([35, 5]))
        mark_header(frame, 12, header_error([39, 12]))

    late = grant_run(CONTEXT_LATE_SSTART, [(0, CONTEXT_LEAD_BYTES, {})]
                     + [(1, CONTEXT_GRANT_BYTES, {})] * (CONTEXT_LATE_GRANTS - 1))
    late_start, _ = case.add_frame(grants()[:1] + late, budget=14000, plend_errors=(0x00030000, 0),
                                   edit=first_errors)

    # Frame 2: both PLend copies bad and the second corrected, bad BWmap entry,
    # bad PLOAMd, 3-bit and PLI header errors, BIP error and an ATM partition
    case.feed(ports, 3000, 64, 400)
    case.source.add(0x012, bytes(case.rng.getrandbits(8) for _ in range(64)))
    bad_user = len(case.source.log) - 1
    case.source.add(0x077, bytes(40))
    case.feed(ports, 6000, 64, 400)
    early = grant_run(small, [(2 + number % 2, CONTEXT_GRANT_BYTES, {}) for number in range(CONTEXT_EARLY_GRANTS)])
    allocations = early + grants(small + 200) + [Allocation(0x102, small + 3000, small + 3099, crc_error=0x41)]

    def second_errors(frame):
        users = [gem.user for gem in frame.gem if gem.user is not None]
        mark_header(frame, users.index(bad_user), header_error([33, 21, 7]))
        mark_header(frame, 2, header_error([30, 29]))

    early_start, _ = case.add_frame(allocations, budget=12000, plend_errors=(0x00000300, 0x00000400),
                   bip_error=0x7F, alen=2,
                   ploam=downstream.ploam_message(0x33, 0x14, b"\x55" * 10),
                   ploam_error=0x08, edit=second_errors)
    case.lost_users.add(bad_user)

    # Frame 3: one grant sends every frame left on T-CONT 0
    # A commit that misses the late burst's first context leaves T-CONT 0's
    # commit page behind, so the frees of the frames sent here wait and a
    # later e_up frame is dropped at the tail.
    case.feed(ports, 2000, 64, 400)
    case.add_frame([Allocation(0x100, small, small + CONTEXT_DRAIN_BYTES - 1)], budget=2000)
    case.run()
    case.check_downstream()
    case.check_header_corrections()
    counts = {name: case.model.rx.count(name) for name in
              ("hec_fixed", "hec_bad", "plend", "bwmap_crc", "ploamd_crc", "bip_bits", "gem_drop")}
    want = {"hec_fixed": 5, "hec_bad": 1, "plend": 0, "bwmap_crc": 1, "ploamd_crc": 1,
            "bip_bits": 7, "gem_drop": 1}
    if counts != want:
        raise ValueError(f"errors: counters {counts}, meant {want}")
    check_event_drops(case)
    check_full_contexts(case, late_start, early_start)

    # Read every T-CONT's occupancy at the end
    if case.model.queues[0].frames:
        raise ValueError(f"{case.name}: frame 3 leaves frames on T-CONT 0")
    for tcont in tconts:
        pages = held_pages(case.model.queues[tcont])
        case.meta.append(("COUNT", f"{0x0200 + 4 * tcont:04x}", f"{pages:04x}"))
    print(f"case errors: T-CONT 0 holds {held_pages(case.model.queues[0])} pages at the end", flush=True)
    return case


def held_pages(queue):
    """Pages still counted in a T-CONT's occupancy, which holds a partly sent frame whole."""
    return queue.pages()


def check_full_contexts(case, late_start, early_start):
    """Hold frame 1's late burst until frame 2's early burst has filled the context queue."""
    model = case.model
    depth = 2 * case.num_tcont + 4
    gem = [own for own in model.built if own.length() >= 5]
    late = [own for own in gem if own.grant.frame_start == late_start and own.grant.sstart >= CONTEXT_LATE_SSTART]
    early = [own for own in gem if own.grant.frame_start == early_start and own.tcont in (2, 3)]
    if len(late) + len(early) <= depth:
        raise ValueError(f"{case.name}: {len(late) + len(early)} contexts outstanding, not above {depth}")
    if {own.tcont for own in late} & {own.tcont for own in early}:
        raise ValueError(f"{case.name}: the late and early bursts share a T-CONT")
    if min(own.start for own in late) < max(own.grant.time for own in early) + CONTEXT_MARGIN_BITS:
        raise ValueError(f"{case.name}: the late burst starts before frame 2's map has been written")
    if any(own.dropped for own in late + early):
        raise ValueError(f"{case.name}: a grant of the late or early burst is not sent")
    before = gem.index(late[0])
    if before % depth != CONTEXT_ENTRY:
        raise ValueError(f"{case.name}: the late burst's first context takes entry {before % depth}, "
                         f"meant {CONTEXT_ENTRY}")
    print(f"case {case.name}: {len(late) + len(early)} contexts outstanding behind frame 1's late burst, "
          f"whose first grant takes entry {CONTEXT_ENTRY}", flush=True)


def event_drops(case, pattern, refused_count=0, grant_bytes=EVENT_GRANT_BYTES, tail_bytes=None):
    """A frame full of GEM words whose map holds one-grant bursts and, if asked, a refused burst.

    ds_gem counts its groups of four bytes from the first byte of the first
    partition that the block delivers, across the partitions after it. Idle
    GEM frames at the head of the partition put every header after them in
    byte 2 of a group, so that every line cycle of the partition carries a
    GEM word. The bursts alternate between T-CONTs 2 and 3, which hold no
    frames. tail_bytes, if given, ends the partition on a frame of about that
    many bytes.
    """
    bursts = len(pattern)
    allocations = [Allocation(0x102 + number % 2, EVENT_FIRST_SSTART + EVENT_SPACING_BYTES * number,
                              EVENT_FIRST_SSTART + EVENT_SPACING_BYTES * number + grant_bytes - 1)
                   for number in range(bursts)]
    refused = grant_run(EVENT_REFUSED_SSTART, [(2 + number % 2, EVENT_REFUSED_BYTES, {})
                                               for number in range(refused_count)])
    allocations[1:1] = refused

    # Find the stream's place in its group at the partition start
    # The frame before the first delivered one is the lock frame.
    if not case.frames:
        raise ValueError(f"{case.name}: the event frame has no lock frame before it")
    delivered = case.frames[1:]
    offset = sum(frame.partition_length() for _, frame in delivered)
    idles = (2 - offset) % 4
    rng = random.Random(EVENT_PORT + len(delivered))

    # Fill the partition with user frames to its last byte
    def load(frame):
        gem = [downstream.IDLE_GEM] * idles
        room = frame.partition_length() - 5 * idles
        sizes = []
        while room > 0:
            size = EVENT_GEM_BYTES if room >= EVENT_GEM_BYTES + 5 + 6 else room - 5
            sizes.append(size)
            room -= size + 5

        # Cut the last frame, or the last two, into a long one and the short tail
        # The long frame keeps the tail's header in byte 2 of a group.
        if tail_bytes is not None:
            joined = 2 if sizes[-1] < tail_bytes + 16 else 1
            total = sum(size + 5 for size in sizes[-joined:])
            tail = tail_bytes + (total - 5 - tail_bytes) % 4
            sizes[-joined:] = [total - tail - 10, tail]
        for size in sizes:
            gem += split_user(case, EVENT_PORT, bytes(rng.getrandbits(8) for _ in range(size)), [size])
        frame.gem = gem

    start, frame = case.add_frame(allocations, edit=load)

    # Write CTRL after each burst has begun, well before the next falls due
    # UP_EN is set again after the last burst.
    settings = case.settings
    for number in range(1, bursts + 1):
        enable = number == bursts or pattern[number]
        if enable == pattern[number - 1]:
            continue
        previous = (start + spec.RESPONSE_TIME + 2 * settings.eqd
                    + spec.BITS_PER_UP_BYTE * (EVENT_FIRST_SSTART + EVENT_SPACING_BYTES * (number - 1)
                                               - case.plou()))
        word = (previous + EVENT_WRITE_LAG_BITS) // WORD_BITS
        case.timed_writes.append((word, 0x0004, int(enable)))
        case.configure(time=WORD_BITS * word, up_en=enable)
    case.event_frames.append((start, frame, pattern, refused_count))


def check_event_drops(case):
    """Hold each event frame's drops to its pattern, inside the frame's GEM partition."""
    for start, frame, pattern, refused_count in case.event_frames:
        first = start + 8 * frame.gem_start()
        last = start + 8 * downstream.FRAME_BYTES
        late = [own for own in case.model.late if own.grant.frame_start == start]
        refused = [own for own in late if own.refused]
        dropped = [own for own in late if not own.refused]
        sent = [burst for burst in case.model.bursts if burst.grants[0].grant.frame_start == start]
        meant = [EVENT_FIRST_SSTART + EVENT_SPACING_BYTES * number
                 for number, kept in enumerate(pattern) if not kept]
        if [own.grant.sstart for own in dropped] != meant:
            raise ValueError(f"{case.name}: the event frame's drops are not those of its pattern")
        if len(refused) != refused_count:
            raise ValueError(f"{case.name}: {len(refused)} grants of the event frame dropped on arrival, "
                             f"meant {refused_count}")
        if len(sent) != sum(pattern):
            raise ValueError(f"{case.name}: the event frame's kept bursts are not all sent")

        # Compare the runs of sequence numbers with the runs of dropped bursts
        runs = 1 + sum(1 for before, after in zip(dropped, dropped[1:])
                       if after.seq != (before.seq + 1) & 0xFF)
        meant_runs = sum(1 for number, kept in enumerate(pattern)
                         if not kept and (number == 0 or pattern[number - 1]))
        if runs != meant_runs:
            raise ValueError(f"{case.name}: the event frame's drops form {runs} runs, meant {meant_runs}")
        if any(not first < own.decided < last - 4000 for own in dropped):
            raise ValueError(f"{case.name}: a drop falls outside the GEM partition of the event frame")
        print(f"case {case.name}: {len(refused)} grants dropped on arrival, {len(dropped)} dropped in "
              f"{runs} runs between rx words {dropped[0].decided // WORD_BITS} and "
              f"{dropped[-1].decided // WORD_BITS} under GEM frames of {EVENT_GEM_BYTES} bytes", flush=True)


def case_idle_gem(num_tcont):
    case = Case("idle_gem", 404, 9, num_tcont, [
        "Idle GEM frames, 64-byte frames and frames of 1, 2, 5, 6, 65 and 66 bytes "
        "back to back at full line rate, both ways, and PLOAMu grants shorter than "
        "their PLOAMu and DBRu"])
    tconts = case.tcont_set(8)
    ports = [0x020, 0x021]
    case.configure(onu_id=0x44, up_en=True, tconts=tconts, ports=set(ports))

    # Put a burst of short PLOAMu grants ahead of the idle grants
    # Each of the four takes a message, so the last of them sends the fourth
    # whole and the PLOAMu grant after them finds the buffer empty.
    base = case.plou() + GUARD_BYTES
    allocations = grant_run(base, SHORT_PLOAMU_GRANTS)
    idle_base = base + SHORT_PLOAMU_LEAD
    allocations += grant_run(idle_base, [(0, IDLE_GRANT_BYTES[0], {"ploam": True, "dbru": 3}),
                                         (1, IDLE_GRANT_BYTES[1], {"dbru": 1})])

    # Start the FEC burst right behind the idle burst
    # Its first preamble bit follows the idle burst's last bit in the same tx word.
    idle_bytes = case.plou() + sum(IDLE_GRANT_BYTES)
    joined = idle_base + sum(IDLE_GRANT_BYTES) + case.plou()
    allocations += [Allocation(0x102, joined, joined + 103, fec=True)]
    first_bit = (IDLE_GEM_SHIFT + 8 * (idle_base - base)) % 16
    end_bit = (first_bit + 8 * idle_bytes) % 16
    if idle_bytes % 2 == 0 or not 10 <= end_bit < 16:
        raise ValueError(f"idle_gem: the idle burst of {idle_bytes} bytes ends in bit {end_bit} of its tx word")

    # Put a 1-byte grant on the second byte of a line cycle, inside a burst and at its end
    odd_base = joined + 104 + ODD_BURST_GAP
    allocations += grant_run(odd_base, [(4, ODD_FIRST_BYTES, {}), (5, 1, {}), (6, 100, {"dbru": 1})])
    ended = odd_base + ODD_FIRST_BYTES + 101 + ODD_BURST_GAP
    allocations += grant_run(ended, [(7, ODD_FIRST_BYTES, {}), (4, 1, {})])
    if (case.plou() + ODD_FIRST_BYTES) % 2 != 1:
        raise ValueError("idle_gem: the 1-byte grants do not take the second byte of a line cycle")
    after = ended + ODD_FIRST_BYTES + 1 + ODD_BEFORE_GAP_BYTES + case.plou()
    allocations += grant_run(after, [(5, 40, {})])
    rng = random.Random(ODD_FIRST_BYTES)
    for tcont in (4, 6, 7):
        for _ in range(10):
            case.up_frame(tcont, 0x280 + tcont, rng.randint(20, 220), rng=rng)
    case.ploamu = [(0, message) for message in SHORT_PLOAMU_MESSAGES]
    case.idle_frame()
    room = downstream.FRAME_BYTES - downstream.PCBD_FIXED - 8 * len(allocations)
    gem = []
    idle_runs = []

    def add_users(sizes):
        for size in sizes:
            payload = bytes(case.rng.getrandbits(8) for _ in range(size))
            case.source.add(case.rng.choice(ports), payload)
            gem.append(case.source.take(size + 5))

    def add_idle(count):
        idle_runs.append((len(gem), count))
        gem.extend([downstream.IDLE_GEM] * count)

    # Put a run of each short size, then a mixed run, between 64-byte and idle runs
    mixed = [case.rng.choice(SHORT_GEM_SIZES + (64,)) for _ in range(SHORT_MIXED_RUN)]
    for sizes in [[size] * SHORT_GEM_RUNS[size] for size in SHORT_GEM_SIZES] + [mixed]:
        add_users([64] * case.rng.randint(10, 30))
        add_users(sizes)
        add_idle(case.rng.randint(40, 120))
    marked = [(idle_runs[0], [12]), (idle_runs[len(SHORT_GEM_SIZES) // 2], [36, 24, 2])]

    # Alternate runs of 64-byte frames and idle frames to the end
    used = sum(item.size() for item in gem)
    while room - used > 1000:
        run = min(case.rng.randint(20, 120), (room - used - 500) // 69)
        add_users([64] * run)
        idle = min(case.rng.randint(40, 300), (room - used - 500 - 69 * run) // 5)
        add_idle(idle)
        used += 69 * run + 5 * idle
    gem += downstream.fill_partition(room - used)

    # Correct one idle header and leave another uncorrectable
    # Both lie a third of the way into idle runs of 40 frames or more, so the
    # hunt after the bad one ends on an idle header before any user frame.
    start, frame = case.add_frame(allocations, gem=gem)
    for (first, count), error in marked:
        index = first + count // 3
        frame.gem[index] = dataclasses.replace(frame.gem[index], header_error=header_error(error))
    case.frames[-1] = (start, frame)
    case.rebuild_line()
    case.run()
    case.check_downstream()
    case.check_header_corrections()
    counts = {name: case.model.rx.count(name) for name in ("hec_fixed", "hec_bad", "gem_drop")}
    if counts != {"hec_fixed": 1, "hec_bad": 1, "gem_drop": 0}:
        raise ValueError(f"idle_gem: counters {counts}")
    check_short_ploamu(case)
    sizes = [len(gem.payload) for gem in frame.gem if gem.user is not None]
    print(f"case idle_gem: {len(sizes)} user frames, "
          + ", ".join(f"{sizes.count(size)} of {size} bytes" for size in SHORT_GEM_SIZES + (64,)), flush=True)
    return case


def check_short_ploamu(case):
    """Hold the short PLOAMu grants of idle_gem to the bytes they must carry."""
    model = case.model
    onu_id = case.settings.onu_id
    fields = [upstream.ploamu_field(onu_id, message) for message in SHORT_PLOAMU_MESSAGES]
    want = [fields[0][:8], b"", fields[2][:4], fields[3] + bytes(1),
            upstream.ploamu_field(onu_id, None)]
    got = [own.content.data for own in model.built[:4]] + [model.built[4].content.data[:13]]
    if got != want:
        raise ValueError("idle_gem: the short PLOAMu grants carry other bytes")

    # Check that only the short burst's Ind shows a message waiting
    inds = []
    for burst in model.bursts:
        head = burst.grants[0].settings.plou_bytes() - 3
        inds.append(scrambler.scramble(burst.data[head:])[2] >> 7)
    if inds != [1] + [0] * (len(inds) - 1):
        raise ValueError(f"idle_gem: PLOAMu waiting bits {inds} in Ind")
    lengths = [own.grant.sstop - own.grant.sstart + 1 for own in model.built[:4]]
    print(f"case idle_gem: short PLOAMu grants of {', '.join(map(str, lengths))} bytes carry "
          f"{', '.join(str(len(own.content.data)) for own in model.built[:4])} data bytes", flush=True)


def case_fec(num_tcont, tiny_frames=TINY_FRAMES, tiny_size=TINY_SIZE, idle_bytes=DROP_IDLE_BYTES,
             short_drops=SHORT_DROPS):
    short_note = ("a short one with a PLOAMu" if short_drops == 1
                  else f"{short_drops} short ones, the first with a PLOAMu")
    idle_note = f", an idle one of {idle_bytes} bytes" if idle_bytes else ""
    case = Case("fec", 505, 3, num_tcont, [
        "FEC set and clear in alternate grants, and grants dropped on arrival because their burst "
        f"would begin inside a burst: {short_note}{idle_note} and one sized for {tiny_frames} frames "
        f"of {tiny_size} bytes"])
    tconts = case.tcont_set(4, caps=[FEC_TRAFFIC_CAP] * 2 + [spec.DEFAULT_CAP_PAGES] + [tiny_frames + 8])
    case.configure(onu_id=0x12, up_en=True, tconts=tconts, ports={0x030})
    case.up_traffic(0, 0x210, 12000, 64, 1200)
    case.up_traffic(1, 0x211, 12000, 64, 1200)
    tiny = [case.up_frame(3, 0x213, tiny_size) for _ in range(tiny_frames)]
    tiny_bytes = (5 + tiny_size) * tiny_frames
    base = case.plou() + GUARD_BYTES

    # Lay the dropped grants inside the burst at 5500
    # The short grants come first, so that every dropped grant starts inside
    # that burst whatever the size of the others. The second short grant
    # continues the burst of the first, and the third starts a burst of its own.
    shorts = [(2, 8, {"ploam": True})] + [(2, 8, {})] * (short_drops - 1)
    dropped = [(5508, shorts[:2])] if shorts else []
    position = 5516 + 8 * len(shorts[:2])
    for grant in shorts[2:] + ([(2, idle_bytes, {})] if idle_bytes else []) + [(3, tiny_bytes, {})]:
        dropped.append((position, [grant]))
        position += grant[1] + 8

    # Keep the map within 2 x NUM_TCONT grants of ours
    # Each dropped grant beyond three takes the place of the first burst's last grant.
    first = [(0, 600, {"fec": True, "plsu": True}), (1, 700, {}), (0, 270, {"fec": True}),
             (1, 765, {"fec": True}), (0, 500, {})]
    excess = sum(len(plan) for _, plan in dropped) - 3
    if excess > 0:
        first = first[:len(first) - excess]
    bursts = [
        (0, first),
        (3000, [(1, 520, {}), (0, 1021, {"fec": True}), (2, 255, {"fec": True, "dbru": 2})]),
        (5500, [(0, 3000, {"fec": True, "ploam": True}), (1, 271, {"fec": True}),
                (2, 200, {"fec": True})]),
    ]
    bursts += dropped
    bursts.append((12500, [(1, 400, {"ploam": True}), (0, 380, {"fec": True})]))
    case.ploamu = [(0, bytes([0x0B]) + bytes(range(0x40, 0x4A))),
                   (0, bytes([0x0C]) + bytes(range(0x50, 0x5A)))]
    case.idle_frame()

    # Put the bursts and the dropped grants in one map
    # Every grant after the burst at 5500 but the last burst's would begin
    # before that burst ends, so each is dropped as it arrives. None of them
    # takes a frame or a PLOAMu message, so the small frames stay queued to
    # the end and the last burst sends the second message.
    allocations = []
    for offset, plan in bursts:
        allocations += grant_run(base + offset, plan)
    case.parked = {frame.index: None for frame in tiny}
    case.feed([0x030], 3000)
    case.add_frame(allocations, budget=3000)
    model = case.run()
    case.check_downstream()
    late = [own.grant.sstart - base for own in model.late]
    meant = [offset + sum(length for _, length, _ in plan[:number])
             for offset, plan in dropped for number in range(len(plan))]
    if late != meant or not all(own.refused for own in model.late):
        raise ValueError(f"fec: grants dropped at {late}, meant the {len(meant)} after the burst at 5500")

    # Queue the small frames by the end of the burst at 5500
    # us_payload would reach the grant sized for them only after that burst's
    # words and the short and idle grants ahead of it. Where the page pool
    # leaves too little time for that, they are queued by the start of the
    # last burst instead.
    crowded = [burst for burst in model.bursts if burst.grants[0].grant.sstart == base + 5500]
    parked = list(case.parked)
    case.parked = {index: crowded[0].end for index in parked}
    # Say which of the two the case uses, because model/sweep_fec.py counts
    # the points queued by the last burst apart from the others.
    try:
        case.send_windows()
        print("case fec: small frames queued by the end of the burst at 5500", flush=True)
    except ValueError:
        case.parked = {index: model.bursts[-1].time for index in parked}
        print("case fec: small frames queued by the last burst's start, "
              "too late for the grant sized for them", flush=True)
    return case


def outstanding_peak(model):
    """Most grants of ours held at once, each from its map entry until its last byte or its drop."""
    spans = []
    for own in model.own:
        if own.dropped:
            end = own.discard_time
        else:
            end = own.start + spec.BITS_PER_UP_BYTE * (own.grant.sstop - own.grant.sstart + 1)
        spans.append((own.grant.time, end))
    return max(sum(1 for arrival, end in spans if arrival <= time < end) for time, _ in spans)


def case_eqd(num_tcont):
    case = Case("eqd", 606, 7, num_tcont, [
        "Largest equalization delay with three full maps of grants outstanding, then 0 under traffic, "
        "so some bursts fall in the past"])
    tconts = case.tcont_set(num_tcont)
    case.configure(onu_id=0x0C, eqd=262143, up_en=True, tconts=tconts,
                   ports={0x031, 0x032, 0x033, 0x034})
    for tcont in range(num_tcont):
        case.up_traffic(tcont, 0x220 + tcont, 1200, 64, 400)
    case.idle_frame()

    # Interleave fragments downstream
    # Frame A parks in context 0 about 500 core cycles before the second age
    # step and resumes about 1,000 core cycles before the fourth, so its last
    # fragment spans that step. It waits under two steps, which no context
    # expiry can reach. B parks in context 1 while A waits, and C ends between
    # B's fragments. Bit 0 of every payload word of B and C is clear.
    first_a, *rest_a = split_user(case, 0x032, bytes(case.rng.getrandbits(8) for _ in range(3940)),
                                  [40, 3900])
    first_b, last_b = split_user(case, 0x033, even_words(case, 128), [64, 64])
    whole_c = split_user(case, 0x034, even_words(case, 64), [64])
    park_word = AGE_ORIGIN_WORD + 2 * AGE_STEP_WORDS - 650
    resume_word = AGE_ORIGIN_WORD + 4 * AGE_STEP_WORDS - 1300

    # The frame being edited starts at the case's current end
    def byte_at(word):
        return int(word * WORD_BITS - case.now()) // 8

    def park(frame):
        place_gem(frame, [(byte_at(park_word) - first_a.size(),
                           [first_a, first_b] + whole_c + [last_b])])

    def resume(frame):
        place_gem(frame, [(byte_at(resume_word), rest_a)])

    # Hold three full maps outstanding
    # A grant of map N is sent at most 2.97 frames after it, before map N + 3
    # arrives, so three maps are the most that can be outstanding. Each carries
    # 2 x NUM_TCONT grants, two for every T-CONT, which is the most that the
    # grant queue, us_grant's head register and us_burst's stages must hold.
    # One grant of T-CONT 0 leaves the first map's second burst for a burst
    # of its own ahead of the first, which is dropped.
    total = 3 * MAP_GRANTS_PER_TCONT * num_tcont
    length = min(100, 1600 // -(-total // 3))
    for number in range(3):
        count = total // 3 + (number < total % 3)
        plan = [(tcont, length, {}) for tcont in range(num_tcont)]
        extra = [(tcont, length, {}) for tcont in range(count - num_tcont)]
        allocations = grant_run(16800, plan) + grant_run(16800 + length * num_tcont + 200, extra[number == 0:])
        case.feed([0x031], 2000)
        if number == 0:
            allocations = grant_run(EQD_DROP_SSTART, extra[:1]) + allocations
            drop_far_burst(case, EQD_DROP_SSTART, 16800)
        case.add_frame(allocations, budget=2000, edit=park if number == 1 else None)

    # Write EQD 0 while the three maps are outstanding
    start = case.now()
    case.timed_writes.append(((start - downstream.FRAME_BITS) // WORD_BITS + 4000, 0x000C, 0))
    case.configure(time=start - 64, eqd=0)

    # Queue two bursts behind the old grants, where they are dropped, then one that is sent
    # The two bursts would begin before the last grant of the old maps ends,
    # so they are dropped as they arrive and write no staging words.
    case.feed([0x031], 2000)
    case.add_frame(grant_run(1000, [(0, 300, {}), (1, 300, {})])
                   + grant_run(3000, [(0, 200, {}), (2, 200, {})]), budget=2000, edit=resume)
    case.feed([0x031], 2000)
    case.add_frame(grant_run(13200, [(3, 250, {}), (4, 250, {})]), budget=2000)
    case.run()
    case.check_downstream()
    model = case.model
    far = [own for own in model.own if own.grant.frame_start == case.far_frame]
    dropped = [own for own in far if own.dropped]
    if dropped != far[:1] or model.skipped:
        raise ValueError(f"eqd: grants {[own.seq for own in dropped]} of the first map not sent, "
                         f"meant its first burst alone")
    late = [own for own in model.late if own not in far]
    if sum(1 for own in late if own.first) != 2 or len(late) != 4:
        raise ValueError(f"eqd: {len(late)} grants dropped after the EQD write, meant two bursts of two")
    peak = outstanding_peak(model)
    if peak != total:
        raise ValueError(f"eqd: at most {peak} grants outstanding, meant {total}")
    wait = gem_word(case, rest_a[0]) - gem_word(case, first_a, end=True)
    if not AGE_STEP_WORDS < wait < 2 * AGE_STEP_WORDS - 300:
        raise ValueError(f"eqd: frame A waits {wait} rx words in its context")
    print(f"case eqd: frame A waits {wait} rx words, {wait * schedule.CORE_PER_RX_WORD:.0f} core cycles",
          flush=True)
    print(f"case eqd: {peak} grants outstanding at once", flush=True)
    return case


def drop_far_burst(case, first, second):
    """Clear UP_EN for the next map's burst at SStart first, and set it again before the one at second.

    The model takes a CTRL write as landing up to SETTLE_BITS late, so the
    second burst must follow the write that sets UP_EN by at least that much.
    """
    start = case.now()
    plou = case.plou()

    def begin(sstart):
        return start + spec.RESPONSE_TIME + 2 * case.settings.eqd + spec.BITS_PER_UP_BYTE * (sstart - plou)

    if begin(second) - begin(first) < EQD_UP_EN_BITS + onu.SETTLE_BITS:
        raise ValueError(f"eqd: the first map's bursts lie {begin(second) - begin(first)} bit times apart")
    for offset, value in ((-EQD_UP_EN_LOW_BITS, 0), (EQD_UP_EN_BITS, 1)):
        word = (begin(first) + offset) // WORD_BITS
        case.timed_writes.append((word, 0x0004, value))
        case.configure(time=WORD_BITS * word, up_en=bool(value))
    case.far_frame = start


def case_frames1522(num_tcont):
    case = Case("frames1522", 707, 11, num_tcont, [
        "Frames of 1,518 bytes on every T-CONT, then of 2,045 to 2,047 bytes, the longest that e_up takes, "
        "on T-CONTs 0 to 2 and of 1,522 bytes on the others, under the default cap of 24 pages"])
    tconts = case.tcont_set(num_tcont)
    case.configure(onu_id=0x5A, up_en=True, tconts=tconts, ports={0x040})
    # Send the three longest e_up packets, whose word count needs a twelfth
    # bit, in place of the frames of 1,522 bytes of T-CONTs 0 to 2, so that
    # the page pool still holds every frame that a map counts in Ind
    order = []
    for size in (1518, 1522):
        for tcont in range(num_tcont):
            length = LONGEST_FRAMES[tcont] if size == 1522 and tcont < len(LONGEST_FRAMES) else size
            order.append(case.up_frame(tcont, 0x300 + tcont, length))
    first = case.plou() + GUARD_BYTES
    room = 19440 - GUARD_BYTES - first
    maps = [[]]
    for frame in order:
        if sum(length for _, length, _ in maps[-1]) + len(frame.payload) + 5 > room:
            maps.append([])
        maps[-1].append((frame.tcont, len(frame.payload) + 5, {}))
    case.idle_frame()
    for plan in maps:
        case.feed([0x040], 2000)
        case.add_frame(grant_run(first, plan), budget=2000)
    case.run()
    case.check_downstream()
    if any(len(own.content.pieces) != 1 or own.content.pieces[0].count != len(
            own.content.pieces[0].frame.payload) for own in case.model.built):
        raise ValueError("frames1522: a grant does not carry exactly one whole frame")
    return case


def case_fragment(num_tcont):
    case = Case("fragment", 808, 13, num_tcont, [
        "Frames fragmented across grants, bursts and upstream frames, "
        "and one-grant bursts of one T-CONT close behind each other"])
    tconts = case.tcont_set(4 + len(STALE_RUNS))
    case.configure(onu_id=0x66, up_en=True, tconts=tconts, ports={0x050})
    for tcont in range(3):
        case.up_traffic(tcont, 0x230 + tcont, 6000, 700, 2000)
    case.ploamu = [(0, message) for message in CLOSE_PLOAMU_MESSAGES]
    case.idle_frame()
    busy = None
    starts = []
    gem_pairs = [CLOSE_GEM_PAIRS[:CLOSE_GEM_SPLIT], CLOSE_GEM_PAIRS[CLOSE_GEM_SPLIT:]]
    for number in range(3):
        allocations = []
        if number < 2:
            allocations += grant_run(100, [(0, 300 + 50 * number, {}), (1, 517, {})])
            allocations += grant_run(1500, [(2, 401, {}), (0, 350, {})])
            allocations += grant_run(3000 + 100 * number, [(1, 450, {"fec": number == 1})])
            allocations += grant_run(4500, [(2, 257, {}), (0, 12, {}), (1, 13, {})])
        edit = None
        if number == 0:
            chain, places = close_chain(case)
            allocations += chain
            busy = split_user(case, 0x050, bytes(case.rng.getrandbits(8) for _ in range(CLOSE_GEM_BYTES)),
                              [CLOSE_GEM_BYTES])[0]

            def edit(frame):
                place_gem(frame, [(places[1], [busy])])
        else:
            allocations += close_pairs(case, gem_pairs[number - 1], CLOSE_GEM_SSTART[number - 1], (0, 0))
        allocations += close_pairs(case, CLOSE_PLOAMU_PAIRS[number:number + 1], CLOSE_PLOAMU_SSTART, (0, 1),
                                   {"ploam": True})
        case.feed([0x050], 3000)
        start, _ = case.add_frame(allocations, budget=3000, alen=number + 1 if number < 2 else 0, edit=edit)
        starts.append(start)
    stale_runs(case)
    case.run()
    case.check_downstream()
    check_close_chain(case)
    check_close_ploamu(case, starts)
    check_close_gem(case, starts[1:])
    check_stale_runs(case)
    return case


def stale_runs(case):
    """A frame whose map holds the stale runs, with a GEM frame across the last of them."""
    start = case.now()
    plou = case.plou()
    allocations = []
    sstart = STALE_SSTART
    case.stale_writes = []
    for tcont, count in STALE_RUNS:
        allocations += grant_run(sstart, [(tcont, STALE_GRANT_BYTES, {})])
        follow = sstart + STALE_LEAD + plou
        for _ in range(count):
            allocations += grant_run(follow, [(tcont, STALE_GRANT_BYTES, {})])
            follow += STALE_GRANT_BYTES + plou

        # Clear UP_EN well ahead of the dropped grant and set it again right behind its start
        begin = start + spec.RESPONSE_TIME + 2 * case.settings.eqd + spec.BITS_PER_UP_BYTE * (sstart - plou)
        for offset, value in ((-STALE_LOW_BITS, 0), (STALE_UP_EN_BITS, 1)):
            word = (begin + offset - STALE_WRITE_BITS) // WORD_BITS
            case.timed_writes.append((word, 0x0004, value))
            case.stale_writes.append(word)
            time = WORD_BITS * word + STALE_WRITE_BITS
            case.configure(time=time, up_en=bool(value))
            if value:
                case.exact_changes += (time,)
        place = (spec.RESPONSE_TIME + spec.BITS_PER_UP_BYTE * (sstart - plou)) // 8
        sstart += STALE_GAP

    # Start the GEM frame ahead of the last run's dropped grant
    busy = split_user(case, 0x050, bytes(case.rng.getrandbits(8) for _ in range(CLOSE_GEM_BYTES)),
                      [CLOSE_GEM_BYTES])[0]
    case.stale_busy = busy

    def edit(frame):
        place_gem(frame, [(place - STALE_GEM_LEAD_BYTES, [busy])])

    case.feed([0x050], 3000)
    case.add_frame(allocations, budget=3000, edit=edit)


def check_stale_runs(case):
    """Hold each stale run to a drop and its skips, clear of e_up traffic and of the GEM frame."""
    model = case.model
    tconts = {tcont for tcont, _ in STALE_RUNS}
    grants = [own for own in model.own if own.tcont in tconts]
    heads = [own for own in grants if own in model.late]
    skipped = [own for own in grants if own in model.skipped]
    if len(heads) != len(STALE_RUNS) or len(skipped) != sum(count for _, count in STALE_RUNS):
        raise ValueError(f"{case.name}: stale runs drop {[own.seq for own in heads]} "
                         f"and skip {[own.seq for own in skipped]}")

    # Keep the CTRL writes off e_up packets, behind which they would land late
    last_send = max(window.deadline for window in case.send_windows())
    if min(case.stale_writes) <= last_send:
        raise ValueError(f"{case.name}: a CTRL write at rx word {min(case.stale_writes)} meets e_up "
                         f"packets sent up to rx word {last_send}")

    # Cover the last run's drop and skips with the GEM frame, and only those
    first, last = gem_word(case, case.stale_busy), gem_word(case, case.stale_busy, end=True)
    count = STALE_RUNS[-1][1]
    times = sorted(own.begin() // WORD_BITS for own in heads + skipped)
    covered = [first + 100 <= word <= last - 100 for word in times]
    if covered != [False] * (len(times) - count - 1) + [True] * (count + 1):
        raise ValueError(f"{case.name}: the GEM frame at rx words {first} to {last} covers {covered}")
    print(f"case {case.name}: stale runs of {', '.join(str(count) for _, count in STALE_RUNS)} skips, "
          f"the last under a GEM frame at rx words {first} to {last}", flush=True)


def close_pairs(case, pairs, sstart, tconts, options=None, gap=CLOSE_PAIR_GAP):
    """Pairs of one-grant bursts, the second's first preamble byte a lead after the first's SStart."""
    allocations = []
    for length, lead, follow in pairs:
        if lead < length:
            raise ValueError(f"{case.name}: a lead of {lead} bytes overlaps a grant of {length}")
        second = sstart + lead + case.plou()
        allocations += [Allocation(0x100 + tconts[0], sstart, sstart + length - 1, **(options or {})),
                        Allocation(0x100 + tconts[1], second, second + follow - 1, **(options or {}))]
        sstart += gap
    return allocations


def pair_grants(case, frame_start, pairs, sstart):
    """The grants of the pairs that close_pairs laid from sstart in a frame's map."""
    found = {own.grant.sstart: own for own in case.model.own if own.grant.frame_start == frame_start}
    out = []
    for length, lead, _ in pairs:
        out += [found[sstart], found[sstart + lead + case.plou()]]
        sstart += CLOSE_PAIR_GAP
    return out


def check_close_ploamu(case, frame_starts):
    """Hold each close PLOAMu pair to a message in its first grant and none in its second."""
    onu_id = case.settings.onu_id
    grants = []
    for start, pair in zip(frame_starts, CLOSE_PLOAMU_PAIRS):
        grants += pair_grants(case, start, [pair], CLOSE_PLOAMU_SSTART)
    want = []
    for message in CLOSE_PLOAMU_MESSAGES[:len(CLOSE_PLOAMU_PAIRS)]:
        want += [upstream.ploamu_field(onu_id, message), upstream.ploamu_field(onu_id, None)]
    got = [own.content.data[:13] for own in grants]
    lost = [own.seq for own in grants if own.dropped]
    if got != want or lost:
        raise ValueError(f"{case.name}: the close PLOAMu pairs carry other messages, or grants {lost} are not sent")
    leads = [lead for _, lead, _ in CLOSE_PLOAMU_PAIRS]
    print(f"case {case.name}: close PLOAMu pairs at leads of {', '.join(map(str, leads))} bytes, "
          f"each second grant without a message", flush=True)


def check_close_gem(case, frame_starts):
    """Hold each close GEM pair to being sent, each grant with frames of T-CONT 0."""
    grants = []
    split = [CLOSE_GEM_PAIRS[:CLOSE_GEM_SPLIT], CLOSE_GEM_PAIRS[CLOSE_GEM_SPLIT:]]
    for start, pairs, sstart in zip(frame_starts, split, CLOSE_GEM_SSTART):
        grants += pair_grants(case, start, pairs, sstart)
    lost = [own.seq for own in grants if own.dropped or own in case.model.skipped]
    empty = [own.seq for own in grants if not own.content.pieces]
    if lost or empty:
        raise ValueError(f"{case.name}: close GEM pairs not sent {lost}, without frames {empty}")
    print(f"case {case.name}: close GEM pairs of "
          f"{', '.join(f'{length}/{lead}/{follow}' for length, lead, follow in CLOSE_GEM_PAIRS)} "
          f"bytes (first, lead, second) sent", flush=True)


def close_chain(case):
    """One-grant bursts of CLOSE_TCONT, each due right behind the one before it.

    Returns the allocations and the frame bytes at which the second burst and
    the middle of the run of four begin.
    """
    step = CLOSE_GRANT_BYTES + case.plou()
    starts = [CLOSE_FIRST_SSTART, CLOSE_FIRST_SSTART + step]
    second = CLOSE_FIRST_SSTART + CLOSE_SECOND_BYTES
    starts += [second + step * number for number in range(CLOSE_COUNT - 2)]
    allocations = [Allocation(0x100 + CLOSE_TCONT, start, start + CLOSE_GRANT_BYTES - 1) for start in starts]
    places = [(spec.RESPONSE_TIME + spec.BITS_PER_UP_BYTE * (start - case.plou())) // 8 for start in starts]
    middle = (places[1] + places[3]) // 2
    return allocations, (places[1], middle)


def check_close_chain(case):
    """Hold every close burst to being sent whole."""
    model = case.model
    chain = [own for own in model.own if own.tcont == CLOSE_TCONT]
    lost = [own.seq for own in chain if own.dropped or own in model.skipped]
    if len(chain) != CLOSE_COUNT or lost:
        raise ValueError(f"{case.name}: close bursts {[own.seq for own in chain]}, not sent {lost}")
    print(f"case {case.name}: {CLOSE_COUNT} close bursts of T-CONT {CLOSE_TCONT} sent", flush=True)


def case_hurry(num_tcont):
    case = Case("hurry", 1414, 9, num_tcont, [
        "PLOAMu pairs 4,400 bytes apart in one map and a PLOAMu burst 400 bytes behind one of them, "
        "and bursts of a T-CONT 1,500 and 4,400 bytes behind a dropped grant of that T-CONT"])
    tconts = case.tcont_set(3)
    case.configure(onu_id=0x6B, up_en=True, tconts=tconts, ports={0x050})
    case.up_traffic(1, 0x231, 3000, 700, 2000)
    case.ploamu = [(0, message) for message in CLOSE_PLOAMU_MESSAGES]
    case.idle_frame()
    start = case.now()
    allocations = close_pairs(case, CLOSE_PLOAMU_PAIRS, HURRY_PAIRS_SSTART, (0, 1), {"ploam": True},
                              HURRY_PAIR_GAP)

    # Add the PLOAMu burst close behind the last pair
    near = HURRY_PAIRS_SSTART + HURRY_PAIR_GAP * (len(CLOSE_PLOAMU_PAIRS) - 1) + HURRY_NEAR_BYTES
    allocations += grant_run(near, [(0, HURRY_NEAR_GRANT_BYTES, {"ploam": True})])

    # Add the dropped grant, the skipped burst and the far bursts
    allocations += grant_run(HURRY_DROP_SSTART, [(2, STALE_GRANT_BYTES, {})])
    allocations += grant_run(HURRY_DROP_SSTART + HURRY_STALE_BYTES, [(2, STALE_GRANT_BYTES, {})])
    follow = HURRY_DROP_SSTART + HURRY_FAR_BYTES
    for _ in range(HURRY_FAR_COUNT):
        allocations += grant_run(follow, [(2, STALE_GRANT_BYTES, {})])
        follow += STALE_GRANT_BYTES + case.plou()

    # Clear UP_EN for the dropped grant alone
    begin = start + spec.RESPONSE_TIME + spec.BITS_PER_UP_BYTE * (HURRY_DROP_SSTART - case.plou())
    for offset, value in ((-STALE_LOW_BITS, 0), (HURRY_UP_EN_BITS, 1)):
        word = (begin + offset - STALE_WRITE_BITS) // WORD_BITS
        case.timed_writes.append((word, 0x0004, value))
        case.configure(time=WORD_BITS * word + STALE_WRITE_BITS, up_en=bool(value))
    case.feed([0x050], 3000)
    case.add_frame(allocations, budget=3000)
    case.idle_frame()
    case.run()
    case.check_downstream()

    # Check the messages, the skip and the far bursts
    model = case.model
    got = [own.content.data[1] for own in model.built if own.grant.ploam]
    want = [0x09, spec.PLOAMU_NONE] * len(CLOSE_PLOAMU_PAIRS) + [spec.PLOAMU_NONE]
    later = [own for own in model.own if own.tcont == 2][1:]
    stale, far = later[:1], later[1:]
    if got != want or model.skipped != stale or any(own.dropped for own in far):
        raise ValueError(f"hurry: messages {got}, skipped {[own.seq for own in model.skipped]}, "
                         f"far bursts not sent {[own.seq for own in far if own.dropped]}")
    print(f"case hurry: {len(CLOSE_PLOAMU_PAIRS)} PLOAMu pairs {HURRY_PAIR_GAP} bytes apart, a PLOAMu burst "
          f"{HURRY_NEAR_BYTES} bytes behind one without a message, a burst {HURRY_STALE_BYTES} bytes behind "
          f"a dropped grant skipped and {HURRY_FAR_COUNT} bursts {HURRY_FAR_BYTES} bytes behind it sent", flush=True)
    return case


def held_map(case, run_sizes, rng):
    """Burst X, then burst Y with a grant of T-CONT 0 and a run of grants of T-CONTs 1 to 3."""
    plou = case.plou()
    mode = {"dbru": 1}
    first = grant_run(HELD_FIRST_SSTART, [(0, HELD_FIRST_BYTES, mode)])
    second = HELD_FIRST_SSTART + HELD_FIRST_BYTES + HELD_LEAD_BYTES + plou
    plan = [(0, HELD_SECOND_BYTES, mode)]
    for number in range(HELD_RUN):
        plan.append((1 + number % (HELD_TCONTS - 1), rng.randint(*run_sizes), dict(mode)))
    return first + grant_run(second, plan)


def packed_map(case, rng):
    """HELD_PACK_GRANTS grants on T-CONTs 0 to 3 in bursts of one to three, a few bytes apart."""
    plou = case.plou()
    allocations = []
    sstart = HELD_FIRST_SSTART
    left = HELD_PACK_GRANTS
    while left:
        count = min(left, rng.randint(1, 3))
        plan = [(rng.randrange(HELD_TCONTS), rng.randint(*HELD_PACK_SIZES), {"dbru": 1}) for _ in range(count)]
        allocations += grant_run(sstart, plan)
        sstart += sum(length for _, length, _ in plan) + rng.randint(*HELD_PACK_GAP) + plou
        left -= count
    return allocations


def case_held_runs(num_tcont, name="held_runs"):
    case = Case(name, 1717, 12, num_tcont, [
        "Runs of short grants behind a grant held for the outcome of an earlier burst of its T-CONT, "
        "and short grants of four T-CONTs in bursts a few bytes apart"])
    rng = random.Random(HELD_FIRST_SSTART)
    tconts = case.tcont_set(HELD_TCONTS, caps=[HELD_CAP] * HELD_TCONTS)
    case.configure(onu_id=0x3A, up_en=True, tconts=tconts, ports={0x060})
    for tcont in range(HELD_TCONTS):
        for _ in range(HELD_FRAMES):
            case.up_frame(tcont, 0x260 + tcont, rng.randint(60, 119), rng=rng)
    case.idle_frame()

    # Lay the three maps in frames of their own
    maps = [held_map(case, sizes, rng) for sizes in HELD_RUN_SIZES] + [packed_map(case, rng)]
    starts = []
    for allocations in maps:
        case.feed([0x060], 1500)
        starts.append(case.add_frame(allocations, budget=1500)[0])
    case.idle_frame()
    case.run()
    case.check_downstream()

    # Check that every grant is sent and that each Y first grant waits for X
    model = case.model
    lost = [own.seq for own in model.own if own.dropped or own in model.skipped]
    if lost or len(model.own) != sum(len(allocations) for allocations in maps):
        raise ValueError(f"{name}: grants {lost} are not sent")
    for start in starts[:len(HELD_RUN_SIZES)]:
        bursts = [burst for burst in model.bursts if burst.grants[0].grant.frame_start == start]
        if len(bursts) != 2 or bursts[1].time - bursts[0].time >= onu.SKIP_BITS:
            raise ValueError(f"{name}: burst Y is not due within the wait of burst X")
    print(f"case {name}: runs of {HELD_RUN} grants of {HELD_RUN_SIZES[0]} and {HELD_RUN_SIZES[1]} bytes "
          f"behind a held grant, {HELD_PACK_GRANTS} grants in bursts a few bytes apart, all sent", flush=True)
    return case


def outcome_run(case, sstart, lead, first, steps, runs):
    """An anchor burst at sstart and a run of one-grant bursts behind it.

    runs collects the anchor's SStart and the frame sizes of every burst of
    the case's runs.
    """
    plou = case.plou()
    rng = case.outcome_rng
    tcont = OUTCOME_TCONT
    allocations = [Allocation(0x100 + tcont, sstart, sstart + 4 + OUTCOME_ANCHOR_FRAME)]
    case.up_frame(tcont, 0x2A0 + tcont, OUTCOME_ANCHOR_FRAME, rng=rng)

    # Add the first burst, then one burst for each step
    place = sstart + lead + plou
    plan = [(first, 0)] + [((size, size), distance) for size, distance in steps]
    lengths = []
    for sizes, distance in plan:
        place += distance
        if lengths and distance < plou + lengths[-1]:
            raise ValueError(f"{case.name}: an outcome burst at {place} overlaps the one before it")
        length = sum(5 + size for size in sizes)
        allocations.append(Allocation(0x100 + tcont, place, place + length - 1))
        for size in sizes:
            case.up_frame(tcont, 0x2A0 + tcont, size, rng=rng)
        lengths.append(length)
        runs.append((sstart, sizes))
    return allocations


def check_outcome_runs(case, runs):
    """Hold every burst of the runs to exactly its own whole frames.

    The first burst of a run must also be due far enough behind its anchor
    burst that its header waits for the anchor's outcome.
    """
    bursts = [burst for burst in case.model.bursts if burst.grants[0].tcont == OUTCOME_TCONT]
    carried = [[piece.count for own in burst.grants for piece in own.content.pieces] for burst in bursts]
    whole = all(piece.count == len(piece.frame.payload)
                for burst in bursts for own in burst.grants for piece in own.content.pieces)
    anchors = list(dict.fromkeys(anchor for anchor, _ in runs))
    wanted = []
    for anchor in anchors:
        wanted.append([OUTCOME_ANCHOR_FRAME])
        wanted += [list(sizes) for start, sizes in runs if start == anchor]
    if carried != wanted or not whole:
        raise ValueError(f"{case.name}: the outcome runs are not sent whole, each burst with its own frames")

    # Check the lead of each run's first burst
    index = 0
    lengths = []
    for anchor in anchors:
        length = sum(1 for start, _ in runs if start == anchor)
        lead = bursts[index + 1].time - bursts[index].time
        if lead < onu.SENT_BITS:
            raise ValueError(f"{case.name}: the first burst of an outcome run is due {lead} bit times "
                             f"after its anchor burst")
        index += 1 + length
        lengths.append(str(length))
    print(f"case {case.name}: outcome runs of {' and '.join(lengths)} bursts", flush=True)


def rate_bursts(case, points):
    """One burst for each (bytes, count) point: large frames, count small frames, one short frame."""
    allocations = []
    sstart = RATE_FIRST_SSTART
    rng = random.Random(RATE_FIRST_SSTART)
    for (size, count), (large, small) in zip(points, RATE_TCONTS):
        for _ in range(2):
            case.up_frame(large, 0x2A0 + large, RATE_LARGE_BYTES, rng=rng)
        for _ in range(count):
            case.up_frame(small, 0x2A0 + small, size, rng=rng)
        case.up_frame(large, 0x2A0 + large, RATE_AFTER_BYTES, rng=rng)
        plan = [(large, 2 * (5 + RATE_LARGE_BYTES), {}), (small, count * (5 + size), {}),
                (large, 5 + RATE_AFTER_BYTES, {})]
        allocations += grant_run(sstart, plan)
        sstart += sum(length for _, length, _ in plan) + RATE_GAP_BYTES
    return allocations


def check_rate_bursts(case, points):
    """Hold every grant of the rate bursts to exactly its own whole frames."""
    wanted = []
    for size, count in points:
        wanted += [[RATE_LARGE_BYTES] * 2, [size] * count, [RATE_AFTER_BYTES]]
    tconts = {tcont for pair in RATE_TCONTS for tcont in pair}
    built = [own for own in case.model.built if own.tcont in tconts]
    carried = [[piece.count for piece in own.content.pieces] for own in built]
    whole = all(piece.count == len(piece.frame.payload) for own in built for piece in own.content.pieces)
    if carried != wanted or not whole or any(own.dropped for own in built):
        raise ValueError(f"{case.name}: the rate bursts do not carry their own whole frames")

    # Hold the pages of each burst's frames until the burst has ended
    # us_payload frees the pages of the small frames only in cycles that the
    # writer leaves free, which can be after the line has sent them.
    for burst in case.model.bursts:
        for own in burst.grants:
            if own.tcont in tconts:
                for piece in own.content.pieces:
                    case.freed[piece.frame.index] = burst.end + RATE_FREE_BITS
    print(f"case {case.name}: rate bursts of {', '.join(f'{count} frames of {size} bytes' for size, count in points)}",
          flush=True)


def case_pidmap(num_tcont, rate_points=RATE_POINTS):
    case = Case("pidmap", 909, 2, num_tcont, [
        "Port-ID map update under traffic: 0x031 is turned off and 0x032 on at a stated frame, "
        "grants of small frames behind grants that have used the staging lead, "
        "and runs of one-grant bursts, each written as the one before it starts"])
    case.outcome_rng = random.Random(OUTCOME_TCONT)
    runs = []
    caps = [spec.DEFAULT_CAP_PAGES] * 2
    caps[OUTCOME_TCONT] = OUTCOME_CAP
    for _ in RATE_TCONTS:
        caps += [RATE_LARGE_CAP, RATE_SMALL_CAP]
    tconts = case.tcont_set(len(caps), caps)
    for index in [OUTCOME_TCONT] + [tcont for pair in RATE_TCONTS for tcont in pair]:
        tconts[index] = dataclasses.replace(tconts[index], kind=RATE_KIND)
    before = {0x031, 0x040}
    after = {0x032, 0x040}
    case.configure(onu_id=0x07, up_en=True, tconts=tconts, ports=before)
    base = case.plou() + GUARD_BYTES
    allocations = [Allocation(0x100, base, base + 199)]
    case.idle_frame()

    # Send mixed Port-IDs first, then only 0x040 while the write is made
    case.feed([0x031, 0x032, 0x040], 3000)
    case.feed([0x040], 8000)
    late = outcome_run(case, *OUTCOME_RUNS[0], runs)
    start, frame = case.add_frame(allocations + rate_bursts(case, rate_points) + late, budget=11000)
    write = start // WORD_BITS + 3000
    case.timed_writes.append((write, 0x001C, 3 << 16 | 1 << 2))

    # Keep the Port-IDs that change clear of the write, which may act at any time after it
    position = start + 8 * frame.gem_start()
    for gem in frame.gem:
        position += 8 * gem.size()
        if gem.port_id in before ^ after and position // WORD_BITS > write - 500:
            raise ValueError("pidmap: Port-ID 0x%03x ends too near the map write" % gem.port_id)
    case.meta.append(("PIDMAP_DONE_BY", start // WORD_BITS + FRAME_WORDS - 500))
    case.meta.append(("PIDMAP_FRAME", len(case.frames)))
    case.configure(time=case.now() - 64, ports=after)
    case.feed([0x031, 0x032, 0x040], 12000)
    case.add_frame(allocations + outcome_run(case, *OUTCOME_RUNS[1], runs), budget=12000)
    case.run()
    case.check_downstream()
    check_rate_bursts(case, rate_points)
    check_outcome_runs(case, runs)
    return case


def case_resets_rx(num_tcont):
    case = Case("resets_rx", 1010, 4, num_tcont, [
        "rx_rst_n pulsed in mid-traffic with a grant in flight, and a Port-ID map write during it"])
    tconts = case.tcont_set(6, caps=[40, 40, 8, 8, 8, 8])
    ports = {0x010, 0x011}
    case.configure(onu_id=0x18, up_en=True, tconts=tconts, ports=ports)
    case.up_traffic(0, 0x240, 12000, 64, 1518)
    case.up_traffic(1, 0x241, 12000, 64, 1518)
    base = case.plou() + GUARD_BYTES

    def allocations(late=False):
        out = grant_run(base, [(0, 2500, {}), (1, 2500, {})])
        if late:
            out += grant_run(16000, [(5, 300, {"dbru": 1})])
        return out

    # Reset once the frame's burst has gone, with the late grant still queued
    case.idle_frame()
    case.feed([0x010, 0x011, 0x050], 12000, 64, 1518)
    start = case.now()
    reset = start + 180000
    case.add_frame(allocations(late=True), budget=12000, keep_bits=reset - start + 4000)
    case.rx_reset(reset)
    case.timed_writes.append((reset // WORD_BITS + 5, 0x001C, 5 << 16 | 1))
    case.configure(time=reset + 100, ports=ports | {0x050})

    # Re-lock at offset 8, which no other case uses
    case.align(8)
    case.idle_frame()
    case.feed([0x010, 0x011, 0x050], 20000, 64, 1518)
    case.add_frame(allocations(), budget=20000)
    case.unchecked = (0x0060,)
    case.run()
    case.check_downstream()
    if not any(own.flushed for own in case.model.own):
        raise ValueError("resets_rx: no grant in flight at the reset")
    if len(case.model.bursts) != 2:
        raise ValueError("resets_rx: no burst on each side of the reset")
    return case


def case_resets_core(num_tcont):
    case = Case("resets_core", 1111, 6, num_tcont, [
        "core_rst_n pulsed in mid-traffic with a grant in flight, and cfg.txt written again after it"])
    tconts = case.tcont_set(6, caps=[40, 40, 8, 8, 8, 8])
    ports = {0x010, 0x011}
    case.configure(onu_id=0x19, up_en=True, tconts=tconts, ports=ports)
    for epoch in (0, 1):
        case.up_traffic(0, 0x250, 8000, 64, 1518, epoch)
        case.up_traffic(1, 0x251, 8000, 64, 1518, epoch)
    case.ploamu = [(0, bytes([0x0D]) + bytes(10)), (1, bytes([0x0F]) + bytes(range(10)))]
    base = case.plou() + GUARD_BYTES

    def allocations(length, late=False):
        out = grant_run(base, [(0, length, {}), (1, length, {"ploam": True})])
        if late:
            out += grant_run(16000, [(5, 300, {"dbru": 1})])
        return out

    # Reset once the frame's burst has gone, with the late grant still queued
    case.idle_frame()
    case.feed([0x010, 0x011], 8000, 64, 1518)
    start, _ = case.add_frame(allocations(1500, late=True), budget=8000)
    reset = start + 150000
    word = reset // WORD_BITS
    recovered = reset + 4000 * WORD_BITS
    case.core_resets.append((WORD_BITS * word, recovered))
    case.epoch_starts.append(recovered)
    case.meta.append(("CORE_RESET", word, 20))
    case.meta.append(("RECONFIG_BY", recovered // WORD_BITS))

    # Send the next map once the settings are back
    case.feed([0x010, 0x011], 16000, 64, 1518)
    case.add_frame(allocations(2500), budget=16000)
    case.run()
    case.check_downstream()
    if not any(own.flushed for own in case.model.own):
        raise ValueError("resets_core: no grant in flight at the reset")
    if len(case.model.bursts) != 2:
        raise ValueError("resets_core: no burst on each side of the reset")
    return case


def case_backpressure(num_tcont, gem_lead=DROP_GEM_LEAD_WORDS, slow_frames=SLOW_FRAMES):
    case = Case("backpressure", 1212, 10, num_tcont, [
        "Light traffic both ways, so that e_dn_ready can be held low and e_up stalled, "
        "grants dropped with UP_EN low while e_dn_ready is held low, the last run merged into one event entry "
        "of five grants that east_tx drops, a short grant dropped before its header is read, "
        "then a frame dropped at the tail of every T-CONT"])
    case.send_factor = 3.0
    caps = [spec.DEFAULT_CAP_PAGES] * num_tcont
    caps[SLOW_TCONT] = slow_frames + 8
    tconts = case.tcont_set(num_tcont, caps)
    case.configure(onu_id=0x2B, up_en=False, tconts=tconts, ports={0x060, 0x061})
    case.up_traffic(0, 0x260, 4000, 64, 1518)
    case.up_traffic(1, 0x261, 4000, 64, 1518)
    small = [case.up_frame(SLOW_TCONT, 0x263, 1) for _ in range(slow_frames - 1)]
    small.append(case.up_frame(SLOW_TCONT, 0x263, CUT_FRAME_BYTES))
    base = case.plou() + GUARD_BYTES
    case.idle_frame()

    # Drop a full map of one-grant bursts behind the frame's user frames
    # The user frames end before the first drop, so e_dn delivers them before
    # it is held.
    fill = [base + FILL_FIRST_BYTES + FILL_SPACING_BYTES * index
            for index in range(MAP_GRANTS_PER_TCONT * num_tcont)]
    case.feed([0x060, 0x061], 10000, 64, 1518)
    case.add_frame([Allocation(0x100 + FILL_TCONTS[index % len(FILL_TCONTS)], sstart, sstart + 7)
                    for index, sstart in enumerate(fill)], budget=10000)

    # Drop the runs and the slow grants with UP_EN low
    # The idle grant, the grant of small frames and the short grant lie
    # between the runs, each a burst of its own.
    slow = [(2, SLOW_IDLE_BYTES, {}), (SLOW_TCONT, 6 * slow_frames, {}), (2, 8, {})]
    first_run = base + DROP_FIRST_BYTES
    allocations = grant_run(first_run, [(4, 8, {})] * DROP_RUNS[0])
    position = first_run + 100
    slow_starts = []
    for grant in slow:
        allocations += grant_run(position, [grant])
        slow_starts.append(position)
        position += grant[1] + GUARD_BYTES
    last_run = first_run + DROP_RUN_GAP_BYTES
    allocations += grant_run(last_run, [(5, 8, {})] * DROP_RUNS[1])
    run_starts = [first_run, last_run]
    drop_bytes = [(spec.RESPONSE_TIME + spec.BITS_PER_UP_BYTE * (sstart - case.plou())) // 8
                  for sstart in run_starts]

    # Send the bursts once UP_EN is back
    # The small frames stay queued after their grant is dropped and hold most
    # of the page pool, so T-CONT 3 is sent first to make room for the frames
    # of T-CONTs 0 and 1.
    sent = last_run + 8 * DROP_RUNS[1] + SENT_AFTER_BYTES
    allocations += grant_run(sent, [(SLOW_TCONT, 1400, {})])
    allocations += grant_run(sent + 1400 + case.plou() + 64, [(0, 1500, {}), (1, 1500, {}), (2, 64, {})])

    # Send a long GEM frame across the last run's drops
    # The crossing sends an event only in a cycle without a GEM word, so the
    # drops behind the first one merge into one entry.
    busy = split_user(case, 0x061, bytes(case.rng.getrandbits(8) for _ in range(DROP_GEM_SIZE)),
                      [DROP_GEM_SIZE])[0]

    def traffic(frame):
        place_gem(frame, [(drop_bytes[-1] - 2 * gem_lead, [busy])])

    start, _ = case.add_frame(allocations, budget=0, edit=traffic)
    up_en_word = (start + 8 * drop_bytes[-1]) // WORD_BITS + UP_EN_AFTER_WORDS
    case.timed_writes.append((up_en_word, 0x0004, 1))
    case.configure(time=WORD_BITS * up_en_word, up_en=True)
    case.run()
    case.check_downstream()
    case.check_header_corrections()

    # Check that every grant up to the last run is dropped where it was meant to be
    model = case.model
    heads = [own for own in model.late if own.first]
    decided = [own.decided for own in heads]
    meant = fill + [run_starts[0]] + slow_starts + [run_starts[1]]
    if ([own.grant.sstart for own in heads] != meant
            or len(model.late) != len(fill) + sum(DROP_RUNS) + len(slow)
            or any(own.refused for own in model.late)
            or any(abs(time - own.begin()) > WORD_BITS for time, own in zip(decided, heads))):
        raise ValueError(f"backpressure: {len(model.late)} grants dropped at {decided}")
    if len(model.bursts) != 2:
        raise ValueError("backpressure: the bursts after the drops are not both sent")

    # Check that the short grant falls due while the small frames are still written
    # us_payload starts them about when the idle grant falls due, and the
    # short grant's header follows them. The last run must come well after.
    idle, _, short = heads[len(fill) + 1:len(fill) + 4]
    written = idle.begin() + round(slow_frames * SLOW_FRAME_CYCLES / schedule.CORE_PER_RX_WORD) * WORD_BITS
    if short.begin() > written - 2000:
        raise ValueError(f"backpressure: the short grant falls due at {short.begin()}, "
                         f"after the small frames are written at about {written}")
    if heads[-1].begin() < written + 8000:
        raise ValueError("backpressure: the last run falls due too soon after the slow discard")
    case.freed = {frame.index: written + 4000 for frame in small}
    drop_words = [time // WORD_BITS for time in decided[:-1] + [written] + decided[-1:]]
    busy_words = (gem_word(case, busy), gem_word(case, busy, end=True))

    # Check that no GEM frame passes the earlier drops or the start of the hold
    # A GEM word there would merge their drops into fewer entries, which
    # might no longer fill east_tx's event queue. The short grant is dropped
    # once the small frames have been written, about the last of these.
    for frame_start, frame in case.frames[1:]:
        position = frame.gem_start()
        for gem in frame.gem:
            first = (frame_start + 8 * position) // WORD_BITS
            last = (frame_start + 8 * (position + gem.size() - 1)) // WORD_BITS
            position += gem.size()
            if gem.user is None:
                continue
            if any(first - DROP_MARGIN_WORDS <= word <= last + 2 * DROP_MARGIN_WORDS for word in drop_words[:-1]):
                raise ValueError(f"backpressure: a GEM frame at rx words {first} to {last} passes a drop")

    # Hold e_dn_ready low from before the first drop to after the GEM frame
    # The entries of the drops ahead of the last run fill east_tx's event
    # queue, and the last run's entries leave the crossing only once the GEM
    # frame has passed.
    hold_word = drop_words[0] - DROP_MARGIN_WORDS
    hold_end = max(drop_words[-1], busy_words[1]) + DROP_MARGIN_WORDS
    hold_cycles = round((hold_end - hold_word) * schedule.CORE_PER_RX_WORD)
    case.meta.append(("EDN_READY_HOLD", hold_word, hold_cycles))
    case.meta.append(("EDN_READY_LOW_MAX_PCT", 50))
    case.meta.append(("EUP_STALL_MAX_PCT", 50))
    print(f"case backpressure: e_dn_ready held low from rx word {hold_word} for {hold_cycles} core cycles, "
          f"drops at rx words {drop_words}, GEM frame at rx words {busy_words[0]} to {busy_words[1]}, "
          f"UP_EN written at rx word {up_en_word}", flush=True)

    # Drop a frame at the tail of every T-CONT after the bursts
    # The caps fall to one page after the last grant, so the frames of 121
    # bytes (two pages) are dropped and the bursts keep their old windows.
    case.tail_drops(model.bursts[-1].end + 64 * WORD_BITS, 0x270)
    return case


def case_cut_grant(num_tcont):
    case = Case("cut_grant", 1313, 3, num_tcont, [
        "A grant cut by rx_rst_n after five of its frames: the frame in progress is released and counted, "
        "and the frames that the grant had taken ahead of the line stay queued for the next grant"])
    tconts = case.tcont_set(1, caps=[RESET_CUT_CAP])
    case.configure(onu_id=0x2C, up_en=True, tconts=tconts)
    frames = [case.up_frame(RESET_CUT_TCONT, 0x2C0, RESET_CUT_FRAME_BYTES) for _ in range(RESET_CUT_FRAMES)]
    case.idle_frame()

    # Cut the grant's burst in its sixth frame
    start = case.now()
    begin = (start + spec.RESPONSE_TIME + 2 * case.settings.eqd
             + spec.BITS_PER_UP_BYTE * (RESET_CUT_SSTART - case.plou()))
    reset = begin + spec.BITS_PER_UP_BYTE * RESET_CUT_SENT_BYTES
    grant = Allocation(0x100 + RESET_CUT_TCONT, RESET_CUT_SSTART, RESET_CUT_SSTART + RESET_CUT_GRANT_BYTES - 1)
    case.add_frame([grant], keep_bits=reset - start + 4000)
    case.rx_reset(reset, RESET_CUT_CYCLES)

    # Re-lock, read the queue, then send the rest with a later grant
    case.align(RESET_CUT_LOCK_OFFSET)
    case.idle_frame()
    later = case.now()
    case.add_frame([Allocation(0x100 + RESET_CUT_TCONT, RESET_CUT_SSTART,
                               RESET_CUT_SSTART + RESET_CUT_LATER_BYTES - 1)])
    case.unchecked = (0x0060,)
    case.run()
    case.check_downstream()

    # Queue every frame before the map, and read the queue on both sides of the reset
    case.queued_by = {frame.index: start - 64 * WORD_BITS for frame in frames}
    model = case.model
    cut = [own for burst in model.cut_bursts for own in burst.grants]
    sent = [piece.count for burst in model.bursts for own in burst.grants for piece in own.content.pieces]
    whole = (RESET_CUT_SENT_BYTES - case.plou()) // (5 + RESET_CUT_FRAME_BYTES)
    kept = RESET_CUT_FRAMES - whole - 1
    drops = len(model.flush_drops)
    if len(cut) != 1 or sent != [RESET_CUT_FRAME_BYTES] * kept or drops != 1:
        raise ValueError(f"cut_grant: {len(cut)} cut grants, {len(sent)} frames sent after the reset, "
                         f"{drops} frames released")
    pages = frames[0].pages()
    case.meta.append(("READ_AT", start // WORD_BITS, "0200", f"{RESET_CUT_FRAMES * pages:08x}"))
    case.meta.append(("READ_AT", later // WORD_BITS, "0200", f"{kept * pages:08x}"))
    case.meta.append(("READ_AT", later // WORD_BITS + 1, "0300", f"{drops:08x}"))
    case.meta.append(("COUNT", "0200", "0000"))
    print(f"case cut_grant: reset {RESET_CUT_SENT_BYTES} bytes into the burst, {whole} frames sent whole, "
          f"1 released, {kept} kept for the later grant", flush=True)
    return case


def case_cut_stage(num_tcont, cut_bytes=STAGE_CUT_BYTES):
    case = Case("cut_stage", 1515, 0, num_tcont, [
        "A grant of small frames behind a grant of large frames, cut where a data byte is missing "
        "from the staging FIFO: the frame of the cut is released and counted, and a later grant sends "
        "every frame behind it whole"])
    caps = [spec.DEFAULT_CAP_PAGES] * 4
    caps[STAGE_CUT_LARGE_TCONT] = STAGE_CUT_LARGE_CAP
    caps[STAGE_CUT_SMALL_TCONT] = STAGE_CUT_SMALL_CAP
    tconts = case.tcont_set(4, caps)
    case.configure(onu_id=0x51, up_en=True, tconts=tconts)
    rng = random.Random(STAGE_CUT_SSTART)
    large = [case.up_frame(STAGE_CUT_LARGE_TCONT, 0x2D2, STAGE_CUT_LARGE_BYTES, rng=rng) for _ in range(2)]
    small = [case.up_frame(STAGE_CUT_SMALL_TCONT, 0x2D3, STAGE_CUT_SIZE, rng=rng) for _ in range(STAGE_CUT_FRAMES)]
    case.idle_frame()

    # Send the large frames and then the small ones in one burst
    plan = [(STAGE_CUT_LARGE_TCONT, 2 * (5 + STAGE_CUT_LARGE_BYTES), {}),
            (STAGE_CUT_SMALL_TCONT, 3 + (5 + STAGE_CUT_SIZE) * STAGE_CUT_FRAMES, {"dbru": 2})]
    first = case.add_frame(grant_run(STAGE_CUT_SSTART, plan))[0]
    case.stage_cuts = {1: cut_bytes - case.plou() - plan[0][1]}

    # Read the queue between the cut and a later grant for every small frame
    later = case.idle_frame()[0]
    case.add_frame(grant_run(STAGE_CUT_SSTART, [(STAGE_CUT_SMALL_TCONT, plan[1][1], {"dbru": 2})]))
    case.idle_frame()
    case.run()
    case.check_downstream()

    # Check that every small frame is sent once or released and counted
    model = case.model
    before = [piece.frame.index for piece in model.own[1].cut_pieces]
    after = [piece.frame.index for piece in model.own[2].content.pieces
             if piece.first == 0 and piece.count == len(piece.frame.payload)]
    released = [tcont for _, tcont in model.flush_drops]
    lost = set(frame.index for frame in small) - set(before) - set(after)
    if len(lost) != len(released) or set(before) & set(after) or model.own[2].dropped:
        raise ValueError(f"cut_stage: {len(before)} frames sent before the cut, {len(after)} after, "
                         f"{len(released)} released")
    case.queued_by = {frame.index: first - 64 * WORD_BITS for frame in large + small}
    kept = len(after)
    case.meta.append(("READ_AT", later // WORD_BITS, f"{0x0200 + 4 * STAGE_CUT_SMALL_TCONT:04x}", f"{kept:08x}"))
    case.meta.append(("READ_AT", later // WORD_BITS + 1, f"{0x0300 + 4 * STAGE_CUT_SMALL_TCONT:04x}",
                      f"{len(released):08x}"))
    case.meta.append(("COUNT", f"{0x0200 + 4 * STAGE_CUT_SMALL_TCONT:04x}", "0000"))
    case.meta.append(("COUNT", f"{0x0200 + 4 * STAGE_CUT_LARGE_TCONT:04x}", "0000"))
    print(f"case cut_stage: cut {cut_bytes} bytes into the burst, {len(before)} small frames sent before it, "
          f"{len(released)} released, {kept} sent by the later grant", flush=True)
    return case


def case_held_runs_wide(num_tcont):
    """held_runs for the block built with the most T-CONTs, whatever the default."""
    return case_held_runs(WIDE_NUM_TCONT, name="held_runs_nt32")


def case_workload_wide(num_tcont):
    """The workload for the block built with the most T-CONTs, whatever the default."""
    return case_workload(WIDE_NUM_TCONT, name="workload_nt32")


CASES = {
    "backpressure": case_backpressure,
    "cut_grant": case_cut_grant,
    "cut_stage": case_cut_stage,
    "workload": case_workload,
    "workload_nt32": case_workload_wide,
    "offsets": case_offsets,
    "errors": case_errors,
    "idle_gem": case_idle_gem,
    "fec": case_fec,
    "eqd": case_eqd,
    "frames1522": case_frames1522,
    "fragment": case_fragment,
    "pidmap": case_pidmap,
    "resets_rx": case_resets_rx,
    "resets_core": case_resets_core,
    "hurry": case_hurry,
    "held_runs": case_held_runs,
    "held_runs_nt32": case_held_runs_wide,
}


def stage_cut_from_log(path):
    """Bytes that cut_stage's first burst sent, from the laser window that a run reports for it."""
    pattern = re.compile(r"tx: ERROR burst 0: laser on for (\d+) words, the burst needs \d+ \(\d+ bytes from bit (\d+)\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                words, shift = int(match.group(1)), int(match.group(2))
                sent = (WORD_BITS * words - shift) // 8
                print(f"case cut_stage: the run's first burst ends after {sent} bytes", flush=True)
                return sent
    raise SystemExit(f"{path}: the first burst of cut_stage ends where the case says, or was not sent")


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench cases again from scratch.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the case folders")
    parser.add_argument("--num-tcont", type=int, default=None,
                        help="T-CONT count, by default that of rtl/bilimbi_gtc.sv")
    parser.add_argument("--drop-gem-lead", type=int, default=None,
                        help="rx words by which backpressure's GEM frame starts ahead of the last dropped run")
    parser.add_argument("--slow-frames", type=int, default=None,
                        help="frames of 1 byte in backpressure's grant ahead of the short grant")
    parser.add_argument("--tiny-frames", type=int, default=None,
                        help="small frames in fec's first dropped grant")
    parser.add_argument("--tiny-size", type=int, default=None,
                        help="bytes in each of those frames")
    parser.add_argument("--idle-bytes", type=int, default=None,
                        help="length of fec's idle dropped grant ahead of them, 0 for none")
    parser.add_argument("--short-drops", type=int, default=None, choices=(1, 2, 3),
                        help="short grants that fec drops ahead of the idle grant")
    parser.add_argument("--rate-counts", default=None,
                        help="small frames in each of pidmap's three rate bursts, such as 58,71,87")
    parser.add_argument("--stage-cut", type=int, default=None,
                        help="bytes of cut_stage's burst that leave the tx pins before the cut")
    parser.add_argument("--stage-cut-from", default=None,
                        help="take that count from a run's log, in which the cut burst ends elsewhere")
    parser.add_argument("cases", nargs="*", default=sorted(CASES),
                        help="cases to write, by default all")
    options = parser.parse_args()
    if options.tiny_frames is not None or options.tiny_size is not None:
        CASES["fec"] = functools.partial(case_fec, tiny_frames=options.tiny_frames or TINY_FRAMES,
                                         tiny_size=options.tiny_size or TINY_SIZE)
    if options.idle_bytes is not None:
        CASES["fec"] = functools.partial(CASES["fec"], idle_bytes=options.idle_bytes)
    if options.short_drops is not None:
        CASES["fec"] = functools.partial(CASES["fec"], short_drops=options.short_drops)
    if options.drop_gem_lead is not None:
        CASES["backpressure"] = functools.partial(case_backpressure, gem_lead=options.drop_gem_lead)
    if options.slow_frames is not None:
        CASES["backpressure"] = functools.partial(CASES["backpressure"], slow_frames=options.slow_frames)
    if options.rate_counts is not None:
        counts = [int(count) for count in options.rate_counts.split(",")]
        points = tuple((size, count) for (size, _), count in zip(RATE_POINTS, counts))
        CASES["pidmap"] = functools.partial(case_pidmap, rate_points=points)
    if options.stage_cut_from is not None:
        options.stage_cut = stage_cut_from_log(options.stage_cut_from)
    if options.stage_cut is not None:
        CASES["cut_stage"] = functools.partial(case_cut_stage, cut_bytes=options.stage_cut)
    num_tcont = options.num_tcont or num_tcont_from_rtl()
    os.makedirs(options.out, exist_ok=True)

    # Remove generated folders of cases that no longer exist
    for entry in sorted(os.listdir(options.out)):
        meta = os.path.join(options.out, entry, "meta.txt")
        if entry not in CASES and os.path.isfile(meta):
            with open(meta) as handle:
                if handle.readline().startswith("GENERATED"):
                    print(f"case {entry}: removed", flush=True)
                    for name in os.listdir(os.path.join(options.out, entry)):
                        os.remove(os.path.join(options.out, entry, name))
                    os.rmdir(os.path.join(options.out, entry))

    for name in options.cases:
        print(f"case {name}: building", flush=True)
        case = CASES[name](num_tcont)
        size = case.write(options.out)
        model = case.model
        print(f"case {name}: {len(case.frames)} frames, {len(model.bursts)} bursts, "
              f"{len(model.dn_packets)} e_dn packets, {size // 1024} KB", flush=True)
    print("all cases written", flush=True)


if __name__ == "__main__":
    main()
