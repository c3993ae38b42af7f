# ------------------------------------------------------------------
# gds_xor.py     XOR of two layouts below Metal1
# ------------------------------------------------------------------

# klayout -zz -r scripts/gds_xor.py -rd a=A.gds -rd b=B.gds -rd report=FILE

import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(failed):
    say("%s  gds_xor" % ("FAIL" if failed else "PASS"))
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


def setting(name, default=""):
    value = globals().get(name)
    return default if value is None or value == "" else str(value)


first = setting("a")
second = setting("b")
report = setting("report")
layer_table = setting("layers", os.path.join(os.environ.get("PDK_ROOT", ""),
                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
threads = int(setting("threads", str(os.cpu_count() or 1)))
tile = float(setting("tile", "200"))

# ------------------------------------------------------------------
# Layer table
# ------------------------------------------------------------------

# The names come from the kit's layer properties, which list every
# layer and purpose of SG13G2. Metal1 to TopMetal2 and the vias
# between them are the layers that a metal-only change may alter.
# Every other layer of the table is compared, Cont and the layers
# above the stack (MIM, Passiv and the like) included.
metal_layer = re.compile(r"^(Metal|Via|TopMetal|TopVia)\d+$")

names = {}
if not os.path.isfile(layer_table):
    say("FAIL  layer table %s not found" % layer_table)
    finish(True)
try:
    for entry in tree.parse(layer_table).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            names[key] = entry.findtext("name") or "%d/%d" % key
except tree.ParseError as error:
    say("FAIL  layer table %s unreadable: %s" % (layer_table, error))
    finish(True)
if not names:
    say("FAIL  layer table %s names no layer" % layer_table)
    finish(True)

# Extra layers that a library GDS carries but the table lacks, each
# given as L/D or L/D=NAME. They are compared like the rest.
for item in setting("known").replace(",", " ").split():
    found = re.match(r"^(\d+)/(\d+)(?:=(\S+))?$", item)
    if not found:
        say("FAIL  known layer '%s' is not L/D or L/D=NAME" % item)
        finish(True)
    key = (int(found.group(1)), int(found.group(2)))
    names[key] = found.group(3) or "extra.%d/%d" % key

# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

layouts = []
for path in (first, second):
    if not path or not os.path.isfile(path):
        say("FAIL  GDS '%s' not found" % path)
        finish(True)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        say("FAIL  GDS %s unreadable: %s" % (path, str(error).splitlines()[0]))
        finish(True)
    tops = layout.top_cells()
    if len(tops) != 1:
        say("FAIL  GDS %s has %d top cells" % (path, len(tops)))
        finish(True)
    layouts.append(layout)

top_names = [layout.top_cell().name for layout in layouts]
say("top   %s  %s" % tuple(top_names))
failed = False
if top_names[0] != top_names[1]:
    say("FAIL  top cells differ: %s and %s" % tuple(top_names))
    failed = True
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    say("FAIL  database units differ: %g and %g" % (layouts[0].dbu, layouts[1].dbu))
    failed = True

# ------------------------------------------------------------------
# Unknown layers
# ------------------------------------------------------------------

present = set()
for path, layout in zip((first, second), layouts):
    for info in layout.layer_infos():
        key = (info.layer, info.datatype)
        present.add(key)
        if key not in names:
            say("FAIL  %d/%d in %s is not in the layer table" % (key + (path,)))
            failed = True

compared = sorted(key for key in present if key in names and not metal_layer.match(names[key].split(".")[0]))
skipped = sorted(key for key in present if key in names and metal_layer.match(names[key].split(".")[0]))
if not compared:
    say("FAIL  no layer below Metal1 in either GDS")
    finish(True)
say("note  %d layers compared, %d metal and via layers left out" % (len(compared), len(skipped)))

# ------------------------------------------------------------------
# XOR in tiles
# ------------------------------------------------------------------

# Both tops are flattened tile by tile. Texts carry no mask data and
# are not compared.
start = time.time()
processor = db.TilingProcessor()
processor.threads = threads
processor.tile_size(tile, tile)
processor.dbu = layouts[0].dbu
outputs = []
for index, key in enumerate(compared):
    for side, layout in zip("ab", layouts):
        layer = layout.find_layer(key[0], key[1])
        if layer is None:
            layer = layout.layer(key[0], key[1])
        processor.input("%s%d" % (side, index), layout, layout.top_cell().cell_index(), layer)
    difference = db.Region()
    processor.output("x%d" % index, difference)
    outputs.append(difference)
    processor.queue("_output(x%d, a%d ^ b%d)" % (index, index, index))
processor.execute("gds_xor")
seconds = time.time() - start

for key, difference in zip(compared, outputs):
    merged = difference.merged()
    area = merged.area() * layouts[0].dbu ** 2
    count = merged.count()
    status = "FAIL" if count else "PASS"
    failed = failed or count > 0
    say("%s  %-22s %3d/%-3d  xor %12.4f um2  %6d shapes" % ((status, names[key]) + key + (area, count)))

say("time  %.1f s on %d threads, %.0f um tiles" % (seconds, threads, tile))
finish(failed)
