# ==============================================================================
# gds_antenna.py : antenna ratios measured on the GDS
# ==============================================================================
# $PYTHON_EXE scripts/gds_antenna.py TECH.lef IN.gds TOP REPORT [THREADS [MARKERS.gds]]
#
# MARKERS.gds receives the metal of each net over the ratio, on layer 1 to 5
# for met1 to met5 (datatype 0), for scripts/antenna_nets.py.
#
# The sign-off command's antenna check reads the database, where a macro is
# only its LEF and two shorted nets stay two nets. This check reads the
# streamed layout instead, the cells' and macros' own metal and gates
# included, as the mask shops' charge sees it:
#
# - a gate is poly over diff; diff beside the poly, and tap, is a diode;
# - the nets are formed layer by layer, from poly and diff up to the metal
#   judged, so that a driver or diode counts only from the metal that joins
#   it to the gate;
# - each metal's side area (its perimeter times the technology LEF's
#   THICKNESS) is taken over the gate area of its net, and held to the
#   technology LEF's ANTENNADIFFSIDEAREARATIO: its value at no diode area
#   for a net without a diode, and its sloped part, the value at the second
#   point plus the slope times the diode area, for a net with one;
# - pin (datatype 16) and fill (datatype 28) shapes count as metal.
#
# Left out: li1 and the cut layers' area ratios, the cumulative ratios, and
# the flat top of the diode curve beyond its last point (a net with more
# diode area than that is judged against a higher limit than the rule's).
#
# Exit 0 when no net is over, 1 when one is, 2 when the input can't be read.

import re
import sys

import klayout.db as db

if len(sys.argv) not in (5, 6, 7):
    sys.exit("usage: gds_antenna.py TECH.lef IN.gds TOP REPORT [THREADS [MARKERS.gds]]")
tech_file, gds_file, top_name, report_file = sys.argv[1:5]
threads = int(sys.argv[5]) if len(sys.argv) >= 6 else 4
marker_file = sys.argv[6] if len(sys.argv) == 7 else None
markers = db.Layout()
markers.dbu = 0.001
marker_top = markers.create_cell(top_name + "_antenna")

METALS = [("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)]
VIAS = {"met2": ("via", 68), "met3": ("via2", 69), "met4": ("via3", 70), "met5": ("via4", 71)}


def fail(message):
    print("gds_antenna: ERROR, %s" % message)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Limits from the technology LEF
# ------------------------------------------------------------------------------
thickness = {}
curves = {}
layer = None
with open(tech_file) as tech:
    for line in tech:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*THICKNESS\s+([\d.]+)", line)
        if match and layer:
            thickness[layer] = float(match.group(1))
        match = re.match(r"\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*)\)\s*;", line)
        if match and layer:
            points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", match.group(1))]
            curves[layer] = points

limits = {}
for name, _ in METALS:
    if name not in thickness or name not in curves or len(curves[name]) < 4:
        fail("no THICKNESS or ANTENNADIFFSIDEAREARATIO for %s in %s" % (name, tech_file))
    points = curves[name]
    bare = points[0][1]
    (a2, r2), (a3, r3) = points[-2], points[-1]
    limits[name] = (bare, r2, (r3 - r2) / (a3 - a2), thickness[name])

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail("can't read %s: %s" % (gds_file, error))
top = layout.cell(top_name)
if top is None:
    fail("no cell %s in %s" % (top_name, gds_file))

# Pin and fill shapes are copied to the drawing datatype in every cell.
for _, number in METALS + [("li1", 67)]:
    drawing = layout.layer(number, 20)
    for datatype in (16, 28):
        source = layout.find_layer(number, datatype)
        if source is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(source)
            if not shapes.is_empty():
                cell.shapes(drawing).insert(shapes)

for number, datatype in [(65, 20), (66, 20), (66, 44), (67, 20), (67, 44), (68, 20)]:
    if layout.find_layer(number, datatype) is None:
        fail("layer %d/%d is missing from %s" % (number, datatype, gds_file))


def judge(upto):
    """Forms the nets from poly and diff up to metal `upto` and returns the
    violations of that metal as (x, y, ratio, limit, gate, diode) tuples."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads

    def make(number, datatype, name):
        return l2n.make_layer(layout.layer(number, datatype), name)

    diff = make(65, 20, "diff")
    tap = make(65, 44, "tap")
    poly = make(66, 20, "poly")
    licon = make(66, 44, "licon")
    li1 = make(67, 20, "li1")
    mcon = make(67, 44, "mcon")
    gate = poly & diff
    l2n.register(gate, "gate")
    source_drain = diff - poly
    l2n.register(source_drain, "sd")
    chain = [gate, poly, licon, li1, mcon]
    for layer_ in chain + [source_drain, tap]:
        l2n.connect(layer_)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(source_drain, licon)
    l2n.connect(tap, licon)
    l2n.connect(licon, li1)
    l2n.connect(li1, mcon)
    below = mcon
    metal = None
    for name, number in METALS:
        if name != "met1":
            via_name, via_number = VIAS[name]
            via = make(via_number, 44, via_name)
            l2n.connect(via)
            l2n.connect(below, via)
            below = via
        metal = make(number, 20, name)
        l2n.connect(metal)
        l2n.connect(below, metal)
        below = metal
        if name == upto:
            break
    l2n.extract_netlist()

    bare, sloped, slope, thick = limits[upto]
    found = []
    # Nets without a diode on this metal or below: the bare limit.
    # Each call fills its own text collection.
    bare_texts = db.Texts()
    bare_metal = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thick, bare, [source_drain, tap], bare_texts)
    # Nets with one: the sloped part of the curve.
    sloped_texts = db.Texts()
    sloped_metal = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thick, sloped, [[source_drain, slope], [tap, slope]], sloped_texts)
    level = [name for name, _ in METALS].index(upto) + 1
    marker_layer = markers.layer(level, 0)
    for region in (bare_metal, sloped_metal):
        region.flatten()
        for polygon in region.each():
            marker_top.shapes(marker_layer).insert(polygon.to_dtype(layout.dbu))
    seen = set()
    for text in list(bare_texts.each()) + list(sloped_texts.each()):
        fields = dict(re.findall(r"(\w+): ([-\d.e+]+)", text.string))
        if "ratio" not in fields or "max_ratio" not in fields:
            fail("unparsed antenna text on %s: %s" % (upto, text.string))
        x = text.trans.disp.x * layout.dbu
        y = text.trans.disp.y * layout.dbu
        key = (round(x, 3), round(y, 3))
        if key in seen:
            continue
        seen.add(key)
        # With diodes the text also gives the limit that their area raised.
        limit = float(fields.get("max_ratio_eff", fields["max_ratio"]))
        found.append((x, y, float(fields["ratio"]), limit, float(fields.get("agate", "nan"))))
    return found


lines = []
total = 0
worst = (0.0, None)
for name, _ in METALS:
    found = judge(name)
    found.sort(key=lambda item: -item[2])
    total += len(found)
    line = "%s: %d nets over" % (name, len(found))
    if found:
        x, y, ratio, limit, gate_area = found[0]
        line += ", worst %.0f against %.0f at (%.3f, %.3f) um, gate area %.4f um2" % (ratio, limit, x, y, gate_area)
        if ratio > worst[0]:
            worst = (ratio, name)
    print("gds_antenna: " + line)
    lines.append(line)
    for x, y, ratio, limit, gate_area in found:
        lines.append("  %s %.3f %.3f ratio %.1f limit %.1f gate %.4f" % (name, x, y, ratio, limit, gate_area))

if marker_file:
    markers.write(marker_file)

with open(report_file, "w") as report:
    report.write("# gds_antenna.py on %s, top %s\n" % (gds_file, top_name))
    report.write("# layer x_um y_um side-area ratio, its limit and the net's gate area (um2)\n")
    report.write("\n".join(lines) + "\n")

if total:
    print("gds_antenna: FAIL, %d nets over the side-area ratio (worst %.0f on %s); report %s"
          % (total, worst[0], worst[1], report_file))
    sys.exit(1)
print("gds_antenna: PASS, no net over the side-area ratio on met1 to met5")
