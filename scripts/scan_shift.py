#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
import kit_models  # noqa: E402

CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_sample", "clk_spi"]
EXTRA_BITS = 8
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


class Unmeasurable(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*$", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise Unmeasurable(f"{path}:{number}: chain {index} given twice")
            current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            chains[index] = current
        elif line[0].isspace() and current is not None and len(line.split()) == 1:
            # the flow writes names as OpenSTA prints them, with brackets escaped
            current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise Unmeasurable(f"{path}:{number}: unparsed line: {line.strip()}")
    if sorted(chains) != list(range(8)):
        raise Unmeasurable(f"{path}: chains {sorted(chains)} given, 0 to 7 expected")
    return chains


def read_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        raise Unmeasurable(f"{path}: no cell instances found")
    return instances


def check_chain_file(chains, instances):
    problems = []
    seen = {}
    for index, chain in sorted(chains.items()):
        if chain["clock"] != CHAIN_CLOCKS[index]:
            problems.append(f"chain {index} is on {chain['clock']}, {CHAIN_CLOCKS[index]} expected")
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
        if chain["length"] == 0:
            problems.append(f"chain {index} is empty")
        for flop in chain["flops"]:
            cell = instances.get(flop)
            if cell is None:
                problems.append(f"chain {index}: {flop} is not in the netlist")
            elif not cell.startswith("sg13g2_sdf"):
                problems.append(f"chain {index}: {flop} is a {cell}, not a scan flop")
            if flop in seen:
                problems.append(f"{flop} is in chains {seen[flop]} and {index}")
            seen[flop] = index
    return problems


# Zeros, then ones, then 0011..., each long enough to pass every chain. Odd
# chains get the inverse, so that neighbouring chains never carry the same bits.
def stimulus(pass_cycles):
    bits = [0] * pass_cycles + [1] * pass_cycles
    bits += [(cycle >> 1) & 1 for cycle in range(pass_cycles)]
    return [[bit ^ (index & 1) for bit in bits] for index in range(8)]


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, Path(log).read_text()


def simulate(netlist, work, cycles, bits, timeout):
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells_delayed.v"
    kit_models.write_cell_models(cells)
    stimulus_file = work / "stimulus.txt"
    columns = zip(*reversed(bits))
    stimulus_file.write_text("".join("".join(map(str, column)) + "\n" for column in columns))

    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
               str(ROOT / "scripts" / "sim" / "scan_shift_tb.v"), str(netlist)]
    command += kit_models.model_files(cells)
    status, text = run(command, work / "compile.log", timeout)
    if status != 0:
        raise Unmeasurable(f"iverilog failed:\n{kit_models.compiler_messages(text)[-3000:]}")

    status, text = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+stimulus={stimulus_file}"],
                       work / "simulation.log", timeout)
    outputs = {}
    for line in text.splitlines():
        found = re.match(r"out (\d+) ([01xz]{8})$", line)
        if found:
            outputs[int(found.group(1))] = found.group(2)
    if status != 0 or f"done {cycles}" not in text or len(outputs) != cycles:
        raise Unmeasurable(f"simulation ended early (status {status}, {len(outputs)} of {cycles} cycles), "
                           f"see {work / 'simulation.log'}")
    return outputs


def judge(index, chain, outputs, bits, pass_cycles):
    length = chain["length"]
    wrong = []
    for cycle in range(length, len(outputs)):
        got = outputs[cycle][7 - index]
        expected = str(bits[index][cycle - length])
        if got != expected:
            wrong.append((cycle, expected, got))
    label = f"chain {index} {chain['clock']:<10} {length:>5} flops"
    if not wrong:
        return True, f"ok   {label}  zeros, ones and 0011 come out exactly {length} cycles later"

    change = str(1 - (index & 1))
    first = next((cycle - pass_cycles for cycle in range(pass_cycles, 2 * pass_cycles)
                  if outputs[cycle][7 - index] == change), None)
    delay = f"the first {change} came out after {first} cycles" if first is not None else f"no {change} came out"
    cycle, expected, got = wrong[0]
    return False, (f"FAIL {label}  {len(wrong)} of {len(outputs) - length} bits wrong, first in cycle {cycle} "
                   f"(expected {expected}, got {got}), {delay}")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", help="stitched netlist of kladno_chip")
    parser.add_argument("chains", help="chain list written by the flow")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "scan_shift"))
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for each tool run")
    arguments = parser.parse_args()
    start = time.time()

    try:
        for name in (arguments.netlist, arguments.chains):
            if not Path(name).is_file():
                raise Unmeasurable(f"{name} not found")
        chains = read_chains(arguments.chains)
        instances = read_instances(arguments.netlist)
        problems = check_chain_file(chains, instances)
        chained = sum(len(chain["flops"]) for chain in chains.values())
        scan_flops = sum(cell.startswith("sg13g2_sdf") for cell in instances.values())
        print(f"info chain list: {chained} flops in 8 chains, {scan_flops - chained} scan flops of the netlist in none")
        for problem in problems:
            print(f"FAIL chain list: {problem}")
        if problems:
            print(f"scan_shift: chain list does not match the netlist ({len(problems)} problems)")
            return 1

        pass_cycles = max(chain["length"] for chain in chains.values()) + EXTRA_BITS
        bits = stimulus(pass_cycles)
        outputs = simulate(Path(arguments.netlist).resolve(), Path(arguments.work), len(bits[0]), bits,
                           arguments.timeout)
    except (Unmeasurable, RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("scan_shift: not measured")
        return 2

    failed = 0
    for index, chain in sorted(chains.items()):
        passed, line = judge(index, chain, outputs, bits, pass_cycles)
        print(line)
        failed += not passed
    elapsed = time.time() - start
    if failed:
        print(f"scan_shift: {failed} of 8 chains failed ({len(outputs)} cycles, {elapsed:.0f} s)")
        return 1
    print(f"scan_shift: all 8 chains passed ({len(outputs)} cycles, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
