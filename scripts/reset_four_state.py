#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
import kit_models  # noqa: E402

TOP = "kladno_chip"
RESET_PINS = ("RESET_B", "SET_B")
TIE_OUTPUTS = ("L_HI", "L_LO")
YOSYS_REGISTERS = ("$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe")


class Unmeasurable(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, Path(log).read_text()


def hierarchical(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


# netlist: every flop whose reset or set pin is on a live net
def netlist_flops(path, sequential_cells):
    text = Path(path).read_text()
    statements = text.split(";")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    ties = {"1'b1", "1'b0", "1'h1", "1'h0"}
    flops = []
    for statement in statements:
        found = instance.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        if cell.startswith("sg13g2_tie"):
            ties.update(net for pin, net in pins.items() if pin in TIE_OUTPUTS)
        elif cell in sequential_cells:
            flops.append((name, [pins.get(pin, "") for pin in RESET_PINS if pin in pins]))
    if not flops:
        raise Unmeasurable(f"{path}: no flops found")
    live = []
    for name, resets in flops:
        if any(net and net not in ties for net in resets):
            live.append((name, f"dut.{hierarchical(name)}.Q"))
    return live, len(flops)


# RTL: every register bit that Yosys infers with an asynchronous reset or set
def rtl_flops(sources, work, timeout):
    libraries = [kit_models.LIBS / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 kit_models.LIBS / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [kit_models.LIBS / "sg13g2_sram" / "lib" / f"{master}_typ_1p20V_25C.lib"
                  for master in kit_models.SRAM_MASTERS]
    design = work / "rtl.json"
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_verilog {source}" for source in sources]
    script += [f"hierarchy -top {TOP}", "proc", "flatten", f"write_json {design}"]
    (work / "rtl_flops.ys").write_text("\n".join(script) + "\n")
    status, text = run(["yosys", "-q", "-s", str(work / "rtl_flops.ys")], work / "yosys.log", timeout)
    if status != 0:
        raise Unmeasurable(f"yosys could not read the RTL:\n{text[-3000:]}")

    module = json.loads(design.read_text())["modules"][TOP]
    names = {}
    by_path = {}
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        path = entry.get("attributes", {}).get("hdlname", net).split(" ")
        by_path[tuple(path)] = entry
        for position, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((path, entry, position))

    def reference(path, entry, position):
        width = len(entry["bits"])
        offset = entry.get("offset", 0)
        index = offset + (width - 1 - position if entry.get("upto") else position)
        text = ".".join(path)
        if width == 1:
            return text, f"dut.{text}"
        return f"{text}[{index}]", f"dut.{text}[{index}]"

    live = []
    temporaries = 0
    for cell, entry in module["cells"].items():
        if entry["type"] not in YOSYS_REGISTERS:
            continue
        for position, bit in enumerate(entry["connections"]["Q"]):
            if bit in names:
                path, net, position_in_net = max(names[bit], key=lambda item: len(item[0]))
                live.append(reference(path, net, position_in_net))
                continue
            # Yosys keeps a register that is read back in its own block under
            # a $lookahead name, and the simulator knows it by the plain name.
            wire = next((net for net, data in module["netnames"].items() if bit in data["bits"]), "")
            found = re.match(r"\$flatten(.*)\.\$lookahead\\(\w+)\$\d+$", wire)
            if found:
                path = tuple(re.findall(r"\\([^.\\]+)", found.group(1))) + (found.group(2),)
                if path in by_path:
                    live.append(reference(list(path), by_path[path], module["netnames"][wire]["bits"].index(bit)))
                    continue
            # Yosys's own temporaries: the bit position of a variable
            # bit-select write, and the address or data of a memory read that
            # mem2reg turns into logic; each is written and read in the same
            # cycle of its block, so it holds no state of the RTL.
            if "$bitselwrite$pos" in wire or re.search(r"\$mem2reg_rd\$.*_(ADDR|DATA)$", wire):
                temporaries += 1
                continue
            raise Unmeasurable(f"register bit {bit} of {cell} has no name that the simulator can reach")
    if not live:
        raise Unmeasurable("no register with a reset found in the RTL")
    return live, temporaries


def write_checks(path, flops):
    lines = ["task check_flops;", "    begin"]
    for index, (name, reference) in enumerate(flops):
        lines.append(f"        if ({reference} !== 1'b0 && {reference} !== 1'b1) begin")
        lines.append("            unknown_flops = unknown_flops + 1;")
        lines.append(f"            $display(\"unknown flop {index} %b\", {reference});")
        lines.append("        end")
    lines.append(f"        checked_flops = checked_flops + {len(flops)};")
    lines += ["    end", "endtask", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Release a minimum-length reset and look for unknown state.")
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("sources", nargs="+", help="RTL files, or the netlist")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    start = time.time()
    work = Path(arguments.work or ROOT / "build" / "scripts" / f"reset_four_state_{arguments.kind}")
    work.mkdir(parents=True, exist_ok=True)
    label = "RTL" if arguments.kind == "rtl" else "netlist"

    try:
        sources = [str(Path(source).resolve()) for source in arguments.sources]
        for source in sources:
            if not Path(source).is_file():
                raise Unmeasurable(f"{source} not found")
        cells = work / "cells_delayed.v"
        sequential = kit_models.write_cell_models(cells)
        if arguments.kind == "netlist":
            if len(sources) != 1:
                raise Unmeasurable("give exactly one netlist")
            flops, total = netlist_flops(sources[0], sequential)
            print(f"info {label}: {len(flops)} of {total} flops have a reset or set")
        else:
            flops, temporaries = rtl_flops(sources, work, arguments.timeout)
            print(f"info {label}: {len(flops)} register bits have a reset or set "
                  f"({temporaries} bits of Yosys temporaries without an RTL name left out)")
        write_checks(work / "reset_flops.vh", flops)

        image = work / "reset_four_state.vvp"
        command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "reset_four_state_tb", "-I", str(work),
                   "-o", str(image), str(ROOT / "scripts" / "sim" / "reset_four_state_tb.v")]
        command += sources + kit_models.model_files(cells)
        status, text = run(command, work / "compile.log", arguments.timeout)
        if status != 0:
            raise Unmeasurable(f"iverilog failed:\n{kit_models.compiler_messages(text)[-3000:]}")

        status, text = run(["vvp", "-n", str(image)], work / "simulation.log", arguments.timeout)
        summary = re.search(r"^done outputs (\d+) flops (\d+) of (\d+)$", text, re.M)
        if status != 0 or not summary or int(summary.group(3)) != 2 * len(flops):
            raise Unmeasurable(f"simulation did not finish, see {work / 'simulation.log'}")
    except (Unmeasurable, RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"reset_four_state: {label} not measured")
        return 2

    settled = re.search(r"^check settled ([\d.]+)$", text, re.M).group(1)
    ended = re.search(r"^check end ([\d.]+)$", text, re.M).group(1)
    unknown_outputs = int(summary.group(1))
    unknown_flops = int(summary.group(2))
    output_lines = re.findall(r"^unknown output .*$", text, re.M)
    flop_names = sorted({flops[int(index)][0] for index in re.findall(r"^unknown flop (\d+) ", text, re.M)})

    window = f"from {settled} ns to {ended} ns after release"
    if unknown_outputs:
        print(f"FAIL {label} outputs  {unknown_outputs} unknown samples of irq, scan_out and spi_miso {window}")
        for line in output_lines[:10]:
            print(f"     {line}")
    else:
        print(f"ok   {label} outputs  irq, scan_out[7:0], spi_miso and its enable known {window}")
    if unknown_flops:
        print(f"FAIL {label} flops    {len(flop_names)} of {len(flops)} flops with a reset unknown "
              f"at {settled} ns or {ended} ns after release")
        for name in flop_names[:20]:
            print(f"     {name}")
    else:
        print(f"ok   {label} flops    all {len(flops)} flops with a reset known at {settled} ns and {ended} ns")

    failed = bool(unknown_outputs or unknown_flops)
    print(f"reset_four_state: {label} {'failed' if failed else 'passed'} ({time.time() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
