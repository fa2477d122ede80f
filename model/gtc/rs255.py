"""RS(255,239) forward error correction of upstream grants.

Symbols are bytes of GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1, and the generator has the roots alpha^0 to
alpha^15. The code is systematic, first byte highest, and a short last
block is encoded as if led by zeros (shortened code). This is the code of
ITU-T G.984.3, which the thesis "Ethernet over Passive Optical Networks",
section 2.2, cites for the upstream FEC.
"""

PRIMITIVE = 0x11D
PARITY = 16
DATA = 239
BLOCK = 255


def _tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= PRIMITIVE
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _tables()


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def _generator():
    poly = [1]
    for root in range(PARITY):
        factor = EXP[root]
        product = poly + [0]
        for index in range(len(poly)):
            product[index + 1] ^= multiply(poly[index], factor)
        poly = product
    return poly


# Coefficients from x^16 down to x^0
GENERATOR = _generator()


def parity(data):
    register = [0] * PARITY
    for byte in data:
        feedback = byte ^ register[0]
        register = register[1:] + [0]
        if feedback:
            for index in range(PARITY):
                register[index] ^= multiply(GENERATOR[index + 1], feedback)
    return bytes(register)


def syndromes(codeword):
    values = []
    for root in range(PARITY):
        point = EXP[root]
        total = 0
        for byte in codeword:
            total = multiply(total, point) ^ byte
        values.append(total)
    return values


def data_bytes(length):
    """Data bytes carried by a grant of length bytes with FEC."""
    blocks, rest = divmod(length, BLOCK)
    return DATA * blocks + max(0, rest - PARITY)


def encode_grant(data, length):
    """Lay data out in codewords over a grant of length bytes."""
    if len(data) != data_bytes(length):
        raise ValueError("grant data does not match its FEC length")
    out = bytearray()
    position = 0
    blocks, rest = divmod(length, BLOCK)
    for _ in range(blocks):
        block = data[position:position + DATA]
        position += DATA
        out += block + parity(block)
    if rest > PARITY:
        block = data[position:]
        out += block + parity(block)
    else:
        out += bytes(rest)
    return bytes(out)
