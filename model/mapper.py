"""Byte to m-tuple conversion, differential coding of the two MSBs and 16- to 256-QAM mapping.

ITU-T J.83, Annex A and Annex C, with the mapping structure of ETSI EN 300 429, clause 4.6
(Byte to m-tuple conversion, Differential encoding, Mapping).
"""

ORDERS = (16, 32, 64, 128, 256)
MODE_ORDER = {code: order for code, order in enumerate(ORDERS)}
BITS = {16: 4, 32: 5, 64: 6, 128: 7, 256: 8}
SCALE_SHIFT = {16: 2, 32: 1, 64: 1, 128: 0, 256: 0}


def gray_to_binary(value):
    result = value
    value >>= 1
    while value:
        result ^= value
        value >>= 1
    return result


# First-quadrant labels of the cross constellations, (x, y) for L = 0, 1, 2, ..., as in the
# figures of ETSI EN 300 429, clause 4.6 (ITU-T J.83, Annex A)
CROSS_LABELS = {
    5: ((1, 1), (3, 1), (3, 5), (5, 1), (1, 3), (3, 3), (1, 5), (5, 3)),
    7: ((1, 1), (3, 1), (1, 3), (3, 3), (7, 1), (5, 1), (7, 3), (5, 3),
        (7, 9), (5, 9), (7, 11), (5, 11), (9, 1), (11, 1), (9, 3), (11, 3),
        (1, 7), (3, 7), (1, 5), (3, 5), (7, 7), (5, 7), (7, 5), (5, 5),
        (1, 9), (3, 9), (1, 11), (3, 11), (9, 7), (11, 7), (9, 5), (11, 5)),
}


def first_quadrant(order, low_bits):
    """First-quadrant point (x, y) of the q = m - 2 low bits L of a symbol.

    Square constellations: the bits of L alternate between the axes, the first (most
    significant) being the most significant bit of the Q level and the second that of the I
    level; each axis is Gray coded. Cross constellations: the table above.
    """
    bits = BITS[order]
    q = bits - 2
    if bits % 2 == 0:
        level_i = 0
        level_q = 0
        for k in range(q - 1, -1, -2):
            level_q = level_q << 1 | (low_bits >> k & 1)
            level_i = level_i << 1 | (low_bits >> (k - 1) & 1)
        return 2 * gray_to_binary(level_i) + 1, 2 * gray_to_binary(level_q) + 1
    return CROSS_LABELS[bits][low_bits]


def rotate(point, quadrant):
    """Place a first-quadrant point by the quadrant bits I_k Q_k (I_k the upper bit)."""
    x, y = point
    return {0b00: (x, y), 0b10: (-y, x), 0b11: (-x, -y), 0b01: (y, -x)}[quadrant]


def differential(a, b, previous_i, previous_q):
    if a == b:
        return a ^ previous_i, b ^ previous_q
    return a ^ previous_q, b ^ previous_i


class Mapper:
    """One slot's bit buffer and differential state."""

    def __init__(self, order):
        self.order = order
        self.bits = BITS[order]
        self.buffer = 0
        self.count = 0
        self.previous_i = 0
        self.previous_q = 0

    def symbol(self, tuple_bits):
        a = tuple_bits >> (self.bits - 1) & 1
        b = tuple_bits >> (self.bits - 2) & 1
        low_bits = tuple_bits & ((1 << (self.bits - 2)) - 1)
        self.previous_i, self.previous_q = differential(a, b, self.previous_i, self.previous_q)
        x, y = rotate(first_quadrant(self.order, low_bits), self.previous_i << 1 | self.previous_q)
        shift = SCALE_SHIFT[self.order]
        return x << shift, y << shift

    def byte(self, value):
        """Symbols completed by this byte, as (i, q) pairs."""
        self.buffer = (self.buffer << 8) | value
        self.count += 8
        symbols = []
        while self.count >= self.bits:
            self.count -= self.bits
            symbols.append(self.symbol(self.buffer >> self.count))
            self.buffer &= (1 << self.count) - 1
        return symbols
