#!/usr/bin/env python3
"""TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR.

The rule: two TopMetal2 lines are at least TM2_bR (5.0 um) apart where at
least one of them is wider than TM2_bR_w (5.0 um) and they run side by side
for more than TM2_bR_cr (50.0 um). The three values are read from the kit's
DRC settings (--rules). The kit's deck checks the rule as a separation
between TopMetal2 and the wide parts of TopMetal2, and that separation marks
no gap between two lines that are both wide: on the PDN stage of a layout
whose two 10 um core ring lines were 4.0 um apart, the kit's topmetal2 table
gave no TM2.bR marker, and this script two. So the project checks the rule
itself, on TopMetal2's drawing layer as the kit's deck takes it:

- wide parts: TopMetal2 outside inductor areas, shrunk and grown by half
  the width limit, which keeps only what is wider than the limit;
- pairs of wide parts closer than the space, with a projection longer than
  the run limit (space check on the wide parts);
- a wide part against the rest of TopMetal2 on the same terms (separation
  check); a thin part that touches its own wide part is not a space.

It reads a GDS (--gds), or a DEF with its LEF files and the flow's layer map
(--def, --lefs, --map), where only the DEF's own shapes and the macros' LEF
pins and obstructions stand for the layout. It prints each marker's centre
and exits 1 when there is a marker, or when the layout, its top cell, the
layer or a rule value can't be read.
"""
import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(text):
    print(f"FAIL tm2_wide_space: {text}", flush=True)
    sys.exit(1)


def read_layout(args):
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
        return layout
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_lef_pins = True
    options.lefdef_config.produce_obstructions = True
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lefs", default="", help="LEF files for --def, space separated")
    parser.add_argument("--map", help="the flow's layer map for --def")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--rules", required=True, help="the kit's DRC settings (JSON)")
    parser.add_argument("--max-listed", type=int, default=50)
    args = parser.parse_args()
    if args.def_file and not (args.lefs and args.map):
        fail("--def needs --lefs and --map")

    try:
        with open(args.rules) as text:
            rules = json.load(text)["drc_rules"]
        space_um, width_um, run_um = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no TM2.bR values in {args.rules}: {error}")

    for path in [args.gds, args.def_file, args.map] + args.lefs.split():
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    try:
        layout = read_layout(args)
    except RuntimeError as error:
        fail(f"cannot read the layout: {error}")
    top = next((cell for cell in layout.each_cell() if cell.name == args.top), None)
    if top is None:
        fail(f"no top cell {args.top}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail("the layout has no TopMetal2 drawing layer (134/0)")

    dbu = layout.dbu
    space = round(space_um / dbu)
    half_width = round(width_um / 2 / dbu)
    # "more than" the run limit: the projection is at least one unit longer
    min_projection = round(run_um / dbu) + 1

    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    inductor_layer = layout.find_layer(*INDUCTOR)
    inductor = db.Region(top.begin_shapes_rec(inductor_layer)) if inductor_layer is not None else db.Region()
    wide = (metal - inductor).sized(-half_width).sized(half_width) & metal
    rest = metal - wide
    if metal.is_empty():
        fail("TopMetal2 is empty")

    pairs = wide.space_check(space, min_projection=min_projection)
    pairs += wide.separation_check(rest, space, min_projection=min_projection)

    print(f"tm2_wide_space: {args.gds or args.def_file}, top cell {args.top}: {metal.count()} TopMetal2 "
          f"polygons, {wide.count()} wide parts (over {width_um:g} um); space {space_um:g} um over a run "
          f"of more than {run_um:g} um")
    markers = sorted(pairs.each(), key=lambda pair: (pair.bbox().center().x, pair.bbox().center().y))
    for pair in markers[:args.max_listed]:
        centre = pair.bbox().center()
        gap = pair.distance() * dbu
        run = max(pair.first.length(), pair.second.length()) * dbu
        print(f"  TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}): {gap:.3f} um apart, "
              f"edges of {run:.1f} um")
    if len(markers) > args.max_listed:
        print(f"  ... {len(markers) - args.max_listed} more")
    if markers:
        print(f"FAIL tm2_wide_space: {len(markers)} TM2.bR markers")
        sys.exit(1)
    print("ok tm2_wide_space: no TM2.bR marker")


if __name__ == "__main__":
    main()
