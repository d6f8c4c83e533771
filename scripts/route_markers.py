# ==============================================================================
# route_markers.py   Router markers by class, cell and strap column
# ==============================================================================

# openroad -python -no_init -no_splash -exit scripts/route_markers.py DB REPORT

import collections
import re
import sys

from openroad import Design, Tech

STRAP_PITCH = 5.4
CORE_X = 1.08
BIN = 0.27
CELL_CLASSES = ("Lef58EolKeepOut M2", "Lef58SpacingEndOfLine M2", "Short M2", "Recheck M2")
COLUMN_CLASSES = ("Metal Spacing M3", "Short M3", "Lef58EolKeepOut M3", "Lef58EolKeepOut M2")

MARKER = re.compile(r"violation type: (.+)\n\s*srcs:.*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: route_markers.py DATABASE MARKER_REPORT")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

text = open(sys.argv[2]).read()
markers = MARKER.findall(text)
if len(markers) != text.count("violation type:"):
    sys.exit(f"unparsed markers: {text.count('violation type:') - len(markers)}")
if not markers:
    sys.exit("no marker in the report")

# ------------------------------------------------------------------------------
# Cells by place
# ------------------------------------------------------------------------------

def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)

tile = 2 * dbu
tiles = collections.defaultdict(list)
population = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("TAP", "FILL", "DECAP")) or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    population[family(master)] += 1
    for tx in range(box.xMin() // tile, box.xMax() // tile + 1):
        for ty in range(box.yMin() // tile, box.yMax() // tile + 1):
            tiles[(tx, ty)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), family(master)))

def cell_at(x, y):
    for x0, y0, x1, y1, name in tiles[(x // tile, y // tile)]:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "none"

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

classes = collections.Counter()
by_cell = collections.defaultdict(collections.Counter)
by_column = collections.defaultdict(collections.Counter)
for kind, x0, y0, x1, y1, layer in markers:
    key = f"{kind.strip()} {layer}"
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    classes[key] += 1
    by_cell[key][cell_at(int(x * dbu), int(y * dbu))] += 1
    by_column[key][int(((x - CORE_X) % STRAP_PITCH) / BIN)] += 1

print(f"markers {len(markers)}")
for key, count in classes.most_common():
    print(f"  {key:34s} {count:7d}")

for key in CELL_CLASSES:
    total = sum(by_cell[key].values())
    if total == 0:
        continue
    print(f"\n{key}: {total} markers by cell family (markers, share, cells, markers a cell)")
    for name, count in by_cell[key].most_common(10):
        cells = population.get(name, 0)
        rate = f"{count / cells:.3f}" if cells else "--"
        print(f"  {name:20s} {count:6d} {100 * count / total:5.1f}% {cells:7d} {rate:>7s}")

print(f"\nMarkers by place in the {STRAP_PITCH} um strap pitch, {BIN} um bins from the core edge")
for key in COLUMN_CLASSES:
    row = " ".join(f"{by_column[key][index]:4d}" for index in range(int(STRAP_PITCH / BIN)))
    print(f"  {key:26s} {row}")
