#!/usr/bin/env python3
"""Bad input for the signal-layer check: a copy of a routed DEF in which the first routed
signal net gets one more wire on TopMetal1, above the top signal layer."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
in_nets = False
done = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if re.match(r"^NETS\s+\d+", line):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and not done:
            match = re.match(r"^(\s*\+\s+ROUTED\s+)(\S+)(.*)$", line)
            if match:
                point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", match.group(3))
                out.write(line)
                out.write(f"      NEW TopMetal1 ( {point.group(1)} {point.group(2)} ) ( {point.group(1)} {int(point.group(2)) + 10000} )\n")
                done = True
                continue
        out.write(line)
if not done:
    sys.exit("no routed signal net to break")
