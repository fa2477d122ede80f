"""Bit streams of the PHY receive side."""

WORD_BITS = 16


class RxStream:
    """Downstream line bits in time order, cut into 16-bit rx words."""

    def __init__(self):
        self.value = 0
        self.bits = 0

    def add_bits(self, value, count):
        self.value = self.value << count | (value & ((1 << count) - 1))
        self.bits += count

    def add_bytes(self, data):
        self.add_bits(int.from_bytes(bytes(data), "big"), 8 * len(data))

    def pad_to_word(self):
        extra = -self.bits % WORD_BITS
        self.add_bits(0, extra)

    def words(self):
        self.pad_to_word()
        count = self.bits // WORD_BITS
        data = self.value.to_bytes(2 * count, "big")
        return [data[2 * index] << 8 | data[2 * index + 1] for index in range(count)]


class BitView:
    """Random access to the bits of a word list, first bit of word 0 first."""

    def __init__(self, words):
        self.bits = WORD_BITS * len(words)
        data = bytearray()
        for word in words:
            data += word.to_bytes(2, "big")
        self.data = bytes(data)
        self.value = int.from_bytes(self.data, "big")

    def find_all(self, pattern, width):
        pattern_bytes = pattern.to_bytes(width // 8, "big")
        found = []
        for shift in range(8):
            shifted = (self.value << shift) & ((1 << self.bits) - 1)
            data = shifted.to_bytes(self.bits // 8, "big")
            index = data.find(pattern_bytes)
            while index >= 0:
                position = 8 * index + shift
                if position + width <= self.bits:
                    found.append(position)
                index = data.find(pattern_bytes, index + 1)
        return sorted(set(found))

    def take_bytes(self, position, count):
        if position + 8 * count > self.bits:
            return None
        value = self.value >> (self.bits - position - 8 * count)
        return (value & ((1 << (8 * count)) - 1)).to_bytes(count, "big")
