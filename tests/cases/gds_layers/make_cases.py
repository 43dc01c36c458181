"""Writes the small GDS files that make eco-gds-layers-selftest compares."""

import sys
from pathlib import Path

import klayout.db as kdb

M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
M8 = (80, 0)
M2_LABEL = (20, 2)


def layout_with(shapes, texts):
    """A top cell with a placed library-like cell, and the given top shapes in nm."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gds_case")
    cell = layout.create_cell("case_cell")
    cell.shapes(layout.layer(*M1)).insert(kdb.Box(0, 0, 200, 18))
    for x in (0, 1000, 2000):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, 0)))
    for layer, box in shapes:
        top.shapes(layout.layer(*layer)).insert(kdb.Box(*box))
    for layer, text, x, y in texts:
        top.shapes(layout.layer(*layer)).insert(kdb.Text(text, kdb.Trans(x, y)))
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    base_shapes = [(M1, (0, 500, 400, 518)), (M2, (0, 1000, 2000, 1018)),
                   (V1, (100, 1000, 118, 1018)), (M8, (0, 0, 3000, 400))]
    texts = [(M2_LABEL, "net_a", 10, 1009)]
    layout_with(base_shapes, texts).write(str(folder / "base.gds"))

    # M1 drawn as two abutting boxes covers the same area and counts as
    # equal. M2 moves by one track and V1 gains a cut.
    patched_shapes = [(M1, (0, 500, 200, 518)), (M1, (200, 500, 400, 518)),
                      (M2, (0, 1036, 2000, 1054)), (V1, (100, 1036, 118, 1054)),
                      (V1, (1900, 1036, 1918, 1054)), (M8, (0, 0, 3000, 400))]
    layout_with(patched_shapes, texts).write(str(folder / "patched.gds"))

    data = (folder / "base.gds").read_bytes()
    (folder / "truncated.gds").write_bytes(data[:len(data) // 2])


if __name__ == "__main__":
    main()
