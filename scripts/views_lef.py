# --------------------------------------------------------------
# views_lef.py    L-shaped LEF abstract of the routed top
# --------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("shapes")
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--spacing", type=float, default=0.21)
parser.add_argument("--blocked", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
args = parser.parse_args()


def fail(message):
    print(f"views_lef.py: {message}", file=sys.stderr)
    sys.exit(1)


# Outline and supply shapes
units = None
die = None
notch = None
supplies = {}
with open(args.shapes) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            die = db.Box(*map(int, words[1:5]))
        elif words[0] == "notch" and words[1] == "Metal1":
            notch = db.Box(*map(int, words[2:6]))
        elif words[0] == "supply" and words[2] == "TopMetal1":
            supplies.setdefault(words[1], db.Region()).insert(db.Box(*map(int, words[3:7])))
if units is None or die is None or notch is None:
    fail(f"{args.shapes} has no units, box or notch")
if sorted(supplies) != ["VDD", "VSS"]:
    fail(f"{args.shapes} has supply nets {sorted(supplies)}, not VDD and VSS")

outline = db.Region(die) - db.Region(notch)
supplies = {net: region.merged() for net, region in supplies.items()}
straps = supplies["VDD"] + supplies["VSS"]
if not (supplies["VDD"] & supplies["VSS"]).is_empty():
    fail("VDD and VSS straps overlap")


def micron(value):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shape_lines(region, indent):
    # Readers keep an obstruction's polygons apart from its boxes, so
    # every shape is written as rectangles.
    lines = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if db.Polygon(box).area() != piece.area():
                fail(f"shape at {box} is not a rectangle")
            lines.append(f"{indent}RECT  {micron(box.left)} {micron(box.bottom)} "
                         f"{micron(box.right)} {micron(box.top)} ;")
    return lines


# Raw abstract
# The signal pins are kept as written. Pins and blockage of the
# supplies are replaced.
with open(args.raw) as handle:
    raw = handle.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", raw, re.S | re.M)
if not macro:
    fail(f"{args.raw} holds no macro")
name, body = macro.group(1), macro.group(2)
blocks = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.S | re.M)
pins = {pin: re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", body, re.S | re.M).group(0)
        for pin in blocks}
header = body[:body.index("  PIN ")]
signals = [pin for pin in blocks if pin not in ("VDD", "VSS")]

# Signal pins inside the box
# A pin below the notch lies wholly inside the L, under the notch's
# blockage. Metal2 is opened above it up to the notch, one spacing
# either side, so that the block in the notch can reach it.
openings = {}
inner = []
for pin in signals:
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pins[pin]):
        box = db.Box(*(round(float(v) * units) for v in (x0, y0, x1, y1)))
        on_edge = not (db.Region(box.enlarged(1, 1)) - outline).is_empty()
        if on_edge:
            continue
        if not (box.left >= notch.left and box.top < notch.bottom):
            fail(f"pin {pin} lies inside the box and not below the notch")
        space = round(args.spacing * units)
        opening = db.Box(box.left - space, box.bottom, box.right + space, notch.bottom)
        openings.setdefault(layer, db.Region()).insert(opening)
        inner.append((pin, layer, box, db.Box(box.left - space, box.top, box.right + space, notch.bottom)))

# The openings must be free of metal in the layout.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1 or top[0].name != name:
    fail(f"{args.gds} has top cells {[cell.name for cell in top]}, not {name}")
drawn = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
         "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
scale = round(units * layout.dbu)
if scale != 1:
    fail(f"{args.gds} has a database unit of {layout.dbu} um, not {1 / units} um")
for pin, layer, box, gap in inner:
    found = db.Region(top[0].begin_shapes_rec_touching(layout.layer(*drawn[layer]), gap)) & db.Region(gap)
    if not found.is_empty():
        fail(f"{layer} above pin {pin} holds metal at {found.bbox()}")
topmetal2 = layout.layer(*drawn["TopMetal2"])
if not db.Region(top[0].begin_shapes_rec(topmetal2)).is_empty():
    fail(f"{args.gds} has TopMetal2 shapes")

# Abstract
lines = [line for line in raw[:macro.start()].splitlines()]
lines.append(f"MACRO {name}")
lines.extend(header.rstrip("\n").splitlines())
for pin in signals:
    lines.extend(pins[pin].rstrip("\n").splitlines())
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
              "      LAYER TopMetal1 ;"]
    lines += shape_lines(supplies[net], "        ")
    lines += ["    END", f"  END {net}"]

# The OVERLAP shape gives the L, so that the notch is free for
# another block. TopMetal1 is blocked beside the straps only.
lines += ["  OBS", "    LAYER OVERLAP ;"]
lines += shape_lines(outline, "     ")
for layer in args.blocked.split(","):
    region = outline - openings.get(layer, db.Region())
    if layer == "TopMetal1":
        region = region - straps
    lines.append(f"    LAYER {layer} ;")
    lines += shape_lines(region, "     ")
lines += ["  END", f"END {name}", "END LIBRARY", ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))

print(f"{name}: {len(signals)} signal pins, {len(inner)} below the notch, "
      f"{supplies['VDD'].count()} VDD and {supplies['VSS'].count()} VSS straps, "
      f"L of {outline.area() / units ** 2:,.0f} um2")
