#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class BreakdownError(Exception):
    pass


# units by instance name, first match wins
UNITS = [
    (r"^u_core\.u_lanes\.g_lane\[(\d+)\]\.", lambda found: f"lane {int(found.group(1)):02d}"),
    (r"^u_core\.u_lanes\.g_quadrant\[(\d+)\]\.", lambda found: f"lane bank quadrant {found.group(1)}"),
    (r"^u_core\.u_lanes\.", "lane bank other"),
    (r"^u_core\.u_buffer\.u_buf_ram\d+\.", "sample buffer SRAM collars"),
    (r"^u_core\.u_buffer\.(pin_words|u_replay_gate|g_pin|replay_|root_word|pin_|dout_)", "replay path"),
    (r"^u_core\.u_buffer\.", "sample buffer writer and reader"),
    (r"^u_core\.u_capture\.", "sample capture"),
    (r"^u_core\.u_energy\.", "energy unit"),
    (r"^u_core\.u_scheduler\.", "scheduler"),
    (r"^u_core\.u_update\.", "clock update"),
    (r"^u_core\.u_(spi|regs)\.", "SPI and registers"),
    (r"^u_core\.u_mbist\.", "BIST"),
    (r"^u_core\.", "core top"),
    (r"^u_pad_", "pads"),
]
UNITS = [(re.compile(pattern), name) for pattern, name in UNITS]

CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_balance_|clock_pin_buffer)")
CLOCK_ROOTS = {"u_pad_clk_core": "core clock", "u_pad_clk_sample": "sample clock", "u_pad_spi_sck": "SPI clock"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE_MASTER = "sg13g2_slgcp_1"
DIODE = re.compile(r"^sg13g2_antenna")
WINDOW_ORDER = ["idle", "partial", "full_load"]

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def unit_of(name):
    for pattern, unit in UNITS:
        found = pattern.match(name)
        if found:
            return unit(found) if callable(unit) else unit
    return None


def output_pins(liberty_paths):
    outputs = defaultdict(set)
    cell = None
    pin = None
    for path in liberty_paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
    if not outputs:
        raise BreakdownError("no output pin found in the Liberty files")
    return outputs


def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhdo]", part):
            continue
        nets.append(part.lstrip("\\").strip())
    return nets


def connections(body):
    pins = {}
    position = 0
    while True:
        found = CONNECTION.search(body, position)
        if not found:
            break
        depth = 1
        index = found.end()
        while depth and index < len(body):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise BreakdownError(f"unbalanced connection near {body[found.start():found.start() + 60]}")
        pins[found.group(1)] = split_nets(body[found.end():index - 1])
        position = index
    return pins


def read_netlist(path, outputs):
    text = Path(path).read_text()
    start = text.find("module kladno_chip")
    if start < 0:
        raise BreakdownError(f"{path} holds no module kladno_chip")
    end = text.find("endmodule", start)
    body = text[start:end]
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for found in STATEMENT.finditer(body):
        master, name, ports = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = connections(ports)
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not instances:
        raise BreakdownError(f"no instance read from {path}")
    return instances, drivers, loads


def output_nets(instances, outputs, name):
    master, pins = instances[name]
    return [net for pin, nets in pins.items() if pin in outputs.get(master, ()) for net in nets]


def attribute_logic(instances, drivers, loads, outputs):
    # a cell without a unit in its name takes the units of the named cells it
    # feeds, shared out equally; failing that, the units of its drivers
    named = {name: unit_of(name) for name in instances}
    share = {}

    def forward(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in share:
                continue
            sinks = [load for net in output_nets(instances, outputs, name) for load, _ in loads.get(net, ())
                     if not DIODE.match(instances[load][0])]
            if not expanded:
                stack.append((name, True))
                for sink in sinks:
                    if named[sink] is None and sink not in share:
                        stack.append((sink, False))
                continue
            total = defaultdict(float)
            for sink in sinks:
                if named[sink] == "pads":
                    total["pad drivers"] += 1.0
                elif named[sink] is not None:
                    total[named[sink]] += 1.0
                else:
                    for unit, part in share.get(sink, {}).items():
                        total[unit] += part
            weight = sum(total.values())
            share[name] = {unit: part / weight for unit, part in total.items()} if weight else {}

    for name in instances:
        if DIODE.match(instances[name][0]):
            named[name] = "antenna diodes"
    for name in instances:
        if named[name] is None:
            forward(name)

    for name, parts in share.items():
        if parts:
            continue
        master, pins = instances[name]
        total = defaultdict(float)
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and named[driver[0]] not in (None, "pads"):
                    total[named[driver[0]]] += 1.0
        weight = sum(total.values())
        share[name] = {unit: part / weight for unit, part in total.items()} if weight else {"unattributed": 1.0}
    for name, unit in named.items():
        if unit is not None:
            share[name] = {unit: 1.0}
    return share


def clock_tree(instances, drivers, loads, outputs, share):
    # walk each clock from its pad through repeaters and clock gates
    tree = {}
    order = []
    for pad, root in CLOCK_ROOTS.items():
        if pad not in instances:
            raise BreakdownError(f"clock pad {pad} not in the netlist")
        stack = [(net, None) for net in output_nets(instances, outputs, pad)]
        while stack:
            net, gate = stack.pop()
            for load, pin in loads.get(net, ()):
                master = instances[load][0]
                if load in tree:
                    continue
                if master == GATE_MASTER and pin == "CLK":
                    tree[load] = {"root": root, "kind": "gate", "gate": gate}
                    below = load
                elif REPEATER.match(master) or CLOCK_TREE_NAME.match(load):
                    tree[load] = {"root": root, "kind": "repeater", "gate": gate}
                    below = gate
                else:
                    continue
                order.append(load)
                stack += [(out, below) for out in output_nets(instances, outputs, load)]

    # sinks of every tree cell by unit, from the leaves up; a repeater that
    # drives a register or macro pin directly is a leaf
    for name in reversed(order):
        node = tree[name]
        node["sinks"] = defaultdict(float)
        leaf = False
        for net in output_nets(instances, outputs, name):
            for load, _ in loads.get(net, ()):
                if DIODE.match(instances[load][0]):
                    continue
                if load in tree and tree[load]["kind"] == "gate":
                    node["sinks"][main_unit(share, load)] += 1.0
                elif load in tree:
                    for unit, count in tree[load]["sinks"].items():
                        node["sinks"][unit] += count
                else:
                    leaf = True
                    for unit, part in share.get(load, {"unattributed": 1.0}).items():
                        node["sinks"][unit] += part
        node["level"] = "leaf" if leaf else "trunk"
    return tree


def main_unit(share, name):
    return max(share[name], key=share[name].get)


def read_instances(path):
    powers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("standard", "other"):
            raise BreakdownError(f"{path} line {number} not understood: {line[:80]}")
        try:
            values = tuple(float(value) for value in fields[3:])
        except ValueError:
            raise BreakdownError(f"{path} line {number} not understood: {line[:80]}")
        powers[fields[1]] = (fields[0], fields[2], values)
    if not powers:
        raise BreakdownError(f"{path} lists no instance")
    return powers


def tabulate(powers, instances, share, tree):
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    clocks = defaultdict(lambda: [0.0, 0.0, 0.0])
    separate = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (kind, master, values) in powers.items():
        if name not in instances:
            raise BreakdownError(f"instance {name} of the power listing is not in the netlist")
        if kind == "other":
            group = "SRAM macros" if master.startswith("RM_IHPSG13") else "pads"
            for index in range(3):
                separate[group][index] += values[index]
            continue
        if name in tree:
            node = tree[name]
            if node["kind"] == "gate":
                rows = {(node["root"], "clock gate cells", "all gates"): 1.0}
            else:
                gated = main_unit(share, node["gate"]) if node["gate"] else None
                region = f"{gated} subtree" if gated else "free tree"
                if node["level"] == "trunk" and not gated:
                    rows = {(node["root"], "free tree trunk", "shared"): 1.0}
                else:
                    weight = sum(node["sinks"].values())
                    rows = {(node["root"], f"{region} {node['level']}", unit): count / weight
                            for unit, count in node["sinks"].items()} if weight else \
                        {(node["root"], f"{region} {node['level']}", "no sink"): 1.0}
            for key, part in rows.items():
                for index in range(3):
                    clocks[key][index] += values[index] * part
            for index in range(3):
                units["clock tree"][index] += values[index]
            continue
        flop = bool(re.match(r"^sg13g2_s?df|^sg13g2_dl", master))
        for unit, part in share.get(name, {"unattributed": 1.0}).items():
            for index in range(3):
                units[unit][index] += values[index] * part
            if flop:
                units[unit][3] += sum(values) * part
    return units, clocks, separate


def unit_order(name):
    fixed = ["lanes", "lane bank quadrant", "lane bank other", "replay path", "sample buffer", "sample capture",
             "energy unit", "scheduler", "clock update", "SPI and registers", "BIST", "core top", "clock tree",
             "pad drivers", "antenna diodes", "unattributed"]
    for position, prefix in enumerate(fixed):
        if name.startswith(prefix) or (prefix == "lanes" and name.startswith("lane ")):
            return (position, name)
    return (len(fixed), name)


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def write_tables(windows, path, totals, title):
    lines = [title, ""]
    names = [name for name in WINDOW_ORDER if name in windows]
    full = "full_load" in windows

    lines.append("Standard-cell power by unit (mW); lanes 00 to 11 are also summed as 'lanes, all'")
    lines.append("")
    for window in names:
        units = dict(windows[window]["units"])
        lanes = [0.0, 0.0, 0.0, 0.0]
        for unit, values in units.items():
            if unit.startswith("lane ") and unit[5:].isdigit():
                lanes = [a + b for a, b in zip(lanes, values)]
        units["lanes, all"] = lanes
        total = sum(sum(values[:3]) for unit, values in units.items() if unit != "lanes, all")
        lines.append(f"window {window}, total {total * 1e3:.3f} mW (sum of standard cells {totals[window] * 1e3:.3f} mW)")
        lines.append(f"{'unit':34s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
                     f"{'flops':>9s} {'share':>6s}")
        for unit in sorted(units, key=unit_order):
            values = units[unit]
            amount = sum(values[:3])
            lines.append(f"{unit:34s} {milliwatts(values[0])} {milliwatts(values[1])} {milliwatts(values[2])} "
                         f"{milliwatts(amount)} {milliwatts(values[3])} {100 * amount / total:5.1f}%")
        lines.append("")

    # windows side by side, internal, switching, leakage and total for each
    lines.append("Clock tree by part (mW); leaf and gated rows are shared out by the units of their sinks")
    lines.append("")
    every = set()
    for window in names:
        every.update(windows[window]["clocks"])
    labels = {key: f"{key[0]}, {key[1]}" + ("" if key[1].startswith(key[2] + " ") else f", {key[2]}")
              for key in every}
    label = max([len(text) for text in labels.values()] + [20])
    lines.append(f"{'':{label}s}" + "".join(f" {window:^31s}" for window in names))
    lines.append(f"{'clock, part, unit':{label}s}" + f" {'int':>7s} {'sw':>7s} {'leak':>7s} {'total':>7s}" * len(names))
    ranks = {"free tree trunk": 0, "free tree leaf": 1, "clock gate cells": 2}
    for key in sorted(every, key=lambda key: (key[0], ranks.get(key[1], 3), key[1], key[2])):
        row = f"{labels[key]:{label}s}"
        for window in names:
            values = windows[window]["clocks"].get(key, [0.0, 0.0, 0.0])
            row += "".join(f" {value * 1e3:7.3f}" for value in list(values) + [sum(values)])
        lines.append(row)
    lines.append("")

    lines.append("Left out of the standard-cell total (mW)")
    lines.append("")
    lines.append(f"{'group':13s} {'window':10s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for window in names:
        for group, values in sorted(windows[window]["separate"].items()):
            lines.append(f"{group:13s} {window:10s} {milliwatts(values[0])} {milliwatts(values[1])} "
                         f"{milliwatts(values[2])} {milliwatts(sum(values))}")
    lines.append("")

    if full:
        lines.append("Total by unit and window (mW) and share of the unit's full-load power")
        lines.append("")
        header = f"{'unit':34s}" + "".join(f" {name:>9s}" for name in names) + f" {'partial/full':>12s}"
        lines.append(header)
        every = set()
        for window in names:
            every.update(windows[window]["units"])
        for unit in sorted(every, key=unit_order):
            amounts = [sum(windows[window]["units"].get(unit, [0, 0, 0])[:3]) for window in names]
            full_amount = sum(windows["full_load"]["units"].get(unit, [0, 0, 0])[:3])
            partial = sum(windows["partial"]["units"].get(unit, [0, 0, 0])[:3]) if "partial" in windows else 0.0
            ratio = f"{100 * partial / full_amount:11.1f}%" if full_amount else f"{'':>12s}"
            lines.append(f"{unit:34s}" + "".join(f" {milliwatts(amount)}" for amount in amounts) + f" {ratio}")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return "\n".join(lines)


def check_total(name, window, total):
    summed = sum(sum(values[:3]) for values in window["units"].values())
    if abs(summed - total) > 1e-9 + 1e-4 * total:
        raise BreakdownError(f"{name}: the units sum to {summed * 1e3:.4f} mW, not {total * 1e3:.4f} mW")


class Netlist:
    def __init__(self, netlist, liberty_paths):
        self.outputs = output_pins(liberty_paths)
        self.instances, self.drivers, self.loads = read_netlist(netlist, self.outputs)
        self.share = attribute_logic(self.instances, self.drivers, self.loads, self.outputs)
        self.tree = clock_tree(self.instances, self.drivers, self.loads, self.outputs, self.share)
        unattributed = sum(1 for name, parts in self.share.items()
                           if "unattributed" in parts and output_nets(self.instances, self.outputs, name))
        self.summary = (f"{len(self.instances)} instances, {len(self.tree)} clock-tree cells, "
                        f"{unattributed} driving cells without a unit")

    def window(self, listing):
        units, clocks, separate = tabulate(read_instances(listing), self.instances, self.share, self.tree)
        return {"units": units, "clocks": clocks, "separate": separate}


def main():
    parser = argparse.ArgumentParser(description="Power of each window by unit and clock-tree part.")
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--window", nargs=3, action="append", metavar=("NAME", "LISTING", "TOTAL_W"),
                        required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, args.liberty)
        print(netlist.summary)
        windows = {name: netlist.window(listing) for name, listing, _ in args.window}
        totals = {name: float(total) for name, _, total in args.window}
        for name, window in windows.items():
            check_total(name, window, totals[name])
        print(write_tables(windows, args.table, totals, f"netlist {args.netlist}"))
    except (BreakdownError, OSError) as error:
        print(f"BREAKDOWN FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
