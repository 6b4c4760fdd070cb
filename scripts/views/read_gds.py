import sys

import pya

try:
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]
    print(f"VIEW top {top.name}")
    print(f"VIEW box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    print(f"VIEW layers {len(layers)}")
    print(f"VIEW cells {layout.cells()}")
except Exception as error:
    print(f"VIEW error {error}")
    sys.exit(1)
print("VIEW read")
