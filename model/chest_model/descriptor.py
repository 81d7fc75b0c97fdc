from dataclasses import dataclass, field

MAX_PRB = 106
SUBBANDS = 32
SLOT_SYMBOLS = 14


@dataclass
class Descriptor:
    nprb: int = 106
    occ: int = 0
    dmrs_count: int = 3
    pos: list = field(default_factory=lambda: [2, 7, 11])
    dwell: int = 0
    tag: int = 0

    @classmethod
    def unpack(cls, word):
        word = int(word)
        return cls(
            nprb=word & 0x7F,
            occ=(word >> 7) & 1,
            dmrs_count=(word >> 8) & 3,
            pos=[(word >> 10) & 15, (word >> 14) & 15, (word >> 18) & 15],
            dwell=(word >> 22) & 7,
            tag=(word >> 32) & 0xFFFF,
        )

    def pack(self):
        pos = list(self.pos) + [0] * (3 - len(self.pos))
        word = self.nprb & 0x7F
        word |= (self.occ & 1) << 7
        word |= (self.dmrs_count & 3) << 8
        word |= (pos[0] & 15) << 10
        word |= (pos[1] & 15) << 14
        word |= (pos[2] & 15) << 18
        word |= (self.dwell & 7) << 22
        word |= (self.tag & 0xFFFF) << 32
        return word

    # clamped fields, as the dispatcher passes them to a lane
    @property
    def prbs(self):
        return min(max(int(self.nprb), 1), MAX_PRB)

    @property
    def symbols(self):
        return int(self.dmrs_count) or 1

    def clamped(self):
        return Descriptor(self.prbs, self.occ, self.symbols, list(self.pos), self.dwell, self.tag)

    @property
    def P(self):
        return 6 * self.prbs

    @property
    def w(self):
        return -(-self.P // SUBBANDS)

    @property
    def S(self):
        return -(-self.P // self.w)

    @property
    def K(self):
        return 12 * self.prbs

    @property
    def present(self):
        return [m < self.symbols for m in range(3)]

    @property
    def pilot_count(self):
        return self.P * self.symbols

    @property
    def data_symbols(self):
        taken = {int(self.pos[m]) & 15 for m in range(self.symbols)}
        free = [symbol for symbol in range(16) if symbol not in taken]
        return free[:SLOT_SYMBOLS - self.symbols]

    @property
    def n_estimates(self):
        return self.K * (SLOT_SYMBOLS - self.symbols)

    @property
    def valid(self):
        if not 1 <= self.nprb <= MAX_PRB or not 1 <= self.dmrs_count <= 3:
            return False
        places = [int(self.pos[m]) for m in range(self.dmrs_count)]
        return all(p < SLOT_SYMBOLS for p in places) and all(
            a < b for a, b in zip(places, places[1:]))
