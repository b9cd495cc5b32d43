#!/usr/bin/env python3
# SDF subset

import re
import sys

TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def in_ns(match):
    return "(" + ":".join(f"{float(value) / 1000.0:.7f}" if value else "" for value in match.groups()) + ")"


def plain_arcs(block):
    """Leave out the conditional arcs and the timing checks of a cell block.

    Icarus stops reading the file at a condition of three terms, and it does not model timing checks.
    """
    lines = []
    skip = 0
    in_checks = False
    for line in block:
        text = line.strip()
        if in_checks:
            in_checks = line.rstrip() != "  )"
            continue
        if skip:
            skip -= 1
            continue
        if text == "(TIMINGCHECK":
            in_checks = True
            continue
        if text.startswith("(COND"):
            skip = 1
            continue
        lines.append(line)
    return lines


def main():
    if len(sys.argv) != 4:
        print("usage: sdf_subset.py SDF CELLS OUT")
        sys.exit(2)
    source, cells_path, target = sys.argv[1:]
    with open(cells_path) as cells_file:
        cells = {line.strip() for line in cells_file if line.strip()}

    kept_cells = 0
    dropped_cells = 0
    kept_wires = 0
    dropped_wires = 0
    block = []
    with open(source) as sdf, open(target, "w") as out:
        for line in sdf:
            # Copy the header and the closing bracket, with the time unit in ns
            # Icarus took the values of a 1 ps file as nanoseconds, so they are rewritten in ns.
            if not block and not line.startswith(" (CELL"):
                if line.strip().startswith("(TIMESCALE"):
                    if line.strip() != "(TIMESCALE 1ps)":
                        print(f"sdf_subset: unexpected time unit {line.strip()}")
                        sys.exit(1)
                    line = " (TIMESCALE 1ns)\n"
                out.write(line)
                continue
            block.append(line)
            if line.rstrip() != " )":
                continue

            # Keep the cell blocks of listed instances and the top block's wires into them
            instance = next(entry for entry in block if entry.strip().startswith("(INSTANCE"))
            name = instance.strip()[len("(INSTANCE"):-1].strip()
            if name:
                if name in cells:
                    out.writelines(TRIPLE.sub(in_ns, entry) for entry in plain_arcs(block))
                    kept_cells += 1
                else:
                    dropped_cells += 1
            else:
                for entry in block:
                    fields = entry.split()
                    if fields and fields[0] == "(INTERCONNECT":
                        load = fields[2].rsplit(".", 1)[0]
                        if load in cells:
                            out.write(TRIPLE.sub(in_ns, entry))
                            kept_wires += 1
                        else:
                            dropped_wires += 1
                    else:
                        out.write(entry)
            block = []

    if block or kept_cells == 0:
        print(f"sdf_subset: {source} ends inside a cell or annotates none of the listed cells")
        sys.exit(1)
    print(f"sdf_subset: {kept_cells} cells and {kept_wires} wires kept, "
          f"{dropped_cells} cells and {dropped_wires} wires left out")


if __name__ == "__main__":
    main()
