# Top whose u_tile0 scan enable follows the stall

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the stall and scan enable connections of u_tile0
start = text.index("lmm_tile u_tile0 (")
end = text.index(";", start)
stall = re.search(r"\.stall\(([^)]*)\)", text[start:end])
scan_enable = re.search(r"\.scan_en\(([^)]*)\)", text[start:end])
if not stall or not scan_enable:
    sys.exit("make_bad_scan_enable: u_tile0 has no stall or no scan_en connection")

# Drive the tile's scan enable from the stall net, which case analysis
# does not hold
instance = text[start:end].replace(scan_enable.group(0), f".scan_en({stall.group(1)})", 1)
text = text[:start] + instance + text[end:]
open(target, "w").write(text)
print(f"make_bad_scan_enable: scan_en of u_tile0 ({scan_enable.group(1).strip()}) now follows the stall "
      f"({stall.group(1).strip()})")
