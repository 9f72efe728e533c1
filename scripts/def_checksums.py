# Final DEF checksums of the 133 MHz grade

import argparse
import hashlib
import os
import re
import sys

TAG = "def_checksums"
HEADER = """# Final DEF checksums of the 133 MHz grade, as sha256sum writes them
# Written by scripts/def_checksums.py (make def-checksums-list) from
# release run R14's build folder. make def-checksums compares each build's
# final DEF files with this list, byte for byte.
"""


def say(text):
    print(f"{TAG}: {text}", flush=True)


def checksum(path):
    # Hash one file in blocks
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    # Read the committed list, one file a line after the comments
    entries = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", text)
            if not match:
                problems.append(f"{path} line {number} not understood: {text}")
            elif match.group(2) in entries:
                problems.append(f"{path} line {number} repeats {match.group(2)}")
            else:
                entries[match.group(2)] = match.group(1)
    return entries, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that holds LEVEL/final.def")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="the committed list")
    parser.add_argument("--write", action="store_true", help="write the list instead of comparing with it")
    arguments = parser.parse_args()
    names = [f"{level}/final.def" for level in arguments.levels]

    # Hash each level's final DEF
    found = {}
    missing = []
    for name in names:
        path = os.path.join(arguments.build, name)
        if not os.path.isfile(path):
            missing.append(path)
            continue
        found[name] = checksum(path)
        say(f"{found[name]}  {path}, {os.path.getsize(path)} bytes")
    if missing:
        for path in missing:
            say(f"FAIL  missing {path}")
        sys.exit(1)

    # Write the list
    if arguments.write:
        with open(arguments.list, "w") as handle:
            handle.write(HEADER)
            for name in names:
                handle.write(f"{found[name]}  {name}\n")
        say(f"wrote {len(names)} checksums to {arguments.list}")
        return

    # Compare with the list
    if not os.path.isfile(arguments.list):
        say(f"FAIL, missing list {arguments.list}")
        sys.exit(1)
    expected, problems = read_list(arguments.list)
    for problem in problems:
        say(f"FAIL  {problem}")
    failures = len(problems)
    for name in sorted(set(expected) - set(names)):
        say(f"FAIL  {name} is in {arguments.list} but not among the levels compared")
        failures += 1
    for name in names:
        if name not in expected:
            say(f"FAIL  {name} has no checksum in {arguments.list}")
            failures += 1
        elif found[name] != expected[name]:
            say(f"FAIL  {name} differs: {found[name]}, listed {expected[name]}")
            failures += 1
        else:
            say(f"pass  {name} equals the listed file")
    if failures:
        say(f"FAIL, {failures} problems against {arguments.list}")
        sys.exit(1)
    say(f"PASS, the final DEF files of {' '.join(arguments.levels)} equal those in {arguments.list}")


if __name__ == "__main__":
    main()
