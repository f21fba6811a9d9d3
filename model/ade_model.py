# ======================================================================
# ade_model.py
# Shimoda-ADE transaction-level reference model
# ======================================================================

TRACKS = 32
VALUES = 32
SUMS = 29

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_STEP_EQ = 0x010
ADDR_STEP_PRED = 0x014
ADDR_STEP_GAIN = 0x018
ADDR_INTERVAL = (0x020, 0x024, 0x028, 0x02C)
ADDR_FREEZE = 0x030
ADDR_REPUSH = 0x034
ADDR_MALFORMED = 0x040
ADDR_DEFERRED = 0x044
ADDR_WIN_ADDR = 0x050
ADDR_WIN_DATA = 0x054

ID_VALUE = 0x41444501
STEP_MASK = 0x001F3F3F
WIN_ADDR_MASK = 0x33FF
COUNTER_MAX = 0xFFFF

GROUP_ACC = 0
GROUP_COEF = 1
GROUP_COMMIT = 2

MIN24 = -(1 << 23)
MAX24 = (1 << 23) - 1


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------
def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def signed24(value):
    value &= 0xFFFFFF
    return value - 0x1000000 if value & 0x800000 else value


def sat24(value):
    return max(MIN24, min(MAX24, value))


def step_index(index):
    if index < 16:
        return 0
    if index < 28:
        return 1
    return 2


def term(accumulator, sign, shift):
    if sign == 1:
        return accumulator >> shift
    if sign == 3:
        return -(accumulator >> shift)
    return 0


def update_value(coefficient, accumulator, step):
    """Return (new coefficient, rounded byte) for one index."""
    t0 = term(accumulator, (step >> 4) & 3, step & 15)
    t1 = term(accumulator, (step >> 12) & 3, (step >> 8) & 15)
    leak = 0
    if (step >> 20) & 1:
        leak = coefficient >> (((step >> 16) & 15) + 8)
    total = coefficient + t0 + t1 - leak
    assert -(1 << 26) <= total < (1 << 26)
    new = sat24(total)
    rounded = (new + (1 << 15)) >> 16
    return new, max(-128, min(127, rounded))


# ----------------------------------------------------------------------
# Snapshot fields and lane products
# ----------------------------------------------------------------------
def unpack(word):
    return {
        "x": [signed8(word >> (8 * k)) for k in range(16)],
        "e": signed8(word >> 128),
        "n": [signed8(word >> (136 + 8 * j)) for j in range(3)],
        "p": signed8(word >> 160),
        "c": (word >> 168) & 3,
        "d": signed8(word >> 170),
        "track": (word >> 178) & 31,
        "start": (word >> 183) & 1,
    }


def pack(x, e, n, p, c, d, track, start):
    word = 0
    for k in range(16):
        word |= (x[k] & 0xFF) << (8 * k)
    word |= (e & 0xFF) << 128
    for j in range(3):
        word |= (n[j] & 0xFF) << (136 + 8 * j)
    word |= (p & 0xFF) << 160
    word |= (c & 3) << 168
    word |= (d & 0xFF) << 170
    word |= (track & 31) << 178
    word |= (start & 1) << 183
    return word


def products(word):
    """Sum index and product of each of the twenty lanes."""
    f = unpack(word)
    lanes = [(k, f["e"] * f["x"][k]) for k in range(16)]
    lanes += [(16 + 3 * f["c"] + j, f["p"] * f["n"][j]) for j in range(3)]
    lanes.append((28, f["e"] * f["d"]))
    return lanes


def burst_sums(words):
    sums = [0] * VALUES
    for word in words:
        for index, product in products(word):
            sums[index] += product
    for value in sums:
        assert -(1 << 18) <= value < (1 << 18)
    return sums


def set_to_words(set_bytes):
    return [sum((set_bytes[4 * r + v] & 0xFF) << (8 * v) for v in range(4))
            for r in range(8)]


def words_to_set(words):
    return [signed8(words[i // 4] >> (8 * (i % 4))) for i in range(VALUES)]


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
class AdeModel:
    def __init__(self):
        self.pushed = []
        self.reset()

    def reset(self):
        self.acc = [[0] * VALUES for _ in range(TRACKS)]
        self.coef = [[0] * VALUES for _ in range(TRACKS)]
        self.commit = [0] * 256
        self.count = [0] * TRACKS
        self.interval_field = [15] * TRACKS
        self.freeze = 0xFFFFFFFF
        self.step = [0, 0, 0]
        self.malformed = 0
        self.deferred = 0
        self.win_addr = 0
        self.burst = []

    # Framing
    def _malformed_event(self):
        self.malformed = min(COUNTER_MAX, self.malformed + 1)

    def snapshot(self, word, defer=False):
        """Take one accepted snapshot. defer gives the outcome of an
        unfrozen interval end, which depends on push back-pressure."""
        f = unpack(word)
        if f["start"]:
            if self.burst:
                self._malformed_event()
            self.burst = [word]
        elif not self.burst:
            self._malformed_event()
            return None
        elif f["track"] != unpack(self.burst[0])["track"]:
            self._malformed_event()
            self.burst = []
            return None
        else:
            self.burst.append(word)
        if len(self.burst) < 8:
            return None
        words, self.burst = self.burst, []
        return self._complete(f["track"], burst_sums(words), defer)

    # Burst end and decision
    def interval(self, track):
        return self.interval_field[track] + 1

    def _complete(self, track, sums, defer):
        acc = self.acc[track]
        for i in range(VALUES):
            acc[i] = sat24(acc[i] + sums[i])
        if self.count[track] + 1 < self.interval(track):
            self.count[track] += 1
            return "add"
        if (self.freeze >> track) & 1:
            self.acc[track] = [0] * VALUES
            self.count[track] = 0
            return "frozen"
        if defer:
            self.count[track] = min(self.count[track] + 1, 15)
            self.deferred = min(COUNTER_MAX, self.deferred + 1)
            return "deferred"
        set_bytes = []
        for i in range(VALUES):
            if i < SUMS:
                step = self.step[step_index(i)]
                new, rounded = update_value(self.coef[track][i], acc[i], step)
            else:
                new, rounded = 0, 0
            self.coef[track][i] = new
            set_bytes.append(rounded)
        self.acc[track] = [0] * VALUES
        self.count[track] = 0
        self._push(track, set_bytes)
        return "update"

    def _push(self, track, set_bytes):
        self.pushed.append((track, list(set_bytes)))
        for r, word in enumerate(set_to_words(set_bytes)):
            self.commit[8 * track + r] = word

    # Registers
    def write(self, address, data):
        """APB write. Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in (ADDR_ID, ADDR_STATUS):
            return False
        if address in (ADDR_STEP_EQ, ADDR_STEP_PRED, ADDR_STEP_GAIN):
            self.step[(address - ADDR_STEP_EQ) >> 2] = data & STEP_MASK
        elif address in ADDR_INTERVAL:
            base = 8 * ADDR_INTERVAL.index(address)
            for f in range(8):
                self.interval_field[base + f] = ((data >> (4 * f)) & 15) or 1
        elif address == ADDR_FREEZE:
            self.freeze = data
        elif address == ADDR_REPUSH:
            self._repush(data & 31)
        elif address == ADDR_MALFORMED:
            self.malformed = 0
        elif address == ADDR_DEFERRED:
            self.deferred = 0
        elif address == ADDR_WIN_ADDR:
            self.win_addr = data & WIN_ADDR_MASK
        elif address == ADDR_WIN_DATA:
            return self._window(True, data)[1]
        else:
            return True
        return False

    def read(self, address):
        """APB read. Returns (data, pslverr)."""
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_STATUS:
            return 0, False
        if address in (ADDR_STEP_EQ, ADDR_STEP_PRED, ADDR_STEP_GAIN):
            return self.step[(address - ADDR_STEP_EQ) >> 2], False
        if address in ADDR_INTERVAL:
            base = 8 * ADDR_INTERVAL.index(address)
            return sum(self.interval_field[base + f] << (4 * f) for f in range(8)), False
        if address == ADDR_FREEZE:
            return self.freeze, False
        if address == ADDR_REPUSH:
            return 0, False
        if address == ADDR_MALFORMED:
            return self.malformed, False
        if address == ADDR_DEFERRED:
            return self.deferred, False
        if address == ADDR_WIN_ADDR:
            return self.win_addr, False
        if address == ADDR_WIN_DATA:
            return self._window(False, 0)
        return 0, True

    # Memory window, taken as an access to an idle track
    def _window(self, is_write, data):
        group = (self.win_addr >> 12) & 3
        row = (self.win_addr >> 2) & 0xFF
        index = 4 * (row & 7) + (self.win_addr & 3)
        track = row >> 3
        if group == 3:
            return 0, True
        if group == GROUP_COMMIT:
            if is_write:
                self.commit[row] = data
            return self.commit[row], False
        memory = self.acc if group == GROUP_ACC else self.coef
        if is_write:
            memory[track][index] = signed24(data)
        return memory[track][index] & 0xFFFFFFFF, False

    # Re-push, served at once in this model
    def _repush(self, track):
        if (self.freeze >> track) & 1:
            return
        words = self.commit[8 * track:8 * track + 8]
        self.pushed.append((track, words_to_set(words)))
