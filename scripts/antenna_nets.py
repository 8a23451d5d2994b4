# ==============================================================================
# antenna_nets.py : the database's nets under each antenna marker of the GDS
# ==============================================================================
# $PYTHON_EXE scripts/antenna_nets.py LYT DESIGN.def LEF1,LEF2,... REPORT MARKERS.gds OUT
#
# REPORT and MARKERS.gds are written by scripts/gds_antenna.py. For each net
# that it found over the ratio, the DEF's wires on the same metal that touch
# the net's marked metal are listed by net, with the gate pins of those nets.
# A marker that touches the wires of two or more nets shows metal that the
# layout joins and the database keeps apart: a short. Exit 0 when every
# marker was named, 2 when one touches no DEF wire or an input can't be read.

import collections
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 7:
    sys.exit("usage: antenna_nets.py LYT DESIGN.def LEF1,LEF2,... REPORT MARKERS.gds OUT")
tech_file, def_file, lef_list, report_file, marker_file, out_file = sys.argv[1:7]
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def fail(message):
    print("antenna_nets: ERROR, %s" % message)
    sys.exit(2)


# ------------------------------------------------------------------------------
# DEF with net names
# ------------------------------------------------------------------------------
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths would count from the DEF's folder: they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_list.split(",") if path]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
design = db.Layout()
design.read(def_file, options)
top = design.top_cell()

# Instance masters and pin directions, for the gate pins of each net.
with open(def_file) as source:
    text = source.read()
components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
directions = {}
for path in lef_list.split(","):
    with open(path) as lef:
        macro = None
        pin = None
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*DIRECTION\s+(\S+)\s*;", line)
            if match and macro and pin:
                directions[(macro, pin)] = match.group(1)
nets_section = text[text.find("\nNETS "):text.find("\nEND NETS")]
pins = {}
for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets_section, re.M):
    gates = []
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
        master = masters.get(instance, "")
        if directions.get((master, pin)) == "INPUT" and "diode" not in master:
            gates.append("%s/%s" % (instance, pin))
    # Names are kept without the DEF's escapes, as the reader gives them.
    pins[match.group(1).replace("\\", "")] = gates
if not pins:
    fail("no nets read from %s" % def_file)

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
markers = db.Layout()
markers.read(marker_file)
marker_top = markers.top_cell()
violations = []
with open(report_file) as report:
    for line in report:
        match = re.match(r"\s+(met\d) ([-\d.]+) ([-\d.]+) ratio ([\d.]+) limit ([\d.]+)", line)
        if match:
            violations.append((match.group(1), float(match.group(2)), float(match.group(3)),
                               float(match.group(4)), float(match.group(5))))
        elif line.startswith("  "):
            fail("unparsed line in %s: %s" % (report_file, line.rstrip()))

lines = []
unnamed = 0
shorted = 0
marked_by_level = {}
for metal, x, y, ratio, limit in violations:
    level = int(metal[3:])
    if level not in marked_by_level:
        marked_by_level[level] = db.Region(marker_top.begin_shapes_rec(markers.layer(level, 0))).merged()
    marked = marked_by_level[level]
    probe = db.Region(db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(markers.dbu))
    piece = marked.interacting(probe)
    if piece.is_empty():
        fail("no marked %s metal at (%.3f, %.3f)" % (metal, x, y))
    names = collections.Counter()
    layer = design.layer(METALS[metal], 20)
    for box in piece.each():
        search = box.bbox().to_dtype(markers.dbu)
        iterator = top.begin_shapes_rec_touching(layer, search)
        while not iterator.at_end():
            shape = iterator.shape()
            name = shape.property("net")
            if name is not None:
                polygon = shape.polygon.transformed(iterator.trans()).to_dtype(design.dbu)
                if piece.interacting(db.Region(polygon.to_itype(markers.dbu))).count():
                    names[str(name)] += 1
            iterator.next()
    if not names:
        unnamed += 1
    if len(names) > 1:
        shorted += 1
    gates = sorted({gate for name in names for gate in pins.get(name.replace("\\", ""), [])})
    lines.append("%s (%.3f, %.3f) ratio %.0f against %.0f: %d nets %s; gate pins %s" % (
        metal, x, y, ratio, limit, len(names), ", ".join(sorted(names)) or "-",
        ", ".join(gates[:8]) + (" and %d more" % (len(gates) - 8) if len(gates) > 8 else "")))

with open(out_file, "w") as out:
    out.write("# antenna_nets.py: DEF nets under each GDS antenna marker of %s\n" % report_file)
    out.write("# gate pins: input pins of those nets, antenna diodes left out\n")
    out.write("\n".join(lines) + "\n")
print("antenna_nets: %d markers, %d on the metal of two or more nets, %d on no DEF wire; %s"
      % (len(violations), shorted, unnamed, out_file))
sys.exit(2 if unnamed else 0)
