# ============================================================================
# check_slvt.py : no SLVT cell in the netlist or the GDS
# ============================================================================

import re
import sys

import klayout.db as kdb

SLVT = re.compile(r"\w+_ASAP7_75t_SL\b")


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def layout_cells(path):
    layout = kdb.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell()]


def check(netlist, gds):
    failures = 0
    instances = [cell for cell in netlist_cells(netlist) if SLVT.fullmatch(cell)]
    print(f"check_slvt: {netlist}: {len(instances)} SLVT instances")
    for cell in sorted(set(instances))[:10]:
        print(f"check_slvt:   {cell}")
    failures += len(instances)

    names = layout_cells(gds)
    if not names:
        print(f"check_slvt: {gds} holds no cell")
        failures += 1
    cells = [name for name in names if SLVT.fullmatch(name)]
    print(f"check_slvt: {gds}: {len(names)} cells, {len(cells)} SLVT")
    for name in cells[:10]:
        print(f"check_slvt:   {name}")
    failures += len(cells)

    print("SLVT PASS" if failures == 0 else "SLVT FAIL")
    return 1 if failures else 0


def layout_case(cell_list, out):
    """A small layout whose top cell places one instance of each listed cell."""
    layout = kdb.Layout()
    top = layout.create_cell("tms")
    boundary = layout.layer(100, 0)
    with open(cell_list) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    for index, name in enumerate(name for name in names if name):
        cell = layout.create_cell(name)
        cell.shapes(boundary).insert(kdb.Box(0, 0, 216, 1080))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(index * 1000, 0)))
    layout.write(out)


if __name__ == "__main__":
    if sys.argv[1] == "layout-case":
        layout_case(sys.argv[2], sys.argv[3])
    else:
        sys.exit(check(sys.argv[1], sys.argv[2]))
