# ------------------------------------------------------------------
# make_cases.py     standard-cell layouts and their altered copies
# ------------------------------------------------------------------

# klayout -zz -r tests/xor/make_cases.py -rd cells=STDCELL.gds -rd out=DIR

import os

import klayout.db as db

cell_library = str(globals().get("cells") or "")
out_dir = str(globals().get("out") or "")
width = float(globals().get("width") or 200.0)
rows = int(globals().get("rows") or 20)

row_height = 3.78
site_width = 0.48
row_cells = ["sg13g2_dfrbp_1", "sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_buf_4",
             "sg13g2_a21oi_1", "sg13g2_xor2_1", "sg13g2_fill_2"]
diode_cell = "sg13g2_antennanp"

# Layers of the kit: an unused number, and Metal2 for a wire that a
# metal-only change may add
unknown_layer = (250, 0)
metal2 = (10, 0)

library = db.Layout()
library.read(cell_library)


def build(case):
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("xor_case_renamed" if case == "renamed_top" else "xor_case")

    masters = {}
    for name in row_cells + ([diode_cell] if case == "diode" else []):
        source = library.cell(name)
        if source is None:
            raise RuntimeError("cell %s not in %s" % (name, cell_library))
        master = layout.create_cell(name)
        master.copy_tree(source)
        masters[name] = master

    # Rows of abutted cells, every other row flipped
    site = round(site_width / layout.dbu)
    height = round(row_height / layout.dbu)
    limit = round(width / layout.dbu)
    instances = []
    for row in range(rows):
        x = 0
        index = row
        while True:
            master = masters[row_cells[index % len(row_cells)]]
            cell_width = -(-master.bbox().width() // site) * site
            if x + cell_width > limit:
                break
            if row % 2:
                place = db.Trans(db.Trans.M0, x, (row + 1) * height)
            else:
                place = db.Trans(x, row * height)
            instances.append(top.insert(db.CellInstArray(master.cell_index(), place)))
            x += cell_width
            index += 1

    middle = instances[len(instances) // 2]
    above = (rows + 1) * height
    if case == "moved":
        middle.transform(db.Trans(site, 0))
    elif case == "diode":
        top.insert(db.CellInstArray(masters[diode_cell].cell_index(), db.Trans(0, above)))
    elif case == "unknown_layer":
        top.shapes(layout.layer(*unknown_layer)).insert(db.Box(0, above, 2000, above + 2000))
    elif case == "metal_only":
        top.shapes(layout.layer(*metal2)).insert(db.Box(0, height - 100, limit // 2, height + 100))
    return layout, len(instances)


os.makedirs(out_dir, exist_ok=True)
for case in ["base", "same", "moved", "diode", "unknown_layer", "renamed_top", "metal_only"]:
    layout, count = build(case)
    layout.write(os.path.join(out_dir, case + ".gds"))
    print("case  %-14s %7d cells" % (case, count))

# Not a GDS at all
with open(os.path.join(out_dir, "unreadable.gds"), "w") as handle:
    handle.write("not a stream file\n")

missing = os.path.join(out_dir, "missing.gds")
if os.path.exists(missing):
    os.remove(missing)
