Release 1.2: the reference model and the case generator give SHARPNESS
--- a/model/lmm_model.py
+++ b/model/lmm_model.py
@@ -27,11 +27,14 @@
 FLAG_FRAME_ERROR = 1 << 5
 FLAG_STRIP_ERROR = 1 << 6
 
+# Largest SHARPNESS
+SHARPNESS_LIMIT = 255
+
 FULL_MASK = (1 << 64) - 1
 
 # Fields that stay defined when the map contents are unknown: the tag, the
-# reserved bits and the three error flags
-UNKNOWN_MAP_MASK = (0xFF << 56) | 0xFFF0
+# reserved bit 7 and the three error flags. SHARPNESS depends on the map.
+UNKNOWN_MAP_MASK = (0xFF << 56) | 0xF0
 
 
 def census(image):
@@ -100,17 +103,41 @@
     return subpixel(minus, center, plus), False, False
 
 
+def curvature(costs_along_axis, index, last_index):
+    """c- - 2 c0 + c+ of one axis, or None on the search edge."""
+    if index == 0 or index == last_index:
+        return None
+    minus = int(costs_along_axis[index - 1])
+    center = int(costs_along_axis[index])
+    plus = int(costs_along_axis[index + 1])
+    value = minus - 2 * center + plus
+    assert value >= 1
+    return value
+
+
+def sharpness(curvature_x, curvature_y):
+    """Smaller curvature of the axes that are off the search edge, saturated, or 0."""
+    inside = [value for value in (curvature_x, curvature_y) if value is not None]
+    if not inside:
+        return 0
+    return min(min(inside), SHARPNESS_LIMIT)
+
+
 def search(patch_codes, map_codes, x0, y0, engines=DEFAULT_ENGINES):
     """Winner and fit of one search, as a dict of result fields."""
     costs = cost_surface(patch_codes, map_codes, x0, y0, engines)
     dx, dy = find_minimum(costs)
     sub_x, edge_x, plateau_x = fit_axis(costs[dy, :], dx, engines - 1)
     sub_y, edge_y, plateau_y = fit_axis(costs[:, dx], dy, SEARCH_ROWS - 1)
+    curvature_x = curvature(costs[dy, :], dx, engines - 1)
+    curvature_y = curvature(costs[:, dx], dy, SEARCH_ROWS - 1)
     return {
         "dx": dx, "dy": dy, "cost": int(costs[dy, dx]),
         "sub_x": sub_x, "sub_y": sub_y,
         "edge_x": edge_x, "edge_y": edge_y,
         "plateau_x": plateau_x, "plateau_y": plateau_y,
+        "curvature_x": curvature_x, "curvature_y": curvature_y,
+        "sharpness": sharpness(curvature_x, curvature_y),
         "costs": costs,
     }
 
@@ -125,6 +152,7 @@
         word |= (fields["cost"] & 0x1FFF) << 32
         word |= (fields["sub_x"] & 0xFF) << 24
         word |= (fields["sub_y"] & 0xFF) << 16
+        word |= (fields["sharpness"] & 0xFF) << 8
         word |= FLAG_EDGE_X if fields["edge_x"] else 0
         word |= FLAG_EDGE_Y if fields["edge_y"] else 0
         word |= FLAG_PLATEAU_X if fields["plateau_x"] else 0
@@ -146,7 +174,8 @@
         "cost": (word >> 32) & 0x1FFF,
         "sub_x": signed8((word >> 24) & 0xFF),
         "sub_y": signed8((word >> 16) & 0xFF),
-        "reserved": (word >> 7) & 0x1FF,
+        "sharpness": (word >> 8) & 0xFF,
+        "reserved": (word >> 7) & 1,
         "flags": word & 0x7F,
     }
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -33,6 +33,15 @@
 # Passes whose first row holds a winner of the up_neighbours segment
 UP_NEIGHBOUR_PASSES = (1, 2, 3, 4, 5)
 
+# Fields of the sharpness segment
+# A feature field is constant along one axis or both, so that small features
+# pin the winner with a curvature below saturation, and a block of noise gives
+# sharp minima. A job that is not placed by hand is the first cut, among at
+# most SHARPNESS_ATTEMPTS, that reaches its branch.
+SHARPNESS_FEATURES = 20
+SHARPNESS_ATTEMPTS = 3000
+NOISE_BLOCK = (1, 1, 24)
+
 
 def require(condition, message):
     if not condition:
@@ -651,6 +660,8 @@
                      f"row of a later pass, with a fit that bit 1 of the cost above changes",
     "count_crossing": "a lost job and a check job for each step of the rst_n sweep over the result count",
     "job_crossing": "one unsearched job for each step of the presetn sweep over a job's crossing",
+    "sharpness": "five strips with jobs that reach every branch of SHARPNESS, sharp minima "
+                 "before plateaus and unsearched jobs right after searched ones",
 }
 
 
@@ -787,6 +798,286 @@
     return [counts, jobs]
 
 
+def feature_field(rng, kind):
+    """A strip that is constant along x ('rows'), along y ('columns') or both ('flat')."""
+    profile = np.concatenate([rng.permutation(np.arange(20, 240, 5)),
+                              rng.permutation(np.arange(22, 242, 5))])
+    if kind == "rows":
+        image = np.repeat(profile[:lmm.STRIP_ROWS, None], lmm.STRIP_COLUMNS, axis=1)
+    elif kind == "columns":
+        image = np.repeat(profile[None, :lmm.STRIP_COLUMNS], lmm.STRIP_ROWS, axis=0)
+    else:
+        image = np.full((lmm.STRIP_ROWS, lmm.STRIP_COLUMNS), 128)
+    image = image.astype(np.int64)
+
+    # Add single pixels and pairs of a random level
+    for _ in range(SHARPNESS_FEATURES):
+        y = int(rng.integers(0, lmm.STRIP_ROWS - 1))
+        x = int(rng.integers(0, lmm.STRIP_COLUMNS - 1))
+        value = int(rng.integers(0, 256))
+        shape = int(rng.integers(0, 3))
+        if shape == 0:
+            image[y, x] = value
+        elif shape == 1:
+            image[y, x:x + 2] = value
+        else:
+            image[y:y + 2, x] = value
+
+    # Add the noise block
+    top, left, size = NOISE_BLOCK
+    image[top:top + size, left:left + size] = rng.integers(0, 256, (size, size))
+    return image
+
+
+def plateau_field(rng):
+    """Terrain with regions constant along x, along y and in both.
+
+    The flat region is brighter than any terrain pixel, so that a census code
+    centered in it sees every terrain neighbor as darker and the curvatures at
+    its corner stay below saturation.
+    """
+    image = terrain(rng)
+    profile = rng.permutation(np.arange(20, 240, 5))
+    image[2:28, 14:44] = profile[:26, None]
+    image[30:60, 2:23] = profile[None, 10:31]
+    image[40:66, 24:51] = 250
+    return image
+
+
+def plateau_cuts(engines):
+    """Origin and offset of a cut at the first offset of each plateau region of plateau_field."""
+    last = largest_x0(engines)
+    x0 = min(4, last)
+    corner_x0 = min(3, last)
+    return {"plateau x right after a sharp minimum": (x0, 0, 14 - x0, 4),
+            "plateau y right after a sharp minimum": (0, 26, 2, 4),
+            "plateau on both axes right after a sharp minimum": (corner_x0, 30, 24 - corner_x0, 10)}
+
+
+def smallest_curvature_field(rng, engines):
+    """Terrain with rows constant along x from column 13 on, and the cut whose curvature is 1.
+
+    Column 13 matches the rows but for one pixel, whose level is chosen so
+    that it changes exactly one census bit of the offset left of the winner.
+    """
+    image = terrain(rng)
+    profile = rng.permutation(np.arange(20, 240, 5))
+    image[2:28, 13:51] = profile[:26, None]
+    x0 = min(4, largest_x0(engines))
+    cut = (x0, 0, 14 - x0, 5)
+    patch = image[5:5 + lmm.PATCH_ROWS, 14:14 + lmm.PATCH_COLUMNS]
+    patch_codes = lmm.census(patch)
+    for row in range(12, 18):
+        for level in range(256):
+            image[row, 13] = level
+            fields = lmm.search(patch_codes, lmm.census(image), x0, 0, engines)
+            if (fields["dx"], fields["dy"], fields["sharpness"]) == (cut[2], cut[3], 1):
+                return image, cut
+        image[row, 13] = profile[row - 2]
+    require(False, "no level in column 13 gives a curvature of 1")
+
+
+def curvatures_inside(fields):
+    return fields["curvature_x"] is not None and fields["curvature_y"] is not None
+
+
+def sharp_minimum(fields):
+    """Both axes off the edge, each with a curvature above saturation."""
+    return (fields is not None and curvatures_inside(fields)
+            and min(fields["curvature_x"], fields["curvature_y"]) > lmm.SHARPNESS_LIMIT)
+
+
+def neighbour_differences(fields, axis):
+    """c- - c0 and c+ - c0 of one axis."""
+    costs = fields["costs"]
+    dx = fields["dx"]
+    dy = fields["dy"]
+    if axis == "x":
+        return int(costs[dy, dx - 1] - costs[dy, dx]), int(costs[dy, dx + 1] - costs[dy, dx])
+    return int(costs[dy - 1, dx] - costs[dy, dx]), int(costs[dy + 1, dx] - costs[dy, dx])
+
+
+def saturation_branches(fields):
+    """Saturations of the axis that gives SHARPNESS, by the one cause that exceeds 255.
+
+    A neighbour difference above 255 counts only where the other is below 256
+    and the low bytes of the two add up to less than 256, so that a sum
+    wrapped to 8 bits would not read 255.
+    """
+    names = set()
+    for axis, other in (("x", "y"), ("y", "x")):
+        value = fields[f"curvature_{axis}"]
+        other_value = fields[f"curvature_{other}"]
+        if value is None or value <= lmm.SHARPNESS_LIMIT:
+            continue
+        if other_value is not None and other_value < value:
+            continue
+        minus, plus = neighbour_differences(fields, axis)
+        low_bytes = minus % 256 + plus % 256
+        if minus < 256 and plus < 256:
+            names.add(f"saturation on {axis} from a carry")
+        if minus >= 256 and plus < 256 and low_bytes < 256:
+            names.add(f"saturation on {axis} from the earlier neighbour")
+        if plus >= 256 and minus < 256 and low_bytes < 256:
+            names.add(f"saturation on {axis} from the later neighbour")
+    return names
+
+
+def sharpness_branches(previous, fields, word):
+    """Names of the SHARPNESS branches that a result reaches."""
+    limit = lmm.SHARPNESS_LIMIT
+    names = set()
+    if word & (lmm.FLAG_FRAME_ERROR | lmm.FLAG_ORIGIN_ERROR):
+        if previous is not None and previous["sharpness"] != 0:
+            kind = "FRAME_ERROR" if word & lmm.FLAG_FRAME_ERROR else "ORIGIN_ERROR"
+            names.add(f"{kind} right after a searched result")
+        return names
+    curvature_x = fields["curvature_x"]
+    curvature_y = fields["curvature_y"]
+    value = fields["sharpness"]
+    if curvatures_inside(fields):
+        smaller = min(curvature_x, curvature_y)
+        if curvature_x < curvature_y and curvature_x < limit:
+            names.add("both inside, x smaller")
+        if curvature_y < curvature_x and curvature_y < limit:
+            names.add("both inside, y smaller")
+        if curvature_x < curvature_y < limit:
+            names.add("both inside and below 255, x smaller")
+        if curvature_y < curvature_x < limit:
+            names.add("both inside and below 255, y smaller")
+        if limit < smaller < 2 * (limit + 1):
+            names.add("saturation from 256 to 511")
+        if smaller >= 2 * (limit + 1):
+            names.add("saturation from 512 up")
+    if curvature_x is None and curvature_y is not None and value < limit:
+        names.add("x on its first edge" if fields["dx"] == 0 else "x on its last edge")
+    if curvature_y is None and curvature_x is not None and value < limit:
+        names.add("y on its first edge" if fields["dy"] == 0 else "y on its last edge")
+    if curvature_x is None and curvature_y is None:
+        names.add("both on edges")
+    after_sharp = sharp_minimum(previous)
+    if after_sharp and fields["plateau_x"] and fields["plateau_y"] and value < limit:
+        names.add("plateau on both axes right after a sharp minimum")
+    elif after_sharp and fields["plateau_x"] and value == curvature_x < limit:
+        names.add("plateau x right after a sharp minimum")
+    elif after_sharp and fields["plateau_y"] and value == curvature_y < limit:
+        names.add("plateau y right after a sharp minimum")
+    if value == 1:
+        names.add("smallest curvature of 1")
+    return names | saturation_branches(fields)
+
+
+# Jobs of the sharpness segment, strip by strip
+SHARPNESS_PLAN = [
+    ("rows", ["saturation from 512 up", "FRAME_ERROR", "y on its first edge", "y on its last edge",
+              "both inside, x smaller", "both on edges", "saturation on x from a carry"]),
+    ("columns", ["saturation from 512 up", "ORIGIN_ERROR", "x on its first edge", "x on its last edge",
+                 "both inside, y smaller", "saturation on y from a carry"]),
+    ("flat", ["both inside and below 255, x smaller", "both inside and below 255, y smaller",
+              "saturation from 256 to 511", "both on edges"]),
+    ("plateaus", ["saturation from 512 up", "plateau x right after a sharp minimum",
+                  "saturation from 512 up", "plateau y right after a sharp minimum",
+                  "saturation from 512 up", "plateau on both axes right after a sharp minimum",
+                  "saturation from 512 up", "ORIGIN_ERROR"]),
+    ("smallest", ["saturation on x from the earlier neighbour", "saturation on x from the later neighbour",
+                  "saturation on y from the earlier neighbour", "saturation on y from the later neighbour",
+                  "saturation from 512 up", "smallest curvature of 1"]),
+]
+
+
+def make_sharpness(rng, engines):
+    """Jobs that reach each branch of SHARPNESS, in the order of SHARPNESS_PLAN."""
+    segment = Segment("sharpness", rng, engines)
+    last = largest_x0(engines)
+    wanted_edges = {"x on its first edge": (0, None), "x on its last edge": (engines - 1, None),
+                    "y on its first edge": (None, 0), "y on its last edge": (None, lmm.SEARCH_ROWS - 1)}
+    corners = [(0, 0), (engines - 1, lmm.SEARCH_ROWS - 1)]
+    bad_origins = [(last + 1, 0), (0, 34)]
+    fixed_cuts = plateau_cuts(engines)
+
+    # Choose an origin and an offset, on an edge, in the noise block or at random
+    def candidate(branch, noise_block):
+        if branch in fixed_cuts:
+            return fixed_cuts[branch]
+        if branch.startswith("saturation from 512") and noise_block:
+            top, left, size = NOISE_BLOCK
+            y = top + int(rng.integers(0, size - lmm.PATCH_ROWS + 1))
+            x = left + int(rng.integers(0, size - lmm.PATCH_COLUMNS + 1))
+            dx = int(rng.integers(max(1, x - last), min(engines - 2, x) + 1))
+            dy = int(rng.integers(max(1, y - 33), min(lmm.SEARCH_ROWS - 2, y) + 1))
+            return x - dx, y - dy, dx, dy
+        x0, y0 = random_origin(rng, engines)
+        dx, dy = random_offset(rng, engines, 0)
+        edge_dx, edge_dy = corners[0] if branch == "both on edges" else wanted_edges.get(branch, (None, None))
+        return x0, y0, dx if edge_dx is None else edge_dx, dy if edge_dy is None else edge_dy
+
+    # Cut a patch, a fraction of a pixel off the offset where one neighbour
+    # difference alone is to exceed 255
+    def cut(strip, x0, y0, dx, dy, branch):
+        if branch.endswith("neighbour"):
+            fraction = random_fraction(rng)
+            return cut_patch(rng, strip, y0 + dy + fraction[1], x0 + dx + fraction[0], 0.0)
+        return strip[y0 + dy:y0 + dy + lmm.PATCH_ROWS, x0 + dx:x0 + dx + lmm.PATCH_COLUMNS]
+
+    tag = 0xE0
+    previous = None
+    for kind, branches in SHARPNESS_PLAN:
+        if kind == "plateaus":
+            strip = plateau_field(rng)
+        elif kind == "smallest":
+            strip, fixed_cuts["smallest curvature of 1"] = smallest_curvature_field(rng, engines)
+        else:
+            strip = feature_field(rng, kind)
+        segment.add_strip(strip)
+        map_codes = lmm.census(strip)
+        new_strip = True
+        for branch in branches:
+
+            # Unsearched jobs with a flagged frame or an illegal origin
+            if branch == "FRAME_ERROR":
+                segment.junk_job(tag, 0, 0, new_strip=new_strip, tlast_at=45)
+            elif branch == "ORIGIN_ERROR":
+                x0, y0 = bad_origins.pop(0)
+                segment.junk_job(tag, x0, y0, new_strip=new_strip)
+            else:
+                for attempt in range(SHARPNESS_ATTEMPTS):
+                    x0, y0, dx, dy = candidate(branch, kind in ("rows", "columns", "flat"))
+                    patch = cut(strip, x0, y0, dx, dy, branch)
+                    fields = lmm.search(lmm.census(patch), map_codes, x0, y0, engines)
+                    if branch in sharpness_branches(previous, fields, 0) or branch in fixed_cuts:
+                        break
+                require(branch in sharpness_branches(previous, fields, 0),
+                        f"sharpness: no cut of the {kind} field reaches '{branch}'")
+                print(f"make_cases: sharpness: {branch}: x0 {x0}, y0 {y0}, winner ({fields['dx']}, "
+                      f"{fields['dy']}), curvatures {fields['curvature_x']} and {fields['curvature_y']}, "
+                      f"after {attempt + 1} cuts")
+                segment.add_patch(patch)
+                segment.add_job(tag, x0, y0, new_strip=new_strip)
+                if branch == "both on edges":
+                    corners.pop(0)
+            previous = None if branch.endswith("ERROR") else fields
+            new_strip = False
+            tag += 1
+    segment.evaluate(lmm.Matcher(engines))
+
+    # Check that every branch was reached
+    require(all(mask == lmm.FULL_MASK for mask in segment.masks), "sharpness segment has a masked result")
+    reached = {}
+    for index, word in enumerate(segment.results):
+        previous = segment.details[index - 1] if index > 0 else None
+        for name in sharpness_branches(previous, segment.details[index], word):
+            reached.setdefault(name, index)
+    planned = {branch for _, branches in SHARPNESS_PLAN for branch in branches
+               if not branch.endswith("ERROR")}
+    planned |= {f"{kind} right after a searched result" for kind in ("FRAME_ERROR", "ORIGIN_ERROR")}
+    missing = sorted(planned - set(reached))
+    require(not missing, f"sharpness branches not reached: {', '.join(missing)}")
+    for name in sorted(reached, key=reached.get):
+        print(f"make_cases: sharpness: result {reached[name]} reaches {name}, "
+              f"SHARPNESS {segment.result(reached[name])['sharpness']}")
+    return segment
+
+
 def write_readme(root, rows, engines, seed):
     with open(os.path.join(root, "README.rst"), "w") as handle:
         handle.write("Testbench cases\n===============\n\n")
@@ -827,6 +1118,7 @@
     segments.append(make_phases(rng, np.random.default_rng([arguments.seed, 1]), engines))
     segments += make_crossings(rng, engines)
     segments.append(make_first_beats(np.random.default_rng([arguments.seed, 2]), engines))
+    segments.append(make_sharpness(np.random.default_rng([arguments.seed, 3]), engines))
 
     # Directed segments, each with a generator of its own so that the ones
     # above stay as they were. Stream 3 puts a beat_landings winner off its
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -50,6 +50,30 @@
     check("plateau to the right", lmm.fit_axis(plateau, 1, 3), (0, False, True))
 
 
+def sharpness_by_hand():
+    check("curvature of a fitted axis", lmm.curvature(np.array([100, 40, 70]), 1, 2), 90)
+    check("curvature of a plateau axis", lmm.curvature(np.array([9, 5, 5, 7]), 1, 3), 4)
+    check("curvature of the smallest plateau", lmm.curvature(np.array([6, 5, 5]), 1, 2), 1)
+    check("curvature at index 0", lmm.curvature(np.array([5, 9, 12]), 0, 2), None)
+    check("curvature at the last index", lmm.curvature(np.array([12, 9, 5]), 2, 2), None)
+    check("sharpness with x smaller", lmm.sharpness(14, 50), 14)
+    check("sharpness with y smaller", lmm.sharpness(50, 14), 14)
+    check("sharpness with x on the edge", lmm.sharpness(None, 30), 30)
+    check("sharpness with y on the edge", lmm.sharpness(30, None), 30)
+    check("sharpness on both edges", lmm.sharpness(None, None), 0)
+    check("sharpness at 255", lmm.sharpness(255, 300), 255)
+    check("sharpness saturated", lmm.sharpness(12288, 256), 255)
+    check("sharpness saturated on one axis", lmm.sharpness(None, 4100), 255)
+
+    # Curvatures read from a cost surface
+    costs = np.full((lmm.SEARCH_ROWS, 27), 900)
+    costs[6, 9:12] = [130, 100, 100]
+    costs[5, 10] = 160
+    costs[7, 10] = 110
+    check("curvatures of a plateau in x", (lmm.curvature(costs[6, :], 10, 26),
+                                           lmm.curvature(costs[:, 10], 6, 23)), (30, 70))
+
+
 def tie_by_hand():
     costs = np.full((lmm.SEARCH_ROWS, 32), 500)
     costs[2, 0] = 100
@@ -66,8 +90,14 @@
 
 def word_by_hand():
     fields = {"dx": 5, "dy": 7, "cost": 1234, "sub_x": -10, "sub_y": 10,
-              "edge_x": False, "edge_y": False, "plateau_x": False, "plateau_y": False}
+              "edge_x": False, "edge_y": False, "plateau_x": False, "plateau_y": False,
+              "sharpness": 0}
     check("result word", hex(lmm.result_word(0xA5, fields)), hex(0xA514E4D2F60A0000))
+    fields["sharpness"] = 0xDB
+    check("result word with sharpness", hex(lmm.result_word(0xA5, fields)), hex(0xA514E4D2F60ADB00))
+    check("sharpness decoded", lmm.decode_result(0xA514E4D2F60ADB00)["sharpness"], 0xDB)
+    check("sharpness left out without a search",
+          hex(lmm.result_word(0x3C, None, False, True, False)), hex(0x3C00000000000020))
     check("origin error word", hex(lmm.result_word(0x3C, None, True, False, True)), hex(0x3C00000000000050))
     check("job word", hex(lmm.job_word(0x81, 9, 33, True)), hex(0x81012109))
 
@@ -78,6 +108,8 @@
     check("y0 past the strip", lmm.origin_legal(0, 34, 27), False)
     check("largest legal x0 at E = 32", lmm.origin_legal(9, 0, 32), True)
     check("search flags left out on an unknown map", lmm.UNKNOWN_MAP_MASK & 0xF, 0)
+    check("sharpness left out on an unknown map", (lmm.UNKNOWN_MAP_MASK >> 8) & 0xFF, 0)
+    check("reserved bit 7 compared on an unknown map", (lmm.UNKNOWN_MAP_MASK >> 7) & 1, 1)
 
 
 def banks_by_hand():
@@ -125,6 +157,7 @@
     census_by_hand(arguments.deliberately_wrong)
     fit_by_hand()
     tie_by_hand()
+    sharpness_by_hand()
     word_by_hand()
     origins_by_hand()
     banks_by_hand()
