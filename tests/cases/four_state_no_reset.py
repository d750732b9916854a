#!/usr/bin/env python3
import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: four_state_no_reset.py RTL_FOLDER COPY_FOLDER")
source, copy = sys.argv[1:]
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(source, copy)

# cfg_rvalid keeps its power-up value through reset
path = os.path.join(copy, "tse_tile_if.v")
with open(path) as handle:
    lines = handle.readlines()
reset_lines = [number for number, line in enumerate(lines) if line.strip() == "cfg_rvalid <= 1'b0;"]
if len(reset_lines) != 1:
    sys.exit("four_state_no_reset: %d reset assignments of cfg_rvalid in %s, expected 1" % (len(reset_lines), path))
del lines[reset_lines[0]]
with open(path, "w") as handle:
    handle.writelines(lines)
print("four_state_no_reset: cfg_rvalid reset removed from line %d of %s" % (reset_lines[0] + 1, path))
