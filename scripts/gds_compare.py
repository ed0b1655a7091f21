# ============================================================
# gds_compare.py : layout comparison of two GDS files
# ============================================================

import argparse
import sys
import time

import pya

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--xor", action="store_true", help="also XOR every layer, flat")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

# ------------------------------------------------------------
# Read
# ------------------------------------------------------------

layouts = []
for path in (args.first, args.second):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_compare: {len(tops)} top cells in {path}")
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    print(f"{path}: top {tops[0].name}, {layout.cells()} cells, {layout.layers()} layers, "
          f"{shapes} shapes in cells, dbu {layout.dbu:g}")
    layouts.append(layout)
first, second = layouts

# ------------------------------------------------------------
# Cell by cell
# ------------------------------------------------------------

# Every event of the comparison is counted by its kind. The Silent
# flag would stop at the first difference, and only Verbose sends the
# events of single shapes.
counts = {}
diff = pya.LayoutDiff()
events = [name for name in dir(diff) if name.startswith("on_")]
for name in events:
    def count(*_, kind=name[3:]):
        counts[kind] = counts.get(kind, 0) + 1
    getattr(diff, name).add(count)
ignored = {"begin_cell", "end_cell", "begin_layer", "end_layer", "begin_polygon_differences",
           "end_polygon_differences", "begin_box_differences", "end_box_differences", "begin_path_differences",
           "end_path_differences", "begin_text_differences", "end_text_differences", "begin_edge_differences",
           "end_edge_differences", "begin_edge_pair_differences", "end_edge_pair_differences",
           "begin_inst_differences", "end_inst_differences"}

start = time.monotonic()
same = diff.compare(first, second, pya.LayoutDiff.Verbose)
differences = {kind: number for kind, number in counts.items() if kind not in ignored}
print(f"cell compare: {'same' if same and not differences else 'DIFFERENT'} "
      f"in {time.monotonic() - start:.1f} s, "
      f"{counts.get('begin_cell', 0)} cells and {counts.get('begin_layer', 0)} cell layers walked")
for kind, number in sorted(differences.items()):
    print(f"  {kind:32} {number}")
failed = not same or bool(differences)

# ------------------------------------------------------------
# Flat XOR
# ------------------------------------------------------------

if args.xor:
    start = time.monotonic()
    store = pya.DeepShapeStore()
    store.threads = args.threads
    pairs = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for (layer, datatype), (index_a, index_b) in sorted(pairs.items()):
        if index_a is None or index_b is None:
            print(f"  xor {layer}/{datatype}: only in {'second' if index_a is None else 'first'}")
            failed = True
            continue
        region_a = pya.Region(first.top_cell().begin_shapes_rec(index_a), store)
        region_b = pya.Region(second.top_cell().begin_shapes_rec(index_b), store)
        # A shape over another of its own layer leaves no XOR area, so
        # the polygon counts are held equal too.
        left = (region_a ^ region_b).count()
        print(f"  xor {layer:>3}/{datatype:<3} {region_a.count():>12} {region_b.count():>12} polygons, "
              f"{left} left")
        failed = failed or left != 0 or region_a.count() != region_b.count()
    print(f"flat xor: {len(pairs)} layers in {time.monotonic() - start:.1f} s, {args.threads} threads")

print("gds_compare: FAIL" if failed else "gds_compare: PASS")
sys.exit(1 if failed else 0)
