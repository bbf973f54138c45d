# Scan outputs off a netlist copy
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Drop the port from the module header
header_end = text.index(");")
header = text[:header_end]
header, removed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
if removed != 1:
    sys.exit("equivalence: no scan_out in the port list of " + source)

# Keep the scan outputs as an inner wire
body, declared = re.subn(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", text[header_end:], count=1)
if declared != 1:
    sys.exit("equivalence: no scan_out declaration in " + source)

open(target, "w").write(header + body)
print("equivalence: scan_out taken off the ports of a copy of " + source)
