# Stricter antenna check of a GDS
import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Edits of the kit's antenna deck, as sign-off's closing notes give them.
# A diode counts for a layer only when the net reaches it by that layer,
# and no net gets the ratio of a net with a diode.
EDITS = [
    ("no diode credit", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode in each ratio", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero behind a diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("kit's rule folder", r"(?m)^ *script_dir = .*$", None),
]

# Ratio that each metal and via category is judged by
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"antenna_strict: FAIL  {message}")
    sys.exit(1)


def write_deck(kit_decks, deck):
    text = (kit_decks / "antenna.drc").read_text()
    for name, pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{kit_decks}'"
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's antenna deck has no place for the edit '{name}'")
        print(f"antenna_strict: edit '{name}' made {count} times")
    deck.write_text(text)


def read_items(report):
    if not report.exists():
        fail(f"no report {report}")
    root = ElementTree.parse(report).getroot()
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                polygon = text
            else:
                fail(f"value '{text}' of a {category} marker not understood")
        items.append((category, polygon, values))
    return items


def judge(items, metal_limit, metal_allowance, level):
    status = 0
    categories = {}
    for category, polygon, values in items:
        categories.setdefault(category, []).append((polygon, values))
    if not categories:
        print(f"antenna_strict: {level}: no marker in any category")
    for category, markers in sorted(categories.items()):
        kind, _, layer = category.partition("_")
        ratio_name = METAL_RATIOS.get(layer) if kind == "Ant.b" else None
        if ratio_name is None:
            print(f"antenna_strict: FAIL  {level} {category}: {len(markers)} markers")
            status = 1
            continue
        ratios = []
        for polygon, values in markers:
            if ratio_name not in values:
                fail(f"a {category} marker has no {ratio_name}")
            ratios.append(values[ratio_name])
        worst = max(ratios)
        over = [ratio for ratio in ratios if ratio > metal_allowance]
        verdict = "FAIL " if over else "stands"
        print(f"antenna_strict: {verdict} {level} {category}: {len(markers)} gates, worst ratio {worst:.1f} "
              f"against {metal_limit:.0f}, {len(over)} above {metal_allowance:.0f}")
        if over:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-decks", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--allowance", type=float, default=220.0)
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()
    arguments.gds = arguments.gds.resolve()

    # Write the stricter deck outside the checkout
    arguments.work.mkdir(parents=True, exist_ok=True)
    deck = arguments.work / "strict.drc"
    write_deck(arguments.kit_decks, deck)

    # Run it
    report = arguments.work / f"{arguments.top}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}",
               "-rd", f"log={arguments.work / (arguments.top + '.deck.log')}"]
    print(f"antenna_strict: {arguments.top}: running the deck on {arguments.gds} with {arguments.threads} threads")
    start = time.time()
    try:
        with open(arguments.work / f"{arguments.top}.out", "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{arguments.top}: the deck did not end in {arguments.timeout} s")
    if result.returncode != 0:
        fail(f"{arguments.top}: the deck exited with {result.returncode}")
    print(f"antenna_strict: {arguments.top}: deck done in {time.time() - start:.0f} s")

    # Judge its markers
    status = judge(read_items(report), arguments.limit, arguments.allowance, arguments.top)
    print(f"antenna_strict: {arguments.top}: {'FAIL' if status else 'PASS'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
