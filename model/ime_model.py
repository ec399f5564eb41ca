# ============================================================================
# ime_model.py : Anteater-IME bit-exact reference model
# ============================================================================

import numpy as np

# ============================================================================
# Sizes
# ============================================================================

STORE_COLUMNS   = 32
STORE_ROWS      = 64
WINDOW_COLUMNS  = 5
WINDOW_ROWS     = 48
WORD_PIXELS     = 16
MB_SIZE         = 16
V_RANGE         = range(-16, 16)
H_RANGE         = range(-32, 32)
RESULT_BEATS    = 5
GEOMETRY_RESET  = (120, 0)

# Header flags
FLAG_MARKED        = 1 << 16
FLAG_UNCORRECTABLE = 1 << 17
FLAG_MISMATCH      = 1 << 18
FLAG_CORRECTED     = 1 << 19

# Shape order of the result fields
SHAPES = [
    "16x16",
    "16x8 top", "16x8 bottom",
    "8x16 left", "8x16 right",
    "8x8 top left", "8x8 top right", "8x8 bottom left", "8x8 bottom right",
]

# ============================================================================
# SEC-DED (72,64) extended Hamming code
# ============================================================================

DATA_POSITIONS = [p for p in range(1, 72) if p & (p - 1) != 0]
assert len(DATA_POSITIONS) == 64


def encode64(data):
    """Check byte of one 64-bit code word."""
    check = 0
    for j in range(7):
        bit = 0
        for d, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                bit ^= data >> d & 1
        check |= bit << j
    overall = bin(data).count("1") + bin(check).count("1")
    check |= (overall & 1) << 7
    return check


def decode64(data, check):
    """Return (data as delivered, corrected, uncorrectable) for one code word."""
    recomputed = encode64(data) & 0x7F
    syndrome = recomputed ^ (check & 0x7F)
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    if parity == 0 and syndrome == 0:
        return data, False, False
    if parity == 1:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        return data, True, False
    return data, False, True


def encode_word(data128):
    """16 check bits of a 128-bit store word."""
    low = encode64(data128 & (2**64 - 1))
    high = encode64(data128 >> 64)
    return high << 8 | low


def stored_word(data128):
    """144-bit stored word {check[15:0], data[127:0]}."""
    return encode_word(data128) << 128 | data128


def decode_word(word144):
    """Return (data128, corrected, uncorrectable) of a loaded word."""
    data = word144 & (2**128 - 1)
    check = word144 >> 128
    low, low_corrected, low_bad = decode64(data & (2**64 - 1), check & 0xFF)
    high, high_corrected, high_bad = decode64(data >> 64, check >> 8)
    return high << 64 | low, low_corrected or high_corrected, low_bad or high_bad


def inject_bits(bit, double):
    """Bits of the 144-bit word that an INJECT value inverts."""
    bits = [bit]
    if double:
        bits.append((bit + 1) % 144)
    return bits


def loaded_word(data128, inverted_bits):
    """Decode a stored word after the crossbar inverted some of its bits."""
    word = stored_word(data128)
    for b in inverted_bits:
        word ^= 1 << b
    return decode_word(word)

# ============================================================================
# Pixel words
# ============================================================================


def pixels_to_word(pixels):
    word = 0
    for p, value in enumerate(pixels):
        word |= int(value) << (8 * p)
    return word


def word_to_pixels(word):
    return np.array([(word >> (8 * p)) & 0xFF for p in range(WORD_PIXELS)], dtype=np.uint8)

# ============================================================================
# Search
# ============================================================================


def search(window, macroblock):
    """Best (cost, v, h) of each shape for a 48x80 window and a 16x16 block."""
    window = np.asarray(window, dtype=np.int32)
    block = np.asarray(macroblock, dtype=np.int32)
    assert window.shape == (WINDOW_ROWS, WINDOW_COLUMNS * WORD_PIXELS)
    assert block.shape == (MB_SIZE, MB_SIZE)

    # Candidate (v, h) covers window rows 16+v.. and columns 32+h..
    views = np.lib.stride_tricks.sliding_window_view(window[:47, :79], (16, 16))
    differences = np.abs(views - block)
    quadrant = differences.reshape(32, 64, 2, 8, 2, 8).sum(axis=(3, 5))
    top_left = quadrant[:, :, 0, 0]
    top_right = quadrant[:, :, 0, 1]
    bottom_left = quadrant[:, :, 1, 0]
    bottom_right = quadrant[:, :, 1, 1]
    costs = [
        top_left + top_right + bottom_left + bottom_right,
        top_left + top_right, bottom_left + bottom_right,
        top_left + bottom_left, top_right + bottom_right,
        top_left, top_right, bottom_left, bottom_right,
    ]

    # Key {cost, v+16, h+32}, smallest wins
    vertical = np.arange(32).reshape(32, 1)
    horizontal = np.arange(64).reshape(1, 64)
    best = []
    for cost in costs:
        keys = cost.astype(np.int64) << 11 | vertical << 6 | horizontal
        key = int(keys.min())
        best.append((key >> 11, (key >> 6 & 31) - 16, (key & 63) - 32))
    return best

# ============================================================================
# Result format
# ============================================================================


def shape_field(cost, v, h):
    assert 0 <= cost < 65536 and -16 <= v <= 15 and -32 <= h <= 31
    return (v & 31) << 22 | (h & 63) << 16 | cost


def result_beats(index, row, flags, best):
    """Five 64-bit result beats."""
    header = (index & 0xFF) | (row & 0xFF) << 8 | flags
    fields = [header] + [shape_field(*key) for key in best]
    return [fields[2 * i + 1] << 32 | fields[2 * i] for i in range(RESULT_BEATS)]

# ============================================================================
# Functional block model
# ============================================================================


class BlockModel:
    """Order of writes, commits and searches as the window rules fix it.

    The model is not cycle accurate. A refill beat is applied as soon as its
    column is not committed, and a search runs once its five columns are
    committed and its macroblock is present. The rules make the outcome
    independent of timing, which is what lets the testbench compare results
    exactly.
    """

    def __init__(self):
        self.store = np.zeros((STORE_COLUMNS, STORE_ROWS, WORD_PIXELS), dtype=np.uint8)
        self.committed = [False] * STORE_COLUMNS
        self.holding = GEOMETRY_RESET
        self.refill = []
        self.macroblocks = []
        self.results = []
        self.searches = []
        self.reset_core()

    # Control
    def reset_core(self):
        self.committed = [False] * STORE_COLUMNS
        self.refill = []
        self.macroblocks = []
        self.load_geometry()
        self.row = 0

    def reset_axi(self):
        self.holding = GEOMETRY_RESET

    def flush(self):
        self.reset_core()

    def write_geometry(self, count, first):
        self.holding = (count & 0xFF, first & 31)

    def load_geometry(self):
        count, first = self.holding
        self.row_length = count if count else 256
        self.row_first = first
        self.index = 0

    # Inputs
    def add_refill(self, address, data):
        self.refill.append((address, data))

    def add_macroblock(self, pixels):
        self.macroblocks.append(np.asarray(pixels, dtype=np.uint8))

    # Progress
    def c0(self):
        return (self.row_first + self.index) % STORE_COLUMNS

    def drain_refill(self):
        while self.refill:
            address, data = self.refill[0]
            column = address >> 6 & 31
            if self.committed[column]:
                return
            self.refill.pop(0)
            self.store[column, address & 63] = word_to_pixels(data)
            if address >> 11 & 1:
                self.committed[column] = True

    def window(self, c0):
        columns = [(c0 + j) % STORE_COLUMNS for j in range(WINDOW_COLUMNS)]
        return np.concatenate([self.store[c, :WINDOW_ROWS] for c in columns], axis=1)

    def ready(self):
        self.drain_refill()
        columns = [(self.c0() + j) % STORE_COLUMNS for j in range(WINDOW_COLUMNS)]
        return bool(self.macroblocks) and all(self.committed[c] for c in columns)

    def run_search(self, inject=None, lockstep=False, corrected=False):
        """Run the next search and return its five beats.

        inject lists the inverted bits of the first loaded word (store row 0,
        column c0), which is where an injection armed with no search running
        lands. corrected marks a single error that is corrected and leaves
        the costs as they are.
        """
        if not self.ready():
            raise RuntimeError("search cannot start: window or macroblock missing")
        c0 = self.c0()
        window = self.window(c0).astype(np.int32)
        flags = 0
        if corrected:
            flags |= FLAG_CORRECTED
        if inject is not None:
            data = pixels_to_word(self.store[c0, 0])
            loaded, was_corrected, uncorrectable = loaded_word(data, inject)
            window[0, :WORD_PIXELS] = word_to_pixels(loaded)
            if was_corrected:
                flags |= FLAG_CORRECTED
            if uncorrectable:
                flags |= FLAG_UNCORRECTABLE | FLAG_MARKED
        if lockstep:
            flags |= FLAG_MISMATCH | FLAG_MARKED
        block = self.macroblocks.pop(0)
        best = search(window, block)
        beats = result_beats(self.index, self.row, flags, best)
        self.results.append(beats)
        self.searches.append(dict(c0=c0, index=self.index, row=self.row, flags=flags, best=best))

        # Commit clearing and row change
        self.index += 1
        if self.index == self.row_length:
            for j in range(WINDOW_COLUMNS):
                self.committed[(c0 + j) % STORE_COLUMNS] = False
            self.row = (self.row + 1) & 0xFF
            self.load_geometry()
        else:
            self.committed[c0] = False
        self.drain_refill()
        return beats
