#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "scripts" / "views"
TOP = "kladno_chip"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "bist"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}
PHYSICAL = re.compile(r"module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+) not found")
TIME_LIMIT = 1800


def expected_ports():
    text = (ROOT / "rtl" / f"{TOP}.v").read_text()
    header = text[text.index(f"module {TOP}"):text.index(");")]
    ports = {}
    for direction, width, name in re.findall(r"(?m)^\s*(input|output)\s+wire\s*(\[\d+:\d+\])?\s*(\w+)", header):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def views_of(folder):
    views = [("gds", folder / f"{TOP}.gds", {}), ("lef", folder / f"{TOP}.lef", {})]
    views += [("liberty", folder / f"{TOP}_{corner}.lib", {}) for corner in CORNERS]
    views += [("netlist", folder / f"{TOP}.v", {}), ("netlist", folder / f"{TOP}_pg.v", {})]
    views += [("spef", folder / f"{TOP}_{corner}.spef", {"CORNER": corner}) for corner in CORNERS]
    views += [("sdc", folder / f"{TOP}_{mode}.sdc", {}) for mode in MODES]
    return views


def read_back(kind, path, extra, log):
    if kind == "gds":
        command = ["klayout", "-zz", "-r", str(HERE / "read_gds.py"), "-rd", f"gds={path}"]
        env = None
    else:
        tool = ["sta", "-no_init", "-exit"] if kind in ("liberty", "spef") else \
            ["openroad", "-no_init", "-threads", "2", "-exit"]
        command = tool + [str(HERE / "read_back.tcl")]
        env = {"KIND": kind, "VIEW": str(path), **extra}
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT,
                                env=None if env is None else {**os.environ, **env})
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIME_LIMIT} s"
    text = result.stdout + result.stderr
    log.write(f"==== {kind} {path}\n{text}\n")
    return result.returncode, text


def facts(text, key):
    return [line.split()[2:] for line in text.splitlines() if line.startswith(f"VIEW {key} ") or line == f"VIEW {key}"]


def port_problems(found, ports, lowercase):
    problems = []
    buses = {name.split("[")[0] for name in ports if "[" in name}
    seen = {}
    for name, direction in found:
        if name in buses or name in SUPPLIES:
            continue
        seen[name] = direction.lower() if lowercase else direction
    for name, direction in ports.items():
        if name not in seen:
            problems.append(f"port {name} missing")
        elif not seen[name].startswith(direction):
            problems.append(f"port {name} is {seen[name]}, not {direction}")
    problems += [f"port {name} is not in the RTL" for name in seen if name not in ports]
    return problems


def judge(kind, path, code, text, ports):
    problems = []
    summary = ""
    size = None
    errors = [line for line in text.splitlines() if re.search(r"\[ERROR|^Error|VIEW error", line)]
    problems += errors[:3]
    if code != 0 and not errors:
        problems.append(f"exit code {code}")
    if "VIEW read" not in text.splitlines():
        problems.append("not read to the end")

    if kind == "gds":
        top = facts(text, "top")
        box = facts(text, "box")
        layers = facts(text, "layers")
        if not top or top[0][0] != TOP:
            problems.append(f"top cell is {top[0][0] if top else 'missing'}, not {TOP}")
        if box and (float(box[0][0]) != 0 or float(box[0][1]) != 0):
            problems.append(f"outline does not start at the origin: {' '.join(box[0])}")
        if not layers or int(layers[0][0]) == 0:
            problems.append("no drawn layer")
        if box:
            size = (float(box[0][2]), float(box[0][3]))
        if top and box and layers:
            summary = (f"top {top[0][0]}, {float(box[0][2]):.3f} x {float(box[0][3]):.3f} um, "
                       f"{layers[0][0]} layers, {facts(text, 'cells')[0][0]} cells")
    elif kind == "lef":
        lef_size = facts(text, "size")
        pins = facts(text, "pin")
        obstructions = facts(text, "obstructions")
        found = [(pin[0], pin[1]) for pin in pins]
        problems += port_problems(found, ports, lowercase=True)
        uses = {pin[0]: pin[2] for pin in pins}
        for supply, use in SUPPLIES.items():
            if uses.get(supply) != use:
                problems.append(f"supply pin {supply} missing or not {use}")
        if not obstructions:
            problems.append("no obstructions")
        if lef_size:
            size = (float(lef_size[0][0]), float(lef_size[0][1]))
        if lef_size and pins:
            summary = (f"{TOP} {lef_size[0][0]} x {lef_size[0][1]} um, {len(pins)} pins "
                       f"({sum(int(pin[3]) for pin in pins)} pad shapes), obstructions on "
                       f"{' '.join(obstructions[0]) if obstructions else 'none'}")
    elif kind == "liberty":
        library = facts(text, "library")
        arcs = facts(text, "arcs")
        problems += port_problems([tuple(port) for port in facts(text, "port")], ports, lowercase=True)
        if not arcs or int(arcs[0][0]) == 0:
            problems.append("no timing arcs")
        if library and arcs:
            summary = f"library {library[0][0]}, cell {TOP}, {arcs[0][0]} timing arc sets"
    elif kind == "netlist":
        counts = facts(text, "instances")
        problems += port_problems([tuple(port) for port in facts(text, "port")], ports, lowercase=True)
        # fill and antenna cells have no supply pins in their Liberty views
        warnings = [line for line in text.splitlines() if "[WARNING" in line]
        supply_pins = [line for line in warnings if re.search(r"STA-0201\].* port (VDD|VSS) not found", line)]
        limited = [line for line in warnings if "message limit" in line]
        problems += [line for line in warnings if line not in supply_pins and line not in limited
                     and "ORD-2011" not in line][:3]
        if counts:
            summary = f"linked, {counts[0][0]} instances, {counts[0][2]} nets"
            if supply_pins:
                summary += f", {len(supply_pins)}{'+' if limited else ''} supply pins of cells without them in Liberty"
    elif kind == "spef":
        drivers = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        listed = [line.strip() for line in text.splitlines() if line.startswith(" ")]
        # the nets from the bond pads to the pad cells are joined by abutment and carry no wire
        unexpected = [name for name in listed if name not in ports and not re.fullmatch(r"u_pad_\w+/pad", name)]
        if not drivers or not partial:
            problems.append("no annotation report")
        else:
            if unexpected:
                problems.append(f"{len(unexpected)} nets inside the chip without parasitics, first {unexpected[0]}")
            if int(partial.group(1)):
                problems.append(f"{partial.group(1)} nets partly annotated")
            summary = f"every net inside the pad ring annotated; {drivers.group(1)} pad-side nets without wire"
        black_boxes = [line for line in text.splitlines() if line.startswith("Warning 198")]
        problems += [line for line in black_boxes if not PHYSICAL.search(line)][:3]
    elif kind == "sdc":
        clocks = facts(text, "clock")
        warnings = [line for line in text.splitlines()
                    if re.search(r"\[WARNING|^Warning", line) and "ORD-2011" not in line]
        problems += warnings[:3]
        if not clocks:
            problems.append("no clock")
        summary = ", ".join(f"{clock[0]} {float(clock[1]):g} ns on {clock[2]}" for clock in clocks)
    return problems, summary, size


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with its tool.")
    parser.add_argument("--views", help="folder of the views")
    parser.add_argument("--file", action="append", default=[], metavar="KIND=PATH",
                        help="check this file alone (kinds: gds lef liberty netlist spef sdc)")
    parser.add_argument("--netlist", help="netlist for the spef and sdc checks (default: the views' own)")
    parser.add_argument("--log", help="file for the tools' output")
    args = parser.parse_args()

    if args.file:
        views = []
        for item in args.file:
            kind, _, path = item.partition("=")
            corner = next((name for name in CORNERS if name in Path(path).name), "slow")
            views.append((kind, Path(path), {"CORNER": corner} if kind == "spef" else {}))
    elif args.views:
        views = views_of(Path(args.views))
    else:
        parser.error("give --views or --file")

    netlist = Path(args.netlist) if args.netlist else Path(args.views or ".") / f"{TOP}.v"
    log_path = Path(args.log) if args.log else Path("/dev/null")
    ports = expected_ports()
    failed = 0
    outlines = {}
    with open(log_path, "w") as log:
        for kind, path, extra in views:
            if kind in ("spef", "sdc"):
                extra = {**extra, "NETLIST": str(netlist.resolve())}
            if not path.is_file() or path.stat().st_size == 0:
                print(f"FAIL {kind} {path}: missing or empty")
                failed += 1
                continue
            code, text = read_back(kind, path.resolve(), extra, log)
            if code is None:
                problems, summary, size = [text], "", None
            else:
                problems, summary, size = judge(kind, path, code, text, ports)
            if size is not None:
                outlines[kind] = size
            if len(outlines) == 2 and kind in outlines and \
                    max(abs(a - b) for a, b in zip(outlines["gds"], outlines["lef"])) > 0.001:
                problems.append(f"LEF outline {outlines['lef']} differs from the GDS's {outlines['gds']}")
            if problems:
                more = f" ({len(problems) - 5} more)" if len(problems) > 5 else ""
                print(f"FAIL {kind} {path}: {'; '.join(problems[:5])}{more}")
                failed += 1
            else:
                print(f"ok {kind} {path}: {summary}")
    print("VIEWS PASS" if not failed else f"VIEWS FAIL ({failed} of {len(views)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
