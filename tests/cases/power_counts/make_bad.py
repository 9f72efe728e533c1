# Workload dump without one SRAM's enable

import sys

source, target, signal = sys.argv[1], sys.argv[2], sys.argv[3]
scope_path, name = signal.rsplit(".", 1)
wanted = scope_path.split(".")

# Drop the signal's declaration from its scope and keep every change, since
# another signal of the dump may share its identifier
scope = []
dropped = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words and words[0] == "$scope":
            scope.append(words[2])
        elif words and words[0] == "$upscope":
            scope.pop()
        elif words and words[0] == "$var" and words[4] == name and scope[-len(wanted):] == wanted:
            dropped += 1
            continue
        writer.write(line)
if dropped != 1:
    sys.exit(f"make_bad: {signal} declared {dropped} times in {source}, not once")
print(f"make_bad: {signal} left out of {target}")
