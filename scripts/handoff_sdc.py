# Hand-off constraints with their reasons

import argparse
import fnmatch
import itertools
import re
import sys
import textwrap

TAG = "handoff_sdc"
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense")
# Commands that remove exceptions, with the commands whose checks each removes
REMOVALS = {"unset_case_analysis": ("set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"),
            "unset_disable_timing": ("set_disable_timing",)}
UNFOLLOWED = ("unset_clock_groups", "unset_path_exceptions")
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


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# A long command cut to its start, for a message
def brief(text, length=160):
    return text if len(text) <= length else f"{text[:length]} ... ({len(text)} characters)"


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


# A word that is a Tcl variable alone, whose objects are known only when the
# constraints run
def variable(word):
    return re.fullmatch(r"(\{\*\})?\$\{?[\w:]+\}?", word) is not None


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
            names = ["$"] if variable(word) else objects(word)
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
        found.append((f"{path} line {first + 1}", signature(command), reason(lines, first, last)))
    return found


# Objects of a word by kind and name, as the timer writes them
def targets(word):
    found = []
    for kind, argument in re.findall(r"(get_\w+|all_\w+)\s*(\{[^}]*\}|[^\s\]]*)", word):
        if kind.startswith("all_"):
            found.append((kind, ""))
            continue
        found.extend((kind, name.replace("\\", "")) for name in argument.strip("{}").split())
    return found


# A value as a number where it is one
def value(word):
    try:
        return float(word)
    except ValueError:
        return word.strip("{}")


# One exception as the set of its single checks: each object of its
# objects, -from and -to options on its own, with its command, flags,
# values, -through lists and clock groups. The timer names an unnamed
# clock group when it writes it, so the name is left out.
def single_checks(command):
    parts = words(command)
    flags = set()
    values = []
    throughs = []
    spread = {}
    option = None
    for word in parts[1:]:
        if word in FLAGS or word in ("-reset_path", "-data_path_only"):
            flags.add(word)
            continue
        if re.fullmatch(r"-[a-z_]+", word):
            option = word
            continue
        found = targets(word)
        if option == "-name":
            pass
        elif found and option is not None and ("through" in option or option == "-group"):
            throughs.append((option, tuple(sorted(found))))
        elif found:
            spread.setdefault(option or "objects", set()).update(found)
        else:
            values.append((option, value(word)))
        option = None
    if parts[0] == "set_clock_groups":
        throughs.sort()
    head = (parts[0], frozenset(flags), tuple(sorted(values, key=str)), tuple(throughs))
    groups = [[(name, target) for target in sorted(found)] for name, found in sorted(spread.items())]
    return {head + tuple(single) for single in itertools.product(*groups)}


# A single check in words
def describe(check):
    command, flags, values, throughs = check[:4]
    text = [command] + sorted(flags)
    for option, number in values:
        if option:
            text.append(option)
        text.append(f"{number:g}" if isinstance(number, float) else number)
    for option, group in throughs:
        text.append(f"{option} " + " ".join(f"{kind} {name}".strip() for kind, name in group))
    for option, (kind, name) in check[4:]:
        prefix = "" if option == "objects" else option + " "
        text.append(f"{prefix}{kind.replace('get_', '').rstrip('s')} {name}".strip())
    return " ".join(text)


# Exceptions that the constraints applied in this mode, as the timer
# recorded them while it read the constraints
def applied_exceptions(path, mode):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].endswith(f"in the {mode} mode"):
        fail(f"{path} is not a record of the {mode} mode")
    last = re.fullmatch(rf"# exceptions applied in the {mode} mode: (\d+)", lines[-1])
    if not last:
        fail(f"{path} has no closing count, so the constraints step did not finish it")
    found = []
    origin = None
    for first, end, text in commands(lines[1:-1]):
        if text.startswith("# "):
            origin = text[2:]
            continue
        name = text.split(" ", 1)[0]
        if name in UNFOLLOWED:
            fail(f"line {first + 2} of {path} removes exceptions with {name}, which this step does not follow")
        if (name not in EXCEPTIONS and name not in REMOVALS) or origin is None:
            fail(f"cannot read line {first + 2} of {path}: {text}")
        found.append((origin, text, single_checks(text)))
        origin = None
    if len(found) != int(last.group(1)):
        fail(f"{path} lists {len(found)} exceptions and counts {last.group(1)}")
    return found


# Exceptions that are still applied once the commands that remove them
# have run: each removal takes the checks of the same objects out of the
# exceptions before it, and an exception with no check left is gone
def remaining_exceptions(applied, level, mode):
    kept = []
    for origin, text, single in applied:
        name = text.split(" ", 1)[0]
        if name not in REMOVALS:
            kept.append((origin, text, set(single)))
            continue
        removed = {check[4:] for check in single}
        taken = 0
        for entry in kept:
            before = len(entry[2])
            entry[2].difference_update({check for check in entry[2]
                                        if check[0] in REMOVALS[name] and check[4:] in removed})
            taken += before - len(entry[2])
        say(f"{level} {mode}: {origin.split(': ', 1)[1]}, from {origin.split(': ', 1)[0]}, "
            f"removes {count(taken, 'single check')} set before it")
    return [entry for entry in kept if entry[2]]


# Every exception that the mode applies must be written, and nothing else
def compare(applied, written, level, mode):
    written_checks = set().union(*(entry[1] for entry in written)) if written else set()
    applied_checks = set().union(*(entry[2] for entry in applied)) if applied else set()
    missing = 0
    for origin, text, single in applied:
        lost = sorted(single - written_checks, key=describe)
        if lost:
            missing += 1
            say(f"{level} {mode}: missing from the written constraints: {brief(origin.split(': ', 1)[1])}, "
                f"from {origin.split(': ', 1)[0]}")
            for check in lost[:10]:
                say(f"  not written: {describe(check)}")
            if len(lost) > 10:
                say(f"  and {count(len(lost) - 10, 'more single check')} not written")
    extra = 0
    for text, single in written:
        added = sorted(single - applied_checks, key=describe)
        if added:
            extra += 1
            say(f"{level} {mode}: written but not applied in this mode: {brief(text)}")
            for check in added[:10]:
                say(f"  not applied: {describe(check)}")
            if len(added) > 10:
                say(f"  and {count(len(added) - 10, 'more single check')} not applied")
    say(f"{level} {mode}: {count(len(applied), 'exception')} applied in this mode "
        f"({count(len(applied_checks), 'single check')}), {len(written)} written "
        f"({count(len(written_checks), 'single check')}), {missing} missing, {extra} not applied")
    if missing:
        verb = "is" if missing == 1 else "are"
        fail(f"{count(missing, 'exception')} that the {mode} mode applies {verb} missing from the written "
             f"constraints of {level}")
    if extra:
        verb = "is" if extra == 1 else "are"
        fail(f"{count(extra, 'written exception')} of {level} {verb} not applied in the {mode} mode")


def pattern_match(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


# A written exception matches a committed one with the same command and
# flags, whose patterns cover every written object and each match one. An
# option that the committed constraints give as a variable matches any
# objects.
def matches(written, committed):
    if written[0] != committed[0] or written[1] != committed[1]:
        return False
    if set(written[2]) != set(committed[2]):
        return False
    for option, names in written[2].items():
        patterns = committed[2][option]
        if "$" in patterns:
            continue
        if not all(any(pattern_match(name, pattern) for pattern in patterns) for name in names):
            return False
        if not all(any(pattern_match(name, pattern) for name in names) for pattern in patterns):
            return False
    return True


# Options given as variables, so that an exact match comes first
def wildcards(entry):
    return sum("$" in patterns for patterns in entry[1][2].values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--applied", required=True, help="exceptions that the timer saw the constraints apply")
    parser.add_argument("--committed", required=True, nargs="+", help="constraints files in the order read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--name", help="module that names the level's hand-off files, else the level's name")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", action="store_true",
                        help="the scan enable check's constraints, which time scan_en in the shift mode")
    args = parser.parse_args()

    # Read both files
    try:
        raw = open(args.raw).read().splitlines()
        committed = [entry for path in args.committed for entry in committed_exceptions(path)]
        recorded = applied_exceptions(args.applied, args.mode)
    except OSError as error:
        fail(f"cannot read {error.filename}")
    sources = " and ".join(args.committed)
    applied = remaining_exceptions(recorded, args.level, args.mode)
    say(f"{sources} {'holds' if len(args.committed) == 1 else 'hold'} "
        f"{count(len(committed), 'exception command')} over all modes, "
        f"and {len(applied)} {'applies' if len(applied) == 1 else 'apply'} in the {args.mode} mode")

    # Compare the written exceptions with those that the mode applies
    written = [(text.strip(), single_checks(text.strip())) for first, last, text in commands(raw)
               if text.strip().split(" ", 1)[0] in EXCEPTIONS]
    compare(applied, written, args.level, args.mode)

    # Put each written exception's reason above it
    body = []
    annotated = 0
    missing = []
    for first, last, text in commands(raw):
        stripped = text.strip()
        if stripped.split(" ", 1)[0] in EXCEPTIONS:
            written = signature(stripped)
            found = sorted((entry for entry in committed if matches(written, entry[1])), key=wildcards)
            if not found or not found[0][2]:
                missing.append(stripped)
            else:
                body.extend("# " + part for part in textwrap.wrap(found[0][2], 74))
                annotated += 1
        body.extend(raw[first:last + 1])
    if missing:
        for text in missing:
            say(f"no written reason for: {brief(text)}")
        fail(f"{len(missing)} exceptions of the {args.mode} mode have no reason in {sources}")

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
    order = ", read in this order," if len(args.committed) > 1 else ""
    paragraph = textwrap.wrap(
        f"Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py from {sources}{order} in the {args.mode} "
        "mode, on the final layout with sign-off's parasitics of every corner. Each port budget counts from the "
        "clock arrival at its reference pin, one register of the level near the mean arrival at every corner. Each "
        "exception carries the reason that the committed constraints give for it.",
        73, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
    heading = f"# {args.level} hand-off constraints, {MODES.get(args.mode, args.mode + ' mode')}"
    if args.scan_enable:
        # Say which analysis the file serves, since sign-off's shift mode reads the first file alone
        heading += ", scan_en timed"
        paragraph += ["#"] + textwrap.wrap(
            f"Sign-off's {args.mode} mode reads {args.committed[0]} alone and holds scan_en at 1. These constraints "
            "time the switch of scan_en between shift and capture from each clock, as the scan enable check does. "
            f"Read them in place of {args.name or args.level}_{args.mode}.sdc, not after it.",
            73, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
    title = [heading, "#"] + paragraph + [
        "",
        "# Units of the kit's Liberty",
        "set_units -time ns -capacitance pF",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(title + body) + "\n")
    say(f"wrote {args.out} with {count(annotated, 'exception')}, each under its reason; no line names sign-off's "
        "SDC library or an environment variable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
