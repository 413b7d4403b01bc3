"""usage: eco_windows.py START_DEF ECO_DEF WIDTH_UM HEIGHT_UM [DRC_FOLDER...]

Which of the die's DRC windows (the 10 um grid of drc_windows.py) hold what an ECO
changed: a cell that the ECO's DEF has and the start's lacks, or a point of a net whose
routing differs between the two DEFs (a new net, or one routed again). With DRC folders
that drc_windows.py has counted (their windows_on_grid.txt), it says how many of those
windows the draws read. Fill and tap cells are left out of the added cells."""
import math
import os
import re
import sys

WINDOW_UM = 10.0


def sections(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = text.index(f"\nEND {name}", start.end())
        return text[start.end():end]
    components = {}
    for entry in section("COMPONENTS").split("\n    - ")[1:]:
        found = re.match(r"(\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    nets = {}
    for entry in section("NETS").split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        nets[name] = routing
    return units, components, nets


def points(routing):
    # every absolute point of a routed net, with * taken from the point before
    found = []
    last = [0, 0]
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", routing):
        if x == "*" and y == "*":
            continue
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        found.append(tuple(last))
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start_def, eco_def = sys.argv[1:3]
    width, height = float(sys.argv[3]), float(sys.argv[4])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    units, start_cells, start_nets = sections(start_def)
    _, eco_cells, eco_nets = sections(eco_def)
    window = lambda x, y: (min(columns - 1, int(x / units / WINDOW_UM)), min(rows - 1, int(y / units / WINDOW_UM)))
    skip = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    added = [name for name, (master, x, y) in eco_cells.items() if name not in start_cells and not skip.match(master)]
    changed = [name for name, routing in eco_nets.items() if start_nets.get(name) != routing and routing]
    if not added and not changed:
        sys.exit("eco_windows: the two DEFs differ in no cell and no net")
    held = {window(x, y) for name in added for master, x, y in [eco_cells[name]]}
    cell_windows = set(held)
    for name in changed:
        held |= {window(x, y) for x, y in points(eco_nets[name])}
    total = columns * rows
    print(f"eco_windows: {len(added)} cells added in {len(cell_windows)} windows; {len(changed)} nets new or routed again; "
          f"{len(held)} of {total} windows hold a change ({100.0 * len(held) / total:.1f}% of the die)")
    union = set()
    for folder in sys.argv[5:]:
        record = os.path.join(folder, "windows_on_grid.txt")
        if not os.path.exists(record):
            sys.exit(f"eco_windows: {record} is missing: count the folder with drc_windows.py first")
        with open(record) as stream:
            places = {tuple(int(field) for field in line.split()) for line in stream if line.strip()}
        union |= places
        print(f"eco_windows: {folder}: {len(places & held)} of the {len(held)} windows read")
    if sys.argv[5:]:
        print(f"eco_windows: union {len(union & held)} of {len(held)} changed windows read "
              f"({100.0 * len(union & held) / len(held):.1f}%), {len(held - union)} unread")


if __name__ == "__main__":
    main()
