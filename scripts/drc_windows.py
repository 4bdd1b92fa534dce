import glob
import math
import sys

import klayout.db as db

# DRC windows checked over several sign-off draws: drc_windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER...
# Sign-off cuts the die into windows of about 10 um. A window's GDS holds the shapes clipped to the window
# and a halo, so the layers whose extent is narrower than two windows locate it.
width, height = float(sys.argv[1]), float(sys.argv[2])
pitch_x = width / math.ceil(width / 10)
pitch_y = height / math.ceil(height / 10)
seen = set()
for folder in sys.argv[3:]:
    files = glob.glob(folder + '/window*.gds')
    if not files:
        sys.exit('no windows in ' + folder)
    for f in files:
        layout = db.Layout()
        layout.read(f)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            if extent.width() < 20:
                xs.append(extent.center().x)
            if extent.height() < 20:
                ys.append(extent.center().y)
        if not xs or not ys:
            sys.exit('cannot locate ' + f)
        x = sorted(xs)[len(xs) // 2]
        y = sorted(ys)[len(ys) // 2]
        seen.add((int(x // pitch_x), int(y // pitch_y)))
    print(folder, len(files), 'windows, distinct so far', len(seen))
print('distinct windows', len(seen))
