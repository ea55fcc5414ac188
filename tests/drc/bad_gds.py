#!/usr/bin/env python3
# Usage: bad_gds.py ENCODER_GDS OUT_GDS
# A copy of the encoder's GDS with one M3 wire 10 nm wide at (50.0, 100.0): a bad input for
# scripts/drc_windows.py, which must fail on it (M3.W.1, min width 18 nm).
import klayout.db as db, sys
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("cfs_encoder")
top.shapes(layout.layer(30, 0)).insert(db.DBox(50.0, 100.0, 50.010, 102.0))
layout.write(sys.argv[2])
