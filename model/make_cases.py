# Testbench case generator

import argparse
import os
import sys

import numpy as np

from model import lmm_model as lmm

GENERATOR = "model/make_cases.py"

# Searches appended to the phases segment
# With 28 of them, the phases run with seed 1 begins a stall in the cycle in
# which the first beat of the search reaches stage 4 for job 48 of its first
# round and job 39 of its second, whose winners lie in group 0. Another count
# moves that landing to other jobs.
PHASES_EXTRA = 28

# Stalls on the first beats of a search
# The phases run's directed round sweeps the stall over the cycles around
# the first patch beat of a search, then lands it on each of these cycles
# once for every dx.
FIRST_BEAT_SWEEP = 11
FIRST_BEAT_LANDINGS = (1, 2)

# The beat_landings run lands the same stalls just after the last beat of the
# first row slot and on that beat, then on the map reads' steps into row
# slots 1 and 0
BEAT_LANDINGS = (9, 8)
MAP_LANDINGS = (7, -4)

# Passes whose first row holds a winner of the up_neighbours segment
UP_NEIGHBOUR_PASSES = (1, 2, 3, 4, 5)


def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


# Images

def smooth_noise(rng, rows, columns, cell):
    grid = rng.normal(size=(rows // cell + 3, columns // cell + 3))
    ys = np.arange(rows) / cell
    xs = np.arange(columns) / cell
    y_index = np.floor(ys).astype(int)
    x_index = np.floor(xs).astype(int)
    fy = (ys - y_index)[:, None]
    fx = (xs - x_index)[None, :]
    top = grid[y_index][:, x_index] * (1 - fx) + grid[y_index][:, x_index + 1] * fx
    bottom = grid[y_index + 1][:, x_index] * (1 - fx) + grid[y_index + 1][:, x_index + 1] * fx
    return top * (1 - fy) + bottom * fy


def terrain(rng, rows=lmm.STRIP_ROWS, columns=lmm.STRIP_COLUMNS):
    """Smooth random terrain with a fine texture, 8-bit."""
    image = np.zeros((rows, columns))
    for cell, amplitude in [(24, 50.0), (12, 35.0), (6, 25.0), (3, 15.0)]:
        image += amplitude * smooth_noise(rng, rows, columns, cell)
    image += rng.normal(0.0, 8.0, (rows, columns))
    image = (image - image.min()) / (image.max() - image.min())
    return np.rint(10 + 235 * image).astype(np.int64)


def sample(image, y, x, rows, columns):
    """Bilinear sample of image at (y + i, x + j)."""
    ys = np.clip(y + np.arange(rows), 0, image.shape[0] - 1)
    xs = np.clip(x + np.arange(columns), 0, image.shape[1] - 1)
    y_low = np.minimum(np.floor(ys).astype(int), image.shape[0] - 2)
    x_low = np.minimum(np.floor(xs).astype(int), image.shape[1] - 2)
    fy = (ys - y_low)[:, None]
    fx = (xs - x_low)[None, :]
    data = image.astype(float)
    top = data[y_low][:, x_low] * (1 - fx) + data[y_low][:, x_low + 1] * fx
    bottom = data[y_low + 1][:, x_low] * (1 - fx) + data[y_low + 1][:, x_low + 1] * fx
    return top * (1 - fy) + bottom * fy


def cut_patch(rng, strip, y, x, noise=3.0):
    """A 20x20 patch taken at strip pixel (y, x), with noise."""
    patch = sample(strip, y, x, lmm.PATCH_ROWS, lmm.PATCH_COLUMNS)
    patch += rng.normal(0.0, noise, patch.shape)
    return np.clip(np.rint(patch), 0, 255).astype(np.int64)


# Segments

class Segment:
    """Frames, jobs and expected results that the testbench runs as one unit."""

    def __init__(self, name, rng, engines):
        self.name = name
        self.rng = rng
        self.engines = engines
        self.strip_frames = []
        self.patch_frames = []
        self.jobs = []
        self.results = []
        self.masks = []
        self.notes = []
        self.details = []

    def filler(self, count):
        return self.rng.integers(0, 256, count)

    def _retime(self, beats, nominal, tlast_at):
        beats = [list(beat) for beat in beats]
        if tlast_at is None or tlast_at == nominal:
            return [tuple(beat) for beat in beats]
        beats[-1][0] = 0
        if tlast_at < nominal:
            beats = beats[:tlast_at]
        else:
            for _ in range(tlast_at - nominal):
                beats.append([0, int(self.rng.integers(0, 1 << 63))])
        beats[-1][0] = 1
        return [tuple(beat) for beat in beats]

    def add_strip(self, pixels, tlast_at=None):
        beats = lmm.strip_beats(pixels, self.filler)
        self.strip_frames.append(self._retime(beats, lmm.STRIP_BEATS, tlast_at))
        return len(self.strip_frames) - 1

    def add_patch(self, pixels, tlast_at=None):
        beats = lmm.patch_beats(pixels, self.filler)
        self.patch_frames.append(self._retime(beats, lmm.PATCH_BEATS, tlast_at))
        return len(self.patch_frames) - 1

    def add_job(self, tag, x0, y0, new_strip=False, expect=True):
        self.jobs.append((lmm.job_word(tag, x0, y0, new_strip), expect))
        return len(self.jobs) - 1

    def search_job(self, strip, tag, x0, y0, dx, dy, fraction=(0.0, 0.0), noise=3.0,
                   new_strip=False, expect=True):
        """A job whose patch is cut from strip at offset (dx, dy) of origin (x0, y0)."""
        patch = cut_patch(self.rng, strip, y0 + dy + fraction[1], x0 + dx + fraction[0], noise)
        self.add_patch(patch)
        return self.add_job(tag, x0, y0, new_strip, expect)

    def junk_job(self, tag, x0, y0, new_strip=False, tlast_at=None, expect=True):
        """A job whose patch is random pixels."""
        self.add_patch(self.rng.integers(0, 256, (lmm.PATCH_ROWS, lmm.PATCH_COLUMNS)), tlast_at)
        return self.add_job(tag, x0, y0, new_strip, expect)

    def evaluate(self, model, patch_prefix=(), strip_prefix=()):
        """Feed the model and record the expected result of each job."""
        model.add_patch_beats(list(patch_prefix) + [beat for frame in self.patch_frames for beat in frame])
        model.add_strip_beats(list(strip_prefix) + [beat for frame in self.strip_frames for beat in frame])
        for word, expect in self.jobs:
            if not expect:
                continue
            expected, mask, fields = model.run_job(word)
            self.results.append(expected)
            self.masks.append(mask)
            self.details.append(fields)
        return model

    def result(self, index):
        return lmm.decode_result(self.results[index])

    def write(self, root, description):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        header = f"// generated by {GENERATOR} (E = {self.engines}) for segment {self.name}"
        strip_beats = [beat for frame in self.strip_frames for beat in frame]
        patch_beats = [beat for frame in self.patch_frames for beat in frame]
        files = {
            "strip.hex": [f"{(tlast << 64) | data:017x}" for tlast, data in strip_beats],
            "patch.hex": [f"{(tlast << 64) | data:017x}" for tlast, data in patch_beats],
            "job.hex": [f"{word:08x}" for word, _ in self.jobs],
            "result.hex": [f"{word:016x}" for word in self.results],
            "mask.hex": [f"{mask:016x}" for mask in self.masks],
            "count.hex": [f"{len(strip_beats):08x}", f"{len(patch_beats):08x}",
                          f"{len(self.jobs):08x}", f"{len(self.results):08x}",
                          f"{self.engines:08x}", f"{len(self.strip_frames):08x}",
                          f"{len(self.patch_frames):08x}"],
        }
        for name, lines in files.items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(header + "\n")
                for line in lines:
                    handle.write(line + "\n")
        print(f"make_cases: {self.name}: {len(self.strip_frames)} strips, "
              f"{len(self.patch_frames)} patches, {len(self.jobs)} jobs, "
              f"{len(self.results)} expected results")
        return (self.name, description, len(self.strip_frames), len(self.patch_frames),
                len(self.jobs), len(self.results))


def search_count(segment):
    return sum(1 for fields in segment.details if fields is not None)


def largest_x0(engines):
    return lmm.MAP_COLUMNS - 1 - 14 - engines


def random_origin(rng, engines):
    return int(rng.integers(0, largest_x0(engines) + 1)), int(rng.integers(0, 34))


def random_offset(rng, engines, margin=1):
    return (int(rng.integers(margin, engines - margin)),
            int(rng.integers(margin, lmm.SEARCH_ROWS - margin)))


def random_fraction(rng):
    return (float(rng.uniform(-0.45, 0.45)), float(rng.uniform(-0.45, 0.45)))


# Cases

def make_workload(rng, engines):
    segment = Segment("workload", rng, engines)
    strip = terrain(rng)
    segment.add_strip(strip)
    for index in range(17):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        segment.search_job(strip, 0x10 + index, x0, y0, dx, dy, random_fraction(rng),
                           new_strip=index == 0)
    segment.evaluate(lmm.Matcher(engines))
    require(all(fields is not None for fields in segment.details), "workload has an unsearched job")
    require(not any(word & lmm.FLAG_STRIP_ERROR for word in segment.results), "workload strip error")
    return segment


def make_traffic(rng, engines):
    segment = Segment("traffic", rng, engines)
    tag = 0x40
    for strip_index in range(3):
        strip = terrain(rng)
        segment.add_strip(strip)
        for index in range(8):
            x0, y0 = random_origin(rng, engines)
            if index == 5:
                segment.junk_job(tag, largest_x0(engines) + 1 + strip_index, y0)
            else:
                dx, dy = random_offset(rng, engines, 0)
                segment.search_job(strip, tag, x0, y0, dx, dy, random_fraction(rng),
                                   new_strip=index == 0)
            tag += 1
    segment.evaluate(lmm.Matcher(engines))
    return segment


def make_search(rng, engines):
    """Origins, search-edge winners, out-of-range jobs, ties, plateaus and fits."""
    segment = Segment("search", rng, engines)
    last = largest_x0(engines)
    checks = []
    tag = 0x80

    def next_tag():
        nonlocal tag
        tag += 1
        return tag - 1

    # Origins and search edges
    strip = terrain(rng)
    segment.add_strip(strip)
    origin_jobs = [
        (0, 0, 0, 0, "dx = 0 and dy = 0 at x0 = 0"),
        (1, 33, engines - 1, 23, "dx = E-1 and dy = 23 at x0 = 1, y0 = 33"),
        (2, 5, 7, 0, "dy = 0 at x0 = 2"),
        (3, 20, 0, 11, "dx = 0 at x0 = 3"),
        (last, 33, 12, 23, "dy = 23 at the largest x0, y0 = 33"),
        (last, 0, engines - 1, 9, "dx = E-1 at the largest x0, y0 = 0"),
        (2, 33, 17, 6, "x0 = 2, y0 = 33"),
        (3, 0, 22, 13, "x0 = 3, y0 = 0"),
    ]
    origin_jobs = [job for job in origin_jobs if job[0] <= last]
    first = True
    for position, (x0, y0, dx, dy, note) in enumerate(origin_jobs):
        index = segment.search_job(strip, next_tag(), x0, y0, dx, dy, noise=2.0, new_strip=first)
        first = False
        checks.append((index, dx, dy, note))

        # Out-of-range jobs between searches
        if position == 2:
            segment.junk_job(next_tag(), last + 1, 0)
            segment.junk_job(next_tag(), 0, 34)
        if position == min(4, len(origin_jobs) - 1):
            segment.junk_job(next_tag(), 63, 63)
    segment.search_job(strip, next_tag(), 1, 17, 5, 5, (0.3, -0.3))

    # Ties between clones of one block
    tie_strip = terrain(rng)
    tie_jobs = []
    for x0, y0, first_offset, second_offset in [(0, 0, (engines - 7, 3), (2, 23)),
                                                (0, 30, (engines - 2, 14), (1, 14))]:
        source_y, source_x = y0 + first_offset[1], x0 + first_offset[0]
        target_y, target_x = y0 + second_offset[1], x0 + second_offset[0]
        tie_strip[target_y:target_y + 20, target_x:target_x + 20] = \
            tie_strip[source_y:source_y + 20, source_x:source_x + 20]
        tie_jobs.append((x0, y0, first_offset, second_offset))
    segment.add_strip(tie_strip)
    first = True
    for x0, y0, first_offset, second_offset in tie_jobs:
        patch = tie_strip[y0 + first_offset[1]:y0 + first_offset[1] + 20,
                          x0 + first_offset[0]:x0 + first_offset[0] + 20]
        segment.add_patch(patch)
        index = segment.add_job(next_tag(), x0, y0, new_strip=first)
        first = False
        winner = min(first_offset, second_offset, key=lambda offset: offset[1] * engines + offset[0])
        checks.append((index, winner[0], winner[1], f"tie of {first_offset} and {second_offset}"))

    # Ties across tiles and passes
    tie_strip = terrain(rng)
    tie_jobs = []
    for x0, y0, first_offset, second_offset in [(0, 0, (engines - 2, 5), (1, 6)),
                                                (0, 28, (engines - 1, 2), (4, 22))]:
        source_y, source_x = y0 + first_offset[1], x0 + first_offset[0]
        target_y, target_x = y0 + second_offset[1], x0 + second_offset[0]
        tie_strip[target_y:target_y + 20, target_x:target_x + 20] = \
            tie_strip[source_y:source_y + 20, source_x:source_x + 20]
        tie_jobs.append((x0, y0, first_offset, second_offset))
    segment.add_strip(tie_strip)
    first = True
    for x0, y0, first_offset, second_offset in tie_jobs:
        patch = tie_strip[y0 + first_offset[1]:y0 + first_offset[1] + 20,
                          x0 + first_offset[0]:x0 + first_offset[0] + 20]
        segment.add_patch(patch)
        index = segment.add_job(next_tag(), x0, y0, new_strip=first)
        first = False
        winner = min(first_offset, second_offset, key=lambda offset: offset[1] * engines + offset[0])
        checks.append((index, winner[0], winner[1], f"tie of {first_offset} and {second_offset}"))

    # Plateaus: rows constant along x, columns constant along y, and a flat area
    plateau_strip = terrain(rng)
    profile = rng.permutation(np.arange(20, 240, 5))
    plateau_strip[2:26, 14:44] = profile[:24, None]
    plateau_strip[30:60, 2:23] = profile[None, 10:31]
    plateau_strip[40:66, 24:51] = 6
    segment.add_strip(plateau_strip)
    x0 = min(4, last)
    plateau_x = segment.search_job(plateau_strip, next_tag(), x0, 0, 16 - x0, 4, noise=0.0, new_strip=True)
    plateau_y = segment.search_job(plateau_strip, next_tag(), 0, 26, 2, 5, noise=0.0)
    x0 = min(3, last)
    flat = segment.search_job(plateau_strip, next_tag(), x0, 30, 28 - x0, 14, noise=0.0)

    # Subpixel fits of both signs
    fit_strip = terrain(rng)
    segment.add_strip(fit_strip)
    fit_jobs = []
    for index, fraction in enumerate([(0.35, 0.35), (-0.35, -0.35), (0.2, -0.4), (-0.4, 0.2)]):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines, 2)
        fit_jobs.append(segment.search_job(fit_strip, next_tag(), x0, y0, dx, dy, fraction,
                                           noise=1.0, new_strip=index == 0))

    segment.evaluate(lmm.Matcher(engines))

    # Check that the crafted cases hit their targets
    # Every job of this segment is expected, so job and result indices agree
    job_to_result = {index: index for index in range(len(segment.jobs))}
    for index, dx, dy, note in checks:
        result = segment.result(job_to_result[index])
        require((result["dx"], result["dy"]) == (dx, dy),
                f"{note}: winner ({result['dx']}, {result['dy']}), wanted ({dx}, {dy})")
    flags = {name: segment.result(job_to_result[index])["flags"]
             for name, index in [("plateau x", plateau_x), ("plateau y", plateau_y), ("flat", flat)]}
    require(flags["plateau x"] & 0xF == lmm.FLAG_PLATEAU_X, f"plateau x flags {flags['plateau x']:#x}")
    require(flags["plateau y"] & 0xF == lmm.FLAG_PLATEAU_Y, f"plateau y flags {flags['plateau y']:#x}")
    require(flags["flat"] & 0xF == lmm.FLAG_PLATEAU_X | lmm.FLAG_PLATEAU_Y, f"flat flags {flags['flat']:#x}")
    signs_x = {np.sign(segment.result(job_to_result[index])["sub_x"]) for index in fit_jobs}
    signs_y = {np.sign(segment.result(job_to_result[index])["sub_y"]) for index in fit_jobs}
    require({-1, 1} <= signs_x and {-1, 1} <= signs_y, f"fit signs {signs_x} {signs_y}")
    origin_errors = sum(1 for word in segment.results if word & lmm.FLAG_ORIGIN_ERROR)
    require(origin_errors == 3, f"{origin_errors} origin errors")
    return segment


def make_frames(rng, engines):
    """Early and late tlast on both streams."""
    segment = Segment("frames", rng, engines)
    tag = 0xA0

    def next_tag():
        nonlocal tag
        tag += 1
        return tag - 1

    def search(strip, new_strip=False):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        return segment.search_job(strip, next_tag(), x0, y0, dx, dy, random_fraction(rng),
                                  new_strip=new_strip)

    first_strip = terrain(rng)
    segment.add_strip(first_strip)
    search(first_strip, True)
    segment.junk_job(next_tag(), 0, 4, tlast_at=45)
    search(first_strip)
    segment.junk_job(next_tag(), 0, 4, tlast_at=63)
    search(first_strip)
    segment.junk_job(next_tag(), 1, 2, tlast_at=1)
    segment.junk_job(next_tag(), 1, 2, tlast_at=61)
    search(first_strip)
    segment.junk_job(next_tag(), 63, 2, tlast_at=59)
    search(first_strip)

    late_strip = terrain(rng)
    segment.add_strip(late_strip, tlast_at=lmm.STRIP_BEATS + 5)
    search(late_strip, True)
    search(late_strip)

    early_strip = terrain(rng)
    segment.add_strip(early_strip, tlast_at=500)
    search(early_strip, True)
    search(early_strip)

    good_strip = terrain(rng)
    segment.add_strip(good_strip)
    search(good_strip, True)
    search(good_strip)

    segment.evaluate(lmm.Matcher(engines))
    kinds = [(word >> 4) & 7 for word in segment.results]
    require(kinds[:11] == [0, 2, 0, 2, 0, 2, 2, 0, 3, 0, 4], f"frame flags {kinds}")
    require(sum(1 for mask in segment.masks if mask != lmm.FULL_MASK) == 2, "masked results")
    return segment


def make_sequencing(rng, engines):
    """Queue order, stream waits and a strip withheld behind a result."""
    segment = Segment("sequencing", rng, engines)
    strips = [terrain(rng) for _ in range(3)]
    for strip in strips:
        segment.add_strip(strip)
    plan = [0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2]
    tag = 0xC0
    loaded = None
    for strip_index in plan:
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        segment.search_job(strips[strip_index], tag, x0, y0, dx, dy, random_fraction(rng),
                           new_strip=strip_index != loaded)
        loaded = strip_index
        tag += 1

    # One search, then unsearched jobs taken while it runs, behind a stalled result port
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    segment.search_job(strips[2], tag, x0, y0, dx, dy)
    tag += 1
    for index in range(5):
        segment.junk_job(tag, largest_x0(engines) + 1 + index, 3 * index)
        tag += 1
    segment.evaluate(lmm.Matcher(engines))
    return segment


def make_core_reset(rng, engines):
    """Four segments around three resets of rst_n."""
    model = lmm.Matcher(engines)
    segments = []

    # Phase 1: traffic stalled behind the result port, then a reset
    first = Segment("core_reset_1", rng, engines)
    strip_one = terrain(rng)
    first.add_strip(strip_one)
    for index in range(7):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        first.search_job(strip_one, 0x20 + index, x0, y0, dx, dy, new_strip=index == 0,
                         expect=index == 0)
    first.evaluate(model)
    model.reset(strip_load_cut=False)
    segments.append(first)

    # Phase 2: a job against the kept map, then a patch cut after 30 beats
    second = Segment("core_reset_2", rng, engines)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    second.search_job(strip_one, 0x30, x0, y0, dx, dy)
    second.add_patch(cut_patch(rng, strip_one, 10, 10))
    second.add_job(0x3F, 0, 0, expect=False)
    second.evaluate(model)
    require(second.results[0] & lmm.FLAG_STRIP_ERROR, "kept map without strip error")
    cut_patch_beats = second.patch_frames[1]
    model.reset(strip_load_cut=False)
    segments.append(second)

    # Phase 3: jobs A and B after the cut patch, then a strip cut by a reset
    third = Segment("core_reset_3", rng, engines)
    strip_two = terrain(rng)
    strip_three = terrain(rng)
    third.add_strip(strip_two)
    third.add_strip(strip_three)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    third.search_job(strip_one, 0x40, x0, y0, dx, dy)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    third.search_job(strip_two, 0x41, x0, y0, dx, dy, new_strip=True)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    third.search_job(strip_three, 0x42, x0, y0, dx, dy, new_strip=True, expect=False)
    third.evaluate(model, patch_prefix=cut_patch_beats[30:])
    require(third.results[0] & lmm.FLAG_STRIP_ERROR and not third.results[1] & lmm.FLAG_STRIP_ERROR,
            "strip error flags of jobs A and B")
    cut_strip_beats = third.strip_frames[1]
    model.reset(strip_load_cut=True)
    segments.append(third)

    # Phase 4: a job against the mixed map, then the remnant and a full strip
    fourth = Segment("core_reset_4", rng, engines)
    strip_four = terrain(rng)
    fourth.add_strip(strip_four)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    fourth.search_job(strip_three, 0x50, x0, y0, dx, dy)
    for index in range(2):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        fourth.search_job(strip_four, 0x51 + index, x0, y0, dx, dy, new_strip=index == 0)
    fourth.evaluate(model, strip_prefix=cut_strip_beats[300:])
    require(fourth.masks[0] == lmm.UNKNOWN_MAP_MASK and fourth.results[0] & lmm.FLAG_STRIP_ERROR,
            "job against the mixed map")
    require(fourth.masks[1] == lmm.FULL_MASK and not fourth.results[1] & lmm.FLAG_STRIP_ERROR,
            "job after the remnant strip")
    segments.append(fourth)
    return segments


def make_apb_reset(rng, engines):
    """Jobs queued across presetn, and a presetn sweep over job writes."""
    segments = []
    traffic = Segment("apb_reset_1", rng, engines)
    strip = terrain(rng)
    traffic.add_strip(strip)
    for index in range(8):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        traffic.search_job(strip, 0x60 + index, x0, y0, dx, dy, new_strip=index == 0)
    traffic.evaluate(lmm.Matcher(engines))
    segments.append(traffic)

    # One job a sweep step, searched and unsearched in turn
    sweep = Segment("apb_reset_sweep", rng, engines)
    strip = terrain(rng)
    sweep.add_strip(strip)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    sweep.search_job(strip, 0x70, x0, y0, dx, dy, new_strip=True)
    for index in range(24):
        x0, y0 = random_origin(rng, engines)
        if index % 3 == 1:
            dx, dy = random_offset(rng, engines)
            sweep.search_job(strip, 0x71 + index, x0, y0, dx, dy)
        else:
            sweep.junk_job(0x71 + index, x0, 34 + index % 8)
    sweep.evaluate(lmm.Matcher(engines))
    segments.append(sweep)
    return segments


def make_reset_sweep(rng, engines):
    """The random-reset pool and the rst_n sweep over a job write."""
    pool = Segment("pool", rng, engines)
    strip = terrain(rng)
    pool.add_strip(strip)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    pool.search_job(strip, 0x90, x0, y0, dx, dy, new_strip=True)
    pool.junk_job(0x91, largest_x0(engines) + 5, 3)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    odd_x0 = 2 * int(rng.integers(0, (largest_x0(engines) + 1) // 2)) + 1
    pool.search_job(strip, 0x92, odd_x0, y0, dx, dy)
    pool.junk_job(0x93, 0, 40)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    pool.search_job(strip, 0x94, x0 & ~1, y0, dx, dy)
    pool.evaluate(lmm.Matcher(engines))

    # Each step: a job lost to the reset, then an unsearched check job
    crossing = Segment("crossing", rng, engines)
    model = lmm.Matcher(engines)
    for step in range(32):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        lost = Segment("lost", rng, engines)
        lost.search_job(strip, 0xE0 ^ step, x0, y0, dx, dy, expect=False)
        crossing.patch_frames += lost.patch_frames
        crossing.jobs += lost.jobs
        check = Segment("check", rng, engines)
        check.junk_job(step, largest_x0(engines) + 1 + step % 8, step)
        model.reset()
        check.evaluate(model)
        crossing.patch_frames += check.patch_frames
        crossing.jobs += check.jobs
        crossing.results += check.results
        crossing.masks += check.masks
    require(all(word & lmm.FLAG_STRIP_ERROR for word in crossing.results), "check jobs")
    return [pool, crossing]


def make_registers(rng, engines):
    """Register map, a full job FIFO, both interrupt sources."""
    segment = Segment("registers", rng, engines)
    strip = terrain(rng)
    segment.add_strip(strip)
    for index in range(6):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        segment.search_job(strip, 0xB0 + index, x0, y0, dx, dy, new_strip=index == 0)
    late_strip = terrain(rng)
    segment.add_strip(late_strip, tlast_at=lmm.STRIP_BEATS + 1)
    for index in range(2):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        segment.search_job(late_strip, 0xB6 + index, x0, y0, dx, dy, new_strip=index == 0)
    good_strip = terrain(rng)
    segment.add_strip(good_strip)
    x0, y0 = random_origin(rng, engines)
    dx, dy = random_offset(rng, engines)
    segment.search_job(good_strip, 0xB8, x0, y0, dx, dy, new_strip=True)
    segment.evaluate(lmm.Matcher(engines))
    strip_errors = [bool(word & lmm.FLAG_STRIP_ERROR) for word in segment.results]
    require(strip_errors == [False] * 6 + [True, True, False], f"strip errors {strip_errors}")
    return segment


DESCRIPTIONS = {
    "workload": "one strip and 17 back-to-back searches",
    "traffic": "three strips, 24 jobs with reloads and out-of-range jobs",
    "search": "origins, search-edge winners, out-of-range jobs, ties, plateaus and fits",
    "frames": "early and late tlast on both streams",
    "sequencing": "three strips, 17 jobs for the queue-order checks",
    "core_reset_1": "traffic stalled at the result port before a reset of rst_n",
    "core_reset_2": "a job against the kept map, then a patch cut after 30 beats",
    "core_reset_3": "jobs A and B after the cut patch, then a strip cut after 300 beats",
    "core_reset_4": "a job against the mixed map, then the strip remnant and a full strip",
    "apb_reset_1": "eight jobs queued across a reset of presetn",
    "apb_reset_sweep": "one job for each step of the presetn sweep",
    "pool": "the traffic of each random reset, restarted after rst_n",
    "crossing": "a lost job and a check job for each step of the rst_n sweep",
    "registers": "a full job FIFO and both interrupt sources",
    "phases": f"one strip and {24 + PHASES_EXTRA} searches whose winners lie in the rows of the "
              f"first pass, the last {PHASES_EXTRA} at dx 0 to 7 and dy 0 to 3",
    "first_beats": f"one strip, three searches that fill the result queue, {FIRST_BEAT_SWEEP} with their "
                   f"winners anywhere, then winners at every dx of the first pass's rows, "
                   f"{len(FIRST_BEAT_LANDINGS)} rounds",
    "beat_landings": f"the searches of first_beats anew, with {len(BEAT_LANDINGS)} rounds of winners at every dx",
    "map_landings": f"the searches of first_beats anew, with {len(MAP_LANDINGS)} rounds of winners at every dx",
    "up_neighbours": f"one strip and {len(UP_NEIGHBOUR_PASSES)} searches whose winners lie in the first "
                     f"row of a later pass, with a fit that bit 1 of the cost above changes",
    "count_crossing": "a lost job and a check job for each step of the rst_n sweep over the result count",
    "job_crossing": "one unsearched job for each step of the presetn sweep over a job's crossing",
}


def make_phases(rng, extra_rng, engines):
    segment = Segment("phases", rng, engines)
    strip = terrain(rng)
    segment.add_strip(strip)

    # Put each winner in a row of the first pass or just below it, where a
    # stall early in the search would change its cost or a neighbour's
    for index in range(24):
        x0, y0 = random_origin(rng, engines)
        dx = 1 + (index * 7) % (engines - 2)
        dy = 1 + index % 4
        segment.search_job(strip, 0x80 + index, x0, y0, dx, dy, random_fraction(rng),
                           new_strip=index == 0)

    # Append searches with winners at dx 0 to 7 and dy 0 to 3, in group 0 of
    # the tiles of the first pass. Their own generator keeps the other
    # segments as they were.
    segment.rng = extra_rng
    dy_order = [0, 1, 2, 0, 1, 3]
    for index in range(PHASES_EXTRA):
        x0, y0 = random_origin(extra_rng, engines)
        dx = (index * 5) % 8
        dy = dy_order[index % len(dy_order)]
        segment.search_job(strip, 0x98 + index, x0, y0, dx, dy, random_fraction(extra_rng))
    segment.evaluate(lmm.Matcher(engines))
    require(all(fields is not None for fields in segment.details), "phases has an unsearched job")
    winners = [(fields["dx"], fields["dy"]) for fields in segment.details[24:]]
    require(all(dx < 8 and dy < 4 for dx, dy in winners), f"phases winners {winners}")
    return segment


def make_first_beats(rng, engines, name="first_beats", landings=FIRST_BEAT_LANDINGS):
    """Searches for the stalls that a directed round places on the first beats of a search."""
    segment = Segment(name, rng, engines)
    strip = terrain(rng)
    segment.add_strip(strip)

    # Three searches that fill the result queue, then one for each landing
    # of the sweep, with their winners anywhere
    for index in range(3 + FIRST_BEAT_SWEEP):
        x0, y0 = random_origin(rng, engines)
        dx, dy = random_offset(rng, engines)
        segment.search_job(strip, 0x40 + len(segment.jobs), x0, y0, dx, dy, random_fraction(rng),
                           new_strip=index == 0)

    # Then winners at every dx of the rows of the first pass, once for each
    # landing that follows the sweep, so that every group of every tile has a
    # winner or its neighbour in a pass whose first beats meet a stall
    intended = []
    for landing in range(len(landings)):
        for dx in range(engines):
            dy = (dx + 2 * landing) % 4
            x0, y0 = random_origin(rng, engines)
            intended.append((dx, dy))
            segment.search_job(strip, 0x40 + len(segment.jobs), x0, y0, dx, dy, random_fraction(rng))
    segment.evaluate(lmm.Matcher(engines))
    require(all(fields is not None for fields in segment.details), f"{name} has an unsearched job")
    winners = [(fields["dx"], fields["dy"]) for fields in segment.details[3 + FIRST_BEAT_SWEEP:]]
    require(winners == intended, f"{name} winners {winners}")
    return segment


def up_bit_moves(fields):
    """True where setting bit 1 of the cost above the winner changes the fit across-track."""
    if fields["edge_y"] or fields["plateau_y"]:
        return False
    costs = fields["costs"]
    up = int(costs[fields["dy"] - 1, fields["dx"]])
    center = int(costs[fields["dy"], fields["dx"]])
    down = int(costs[fields["dy"] + 1, fields["dx"]])
    return up & 2 == 0 and lmm.subpixel(up | 2, center, down) != fields["sub_y"]


def make_up_neighbours(rng, engines):
    """Winners in tile 0 of the later passes, whose neighbour above comes from the pass before."""
    segment = Segment("up_neighbours", rng, engines)
    strip = terrain(rng)
    segment.add_strip(strip)
    map_codes = lmm.census(strip)

    # Draw each search until its winner lies in the pass's first row and the
    # cost above it has bit 1 clear, with a fit that the bit would change
    intended = []
    for pass_index in UP_NEIGHBOUR_PASSES:
        dy = 4 * pass_index
        for _ in range(1000):
            x0, y0 = random_origin(rng, engines)
            dx = int(rng.integers(1, engines - 1))
            fraction = random_fraction(rng)
            patch = cut_patch(rng, strip, y0 + dy + fraction[1], x0 + dx + fraction[0])
            fields = lmm.search(lmm.census(patch), map_codes, x0, y0, engines)
            if (fields["dx"], fields["dy"]) == (dx, dy) and up_bit_moves(fields):
                break
        require((fields["dx"], fields["dy"]) == (dx, dy) and up_bit_moves(fields),
                f"up_neighbours found no search for pass {pass_index}")
        intended.append((dx, dy))
        segment.add_patch(patch)
        segment.add_job(0x60 + len(segment.jobs), x0, y0, new_strip=not segment.jobs)
    segment.evaluate(lmm.Matcher(engines))
    winners = [(fields["dx"], fields["dy"]) for fields in segment.details]
    require(winners == intended, f"up_neighbours winners {winners}")
    require(all(up_bit_moves(fields) for fields in segment.details), "up_neighbours fit unchanged by the bit")
    return segment


def make_crossings(rng, engines):
    """Unsearched jobs for the reset sweeps over the crossings between clocks."""

    # Each step: a job whose result a reset of rst_n flushes, then a check job
    counts = Segment("count_crossing", rng, engines)
    model = lmm.Matcher(engines)
    for step in range(24):
        lost = Segment("lost", rng, engines)
        lost.junk_job(0xC0 + step, largest_x0(engines) + 1 + step % 8, step, expect=False)
        counts.patch_frames += lost.patch_frames
        counts.jobs += lost.jobs
        check = Segment("check", rng, engines)
        check.junk_job(0xD8 + step, 0, 34 + step % 8)
        model.reset()
        check.evaluate(model)
        counts.patch_frames += check.patch_frames
        counts.jobs += check.jobs
        counts.results += check.results
        counts.masks += check.masks

    # One job a step, which a reset of presetn must not lose
    jobs = Segment("job_crossing", rng, engines)
    for step in range(16):
        jobs.junk_job(0xA0 + step, largest_x0(engines) + 1 + step % 8, step)
    jobs.evaluate(lmm.Matcher(engines))
    return [counts, jobs]


def write_readme(root, rows, engines, seed):
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write("Testbench cases\n===============\n\n")
        handle.write(f"The folders in the table below are generated by ``{GENERATOR}`` with "
                     f"``--engines {engines} --seed {seed}``. Do not edit them; run the generator "
                     "again instead. The generator writes only these folders and this file.\n\n")
        handle.write("Each folder is a segment, the frames, jobs and expected results that a "
                     "testbench run sends and checks in order. ``strip.hex`` "
                     "and ``patch.hex`` hold the beats of the frames in order, as ``{tlast, tdata}`` "
                     "in 65 bits. ``job.hex`` holds the ``JOB`` register values in queue order, "
                     "``result.hex`` and ``mask.hex`` the expected result words and the bits that "
                     "are compared, and ``count.hex`` the numbers of strip beats, patch beats, jobs "
                     "and results, the engine count, and the numbers of strip and patch frames.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - Segment\n     - Contents\n     - Strips\n     - Patches\n"
                     "     - Jobs\n     - Results\n")
        for name, description, strips, patches, jobs, results in rows:
            handle.write(f"   * - ``{name}``\n     - {description}\n     - {strips}\n"
                         f"     - {patches}\n     - {jobs}\n     - {results}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--engines", type=int, default=lmm.DEFAULT_ENGINES)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    require(24 <= arguments.engines <= 40, "engines must lie between 24 and 40")

    rng = np.random.default_rng(arguments.seed)
    engines = arguments.engines
    segments = [make_workload(rng, engines), make_traffic(rng, engines), make_search(rng, engines),
                make_frames(rng, engines), make_sequencing(rng, engines)]
    segments += make_core_reset(rng, engines)
    segments += make_apb_reset(rng, engines)
    segments += make_reset_sweep(rng, engines)
    segments.append(make_registers(rng, engines))
    segments.append(make_phases(rng, np.random.default_rng([arguments.seed, 1]), engines))
    segments += make_crossings(rng, engines)
    segments.append(make_first_beats(np.random.default_rng([arguments.seed, 2]), engines))

    # Directed segments, each with a generator of its own so that the ones
    # above stay as they were. Stream 3 puts a beat_landings winner off its
    # dx, so that segment takes stream 4.
    segments.append(make_first_beats(np.random.default_rng([arguments.seed, 4]), engines, "beat_landings",
                                     BEAT_LANDINGS))
    segments.append(make_up_neighbours(np.random.default_rng([arguments.seed, 5]), engines))
    segments.append(make_first_beats(np.random.default_rng([arguments.seed, 6]), engines, "map_landings",
                                     MAP_LANDINGS))

    os.makedirs(arguments.out, exist_ok=True)
    rows = [segment.write(arguments.out, DESCRIPTIONS[segment.name]) for segment in segments]
    write_readme(arguments.out, rows, engines, arguments.seed)
    print(f"make_cases: wrote {len(rows)} segments to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
