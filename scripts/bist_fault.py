#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
import kit_models  # noqa: E402

DESIGN = json.loads((ROOT / "design.json").read_text())
PERIOD_NS = DESIGN["clocks"][0]["period_ns"]
FAULT_HOOK = ROOT / "scripts" / "sim" / "sram_fault.vh"
CLOCK_GATE = ROOT / "scripts" / "power" / "sg13g2_slgcp_1.v"

# instance, BIST_RESULT bit, words, bits per word
SRAMS = [(f"u_core.u_buffer.u_buf_ram{index}.u_macro", index, 512, 64) for index in range(5)]
SRAMS += [(f"u_core.u_energy.u_energy_ram{index}.u_macro", 5 + index, 512, 32) for index in range(3)]
SRAMS += [("u_core.u_scheduler.u_table_ram.u_macro", 8, 64, 64)]
RESULT_BIT = {name: bit for name, bit, _, _ in SRAMS}
SIZE = {name: (words, width) for name, _, words, width in SRAMS}

# the bist run starts BIST at eight phases of the buffer write
BIST_STARTS = 8


class Unmeasurable(Exception):
    pass


def log(text):
    print(text, flush=True)


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unmeasurable(f"{what} {path} not found")
    return path.resolve()


def tool(name):
    if shutil.which(name) is None:
        raise Unmeasurable(f"{name} not found on PATH")


def macro_name(name):
    name = name.strip().lstrip("\\")
    return name if name.endswith(".u_macro") else f"{name}.u_macro"


def short_name(macro):
    return macro.rsplit(".u_macro", 1)[0].rsplit(".", 1)[-1]


def result_names(value):
    return ", ".join(short_name(name) for name, bit, _, _ in SRAMS if value >> bit & 1) or "none"


# netlist

def netlist_srams(netlist):
    pattern = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(")
    found = {}
    with open(netlist) as text:
        for line in text:
            if "RM_IHPSG13" in line:
                match = pattern.match(line)
                if match:
                    found[match.group(2)] = match.group(1)
    expected = {name for name, _, _, _ in SRAMS}
    if set(found) != expected:
        missing = sorted(expected - set(found))
        extra = sorted(set(found) - expected)
        raise Unmeasurable(f"{netlist}: SRAM instances differ from the nine of the register map "
                           f"(missing {missing or 'none'}, unknown {extra or 'none'})")
    return found


def corner_library():
    script = f"source {ROOT / 'flow' / 'common.tcl'}; puts [corner_libs slow]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.split():
        raise Unmeasurable(f"slow-corner libraries not found: {result.stderr.strip() or 'corner_libs gave none'}")
    return require(result.stdout.split()[0], "Liberty")


# simulation model

def fault_core(path):
    source = require(kit_models.SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model")
    text = source.read_text()
    text, wrapped = re.subn(r"(memory\[ADDR_MUX\]\s*<=|dr_r\s*<=)\s*([^;]+);",
                            r"\1 fault_word(ADDR_MUX, \2);", text)
    text, hooked = re.subn(r"(?m)^(always @\(posedge CLK_MUX\))",
                           lambda match: require(FAULT_HOOK, "fault model").read_text() + match.group(1), text)
    if wrapped != 3 or hooked != 1:
        raise Unmeasurable(f"{source}: expected 3 array and read assignments and one clocked block, "
                           f"found {wrapped} and {hooked}")
    path.write_text(text)
    return path


# A two-state start has no edge on a reset that is low from time zero, so a
# flop behind a held reset would keep its random value until its clock runs.
# Every flop with an asynchronous reset or set also wakes at power-on. The
# event is one package bit, because a bit in each instance slows the
# simulation about a hundredfold.
def power_on_reset(cells):
    text = cells.read_text()
    text, flops = re.subn(r"always @\(posedge CLK((?:, (?:pos|neg)edge \w+)+)\)",
                          r"always @(posedge CLK\1, posedge cell_power::power_on)", text)
    if flops == 0:
        raise Unmeasurable(f"{cells}: no flop with an asynchronous reset found")
    modules = re.split(r"(?m)^(?=module\s)", text)
    for index, module in enumerate(modules):
        if "posedge cell_power::power_on" in module:
            modules[index] = re.sub(r"\);\n", ");\n  initial cell_power::power_on = 1'b1;\n", module, count=1)
    modules.insert(1, "package cell_power;\n  bit power_on = 1'b0;\nendpackage\n\n")
    cells.write_text("".join(modules))


def model_files(work, library):
    cells = work / "cells.v"
    result = subprocess.run(
        ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise Unmeasurable(f"yosys could not build cell models: {result.stderr.strip()}")

    # Yosys leaves out the clock gate, whose Liberty view is a statetable.
    if re.search(r"(?m)^module sg13g2_slgcp_1\b", cells.read_text()):
        raise Unmeasurable("cell models already hold sg13g2_slgcp_1")
    power_on_reset(cells)

    files = [cells, CLOCK_GATE, kit_models.PAD_MODELS]
    files += [kit_models.SRAM_DIR / f"{master}.v" for master in kit_models.SRAM_MASTERS]
    files.append(fault_core(work / "sram_core_fault.v"))
    files.append(ROOT / "scripts" / "sim" / "bondpad.v")
    return [require(name, "model") for name in files]


def build(work, netlist, jobs):
    library = corner_library()
    sources = model_files(work, library) + [netlist]
    sources += [require(ROOT / name, "bench file") for name in DESIGN["bench"]["files"]]
    digest = hashlib.sha1()
    for name in sources:
        digest.update(str(name).encode())
        digest.update(Path(name).read_bytes())
    stamp = work / "obj" / "sources.sha1"
    binary = work / "obj" / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log("note: simulation model is up to date")
        return binary

    shutil.rmtree(work / "obj", ignore_errors=True)
    command = [
        "verilator", "--binary", "-j", str(jobs), "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN",
        "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", DESIGN["bench"]["top"], "--prefix", "Vbench", "-o", "bench",
        "--Mdir", str(work / "obj"), "--output-split", "20000",
        # the generated set-up code is large and runs once
        "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1",
    ]
    command += [str(name) for name in sources]
    start = time.time()
    with open(work / "build.log", "w") as output:
        code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if code != 0 or not binary.is_file():
        text = (work / "build.log").read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise Unmeasurable(f"netlist simulation did not build, see {work / 'build.log'}: "
                           + ("; ".join(errors[:3]) or "no error line"))
    stamp.write_text(digest.hexdigest())
    log(f"note: simulation model built in {time.time() - start:.0f} s")
    return binary


# runs

def simulate(binary, work, case, args):
    command = [str(binary), "+test=bist", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
               f"+period_ns={PERIOD_NS}"]
    if case["fault"]:
        command += [f"+sram_fault={case['fault']}", f"+sram_fault_address={args.address}",
                    f"+sram_fault_bit={args.bit}", f"+sram_fault_value={args.stuck}"]
    path = work / f"{case['tag']}.log"
    start = time.time()
    try:
        with open(path, "w") as output:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    case.update(code=code, log=path, seconds=time.time() - start,
                text=path.read_text(errors="replace"))
    return case


def read_log(case):
    text = case["text"]
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    summary = re.search(r"(?m)^run bist: (\d+) errors, \d+ notes, (\d+) core cycles$", text)
    if case["code"] is None:
        raise Unmeasurable(f"no end within the time limit, see {case['log']}")
    if not summary or not any(line in ("BENCH PASS", "BENCH FAIL") for line in lines):
        raise Unmeasurable(f"the bench gave no verdict (exit {case['code']}), see {case['log']}")
    errors = [line for line in lines if line.startswith("ERROR ")]
    planted = re.findall(r"(?m)^SRAM FAULT (\S+) address (\d+) bit (\d+) stuck at (\d)$", text)
    results = {}
    for phase, value in re.findall(r"BIST_RESULT, phase (\d+): register 0x0e reads 0x([0-9a-f]{8}),", text):
        results.setdefault(int(phase), []).append(int(value, 16))
    status = {}
    for value, phase in re.findall(r"STATUS 0x([0-9a-f]{8}) after BIST, phase (\d+)", text):
        status.setdefault(int(phase), []).append(int(value, 16))
    strobes = [line for line in errors if "BIST done strobe" in line]
    return {"passed": "BENCH PASS" in lines and "BENCH FAIL" not in lines and not errors,
            "errors": errors, "counted": int(summary.group(1)), "cycles": int(summary.group(2)),
            "planted": planted, "results": results, "status": status, "strobes": strobes}


def judge_clean(case, seen):
    problems = []
    if seen["planted"]:
        problems.append(f"a fault was planted in {seen['planted'][0][0]}")
    if not seen["passed"]:
        problems.append(f"bench failed with {seen['counted']} errors, first: {seen['errors'][0] if seen['errors'] else 'none printed'}")
    values = {value for values in seen["results"].values() for value in values}
    if values:
        problems.append("BIST_RESULT read " + ", ".join(f"0x{value:03x} ({result_names(value)})"
                                                        for value in sorted(values)))
    if problems:
        return False, "; ".join(problems)
    return True, f"bist_done and bist_pass set, BIST_RESULT 0x000 at all {BIST_STARTS} starts"


def judge_fault(case, seen):
    problems = []
    expected = 1 << RESULT_BIT[case["fault"]]
    names = [name for name, _, _, _ in seen["planted"]]
    if len(names) != 1 or f".{case['fault']}.i_SRAM_1P_behavioral_bm_bist" not in names[0]:
        problems.append(f"fault planted in {len(names)} SRAM models ({', '.join(names) or 'none'}), "
                        f"one in {case['fault']} expected")
    if seen["passed"]:
        problems.append("bench passed, so no start reported the failure")
    for phase in range(BIST_STARTS):
        values = seen["results"].get(phase, [0])
        words = seen["status"].get(phase, [])
        if values != [expected]:
            problems.append(f"start {phase}: BIST_RESULT " + ", ".join(f"0x{value:03x}" for value in values))
        if len(words) != 1 or not (words[0] >> 2 & 1) or words[0] >> 3 & 1 or words[0] >> 1 & 1:
            problems.append(f"start {phase}: STATUS " + (", ".join(f"0x{word:08x}" for word in words)
                                                         or "with bist_pass set"))
    if seen["strobes"]:
        problems.append(seen["strobes"][0])
    others = [line for line in seen["errors"]
              if not re.search(r"BIST_RESULT, phase \d+:|STATUS 0x[0-9a-f]{8} after BIST, phase \d+", line)]
    if others:
        log(f"note: {case['tag']}: {len(others)} more bench errors, first: {others[0]}")
    if problems:
        return False, "; ".join(problems)
    return True, (f"bist_done set and bist_pass clear, BIST_RESULT 0x{expected:03x} "
                  f"({result_names(expected)}) at all {BIST_STARTS} starts")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST on a chip netlist, clean and with one planted SRAM fault.")
    parser.add_argument("--netlist", default="build/flow/final.v", help="chip netlist (Verilog)")
    parser.add_argument("--work", default="build/bist/final", help="folder for the model and the logs")
    parser.add_argument("--fault", action="append",
                        help="SRAM instance that gets the stuck cell, one faulty run each "
                             "(default u_core.u_buffer.u_buf_ram4)")
    parser.add_argument("--address", type=int, default=37, help="word of the stuck cell")
    parser.add_argument("--bit", type=int, default=5, help="bit of the stuck cell")
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=1, help="value the cell is stuck at")
    parser.add_argument("--plant-clean", metavar="INSTANCE",
                        help="plant the fault in this SRAM in the clean run too, which the check must fail")
    parser.add_argument("--seed", type=int, default=1, help="Verilator seed of the random start")
    parser.add_argument("--jobs", type=int, default=2, help="build threads and parallel runs")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds allowed for one run")
    args = parser.parse_args()

    started = time.time()
    verdicts = []
    try:
        for name in ("yosys", "verilator", "tclsh"):
            tool(name)
        faults = [macro_name(name) for name in (args.fault or ["u_core.u_buffer.u_buf_ram4"])]
        plant_clean = macro_name(args.plant_clean) if args.plant_clean else None
        for name in faults + ([plant_clean] if plant_clean else []):
            if name not in RESULT_BIT:
                raise Unmeasurable(f"{name} is none of the nine SRAMs of BIST_RESULT")
            words, width = SIZE[name]
            if not (0 <= args.address < words and 0 <= args.bit < width):
                raise Unmeasurable(f"cell {args.address}:{args.bit} is outside {name} ({words} x {width})")

        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = work / "netlist.v"
        shutil.copyfile(require(ROOT / args.netlist, "netlist"), netlist)
        netlist_srams(netlist)
        log(f"netlist {args.netlist}, cell {args.address}:{args.bit} stuck at {args.stuck}")
        binary = build(work, netlist, max(1, args.jobs))

        cases = [{"tag": "clean", "kind": "clean", "fault": plant_clean}]
        cases += [{"tag": f"fault_{short_name(name)}", "kind": "fault", "fault": name} for name in faults]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            done = list(pool.map(lambda case: simulate(binary, work, case, args), cases))
    except (Unmeasurable, OSError) as error:
        log(f"error: {error}")
        log("BIST FAULT FAIL")
        return 1

    for case in done:
        label = "clean" if case["kind"] == "clean" else f"fault in {case['fault']}"
        try:
            seen = read_log(case)
            ok, text = (judge_clean if case["kind"] == "clean" else judge_fault)(case, seen)
            text += f", {seen['cycles']} core cycles"
        except Unmeasurable as error:
            ok, text = False, str(error)
        verdicts.append(ok)
        log(f"{label}: {'pass' if ok else 'FAIL'}, {text}, {case['seconds']:.0f} s, {case['log'].name}")

    passed = all(verdicts)
    log(f"run time {time.time() - started:.0f} s")
    log("BIST FAULT PASS" if passed else "BIST FAULT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
