# Landmark matcher reference model

import numpy as np

# Frame and search sizes
PATCH_ROWS = 20
PATCH_COLUMNS = 20
PATCH_BEATS_PER_ROW = 3
PATCH_BEATS = PATCH_ROWS * PATCH_BEATS_PER_ROW
STRIP_ROWS = 76
STRIP_COLUMNS = 60
STRIP_BEATS_PER_ROW = 8
STRIP_BEATS = STRIP_ROWS * STRIP_BEATS_PER_ROW
PATCH_CODES = PATCH_ROWS - 4
MAP_ROWS = STRIP_ROWS - 4
MAP_COLUMNS = STRIP_COLUMNS - 4
SEARCH_ROWS = 24
DEFAULT_ENGINES = 27
WORDS_PER_BANK = 256

# Result word flags
FLAG_EDGE_X = 1 << 0
FLAG_EDGE_Y = 1 << 1
FLAG_PLATEAU_X = 1 << 2
FLAG_PLATEAU_Y = 1 << 3
FLAG_ORIGIN_ERROR = 1 << 4
FLAG_FRAME_ERROR = 1 << 5
FLAG_STRIP_ERROR = 1 << 6

FULL_MASK = (1 << 64) - 1

# Fields that stay defined when the map contents are unknown: the tag, the
# reserved bits and the three error flags
UNKNOWN_MAP_MASK = (0xFF << 56) | 0xFFF0


def census(image):
    """Census codes of an image, shape (rows - 4, columns - 4)."""
    pixels = np.asarray(image, dtype=np.int32)
    rows, columns = pixels.shape
    center = pixels[2:rows - 2, 2:columns - 2]
    codes = np.zeros(center.shape, dtype=np.int64)
    bit = 23
    for row_offset in range(-2, 3):
        for column_offset in range(-2, 3):
            if row_offset == 0 and column_offset == 0:
                continue
            neighbor = pixels[2 + row_offset:rows - 2 + row_offset,
                              2 + column_offset:columns - 2 + column_offset]
            codes |= (neighbor < center).astype(np.int64) << bit
            bit -= 1
    return codes


def popcount(values):
    return np.bitwise_count(np.asarray(values, dtype=np.uint64)).astype(np.int64)


def origin_legal(x0, y0, engines=DEFAULT_ENGINES):
    return x0 + engines + 14 <= MAP_COLUMNS - 1 and y0 <= MAP_ROWS - SEARCH_ROWS - 15


def cost_surface(patch_codes, map_codes, x0, y0, engines=DEFAULT_ENGINES):
    """Cost of every offset, indexed [dy, dx]."""
    assert origin_legal(x0, y0, engines)
    costs = np.zeros((SEARCH_ROWS, engines), dtype=np.int64)
    for row in range(PATCH_CODES):
        for column in range(PATCH_CODES):
            window = map_codes[y0 + row:y0 + row + SEARCH_ROWS,
                               x0 + column:x0 + column + engines]
            costs += popcount(window ^ patch_codes[row, column])
    return costs


def find_minimum(costs):
    """Least cost, ties to the smallest raster index dy * E + dx."""
    flat = int(np.argmin(costs.reshape(-1)))
    engines = costs.shape[1]
    return flat % engines, flat // engines


def subpixel(minus, center, plus):
    """32 (c- - c+) / (c- - 2 c0 + c+), truncated toward zero."""
    numerator = 32 * (minus - plus)
    divisor = minus - 2 * center + plus
    assert divisor > 0
    quotient = abs(numerator) // divisor
    return quotient if numerator >= 0 else -quotient


def fit_axis(costs_along_axis, index, last_index):
    """Subpixel offset, edge flag and plateau flag of one axis."""
    if index == 0 or index == last_index:
        return 0, True, False
    minus = int(costs_along_axis[index - 1])
    center = int(costs_along_axis[index])
    plus = int(costs_along_axis[index + 1])
    if plus == center:
        return 0, False, True
    return subpixel(minus, center, plus), False, False


def search(patch_codes, map_codes, x0, y0, engines=DEFAULT_ENGINES):
    """Winner and fit of one search, as a dict of result fields."""
    costs = cost_surface(patch_codes, map_codes, x0, y0, engines)
    dx, dy = find_minimum(costs)
    sub_x, edge_x, plateau_x = fit_axis(costs[dy, :], dx, engines - 1)
    sub_y, edge_y, plateau_y = fit_axis(costs[:, dx], dy, SEARCH_ROWS - 1)
    return {
        "dx": dx, "dy": dy, "cost": int(costs[dy, dx]),
        "sub_x": sub_x, "sub_y": sub_y,
        "edge_x": edge_x, "edge_y": edge_y,
        "plateau_x": plateau_x, "plateau_y": plateau_y,
        "costs": costs,
    }


def result_word(tag, fields=None, strip_error=False, frame_error=False,
                origin_error=False):
    """Pack the 64-bit result word."""
    word = (tag & 0xFF) << 56
    if fields is not None:
        word |= (fields["dx"] & 0x3F) << 50
        word |= (fields["dy"] & 0x1F) << 45
        word |= (fields["cost"] & 0x1FFF) << 32
        word |= (fields["sub_x"] & 0xFF) << 24
        word |= (fields["sub_y"] & 0xFF) << 16
        word |= FLAG_EDGE_X if fields["edge_x"] else 0
        word |= FLAG_EDGE_Y if fields["edge_y"] else 0
        word |= FLAG_PLATEAU_X if fields["plateau_x"] else 0
        word |= FLAG_PLATEAU_Y if fields["plateau_y"] else 0
    word |= FLAG_STRIP_ERROR if strip_error else 0
    word |= FLAG_FRAME_ERROR if frame_error else 0
    word |= FLAG_ORIGIN_ERROR if origin_error else 0
    return word


def decode_result(word):
    """Unpack a result word into its fields."""
    def signed8(value):
        return value - 256 if value & 0x80 else value
    return {
        "tag": (word >> 56) & 0xFF,
        "dx": (word >> 50) & 0x3F,
        "dy": (word >> 45) & 0x1F,
        "cost": (word >> 32) & 0x1FFF,
        "sub_x": signed8((word >> 24) & 0xFF),
        "sub_y": signed8((word >> 16) & 0xFF),
        "reserved": (word >> 7) & 0x1FF,
        "flags": word & 0x7F,
    }


def job_word(tag, x0, y0, new_strip):
    """JOB register value."""
    return ((tag & 0xFF) << 24) | ((1 if new_strip else 0) << 16) | ((y0 & 0x3F) << 8) | (x0 & 0x3F)


def parse_job_word(word):
    return {
        "x0": word & 0x3F,
        "y0": (word >> 8) & 0x3F,
        "new_strip": bool((word >> 16) & 1),
        "tag": (word >> 24) & 0xFF,
    }


# Bank mapping

def map_location(y, x):
    """Bank, address and half of map code (y, x)."""
    pair = y % 4
    word = x // 2
    bank = 2 * pair + (word % 2)
    address = 14 * (y // 4) + word // 2
    return bank, address, x % 2


def patch_location(row, column):
    """Address and half of patch code (row, column)."""
    return 8 * row + column // 2, column % 2


def map_banks(map_codes):
    """Contents of the eight map banks, shape (8, 256), None where unwritten."""
    banks = [[None] * WORDS_PER_BANK for _ in range(8)]
    for y in range(MAP_ROWS):
        for x in range(0, MAP_COLUMNS, 2):
            bank, address, _ = map_location(y, x)
            banks[bank][address] = int(map_codes[y, x]) | (int(map_codes[y, x + 1]) << 24)
    return banks


def patch_bank(patch_codes):
    """Contents of one patch bank, 128 words."""
    words = [0] * 128
    for row in range(PATCH_CODES):
        for column in range(0, PATCH_CODES, 2):
            address, _ = patch_location(row, column)
            words[address] = int(patch_codes[row, column]) | (int(patch_codes[row, column + 1]) << 24)
    return words


def fetch_map_row(banks, y, x0, engines=DEFAULT_ENGINES):
    """Codes of one map row as a bank pair delivers them, from column x0 on."""
    slot_cycles = -(-(engines + 16) // 4)
    pair = y % 4
    base = 14 * (y // 4)
    codes = []
    for beat in range(slot_cycles):
        word = x0 // 2 + 2 * beat
        odd = word % 2
        even_address = base + (word + 1) // 2 if odd else base + word // 2
        odd_address = base + word // 2
        even_data = banks[2 * pair][even_address] if word + odd <= 27 else 0
        odd_data = banks[2 * pair + 1][odd_address] if word + 1 - odd <= 27 else 0
        # Swap the halves when the fetch starts on an odd word
        low, high = (odd_data, even_data) if odd else (even_data, odd_data)
        for value in (low, high):
            value = value or 0
            codes.append(value & 0xFFFFFF)
            codes.append(value >> 24)
    offset = x0 % 2
    return codes[offset:offset + engines + 15]


def bank_cost_surface(patch_words, banks, x0, y0, engines=DEFAULT_ENGINES):
    """Cost surface computed from bank contents, for checking the mapping."""
    costs = np.zeros((SEARCH_ROWS, engines), dtype=np.int64)
    for dy in range(SEARCH_ROWS):
        for row in range(PATCH_CODES):
            window = fetch_map_row(banks, y0 + dy + row, x0, engines)
            for k in range(8):
                word = patch_words[8 * row + k]
                for half in range(2):
                    column = 2 * k + half
                    code = (word >> (24 * half)) & 0xFFFFFF
                    for dx in range(engines):
                        costs[dy, dx] += bin(window[dx + column] ^ code).count("1")
    return costs


# Pixel frames

def patch_beats(pixels, filler=None):
    """Beats of a 20x20 patch, (tlast, tdata) pairs."""
    return _frame_beats(pixels, PATCH_BEATS_PER_ROW, filler)


def strip_beats(pixels, filler=None):
    """Beats of a 76x60 strip, (tlast, tdata) pairs."""
    return _frame_beats(pixels, STRIP_BEATS_PER_ROW, filler)


def _frame_beats(pixels, beats_per_row, filler):
    pixels = np.asarray(pixels, dtype=np.int64)
    rows, columns = pixels.shape
    beats = []
    for row in range(rows):
        padded = np.zeros(8 * beats_per_row, dtype=np.int64)
        if filler is not None:
            padded[:] = filler(8 * beats_per_row)
        padded[:columns] = pixels[row]
        for beat in range(beats_per_row):
            data = 0
            for byte in range(8):
                data |= int(padded[8 * beat + byte]) << (8 * byte)
            beats.append([0, data])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


def beats_to_pixels(beats, rows, columns, beats_per_row):
    """Pixels of a frame from its first rows x beats_per_row beats."""
    pixels = np.zeros((rows, columns), dtype=np.int64)
    for row in range(rows):
        for column in range(columns):
            beat = beats[row * beats_per_row + column // 8][1]
            pixels[row, column] = (beat >> (8 * (column % 8))) & 0xFF
    return pixels


def split_frames(beats, nominal):
    """Frames of a beat stream as the stream port closes them.

    Each frame is (beats, kind) with kind 'good', 'early' or 'late'. A late
    frame keeps its first nominal beats.
    """
    frames = []
    current = []
    for tlast, data in beats:
        current.append((tlast, data))
        if tlast:
            if len(current) < nominal:
                frames.append((current, "early"))
            elif len(current) == nominal:
                frames.append((current, "good"))
            else:
                frames.append((current[:nominal], "late"))
            current = []
    assert not current, "stream ends inside a frame"
    return frames


# Job-level behavior

class Matcher:
    """Job, frame, strip-flag and reset behavior of lmm_top at the ports.

    Frames are given in the order in which they reach each stream port, jobs
    in the order in which they are queued. The model pairs them as the
    specification states and returns one expected word and compare mask per
    job. A mask clears the fields that depend on a map that was only partly
    written.
    """

    def __init__(self, engines=DEFAULT_ENGINES):
        self.engines = engines
        self.map_codes = None
        self.map_known = False
        self.strip_flag = True
        self.patch_frames = []
        self.strip_frames = []
        self.first_patch_after_reset = True
        self.first_strip_after_reset = True

    # Reset of rst_n
    def reset(self, strip_load_cut=False):
        self.strip_flag = True
        self.patch_frames = []
        self.strip_frames = []
        self.first_patch_after_reset = True
        self.first_strip_after_reset = True
        if strip_load_cut:
            self.map_known = False

    def add_patch_beats(self, beats):
        for frame, kind in split_frames(beats, PATCH_BEATS):
            first = self.first_patch_after_reset
            self.first_patch_after_reset = False
            if first and kind == "early":
                continue
            self.patch_frames.append((frame, kind))

    def add_strip_beats(self, beats):
        for frame, kind in split_frames(beats, STRIP_BEATS):
            self.strip_frames.append((frame, kind))

    def _next_strip(self):
        while True:
            frame, kind = self.strip_frames.pop(0)
            first = self.first_strip_after_reset
            self.first_strip_after_reset = False
            if first and kind == "early":
                continue
            return frame, kind

    def _load_strip(self):
        frame, kind = self._next_strip()
        if kind == "early":
            self.map_known = False
            self.strip_flag = True
            return
        pixels = beats_to_pixels(frame, STRIP_ROWS, STRIP_COLUMNS, STRIP_BEATS_PER_ROW)
        self.map_codes = census(pixels)
        self.map_known = True
        self.strip_flag = kind != "good"

    def run_job(self, word):
        """Expected result word, compare mask and search details of one job."""
        job = parse_job_word(word)
        frame, kind = self.patch_frames.pop(0)
        if job["new_strip"]:
            self._load_strip()
        frame_error = kind != "good"
        origin_error = not origin_legal(job["x0"], job["y0"], self.engines)
        if frame_error or origin_error:
            expected = result_word(job["tag"], None, self.strip_flag, frame_error, origin_error)
            return expected, FULL_MASK, None
        pixels = beats_to_pixels(frame, PATCH_ROWS, PATCH_COLUMNS, PATCH_BEATS_PER_ROW)
        patch_codes = census(pixels)
        if not self.map_known:
            expected = result_word(job["tag"], None, self.strip_flag)
            return expected, UNKNOWN_MAP_MASK, None
        fields = search(patch_codes, self.map_codes, job["x0"], job["y0"], self.engines)
        expected = result_word(job["tag"], fields, self.strip_flag)
        return expected, FULL_MASK, fields
