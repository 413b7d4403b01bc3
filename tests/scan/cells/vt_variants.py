#!/usr/bin/env python3
"""Write LVT and SLVT cell models as wrappers of the kit's RVT models."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
END = re.compile(r"^\s*endmodule\b", re.M)


def read_cells(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    cells = []
    for match in MODULE.finditer(text):
        end = END.search(text, match.end())
        body = text[match.end():end.start()]
        ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
        directions = {}
        for declaration in DIRECTION.finditer(body):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        missing = [p for p in ports if p not in directions]
        if missing:
            sys.exit(f"{path}: {match.group(1)}: no direction for {missing}")
        cells.append((match.group(1), ports, directions))
    return cells


# the kit models RVT cells only; an LVT or SLVT cell has the same function
# and pins as its RVT twin, so it is modelled by an instance of that cell
def wrapper(base, flavour, ports, directions):
    lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    if ports:
        pins = ", ".join(f".{p}({p})" for p in ports)
        lines.append(f"  {base}_ASAP7_75t_R rvt ({pins});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    seen = set()
    blocks = ["`timescale 1ns/10ps"]
    for path in arguments.models:
        for base, ports, directions in read_cells(path):
            if base in seen:
                continue
            seen.add(base)
            for flavour in ("L", "SL"):
                blocks.append(wrapper(base, flavour, ports, directions))
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n\n".join(blocks) + "\n")
    print(f"{len(seen)} cells, {2 * len(seen)} models written to {arguments.output}")


if __name__ == "__main__":
    main()
