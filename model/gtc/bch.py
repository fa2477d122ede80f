"""GEM header error control.

The HEC is the 12 check bits of the shortened BCH(39,12) code with generator
x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 over the 27 bits of PLI, Port-ID and
PTI, then one bit that makes the parity of all 40 header bits even. The
header goes on the line XORed with 0xB6AB31E0F0. Format after ITU-T G.984.3
and the thesis "Ethernet over Passive Optical Networks", section 2.2.

Bit 39 of a 40-bit header is its first bit on the line.
"""

GENERATOR = 0x1539
HEADER_MASK = 0xB6AB31E0F0
IDLE_HEADER = 0


def remainder(value, length):
    """Remainder of a polynomial of length bits, first bit highest, by the generator."""
    for bit in range(length - 1, 11, -1):
        if value >> bit & 1:
            value ^= GENERATOR << (bit - 12)
    return value


def parity(value):
    return bin(value).count("1") & 1


def encode(pli, port_id, pti):
    """Return the 40-bit header before the line mask."""
    info = (pli & 0xFFF) << 15 | (port_id & 0xFFF) << 3 | (pti & 7)
    codeword = info << 12 | remainder(info << 12, 39)
    return codeword << 1 | parity(codeword)


def fields(header):
    return header >> 28 & 0xFFF, header >> 16 & 0xFFF, header >> 13 & 7


def syndrome(header):
    return remainder(header >> 1, 39), parity(header)


def _error_tables():
    single = {}
    double = {}
    for first in range(1, 40):
        value = remainder(1 << (first - 1), 39)
        single[value] = first
        for second in range(first + 1, 40):
            pair = value ^ remainder(1 << (second - 1), 39)
            double[pair] = (first, second)
    return single, double


SINGLE, DOUBLE = _error_tables()


def decode(header):
    """Correct a received header (mask removed).

    Returns (header, errors), errors being 0, 1 or 2, or (None, 3) when the
    header holds an error that the code only detects.
    """
    value, odd = syndrome(header)
    if value == 0:
        return header ^ odd, odd
    if odd and value in SINGLE:
        return header ^ 1 << SINGLE[value], 1
    if not odd and value in SINGLE:
        return header ^ 1 << SINGLE[value] ^ 1, 2
    if not odd and value in DOUBLE:
        first, second = DOUBLE[value]
        return header ^ 1 << first ^ 1 << second, 2
    return None, 3


def line_bytes(header):
    return (header ^ HEADER_MASK).to_bytes(5, "big")


def from_line(data):
    return int.from_bytes(bytes(data[:5]), "big") ^ HEADER_MASK
