# Tile bench with one map beat dropped

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Drop beat 5 of the row that slot 2 of the run's first pass loads
line = """          if (s < SLOTS - 1) begin
            beat.map_valid = 1'b1;
"""
if text.count(line) != 1:
    sys.exit("make_bad: the bench has no single map beat line for the slots of a pass")
dropped = """          if (s < SLOTS - 1) begin
            beat.map_valid = !(costs_checked == 0 && p == 0 && s == 2 && b == 5);
"""
text = text.replace(line, dropped)
open(target, "w").write(text)
print("make_bad: the bench leaves out map beat 5 of the row that slot 2 of the first pass loads")
