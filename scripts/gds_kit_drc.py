# ==============================================================================
# gds_kit_drc.py : the kit's KLayout rules on the whole streamed layout
# ==============================================================================
# $PYTHON_EXE scripts/gds_kit_drc.py IN.gds TOP OUT_DIR THREADS GROUPS [X1,Y1,X2,Y2]
#
# GROUPS is a comma list of the deck's rule groups: feol, beol, offgrid.
# The input is copied to OUT_DIR/input.gds with every pin (datatype 16) and
# fill (datatype 28) shape of li1 to met5 added to its drawing datatype (20)
# in every cell, the macros' own layouts included, and, with a window, cut to
# that box (um). The kit's sky130A_mr.drc then runs on the copy, and each
# rule's marker count is printed. Exit 0 with no marker, 1 with markers, and
# 2 when the deck can't run or its report can't be read.

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

if len(sys.argv) not in (6, 7):
    sys.exit("usage: gds_kit_drc.py IN.gds TOP OUT_DIR THREADS GROUPS [X1,Y1,X2,Y2]")
gds_file, top_name, out_dir, threads, groups = sys.argv[1:6]
window = [float(value) for value in sys.argv[6].split(",")] if len(sys.argv) == 7 else None
deck = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/drc/sky130A_mr.drc")
known_groups = {"feol", "beol", "offgrid"}


def fail(message):
    print("gds_kit_drc: ERROR, %s" % message)
    sys.exit(2)


chosen = [group for group in groups.split(",") if group]
if not chosen or set(chosen) - known_groups:
    fail("groups must be a comma list of %s, not '%s'" % (", ".join(sorted(known_groups)), groups))
if window is not None and len(window) != 4:
    fail("the window is X1,Y1,X2,Y2 in um")
if not os.path.isfile(deck):
    fail("the kit's deck %s is missing" % deck)

# ------------------------------------------------------------------------------
# Input copy
# ------------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail("can't read %s: %s" % (gds_file, error))
top = layout.cell(top_name)
if top is None:
    fail("no cell %s in %s" % (top_name, gds_file))

copied = 0
for number in (67, 68, 69, 70, 71, 72):
    drawing = layout.layer(number, 20)
    for datatype in (16, 28):
        source = layout.find_layer(number, datatype)
        if source is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(source)
            if not shapes.is_empty():
                copied += shapes.size()
                cell.shapes(drawing).insert(shapes)
print("gds_kit_drc: %d pin and fill shapes added to the drawing layers" % copied)

# The deck takes a relative report path from the input's folder.
out_dir = os.path.abspath(out_dir)
os.makedirs(out_dir, exist_ok=True)
input_file = os.path.join(out_dir, "input.gds")
check_top = top_name
if window is not None:
    box = db.DBox(*window)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    check_top = top_name + "_window"
    clipped.name = check_top
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(check_top).copy_tree(clipped)
    output.write(input_file)
    print("gds_kit_drc: window (%.3f, %.3f) to (%.3f, %.3f) um" % tuple(window))
else:
    layout.write(input_file)

# ------------------------------------------------------------------------------
# Deck
# ------------------------------------------------------------------------------
report_file = os.path.join(out_dir, "drc.lyrdb")
if os.path.exists(report_file):
    os.remove(report_file)
command = ["klayout", "-b", "-r", deck, "-rd", "input=" + input_file, "-rd", "topcell=" + check_top,
           "-rd", "report=" + report_file, "-rd", "thr=" + threads]
for group in sorted(known_groups):
    command += ["-rd", "%s=%s" % (group, "true" if group in chosen else "false")]
print("gds_kit_drc: " + " ".join(command))
with open(os.path.join(out_dir, "klayout.log"), "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
if status != 0:
    fail("the deck ended with status %d (log %s/klayout.log)" % (status, out_dir))
if not os.path.isfile(report_file):
    fail("the deck wrote no report")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
try:
    root = ElementTree.parse(report_file).getroot()
except ElementTree.ParseError as error:
    fail("can't read %s: %s" % (report_file, error))
items = root.find("items")
if items is None:
    fail("%s has no items section" % report_file)
counts = {}
first = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip().strip("'")
    if not category:
        fail("an item of %s has no category" % report_file)
    counts[category] = counts.get(category, 0) + 1
    if category not in first:
        values = item.find("values")
        first[category] = (values[0].text or "").strip() if values is not None and len(values) else ""

total = sum(counts.values())
with open(os.path.join(out_dir, "summary.txt"), "w") as summary:
    summary.write("# gds_kit_drc.py on %s, top %s, groups %s%s\n" % (
        gds_file, top_name, ",".join(chosen), "" if window is None else ", window %s" % sys.argv[6]))
    for category, count in sorted(counts.items(), key=lambda entry: -entry[1]):
        line = "%s %d first %s" % (category, count, first[category])
        summary.write(line + "\n")
        print("gds_kit_drc: " + line)
if total:
    print("gds_kit_drc: FAIL, %d markers in %d rules" % (total, len(counts)))
    sys.exit(1)
print("gds_kit_drc: PASS, no marker")
