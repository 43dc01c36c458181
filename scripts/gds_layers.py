#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one design."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def fail(message):
    print(f"gds-layers: FAIL, {message}")
    sys.exit(1)


def layer_names(path):
    """Names of the platform's layers by (layer, datatype), from a KLayout .lyp."""
    names = {}
    if not path:
        return names
    if not os.path.isfile(path):
        fail(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {path}: {error}")
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0]
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source.strip())
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layer_shapes(layout, top, key, store):
    """Flattened polygons and texts of one layer, empty where the layer is absent."""
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return kdb.Region(), []
    region = kdb.Region(top.begin_shapes_rec(index), store)
    texts = sorted((text.string, text.x, text.y)
                   for text in kdb.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--top", help="top cell; default: the only top cell of each file")
    parser.add_argument("--names", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file; the table also goes to the log")
    arguments = parser.parse_args()

    names = layer_names(arguments.names)
    base, base_top = read_layout(arguments.base, arguments.top)
    patched, patched_top = read_layout(arguments.patched, arguments.top)
    if base.dbu != patched.dbu:
        fail(f"database units differ ({base.dbu} and {patched.dbu} um)")

    keys = sorted({(info.layer, info.datatype)
                   for layout in (base, patched) for info in layout.layer_infos()})

    # Hierarchical regions, so that the cells' own shapes are compared once
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    lines = [f"{'layer':>8}  {'name':<16} {'base shapes':>12} {'patched shapes':>15} "
             f"{'xor polygons':>12}  equal"]
    changed = []
    for key in keys:
        base_region, base_texts = layer_shapes(base, base_top, key, store)
        patched_region, patched_texts = layer_shapes(patched, patched_top, key, store)
        difference = (base_region ^ patched_region).count()
        text_difference = len(set(base_texts) ^ set(patched_texts))
        equal = difference == 0 and text_difference == 0
        name = names.get(key, "")
        label = f"{key[0]}/{key[1]}"
        lines.append(f"{label:>8}  {name:<16} {base_region.count() + len(base_texts):>12} "
                     f"{patched_region.count() + len(patched_texts):>15} "
                     f"{difference + text_difference:>12}  {'yes' if equal else 'no'}")
        if not equal:
            changed.append(f"{name} ({label})" if name else label)

    lines.append(f"gds-layers: {len(changed)} of {len(keys)} layers differ"
                 + (f": {', '.join(changed)}" if changed else ""))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(f"{arguments.base} against {arguments.patched}\n")
            stream.write(report)


if __name__ == "__main__":
    main()
