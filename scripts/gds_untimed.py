#!/usr/bin/env python3
# GDS rewrite without timestamps

import os
import sys

import klayout.db as db

if len(sys.argv) < 2:
    sys.exit("usage: gds_untimed.py GDS [GDS ...]")

# Rewrite each file in place with zero dates in its library and cell headers, so that a rebuild
# of the same layout gives the same bytes
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path + ".untimed", options)
    check = db.Layout()
    check.read(path + ".untimed")
    if check.top_cell() is None or check.top_cell().name != layout.top_cell().name:
        sys.exit(f"gds_untimed: {path} lost its top cell when rewritten")
    if check.cells() != layout.cells():
        sys.exit(f"gds_untimed: {path} has {layout.cells()} cells but its rewrite {check.cells()}")
    os.replace(path + ".untimed", path)
    print(f"gds_untimed: rewrote {path} without timestamps, {layout.cells()} cells")
