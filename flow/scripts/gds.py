#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's KLayout technology."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def read_platform(path):
    """Values of 'NAME: value' lines, as make print-NAME writes them."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^([A-Z_]+): (.*)$", line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).split()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform file lists from make print-NAME")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform = read_platform(arguments.platform)
    lefs = platform["TECH_LEF"] + platform["SC_LEF"] + platform.get("ADDITIONAL_LEFS", [])
    libraries = platform["GDS_FILES"]
    allow_empty = re.compile(" ".join(platform.get("GDS_ALLOW_EMPTY", [])) or "$^")
    missing = [path for path in lefs + libraries + platform["KLAYOUT_TECH_FILE"]
               if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds: missing {' '.join(missing)}")

    # The .lyt names its LEFs relative to the DEF's folder. They are given here
    # with absolute paths, since a LEF that is not found only costs a warning
    # and the vias then go missing from the stream.
    technology = kdb.Technology()
    technology.load(platform["KLAYOUT_TECH_FILE"][0])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Library cells from the cell GDS
    # The DEF reader draws each cell from its LEF. Those views are cleared so
    # that the library GDS fills them, and vias keep their generated layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in libraries:
        layout.read(path)

    # Only the design's own tree goes out
    stream = kdb.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(arguments.top).copy_tree(top)

    vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
    empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
    black_boxes = [name for name in empty if allow_empty.match(name)]
    unknown = [name for name in empty if not allow_empty.match(name)]
    print(f"gds: {stream.cells()} cells, {vias} vias, black boxes {' '.join(black_boxes) or 'none'}")
    if unknown:
        sys.exit(f"gds: no layout for {' '.join(unknown)}")
    if vias == 0:
        sys.exit("gds: no vias in the stream, so the LEFs were not read")

    # No time stamps in the library and cell headers, so that the same
    # layout always gives the same file
    save_options = kdb.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    stream.write(arguments.out, save_options)


if __name__ == "__main__":
    main()
