#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "bist"]
SIDES = ["west", "south", "east", "north"]
PAD_COUNT = 50


class PinoutError(Exception):
    pass


def read_pads(odb, work):
    pads_file = work / "pads.tsv"
    result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts" / "pinout.tcl")],
                            cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "ODB": str(odb), "PADS": str(pads_file)})
    if result.returncode != 0 or not pads_file.is_file():
        raise PinoutError(f"pads not read from {odb}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    die = None
    pads = []
    for fields in csv.reader(pads_file.open(), delimiter="\t"):
        if fields[0] == "die":
            die = (float(fields[1]), float(fields[2]))
        else:
            _, instance, cell, port, direction, x, y = fields
            pads.append({"instance": instance, "cell": cell, "port": port, "direction": direction,
                         "x": float(x), "y": float(y)})
    return die, pads


def place(die, pads):
    width, height = die
    for pad in pads:
        distances = {"west": pad["x"], "east": width - pad["x"], "south": pad["y"], "north": height - pad["y"]}
        pad["side"] = min(distances, key=distances.get)

    # numbered anticlockwise from the north end of the west side
    along = {"west": lambda pad: -pad["y"], "south": lambda pad: pad["x"],
             "east": lambda pad: pad["y"], "north": lambda pad: -pad["x"]}
    ordered = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=along[side])
        for order, pad in enumerate(row, 1):
            pad["order"] = order
        ordered += row
    for number, pad in enumerate(ordered, 1):
        pad["number"] = number
    return ordered


def direction_of(pad):
    if pad["direction"] in ("POWER", "GROUND"):
        return "supply"
    if pad["direction"] == "OUTPUT":
        return "out, tri-state" if "Tri" in pad["cell"] else "out"
    return "in"


def mode_constraints(mode, work):
    resolved = work / f"{mode}.sdc"
    result = subprocess.run(["tclsh", str(ROOT / "scripts" / "views" / "resolve_sdc.tcl"),
                             str(ROOT / "constraints" / f"{mode}.sdc"), str(resolved)], capture_output=True, text=True)
    if result.returncode != 0:
        raise PinoutError(f"constraints of {mode} not resolved: {result.stderr.strip()}")
    text = resolved.read_text()
    held = re.findall(r"(?m)^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]", text)
    clocks = re.findall(r"(?m)^\s*create_clock\s+-name\s+\S+\s+-period\s+(\S+)\s+\[get_ports\s+(\S+?)\]", text)
    return held, clocks


def matching(pattern, ports):
    names = pattern.strip("{}").split()
    found = set()
    for name in names:
        expression = re.escape(name).replace(r"\*", ".*")
        found |= {port for port in ports if re.fullmatch(expression, port)}
    return found


def check_functions(functions, ports, work):
    problems = []
    for mode in MODES:
        held, clocks = mode_constraints(mode, work)
        values = {}
        for value, pattern in held:
            for port in matching(pattern, ports):
                values[port] = value
        for port in ports:
            text = functions[port][mode]
            said = "1" if text.startswith("held high") else "0" if text.startswith("held low") else None
            if said != values.get(port):
                problems.append(f"{port} in {mode}: the table says '{text}', the constraints hold it at "
                                f"{values.get(port, 'nothing')}")
        for period, port in clocks:
            megahertz = f"{1000.0 / float(period):.4g} MHz"
            if "clock" not in functions[port][mode] or megahertz not in functions[port][mode]:
                problems.append(f"{port} in {mode}: the constraints give a {megahertz} clock, "
                                f"the table says '{functions[port][mode]}'")
    return problems


def table_row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def write_rst(out, odb, die, pads, functions, command):
    lines = ["======", "Pinout", "======", "",
             f"This file is generated from the layout database {odb} by",
             "``make pinout``, which runs", f"``{command}``.", "It is not edited by hand.", "",
             f"The die measures {die[0]:.2f} x {die[1]:.2f} um. Bond pad centres are given in um from the",
             "lower left corner of the die, seen from above. Pads are numbered",
             "anticlockwise from the north end of the west side, and the order counts",
             "along each side in the same direction.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    lines += table_row(["pad", "side", "order", "port", "direction", "pad cell", "bond pad centre (x, y)",
                        "func", "shift", "bist", "instance"])
    for pad in pads:
        function = functions[pad["port"]]
        lines += table_row([str(pad["number"]), pad["side"], str(pad["order"]), pad["port"], direction_of(pad),
                            pad["cell"], f"{pad['x']:.1f}, {pad['y']:.1f}", function["func"], function["shift"],
                            function["bist"], pad["instance"]])
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pinout of the chip from its layout database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--functions", default=str(ROOT / "scripts" / "pinout.tsv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        try:
            with open(args.functions) as handle:
                functions = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
            die, pads = read_pads(Path(args.odb).resolve(), work)
            if len(pads) != PAD_COUNT:
                raise PinoutError(f"{len(pads)} pads in {args.odb}, not {PAD_COUNT}")
            ports = {pad["port"] for pad in pads}
            missing = sorted(ports - functions.keys())
            extra = sorted(functions.keys() - ports)
            if missing or extra:
                raise PinoutError(f"ports without a function: {missing}; functions of no port: {extra}")
            signal_ports = {pad["port"] for pad in pads if pad["direction"] in ("INPUT", "OUTPUT")}
            problems = check_functions(functions, signal_ports, work)
            if problems:
                raise PinoutError("; ".join(problems))
        except PinoutError as error:
            print(f"PINOUT FAIL {error}")
            return 1

    pads = place(die, pads)
    command = f"python3 scripts/pinout.py --odb {args.odb} --out {args.out}"
    write_rst(Path(args.out), args.odb, die, pads, functions, command)
    print(f"{args.out}: {len(pads)} pads, {len(signal_ports)} signal ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
