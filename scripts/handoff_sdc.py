# Hand-off constraints with their reasons

import argparse
import fnmatch
import re
import sys
import textwrap

TAG = "handoff_sdc"
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense")
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-asynchronous",
         "-logically_exclusive", "-physically_exclusive")
# Text that no line may hold, and text that no command may hold
FORBIDDEN = ((r"/opt/signoff", "names sign-off's SDC library"), (r"env\(", "reads an environment variable"),
             (r"SIGNOFF_", "names sign-off's mode variable"))
FORBIDDEN_IN_COMMANDS = ((r"\bat_mean_arrival\b", "calls sign-off's SDC library"),
                         (r"\bmean_clock_arrival\b", "calls sign-off's SDC library"),
                         (r"^\s*source\s", "sources another file"),
                         (r"\$::|\s::", "names a Tcl namespace or global"))
MODES = {"func": "functional mode", "shift": "scan shift mode"}


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Split a Tcl command into its words, keeping braces and brackets whole
def words(command):
    found = []
    current = ""
    depth = 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


# Object names or patterns in a word, from get_ports, get_clocks and the like
def objects(word):
    names = []
    for kind, argument in re.findall(r"(get_\w+|all_\w+)\s*(\{[^}]*\}|[^\s\]]*)", word):
        if kind.startswith("all_"):
            names.append(kind)
            continue
        names.extend(argument.strip("{}").split())
    return [name.replace("\\", "") for name in names]


# Command name, flags and the objects of each option
def signature(command):
    parts = words(command)
    flags = set()
    options = {}
    option = "objects"
    for word in parts[1:]:
        if word in FLAGS:
            flags.add(word)
        elif re.fullmatch(r"-[a-z_]+", word):
            option = word
        else:
            names = objects(word)
            if names:
                options.setdefault(option, []).extend(names)
            option = "objects"
    return parts[0], frozenset(flags), options


# Commands of a file with their line numbers, continuations joined
def commands(lines):
    found = []
    index = 0
    while index < len(lines):
        start = index
        text = lines[index].rstrip("\n")
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        found.append((start, index, text))
        index += 1
    return found


# The comment right above a line, less a short label that heads it, or else
# the comment right after it
def reason(lines, first, last):
    above = []
    index = first - 1
    while index >= 0 and lines[index].strip().startswith("#"):
        above.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    if len(above) > 1 and len(above[0].split()) <= 4 and above[1][:1].isupper():
        above = above[1:]
    if above:
        return " ".join(above)
    trailing = re.search(r";\s*#\s*(.+)$", lines[first])
    if trailing:
        return trailing.group(1).strip()
    below = []
    index = last + 1
    while index < len(lines) and lines[index].strip().startswith("#"):
        below.append(lines[index].strip().lstrip("#").strip())
        index += 1
    return " ".join(below)


# Exceptions of the committed constraints, each with its reason
def committed_exceptions(path):
    lines = open(path).read().splitlines()
    found = []
    for first, last, text in commands(lines):
        stripped = text.strip()
        if stripped.split(" ", 1)[0] not in EXCEPTIONS:
            continue
        command = re.sub(r"\s*;\s*#.*$", "", stripped)
        found.append((first + 1, signature(command), reason(lines, first, last)))
    return found


def pattern_match(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


# A written exception matches a committed one with the same command and
# flags, whose patterns cover every written object and each match one
def matches(written, committed):
    if written[0] != committed[0] or written[1] != committed[1]:
        return False
    if set(written[2]) != set(committed[2]):
        return False
    for option, names in written[2].items():
        patterns = committed[2][option]
        if not all(any(pattern_match(name, pattern) for pattern in patterns) for name in names):
            return False
        if not all(any(pattern_match(name, pattern) for name in names) for pattern in patterns):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both files
    try:
        raw = open(args.raw).read().splitlines()
        committed = committed_exceptions(args.committed)
    except OSError as error:
        fail(f"cannot read {error.filename}")
    say(f"{len(committed)} exceptions with reasons in {args.committed}")

    # Put each written exception's reason above it
    body = []
    annotated = 0
    missing = []
    for first, last, text in commands(raw):
        stripped = text.strip()
        if stripped.split(" ", 1)[0] in EXCEPTIONS:
            written = signature(stripped)
            found = [entry for entry in committed if matches(written, entry[1])]
            if not found or not found[0][2]:
                missing.append(stripped)
            else:
                body.extend("# " + part for part in textwrap.wrap(found[0][2], 74))
                annotated += 1
        body.extend(raw[first:last + 1])
    if missing:
        for text in missing:
            say(f"no written reason for: {text}")
        fail(f"{len(missing)} exceptions of the {args.mode} mode have no reason in {args.committed}")

    # Refuse a line that needs sign-off's SDC library or its environment
    faults = []
    for number, line in enumerate(body, 1):
        checks = FORBIDDEN if line.lstrip().startswith("#") else FORBIDDEN + FORBIDDEN_IN_COMMANDS
        for pattern, meaning in checks:
            if re.search(pattern, line):
                faults.append(f"line {number} {meaning}: {line.strip()}")
    if faults:
        for fault in faults:
            say(fault)
        fail(f"{len(faults)} lines of the written constraints would not read in a plain timer")

    # Title and origin, then the timer's constraints
    title = [
        f"# {args.level} hand-off constraints, {MODES.get(args.mode, args.mode + ' mode')}",
        "#",
        "# Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py from",
        f"# {args.committed} in the {args.mode} mode, on the final layout with",
        "# sign-off's parasitics of every corner. Each port budget counts from the",
        "# clock arrival at its reference pin, one register of the level near the",
        "# mean arrival at every corner. Each exception carries the reason that",
        "# the committed constraints give for it.",
        "",
        "# Units of the kit's Liberty",
        "set_units -time ns -capacitance pF",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(title + body) + "\n")
    say(f"wrote {args.out} with {annotated} exceptions and their reasons; no line names sign-off's SDC library "
        "or an environment variable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
