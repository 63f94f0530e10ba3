#!/usr/bin/env python3
# Flat SPEF with one boundary net left out

import sys

source, target = sys.argv[1:3]

# Find the last net, which the stitcher writes among the nets that cross a lane pin
last = None
with open(source) as spef:
    for number, line in enumerate(spef):
        if line.startswith("*D_NET"):
            last = number, line.split()[1]
if last is None:
    sys.exit(f"flat_boundary_cut: no nets in {source}")
start, net = last

# Copy everything else
name = "?"
with open(source) as spef, open(target, "w") as output:
    skipping = False
    for number, line in enumerate(spef):
        if line.startswith(net + " ") and name == "?":
            name = line.split(None, 1)[1].strip()
        if number == start:
            skipping = True
        if not skipping:
            output.write(line)
        elif line.startswith("*END"):
            skipping = False
print(f"flat_boundary_cut: left out net {net} ({name}) of {source}")
