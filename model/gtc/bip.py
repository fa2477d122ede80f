"""Bit-interleaved parity of the downstream frame and the upstream burst.

BIP-8 is the XOR of every byte covered, taken as sent on the line, after
ITU-T G.984.3 and the thesis "Ethernet over Passive Optical Networks",
section 2.2.
"""


def bip8(data, start=0):
    value = start
    for byte in data:
        value ^= byte
    return value


def bit_errors(received, expected):
    return bin((received ^ expected) & 0xFF).count("1")
