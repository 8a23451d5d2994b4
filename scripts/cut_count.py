# ==============================================================================
# cut_count.py : nets across vertical cuts of a placement
# ==============================================================================
# python3 scripts/cut_count.py NETS_FILE X[,X...] [TOP]

import collections
import sys

nets_file, cuts = sys.argv[1], [float(x) for x in sys.argv[2].split(",")]
top = int(sys.argv[3]) if len(sys.argv) > 3 else 8

nets = []
with open(nets_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) not in (5, 6):
            sys.exit(f"cut_count: line {number} of {nets_file} is not a net: {line.strip()}")
        x0, x1 = float(fields[0]), float(fields[1])
        driver = fields[4]
        loads = fields[5].split(",") if len(fields) == 6 else []
        nets.append((x0, x1, driver, loads))
if not nets:
    sys.exit(f"cut_count: no nets in {nets_file}")

for cut in cuts:
    crossing = [net for net in nets if net[0] < cut < net[1]]
    internal = collections.Counter(net[2] for net in crossing if set(net[3]) <= {net[2]})
    print(f"cut x = {cut:.0f} um: {len(crossing)} nets, {sum(internal.values())} inside one unit")
    for unit, count in internal.most_common(top):
        print(f"    {count:6d}  inside {unit}")
