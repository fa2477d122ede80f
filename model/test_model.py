#!/usr/bin/env python3
"""Self-checks of the reference model."""

import argparse
import os
import random
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gtc import bch, crc8, downstream, rs255, scrambler, spec, upstream  # noqa: E402
from gtc.downstream import Allocation, DownstreamFrame, GemSource  # noqa: E402
from gtc.line import RxStream  # noqa: E402
from gtc.onu import BlockModel, Settings, Tcont  # noqa: E402
from gtc.receiver import DownstreamReceiver, Grant  # noqa: E402

CHECKS = []
INJECT = set()


def check(function):
    CHECKS.append(function)
    return function


def bad(name):
    return name in INJECT


def long_division(data, poly, width):
    """Remainder of data times x^width by poly, bit by bit."""
    value = int.from_bytes(bytes(data), "big") << width
    for bit in range(value.bit_length() - 1, width - 1, -1):
        if value >> bit & 1:
            value ^= poly << (bit - width)
    return value


# CRC-8
@check
def crc8_known_values():
    # ATM idle cell header 00 00 00 01 has HEC 0x52 after the 0x55 coset (ITU-T I.432)
    header = bytes([0, 0, 0, 0x02 if bad("crc8_known_values") else 0x01])
    assert crc8.crc8(header) ^ 0x55 == 0x52, "ATM idle cell HEC"

    # x^8 mod g is x^2 + x + 1
    assert crc8.crc8(b"\x01") == 0x07, "CRC of a single one"


@check
def crc8_ploam():
    # PLOAMu of ONU 5 with no message, CRC derived by long division
    message = bytes([0x05, 0x04]) + bytes(10)
    assert long_division(message, 0x107, 8) == 0x52
    field = bytearray(upstream.ploamu_field(0x05, None))
    if bad("crc8_ploam"):
        field[3] ^= 0x10
    assert field[12] == 0x52, "CRC byte of the PLOAMu"
    assert crc8.syndrome(field) == 0, "syndrome of an intact PLOAM"


@check
def crc8_single_bit():
    # Every one-bit error of a PLend is corrected
    plend = crc8.append_crc(bytes([0x01, 0x20, 0x00]))
    for position in range(32):
        damaged = bytearray(plend)
        damaged[position // 8] ^= 0x80 >> (position % 8)
        if bad("crc8_single_bit") and position == 17:
            damaged[0] ^= 0x01
        assert crc8.correct_single(damaged) == plend, f"PLend bit {position}"


# GEM HEC
@check
def hec_known_values():
    # Header of PLI 0x040, Port-ID 0x123, PTI 1, check bits by long division
    info = 0x040 << 15 | 0x123 << 3 | 1
    check_bits = long_division(info.to_bytes(4, "big"), bch.GENERATOR, 12)
    codeword = info << 12 | check_bits
    header = codeword << 1 | bch.parity(codeword)
    assert bch.encode(0x040, 0x123, 1) == header
    assert header == 0x401233711
    line = bch.line_bytes(header)
    if bad("hec_known_values"):
        line = bytes([line[0] ^ 0x40]) + line[1:]
    assert bch.syndrome(bch.from_line(line)) == (0, 0), "syndrome of an intact header"

    # The idle header is all zero under the mask
    assert bch.line_bytes(bch.IDLE_HEADER) == bytes.fromhex("B6AB31E0F0")


@check
def hec_correction():
    rng = random.Random(7)
    for _ in range(20):
        header = bch.encode(rng.getrandbits(12), rng.getrandbits(12), rng.getrandbits(3))
        for first in range(40):
            fixed, errors = bch.decode(header ^ 1 << first)
            assert (fixed, errors) == (header, 1), "one-bit error"
            for second in range(first + 1, 40):
                fixed, errors = bch.decode(header ^ 1 << first ^ 1 << second)
                assert (fixed, errors) == (header, 2), "two-bit error"
    header = bch.encode(5, 6, 1)
    for first in range(40):
        for second in range(first + 1, 40):
            for third in range(second + 1, 40):
                pattern = 1 << first | 1 << second | 1 << third
                if bad("hec_correction") and third == 39:
                    pattern ^= 1 << third
                _, errors = bch.decode(header ^ pattern)
                assert errors == 3, "three-bit error not detected"


# RS(255,239)
@check
def rs_generator():
    # Coefficients of the generator with roots alpha^0 to alpha^15 over 0x11D
    known = [1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41, 229, 98, 50, 36, 59]
    if bad("rs_generator"):
        known[5] ^= 1
    assert rs255.GENERATOR == known, "generator coefficients"


@check
def rs_codewords():
    rng = random.Random(11)
    for length in (239, 200, 1):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        codeword = bytearray(data + rs255.parity(data))
        if bad("rs_codewords"):
            codeword[length // 2] ^= 0x01
        assert rs255.syndromes(codeword) == [0] * 16, f"syndromes of a {length}-byte block"
    assert rs255.data_bytes(600) == 552
    assert rs255.data_bytes(270) == 239
    assert rs255.data_bytes(16) == 0


# Scrambler
@check
def scrambler_period():
    bits = scrambler.sequence_bits(600)
    if bad("scrambler_period"):
        bits[130] ^= 1
    assert bits[127:] == bits[:len(bits) - 127], "period 127"
    for period in (1, 7, 127 // 7):
        assert bits[period:] != bits[:len(bits) - period], f"no period {period}"
    assert scrambler.CYCLE[:4] == bytes.fromhex("FE041851"), "first key bytes"

    # Key share of the downstream BIP over bytes 4 to 20 and 22 to 38,879
    key = scrambler.keystream(downstream.FRAME_BYTES - 4)
    share = 0
    for index in list(range(4, 21)) + list(range(22, downstream.FRAME_BYTES)):
        share ^= key[index - 4]
    assert share == 0xD6, "key share of the BIP"


# Downstream frames through the receiver
def downstream_stream(bip_error=0, header_error=0):
    rng = random.Random(3)
    stream = RxStream()
    stream.add_bits(0, 16 * 10 + 6)
    chain = downstream.FrameChain()
    source = GemSource()
    for _ in range(200):
        source.add(0x101, bytes(rng.getrandbits(8) for _ in range(rng.randint(40, 1500))))
    grants = [Allocation(0x400, 100, 299, fec=True), Allocation(0x401, 300, 499, dbru=2)]
    for number in range(4):
        frame = DownstreamFrame(superframe=number, allocations=grants if number else [],
                                ploam=downstream.ploam_message(0x05, 0x01, bytes([number])))
        frame.gem = downstream.fill_partition(frame.partition_length(), source)
        if number == 2:
            frame.bip_error = bip_error
            frame.gem[4] = downstream.GemFrame(frame.gem[4].port_id, frame.gem[4].pti,
                                               frame.gem[4].payload, header_error)
        stream.add_bytes(chain.line_bytes(frame))
    return stream.words(), source


@check
def downstream_round_trip():
    bip_error = 0x21 if bad("downstream_round_trip") else 0
    words, source = downstream_stream(bip_error)
    result = DownstreamReceiver(words, lambda time: 0x05, lambda port, time: port == 0x101).run()
    assert len(result.frames) == 3, "frames parsed"
    assert [message[2] for _, message in result.ploams] == [1, 2, 3], "PLOAMd"
    assert len(result.grants) == 6, "grants"
    assert result.grants[0].fec and result.grants[1].dbru == 2, "grant flags"
    assert result.count("bip_bits") == 0, "BIP errors"
    data = b"".join(fragment.payload for fragment in result.fragments)
    sent = b"".join(payload for _, payload, _, _ in source.log)
    assert len(data) > 100000 and data in sent, "GEM payload"


@check
def downstream_header_fix():
    error = 1 << 30 | 1 << 9 | (1 << 2 if bad("downstream_header_fix") else 0)
    words, _ = downstream_stream(header_error=error)
    result = DownstreamReceiver(words, lambda time: 0x05, lambda port, time: True).run()
    assert result.count("hec_fixed") == 1, "corrected headers"
    assert result.count("hec_bad") == 0, "uncorrectable headers"


# Upstream bursts decoded again
@check
def burst_round_trip():
    queue = upstream.TcontQueue()
    rng = random.Random(5)
    frames = [upstream.UpFrame(0, 0x222, bytes(rng.getrandbits(8) for _ in range(size)), index)
              for index, size in enumerate((300, 700, 90))]
    for frame in frames:
        queue.add(frame)
    grants = [upstream.build_grant(600, True, queue, upstream.ploamu_field(7, None)),
              upstream.build_grant(500, False, queue)]
    line, _ = upstream.burst_bytes(0xAA, 4, 0xAB5983, 0, 7, 0x40, grants)
    if bad("burst_round_trip"):
        line = line[:40] + bytes([line[40] ^ 0x08]) + line[41:]
    assert line[:7] == bytes.fromhex("AAAAAAAAAB5983")
    clear = scrambler.scramble(line[7:])
    assert clear[:3] == bytes([0, 7, 0x40]), "BIP, ONU-ID and Ind"

    # FEC codewords of the first grant
    first = clear[3:603]
    for start in (0, 255):
        assert rs255.syndromes(first[start:start + 255]) == [0] * 16, "FEC codeword"
    assert rs255.syndromes(first[510:600]) == [0] * 16, "shortened codeword"
    data = first[:239] + first[255:494] + first[510:584] + clear[603:1103]

    # GEM frames after the PLOAMu
    position = 13
    payload = b""
    while position + 5 <= len(data):
        header = bch.from_line(data[position:position + 5])
        assert bch.syndrome(header) == (0, 0), "GEM header"
        pli, port_id, pti = bch.fields(header)
        payload += data[position + 5:position + 5 + pli]
        position += 5 + pli
    # The last frame fits only in part, as a fragment of 19 bytes
    assert payload == b"".join(frame.payload for frame in frames)[:1019], "GEM payload"


@check
def short_grant_cut():
    queue = upstream.TcontQueue()
    queue.add(upstream.UpFrame(0, 0x222, bytes(range(40)), 0))
    ploamu = upstream.ploamu_field(7, bytes([0x09]) + bytes(range(1, 11)))
    dbru = upstream.dbru_field(3, queue.pages())

    # Cut the PLOAMu, then the DBRu, without a FEC
    plain = upstream.build_grant(8, False, queue, ploamu, dbru)
    assert plain.data == ploamu[:8] and not plain.pieces, "PLOAMu cut to 8 bytes"
    plain = upstream.build_grant(15, False, queue, ploamu, dbru)
    assert plain.data == ploamu + bytes([1, 0]), "DBRu cut after 2 bytes"

    # With FEC, 16 bytes carry no data byte and 20 bytes carry 4
    empty = upstream.build_grant(16, True, queue, ploamu, dbru)
    line = empty.line_clear()
    if bad("short_grant_cut"):
        line = ploamu[:1] + line[1:]
    assert empty.data == b"" and line == bytes(16), "FEC grant of 16 bytes"
    four = upstream.build_grant(20, True, queue, ploamu, dbru)
    assert four.line_clear()[:4] == ploamu[:4], "FEC grant of 20 bytes"
    assert rs255.syndromes(four.line_clear()) == [0] * 16, "FEC parity of 4 data bytes"

    # Leave the frame queued for a later grant
    assert queue.frames and queue.offset == 0, "frame still queued"


# Grants dropped on arrival
@check
def grant_dropped_on_arrival():
    settings = Settings(onu_id=7, up_en=True,
                        tconts={index: Tcont(0x100 + index, True, index, 24) for index in range(3)})
    message = bytes([0x09]) + bytes(range(1, 11))
    frame = upstream.UpFrame(1, 0x222, bytes(range(50)), 0)

    # A burst, two grants of one burst and a lone grant that would begin inside it, then a burst after it
    inside = 1150 if bad("grant_dropped_on_arrival") else 200
    plan = [(0, 100, 1099, 0), (1, inside, inside + 7, 1 << 10), (1, inside + 8, inside + 15, 0),
            (2, 900, 907, 0), (1, 1200, 1299, 1 << 10)]
    grants = [Grant(time=1000 + 64 * entry, frame_start=0, entry=entry, alloc_id=0x100 + tcont, flags=flags,
                    sstart=sstart, sstop=sstop)
              for entry, (tcont, sstart, sstop, flags) in enumerate(plan)]
    model = BlockModel([], [(0, settings)], 3, frames=[frame], ploamu=[(0, message)])
    model.rx = types.SimpleNamespace(grants=grants, losses=[])
    model.match_grants()
    model.transmit()

    # Only the kept grants are numbered, built and sent
    assert [own.seq for own in model.own] == [0, None, None, None, 1], "sequence numbers"
    assert [own.refused for own in model.own] == [False, True, True, True, False], "grants dropped on arrival"
    assert model.late == model.own[1:4], "grants counted as dropped"
    assert all(own.content is None for own in model.late), "dropped grants built"
    assert len(model.bursts) == 2 and model.built == [model.own[0], model.own[4]], "bursts sent"

    # The message and the frame are left for the last grant
    data = model.own[4].content.data
    assert data[:13] == upstream.ploamu_field(7, message), "PLOAMu of the last grant"
    assert model.own[4].content.pieces[0].frame is frame, "frame of the last grant"


# Grants dropped at their start
@check
def frames_kept_behind_dropped_grant():
    message = bytes([0x09]) + bytes(range(1, 11))
    frames = [upstream.UpFrame(0, 0x222, bytes([index]) * 100, index) for index in range(10)]
    off = Settings(onu_id=7, up_en=False, tconts={0: Tcont(0x100, True, 0, 60)})
    on = Settings(onu_id=7, up_en=True, tconts=off.tconts)
    change = 20000 if bad("frames_kept_behind_dropped_grant") else 110000

    # A grant of 600 bytes with a PLOAMu falls due with UP_EN low, then one of 1,500 bytes far behind it
    plan = [(500, 1099, 1 << 10), (5000, 6499, 1 << 10)]
    grants = [Grant(time=1000 + 64 * entry, frame_start=0, entry=entry, alloc_id=0x100, flags=flags,
                    sstart=sstart, sstop=sstop)
              for entry, (sstart, sstop, flags) in enumerate(plan)]
    model = BlockModel([], [(0, off), (change, on)], 1, frames=frames, ploamu=[(0, message)])
    model.rx = types.SimpleNamespace(grants=grants, losses=[])
    model.match_grants()
    model.transmit()
    assert model.late == model.own[:1] and len(model.bursts) == 1, "first grant dropped, second sent"

    # The second grant sends the message and every frame whole, from the first
    content = model.own[1].content
    assert content.data[:13] == upstream.ploamu_field(7, message), "PLOAMu left for the second grant"
    pieces = [(piece.frame.index, piece.first, piece.count) for piece in content.pieces]
    assert pieces == [(index, 0, 100) for index in range(10)], "frames sent whole from the first"


# Bursts skipped behind a short burst of their T-CONT
@check
def close_bursts_and_stale_skip():
    tcont = {0: Tcont(0x100, True, 0, 60)}
    settings = Settings(onu_id=7, up_en=True, tconts=tcont)
    frames = [upstream.UpFrame(0, 0x222, bytes([index]) * 100, index) for index in range(4)]
    step = 8 + settings.plou_bytes()

    def run(plan, timeline, exact=()):
        grants = [Grant(time=1000 + 64 * entry, frame_start=0, entry=entry, alloc_id=0x100, flags=0,
                        sstart=sstart, sstop=sstop)
                  for entry, (sstart, sstop) in enumerate(plan)]
        model = BlockModel([], timeline, 1, frames=frames, exact_changes=exact)
        model.rx = types.SimpleNamespace(grants=grants, losses=[])
        model.match_grants()
        model.transmit()
        return model

    # A short burst and one right behind it are both sent, the second on from the first's frames
    model = run([(500, 507), (500 + step, 500 + step + 7)], [(0, settings)])
    assert len(model.bursts) == 2 and not model.skipped and not model.late, "close bursts sent"
    first = model.own[0].content.pieces[-1]
    second = model.own[1].content.pieces[0]
    assert (second.frame, second.first) == (first.frame, first.first + first.count), "frames carried on"

    # A burst right behind a dropped grant of its T-CONT is skipped, and a far one is sent
    off = Settings(onu_id=7, up_en=False, tconts=tcont)
    first_bit = spec.RESPONSE_TIME + spec.BITS_PER_UP_BYTE * (500 - settings.plou_bytes())
    back_on = first_bit + 600
    follow = 4200 if bad("close_bursts_and_stale_skip") else 60
    plan = [(500, 507), (500 + follow, 500 + follow + 7), (4800, 4999)]
    model = run(plan, [(0, off), (back_on, settings)], exact=[back_on])
    assert model.late == model.own[:1] and model.skipped == model.own[1:2], "second burst skipped"
    assert len(model.bursts) == 1, "third burst sent"
    third = model.own[2].content.pieces[0]
    assert (third.frame.index, third.first) == (0, 0), "frames kept for the third"

    # A burst between the bounds is refused
    plan[1] = (500 + 4100, 507 + 4100)
    try:
        run(plan, [(0, off), (back_on, settings)], exact=[back_on])
    except ValueError:
        return
    raise AssertionError("burst between the bounds accepted")


# Frames counted until they leave the line
@check
def dbru_counts_frames_on_line():
    settings = Settings(onu_id=7, up_en=True, tconts={0: Tcont(0x100, True, 0, 60)})
    frames = [upstream.UpFrame(0, 0x222, bytes([index]) * 100, index) for index in range(6)]

    # Two grants of one burst each with a DBRu of mode 0, the first taking two frames
    plan = [(500, 711), (712, 1011)]
    grants = [Grant(time=1000 + 64 * entry, frame_start=0, entry=entry, alloc_id=0x100, flags=1 << 7,
                    sstart=sstart, sstop=sstop)
              for entry, (sstart, sstop) in enumerate(plan)]
    model = BlockModel([], [(0, settings)], 1, frames=frames)
    model.rx = types.SimpleNamespace(grants=grants, losses=[])
    model.match_grants()
    model.transmit()
    first, second = (own.content.data[0] for own in model.own)
    if bad("dbru_counts_frames_on_line"):
        second -= 2
    assert first == 6, "first DBRu counts every queued frame"
    assert second == 6, "second DBRu still counts the frames that the first grant carries"


# Burst cut where a data byte is missing from u_stage
@check
def stage_cut_keeps_frames():
    settings = Settings(onu_id=7, up_en=True, tconts={0: Tcont(0x100, True, 0, 60)})
    frames = [upstream.UpFrame(0, 0x222, bytes([index]) * 20, index) for index in range(10)]

    # A grant for all ten frames is cut 60 bytes in, inside the third frame, and a later grant follows
    cut = 52 if bad("stage_cut_keeps_frames") else 60
    plan = [(500, 749), (4000, 4249)]
    grants = [Grant(time=1000 + 64 * entry, frame_start=0, entry=entry, alloc_id=0x100, flags=0,
                    sstart=sstart, sstop=sstop)
              for entry, (sstart, sstop) in enumerate(plan)]
    model = BlockModel([], [(0, settings)], 1, frames=frames, stage_cuts={0: cut})
    model.rx = types.SimpleNamespace(grants=grants, losses=[])
    model.match_grants()
    model.transmit()
    assert model.skipped == model.own[:1] and len(model.bursts) == 2, "cut grant counted as skipped"
    assert len(model.bursts[0].data) == settings.plou_bytes() + cut, "burst ends at the cut"
    assert [tcont for _, tcont in model.flush_drops] == [0], "frame of the cut released and counted"
    pieces = [(piece.frame.index, piece.first, piece.count) for piece in model.own[1].content.pieces]
    assert pieces == [(index, 0, 20) for index in range(3, 10)], "later frames sent whole by the later grant"


def main():
    parser = argparse.ArgumentParser(description="Check the model's primitives.")
    parser.add_argument("--inject", action="append", default=[],
                        help="corrupt the input of this check, which must then fail")
    options = parser.parse_args()
    names = {function.__name__ for function in CHECKS}
    unknown = set(options.inject) - names
    if unknown:
        raise SystemExit(f"no check named {', '.join(sorted(unknown))}")
    INJECT.update(options.inject)
    failed = 0
    for function in CHECKS:
        try:
            function()
            print(f"PASS {function.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}", flush=True)
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
