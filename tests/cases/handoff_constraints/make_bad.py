# Hand-off constraints that the checks must refuse

import os
import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# One port's latest arrival or required time moved by the given ns
if kind == "budget":
    port, added = sys.argv[4], float(sys.argv[5])
    pattern = re.compile(r"^(set_(?:input|output)_delay )(\S+)( .*-max .*\[get_ports \{" + re.escape(port) + r"\}\]\s*)$",
                         re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"make_bad: {len(matches)} -max budgets of {port} in {source}, expected one")
    before = float(matches[0][1])
    text = pattern.sub(lambda match: f"{match.group(1)}{before + added:.6f}{match.group(3)}", text)
    print(f"make_bad: the budget of {port} is now {before + added:.3f} ns instead of {before:.3f} ns")

# A line of the timer's output that sources sign-off's SDC library
elif kind == "library":
    text = re.sub(r"^(current_design \S+\n)", r"\1source /opt/signoff/sdc.tcl\n", text, count=1, flags=re.M)
    print("make_bad: the written constraints now source sign-off's SDC library")

# The committed constraints without the reason above their first exception
# of the given command, a case analysis unless named
elif kind == "reason":
    command_name = sys.argv[4] if len(sys.argv) > 4 else "set_case_analysis"
    lines = text.splitlines()
    command = next(index for index, line in enumerate(lines) if line.strip().startswith(command_name + " "))
    start = command
    while start > 0 and lines[start - 1].strip().startswith("#"):
        start -= 1
    del lines[start:command]
    text = "\n".join(lines) + "\n"
    print(f"make_bad: the comment above line {command + 1} of {source}, the first {command_name}, is removed")

# A record of the applied exceptions with one more command at its end,
# which removes the case analysis of the given port
elif kind == "unset":
    port = sys.argv[4]
    lines = text.splitlines()
    closing = re.fullmatch(r"(# exceptions applied in the \w+ mode: )(\d+)", lines[-1])
    if not closing:
        sys.exit(f"make_bad: {source} has no closing count")
    lines[-1:] = [f"# bad input line 1: unset_case_analysis [get_ports {port}]",
                  f"unset_case_analysis [list [get_ports {port}]]",
                  f"{closing.group(1)}{int(closing.group(2)) + 1}"]
    text = "\n".join(lines) + "\n"
    print(f"make_bad: the record now ends by removing the case analysis of {port}")

# The timer's output without the one exception of a command that names
# the given object, continuation lines and all
elif kind == "drop":
    command, name = sys.argv[4], sys.argv[5]
    lines = text.splitlines()
    found = []
    index = 0
    while index < len(lines):
        end = index
        while lines[end].endswith("\\") and end + 1 < len(lines):
            end += 1
        joined = " ".join(lines[index:end + 1])
        if joined.startswith(command + " ") and re.search(r"[{\s]" + re.escape(name) + r"[}\s]", joined):
            found.append((index, end))
        index = end + 1
    if len(found) != 1:
        sys.exit(f"make_bad: {len(found)} {command} commands name {name} in {source}, expected one")
    first, last = found[0]
    print(f"make_bad: removed {command} on {name}, lines {first + 1} to {last + 1} of {source}")
    del lines[first:last + 1]
    text = "\n".join(lines) + "\n"

else:
    sys.exit(f"make_bad: unknown kind {kind}")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
