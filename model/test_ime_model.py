# ============================================================================
# test_ime_model.py : hand-worked cases for the reference model
# ============================================================================

import sys

import numpy as np

import ime_model as ime

failures = []


def check(name, seen, expected):
    if seen != expected:
        failures.append(f"{name}: expected {expected!r}, seen {seen!r}")

# ============================================================================
# Check bits, worked by hand from the position rule
# ============================================================================

# Data bit 0 sits at position 3, bit 1 at 5, bit 3 at 7, bit 4 at 9, bit 63 at 71
check("check of zero",        ime.encode64(0),               0x00)
check("check of data bit 0",  ime.encode64(1 << 0),          0x83)
check("check of data bit 1",  ime.encode64(1 << 1),          0x85)
check("check of data bit 3",  ime.encode64(1 << 3),          0x07)
check("check of data bit 4",  ime.encode64(1 << 4),          0x89)
check("check of data bit 63", ime.encode64(1 << 63),         0xC7)
check("check of all ones",    ime.encode64(2**64 - 1),       0xFF)
check("word check halves",    ime.encode_word(1 << 64 | 1),  0x8383)
check("stored word",          ime.stored_word(1 << 127) >> 128, 0xC700)

# ============================================================================
# Decoder outcomes
# ============================================================================

data = 0x0123_4567_89AB_CDEF
check_byte = ime.encode64(data)
check("clean word",           ime.decode64(data, check_byte),                   (data, False, False))
check("data bit 10 flipped",  ime.decode64(data ^ 1 << 10, check_byte),          (data, True, False))
check("data bit 63 flipped",  ime.decode64(data ^ 1 << 63, check_byte),          (data, True, False))
check("check bit 3 flipped",  ime.decode64(data, check_byte ^ 1 << 3),           (data, True, False))
check("check bit 7 flipped",  ime.decode64(data, check_byte ^ 1 << 7),           (data, True, False))
check("two data bits",        ime.decode64(data ^ 0b11 << 8, check_byte),        (data ^ 0b11 << 8, False, True))
check("data and check bit",   ime.decode64(data ^ 1, check_byte ^ 1 << 2),       (data ^ 1, False, True))

# Injection of bit 63 with its neighbour hits both code words once
word = 0xFEDC_BA98_7654_3210_0F1E_2D3C_4B5A_6978
check("double across words",  ime.loaded_word(word, ime.inject_bits(63, True)),    (word, True, False))
check("double check bits",    ime.loaded_word(word, ime.inject_bits(135, True)),   (word, True, False))
check("double wraps to 0",    ime.inject_bits(143, True),                        [143, 0])
check("double in one word",   ime.loaded_word(word, ime.inject_bits(8, True)),     (word ^ 0b11 << 8, False, True))
check("single check bit",     ime.loaded_word(word, ime.inject_bits(140, False)),  (word, True, False))

# ============================================================================
# Search
# ============================================================================

zeros = np.zeros((48, 80), dtype=np.uint8)
white = np.full((16, 16), 255, dtype=np.uint8)
best = ime.search(zeros, white)
check("largest 16x16 cost",   best[0], (65280, -16, -32))
check("largest 16x8 cost",    best[1], (32640, -16, -32))
check("largest 8x8 cost",     best[8], (16320, -16, -32))

flat = np.full((48, 80), 7, dtype=np.uint8)
check("flat tie",             ime.search(flat, np.full((16, 16), 7, dtype=np.uint8)), [(0, -16, -32)] * 9)

generator = np.random.default_rng(5)
texture = generator.integers(0, 256, (48, 80), dtype=np.uint8)
block = texture[16 + 3:32 + 3, 32 - 7:48 - 7]
check("exact copy",           ime.search(texture, block), [(0, 3, -7)] * 9)

# Two exact copies: the smaller vertical, then the smaller horizontal, wins
twin = texture.copy()
twin[16 - 5:32 - 5, 32 + 10:48 + 10] = twin[16 - 5:32 - 5, 32 - 20:48 - 20]
check("tie on horizontal",    ime.search(twin, twin[11:27, 12:28])[0], (0, -5, -20))
twin = texture.copy()
twin[16 - 5:32 - 5, 0:16] = twin[16 - 6:32 - 6, 32 + 31:48 + 31]
check("tie on vertical",      ime.search(twin, twin[10:26, 63:79])[0], (0, -6, 31))

# Quadrant order: a mismatch in the top right moves only the shapes that hold it
damaged = block.copy()
damaged[0:8, 8:16] ^= 0x80
best = ime.search(texture, damaged)
for shape in (0, 1, 4, 6):
    check(f"damaged {ime.SHAPES[shape]}", best[shape][0] > 0, True)
for shape in (2, 3, 5, 7, 8):
    check(f"clean {ime.SHAPES[shape]}", best[shape], (0, 3, -7))

# ============================================================================
# Result format
# ============================================================================

beats = ime.result_beats(5, 2, ime.FLAG_CORRECTED, [(100, -1, -1)] * 9)
check("header beat",          beats[0], 0x07FF0064_00080205)
check("shape beat",           beats[4], 0x07FF0064_07FF0064)
check("field extremes",       ime.shape_field(65535, -16, 31), 0x041F_FFFF)

# ============================================================================
# Window rules
# ============================================================================

model = ime.BlockModel()
for column in range(5):
    for row in range(64):
        model.add_refill((row == 63) << 11 | column << 6 | row, column + 1)
model.add_refill(1 << 11 | 0 << 6 | 0, 0xFF)
model.add_macroblock(np.zeros((16, 16)))
check("search ready",         model.ready(), True)
check("write held",           len(model.refill), 1)
check("window before",        int(model.window(0)[0, 0]), 1)
model.run_search()
check("write after clear",    (len(model.refill), int(model.store[0, 0, 0])), (0, 0xFF))

if failures:
    print("\n".join(failures))
    print(f"model checks FAILED: {len(failures)}")
    sys.exit(1)
print("model checks passed")
