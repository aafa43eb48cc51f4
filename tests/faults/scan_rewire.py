# Deliberate test fault: one scan flop takes its scan input from its own D net.
# ------------------------------------------------------------------------------
# scan_rewire.py : break one chain in a copy of a netlist
# ------------------------------------------------------------------------------

import re
import sys

FLOP = 5000

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the scan input of the chosen flop is tied to the net on its D pin
flops = list(re.finditer(r"\n SDFH\w+ (\\\S+|\S+) +\((.*?)\);", text, re.S))
flop = flops[FLOP]
body = flop.group(2)
data = re.search(r"\.D\(([^()]*)\)", body).group(1)
scan = re.search(r"\.SI\(([^()]*)\)", body)
broken = body[:scan.start(1)] + data + body[scan.end(1):]
text = text[:flop.start(2)] + broken + text[flop.end(2):]
open(target, "w").write(text)
print(f"{flop.group(1)}: SI moved from {scan.group(1).strip()} to {data.strip()}")
