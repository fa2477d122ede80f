"""Frame-synchronous scrambler x^7 + x^6 + 1.

The register is set to all ones at the first bit it covers (Ident downstream,
BIP upstream) and its sequence is XORed onto the data, after ITU-T G.984.3 as
the thesis "Ethernet over Passive Optical Networks", section 2.2, cites it.
The output bit is the oldest register bit, so the sequence starts with the
seven ones of the preset: 0xFE 0x04 0x18 0x51 ...
"""

PERIOD = 127


def sequence_bits(count):
    bits = [1] * 7
    while len(bits) < count:
        bits.append(bits[-6] ^ bits[-7])
    return bits[:count]


def _cycle_bytes():
    bits = sequence_bits(8 * PERIOD)
    out = bytearray()
    for index in range(PERIOD):
        value = 0
        for bit in bits[8 * index:8 * index + 8]:
            value = (value << 1) | bit
        out.append(value)
    return bytes(out)


# The byte sequence repeats after 127 bytes because the bit period is 127
CYCLE = _cycle_bytes()


def keystream(length):
    repeats = length // PERIOD + 1
    return (CYCLE * repeats)[:length]


def scramble(data):
    data = bytes(data)
    if not data:
        return data
    stream = keystream(len(data))
    value = int.from_bytes(data, "big") ^ int.from_bytes(stream, "big")
    return value.to_bytes(len(data), "big")
