"""CRC-8 of the PLend, bandwidth map, PLOAM and DBRu fields.

The generator is x^8 + x^2 + x + 1 with a zero start value, sent most
significant bit first, as ITU-T G.984.3 uses it and as the thesis
"Ethernet over Passive Optical Networks", section 2.2, describes for PLend.
"""

POLY = 0x07


def _make_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ POLY) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


TABLE = _make_table()


def crc8(data):
    crc = 0
    for byte in data:
        crc = TABLE[crc ^ byte]
    return crc


def append_crc(data):
    data = bytes(data)
    return data + bytes([crc8(data)])


def syndrome(field):
    """Remainder of a whole field with its CRC byte, zero when it is intact."""
    return crc8(field)


def single_bit_table(length):
    """Map each syndrome of a one-bit error in a field of length bytes to its bit."""
    table = {}
    for position in range(8 * length):
        error = bytearray(length)
        error[position // 8] = 0x80 >> (position % 8)
        table[crc8(error)] = position
    if len(table) != 8 * length:
        raise ValueError("one-bit syndromes are not distinct at this length")
    return table


def correct_single(field):
    """Return the field with a one-bit error corrected, or None when it cannot be."""
    field = bytearray(field)
    value = crc8(field)
    if value == 0:
        return bytes(field)
    position = single_bit_table(len(field)).get(value)
    if position is None:
        return None
    field[position // 8] ^= 0x80 >> (position % 8)
    return bytes(field)
