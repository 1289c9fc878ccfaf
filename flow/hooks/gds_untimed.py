# --------------------------------------------------------------
# gds_untimed.py    GDS copy without the stream's time stamps
# --------------------------------------------------------------

# The stream carries the time it was written, so each run of the same
# layout gave another file and another checksum. Sign-off of the top
# ties the partition's report to that checksum.
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
