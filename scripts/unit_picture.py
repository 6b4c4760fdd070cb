import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lanes_0", "lanes 0-2", 0x08306B),
    ("lanes_1", "lanes 3-5", 0x2166AC),
    ("lanes_2", "lanes 6-8", 0x4393C3),
    ("lanes_3", "lanes 9-11", 0x92C5DE),
    ("fanout", "lane bank fanout", 0xB08CD0),
    ("scheduler", "scheduler", 0xE31A1C),
    ("update", "clock update", 0xFF7F00),
    ("energy", "energy unit", 0x33A02C),
    ("buffer", "sample buffer", 0x8C510A),
    ("capture", "sample capture", 0xF4A6C0),
    ("spi", "SPI and registers", 0xE6C200),
    ("bist", "BIST and SRAM collars", 0xD01C8B),
    ("repair", "clock and repair cells", 0xC8C8C8),
    ("other", "other", 0x505050),
]

BLOCKS = {
    "u_lanes": "fanout",
    "u_scheduler": "scheduler",
    "u_update": "update",
    "u_energy": "energy",
    "u_buffer": "buffer",
    "u_capture": "capture",
    "u_spi": "spi",
    "u_regs": "spi",
    "u_mbist": "bist",
}

REPAIR_PREFIXES = ("clkbuf_", "clock_", "place", "wire", "hold", "rebuffer", "fanout",
                   "max_cap", "max_length", "load_slew", "antenna", "ANTENNA")

# nets wider than this are enables, resets and ties, which say nothing about a unit
VOTE_FANOUT = 64


# KLayout ends with status 0 on sys.exit, so a failure leaves through os._exit
def fail(message):
    sys.stdout.flush()
    sys.stderr.write(f"unit_picture: {message}\n")
    sys.stderr.flush()
    os._exit(1)


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        name = kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    name = kind = "PROPERTYDEFINITIONS"
                elif len(words) < 2:
                    continue
                elif words[0] in ("MACRO", "SITE") and name is None:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {}
                elif words[0] == "END" and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
    return macros, sites


def section(text, keyword):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = re.search(rf"^END {keyword}", text, re.M)
    if not start or not end:
        fail(f"no {keyword} section in the DEF")
    return text[start.end():end.start()]


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"no UNITS or rectangular DIEAREA in {path}")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
            for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        fail(f"no placement rows in {path}")

    components = []
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = placement.search(statement)
        if match:
            components.append((words[1].replace("\\", ""), words[2],
                               int(match.group(1)), int(match.group(2)), match.group(3)))

    nets = []
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    for statement in section(text, "NETS").split(";"):
        head, _, options = statement.partition("+")
        if not head.lstrip().startswith("-") or "USE CLOCK" in options:
            continue
        members = {name.replace("\\", "") for name in pin.findall(head) if name != "PIN"}
        if 1 < len(members) <= VOTE_FANOUT:
            nets.append(members)
    return units, die, rows, components, nets


def named_unit(name):
    if name.startswith(REPAIR_PREFIXES) or "_driver" in name or "_split" in name:
        return "repair"
    if re.fullmatch(r"_\d+_", name):
        return None
    if ".u_collar." in name:
        return "bist"
    lane = re.match(r"u_core\.u_lanes\.g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane{int(lane.group(1))}"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return BLOCKS.get(parts[1], "other")
    return "other"


# Synthesis leaves most gates with generated names (_123_). Each one takes the
# unit that its labelled neighbours on shared nets vote for, ring by ring
# outwards from the named cells, so a gate ends in the unit of its nearest flops.
def infer_units(cells, nets):
    neighbours = defaultdict(list)
    for members in nets:
        weight = 1.0 / (len(members) - 1)
        for cell in members:
            neighbours[cell].append((members, weight))

    label = {}
    for cell in cells:
        unit = named_unit(cell)
        if unit not in (None, "repair"):
            label[cell] = unit

    frontier = {other for cell in label for members, _ in neighbours[cell] for other in members
                if other in cells and other not in label}
    while frontier:
        decided = {}
        for cell in sorted(frontier):
            votes = defaultdict(float)
            for members, weight in neighbours[cell]:
                for other in members:
                    if other in label:
                        votes[label[other]] += weight
            decided[cell] = max(sorted(votes), key=votes.get)
        label.update(decided)
        frontier = {other for cell in decided for members, _ in neighbours[cell] for other in members
                    if other in cells and other not in label}
    return label


def colour_key(unit):
    if unit.startswith("lane"):
        return f"lanes_{int(unit[4:]) // 3}"
    return unit


def main():
    def_file = globals().get("def")
    image_file = globals().get("image")
    lef_files = globals().get("lefs", "").split()
    if not def_file or not image_file or not lef_files:
        fail("usage: klayout -zz -r scripts/unit_picture.py -rd def=DEF -rd image=PNG -rd lefs='LEF ...' [-rd title=TEXT]")

    macros, sites = read_lefs(lef_files)
    units, die, rows, components, nets = read_def(def_file)
    if not components:
        fail(f"no placed components in {def_file}")
    missing = sorted({master for _, master, *_ in components if "size" not in macros.get(master, {})})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, first {missing[0]}")

    core_cells = {name for name, master, *_ in components
                  if macros[master].get("class", "CORE").split()[0] == "CORE"}
    label = infer_units(core_cells, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    um = units
    top = layout.create_cell("units")
    layers = {key: layout.layer(index, 0) for index, (key, _, _) in enumerate(UNITS)}
    sram_layer = layout.layer(100, 0)
    ring_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    extent = []

    def write(text, x, y, height, centre=False):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = height
        label.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
        width = 0.9 * height * len(text)
        start = x - width / 2 if centre else x
        extent.append(db.DBox(start, y - height / 2, start + width, y + height / 2).to_itype(layout.dbu))

    # cells
    srams = []
    counts = defaultdict(int)
    inferred = 0
    for name, master, x, y, orientation in components:
        width, height = (round(size * units) for size in macros[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        kind = macros[master].get("class", "CORE").split()
        if kind[0] == "BLOCK":
            srams.append((name, box))
            top.shapes(sram_layer).insert(box)
        elif kind[0] != "CORE":
            top.shapes(ring_layer).insert(box)
        elif len(kind) == 1 or kind[1] != "SPACER":
            unit = named_unit(name)
            if unit is None:
                inferred += 1
            if unit != "repair":
                unit = label.get(name, "other")
            key = colour_key(unit)
            counts[key] += 1
            top.shapes(layers[key]).insert(box)

    # outlines
    die_box = db.Box(*die)
    top.shapes(ring_layer).insert(die_box)
    if rows[0][0] not in sites:
        fail(f"no LEF size for site {rows[0][0]}")
    row_height = round(sites[rows[0][0]][1] * units)
    core = db.Box()
    for _, x, y, count, step in rows:
        core += db.Box(x, y, x + count * step, y + row_height)
    top.shapes(outline_layer).insert(core)

    # labels
    for name, box in srams:
        parts = name.split(".")
        short = parts[-2] if len(parts) > 1 else name
        short = short[2:] if short.startswith("u_") else short
        height = min(44, 0.85 * box.width() / um / (0.9 * len(short)))
        write(short, box.center().x / um, box.center().y / um, height, True)

    # title and legend
    left = die_box.left / um
    run = os.path.basename(os.path.dirname(os.path.abspath(def_file)))
    write(globals().get("title") or f"{run}: placed cells by unit", left, die_box.top / um + 80, 60)
    entries = [(key, text) for key, text, _ in UNITS] + [("sram", "SRAM macro"), ("ring", "I/O ring and die")]
    legend_rows = 4
    size = 36
    x = left
    for column in range(0, len(entries), legend_rows):
        for row, (key, text) in enumerate(entries[column:column + legend_rows]):
            y = die_box.bottom / um - 70 - row * 70
            swatch = db.DBox(x, y - 20, x + 60, y + 20).to_itype(layout.dbu)
            top.shapes({"sram": sram_layer, "ring": ring_layer}.get(key, layers.get(key))).insert(swatch)
            write(text, x + 80, y, size)
        x += 80 + 0.9 * size * max(len(text) for _, text in entries[column:column + legend_rows]) + 60
    note = (f"{inferred} of {sum(counts.values())} cells carry synthesis names (_123_) "
            "and are given the unit of their nearest named cells in the netlist")
    write(note, left, die_box.bottom / um - 70 - legend_rows * 70, 30)

    # view
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "units"
    view.max_hier()
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")

    def show(layer, fill, frame, width=1, hollow=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(ring_layer, 0xFFFFFF, 0x909090, 1, True)
    for key, _, colour in UNITS:
        show(layers[key], colour, colour, 0)
    show(outline_layer, 0xFFFFFF, 0x000000, 2, True)
    show(sram_layer, 0xFFFFFF, 0x000000, 3, True)
    show(text_layer, 0x000000, 0x000000, 0)

    canvas = top.bbox()
    for box in extent:
        canvas += box
    canvas = canvas.enlarged(int(40 * um), int(40 * um))
    width = 1200
    height = round(width * canvas.height() / canvas.width())
    if os.path.exists(image_file):
        os.remove(image_file)
    view.save_image_with_options(image_file, width, height, 0, 2, 0, canvas.to_dtype(layout.dbu), False)
    if not os.path.isfile(image_file):
        fail(f"{image_file} was not written")
    print(f"unit_picture: {image_file}, {sum(counts.values())} cells, {inferred} of them placed in a unit through the netlist")


main()
