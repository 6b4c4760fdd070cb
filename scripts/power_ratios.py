#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = ROOT / "scripts" / "power"
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
sys.path.insert(0, str(HERE))
import breakdown  # noqa: E402
import kit_models  # noqa: E402

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40
DESIGN = json.loads((ROOT / "design.json").read_text())
PERIOD_NS = DESIGN["clocks"][0]["period_ns"]
SEED = 1
SCOPE = "kladno_tb/dut"

# run name, plusarg, and the FIGURE names of its window
WINDOWS = [
    ("idle", "+test=idle", "idle"),
    ("partial", "+test=partial", "partial"),
    ("full_load", "+test=workload", "full_load"),
]

ENERGY_MACROS = [f"u_core.u_energy.u_energy_ram{index}.u_macro" for index in range(3)]
BUFFER_MACROS = [f"u_core.u_buffer.u_buf_ram{index}.u_macro" for index in range(5)]


class Unmeasurable(Exception):
    pass


def log(text):
    print(text, flush=True)


def run(command, log_path, cwd=ROOT, env=None):
    with open(log_path, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, env=env)
    return result.returncode, Path(log_path).read_text(errors="replace")


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unmeasurable(f"{what} {path} not found")
    return path.resolve()


def corner_libraries():
    script = f"source {ROOT / 'flow' / 'common.tcl'}; puts [corner_libs slow]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.split():
        raise Unmeasurable(f"slow-corner libraries not found: {result.stderr.strip() or 'corner_libs gave none'}")
    return [require(name, "Liberty") for name in result.stdout.split()]


# simulation model

def bench_files():
    return [require(ROOT / name, "bench file") for name in DESIGN["bench"]["files"]]


def model_files(work, libraries):
    cells = work / "cells.v"
    result = subprocess.run(
        ["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {libraries[0]}; write_verilog -noattr {cells}"],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise Unmeasurable(f"yosys could not build cell models: {result.stderr.strip()}")

    # Yosys leaves out the clock gate, whose Liberty view is a statetable.
    if re.search(r"(?m)^module sg13g2_slgcp_1\b", cells.read_text()):
        raise Unmeasurable("cell models already hold sg13g2_slgcp_1")

    files = [cells, HERE / "sg13g2_slgcp_1.v", kit_models.PAD_MODELS]
    files += [kit_models.SRAM_DIR / f"{master}.v" for master in kit_models.SRAM_MASTERS]
    files.append(kit_models.SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files.append(ROOT / "scripts" / "sim" / "bondpad.v")
    files.append(HERE / "sram_monitor.sv")
    return [require(name, "model") for name in files]


def build(work, netlist, libraries, jobs):
    sources = model_files(work, libraries) + [netlist] + bench_files()
    harness = [HERE / "activity.vlt", HERE / "activity_main.cpp"]
    digest = hashlib.sha1()
    for name in sources + harness:
        digest.update(str(name).encode())
        digest.update(Path(name).read_bytes())
    stamp = work / "obj" / "sources.sha1"
    binary = work / "obj" / "activity_sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log("note: simulation model is up to date")
        return binary

    shutil.rmtree(work / "obj", ignore_errors=True)
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--timing", "--timescale", "1ns/1ps",
        "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN",
        "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "kladno_tb", "--prefix", "Vbench", "-o", "activity_sim",
        "--Mdir", str(work / "obj"), "--output-split", "20000",
        # without NDEBUG the SAIF writer looks every change up twice
        "-CFLAGS", "-DNDEBUG",
        # the generated set-up code is large and runs once
        "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1",
    ]
    command += [str(name) for name in harness[:1] + sources + harness[1:]]
    start = time.time()
    code, text = run(command, work / "build.log")
    if code != 0 or not binary.is_file():
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise Unmeasurable(f"netlist simulation did not build, see {work / 'build.log'}: "
                           + ("; ".join(errors[:3]) or "no error line"))
    stamp.write_text(digest.hexdigest())
    log(f"note: simulation model built in {time.time() - start:.0f} s")
    return binary


# windows

def figures(text):
    return {name: float(value) for name, value in re.findall(r"(?m)^FIGURE (\w+) (\S+)\s*$", text)}


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return "BENCH PASS" in lines and "BENCH FAIL" not in lines


def read_windows(path):
    text = Path(path).read_text()
    if path.suffix == ".json":
        values = {name[len("bench_"):]: value
                  for name, value in json.loads(text).get("figures", {}).items()
                  if name.startswith("bench_")}
    else:
        values = figures(text)
    windows = {}
    for name, _, figure in WINDOWS:
        start = values.get(f"{figure}_start_ns")
        end = values.get(f"{figure}_end_ns")
        if start is None or end is None:
            raise Unmeasurable(f"{path} gives no {figure}_start_ns and {figure}_end_ns")
        windows[name] = (float(start), float(end))
    return windows


def simulate(binary, work, name, plusarg, window=None, part=None):
    tag = name if part is None else f"{name}.{part}"
    command = [str(binary), plusarg, f"+verilator+seed+{SEED}", f"+period_ns={PERIOD_NS}"]
    saif = work / f"{tag}.saif"
    if window is not None:
        command += [f"+window_start_ns={window[0]}", f"+window_end_ns={window[1]}", f"+saif={saif}"]
    start = time.time()
    code, text = run(command, work / f"{tag}.log")
    return {"name": name, "part": part, "code": code, "text": text, "saif": saif,
            "log": work / f"{tag}.log", "seconds": time.time() - start}


def check_run(result, windows):
    name = result["name"]
    figure = dict((run_name, figure) for run_name, _, figure in WINDOWS)[name]
    if result["code"] != 0 or not bench_passed(result["text"]):
        raise Unmeasurable(f"{name} run on the netlist did not pass, see {result['log']}")
    printed = figures(result["text"])
    start = printed.get(f"{figure}_start_ns")
    end = printed.get(f"{figure}_end_ns")
    if start is None or end is None:
        raise Unmeasurable(f"{name} run printed no window, see {result['log']}")
    if windows is not None:
        expected = windows[name]
        if abs(start - expected[0]) > 1.0 or abs(end - expected[1]) > 1.0:
            raise Unmeasurable(f"{name} run on the netlist prints its window as {start:.0f} to {end:.0f} ns, "
                               f"not {expected[0]:.0f} to {expected[1]:.0f} ns as given")
    return start, end


# activity

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


# Window bounds and the SAIF's times are in simulation ticks, whose size the
# model prints (100 fs with the bench's timescale).
def saif_timescale(parts):
    ticks = {part["tick_fs"] for part in parts}
    if len(ticks) != 1:
        raise Unmeasurable(f"parts of one window report different time ticks: {sorted(ticks)} fs")
    tick = ticks.pop()
    for unit, size in (("ps", 1000), ("fs", 1)):
        for count in (100, 10, 1):
            if tick == count * size:
                return f"{count}{unit}"
    raise Unmeasurable(f"time tick of {tick} fs has no SAIF time scale")


# Every part of a window comes from the same model, so its files list the
# same entries in the same order and are read side by side.
def merge_saif(parts, output):
    handles = []
    for part in parts:
        handles.append(open(part["saif"]))
        handles.append(open(str(part["saif"]) + ".start"))
    duration = sum(part["close_ps"] - part["open_ps"] for part in parts)
    scope = SCOPE.split("/")
    stack = []
    entries = 0
    with open(output, "w") as merged:
        merged.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE {saif_timescale(parts)})\n')
        merged.write(f"(DURATION {duration})\n")
        in_net = False
        for lines in zip(*handles):
            line = lines[0]
            inside = stack[:len(scope)] == scope
            opening = INSTANCE.match(line)
            if opening:
                stack.append(opening.group(1))
                if stack[:len(scope)] == scope or scope[:len(stack)] == stack:
                    merged.write(f"(INSTANCE {opening.group(1)}\n")
                continue
            stripped = line.strip()
            if stripped == "(NET":
                in_net = True
                if inside:
                    merged.write("(NET\n")
                continue
            if stripped == ")":
                if in_net:
                    in_net = False
                    if inside:
                        merged.write(")\n")
                elif stack:
                    if inside or scope[:len(stack)] == stack:
                        merged.write(")\n")
                    stack.pop()
                continue
            found = ENTRY.match(line)
            if found:
                if not inside:
                    continue
                high = 0
                toggles = 0
                for index in range(0, len(lines), 2):
                    window = ENTRY.match(lines[index])
                    first = ENTRY.match(lines[index + 1])
                    if not window or not first or window.group(1) != found.group(1) \
                            or first.group(1) != found.group(1):
                        raise Unmeasurable(f"activity files of {output.name} do not line up at {found.group(1)}")
                    high += int(window.group(3))
                    toggles += int(window.group(4)) - int(first.group(4))
                merged.write(f"({found.group(1)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n")
                entries += 1
                continue
            if stripped.startswith("(") and not stripped.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION",
                                                                      "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE",
                                                                      "(DURATION")):
                raise Unmeasurable(f"unparsed activity line: {stripped[:80]}")
        merged.write(")\n")
    for handle in handles:
        handle.close()
    lengths = {sum(1 for _ in open(handle.name)) for handle in handles}
    if len(lengths) != 1:
        raise Unmeasurable(f"activity files of {output.name} differ in length")
    if entries == 0:
        raise Unmeasurable(f"no activity found under {SCOPE}")
    return entries


def macro_counts(parts):
    counts = {}
    pattern = re.compile(r"(?m)^ACTIVITY macro (\S+) enabled_ps (\d+) read_ps (\d+) read_edges (\d+) write_edges (\d+)$")
    for part in parts:
        for path, enabled_ps, read_ps, reads, writes in pattern.findall(part["text"]):
            macro = path.split(".dut.", 1)[-1].rsplit(".u_power_monitor", 1)[0]
            total = counts.setdefault(macro, [0, 0, 0, 0])
            for index, value in enumerate((enabled_ps, read_ps, reads, writes)):
                total[index] += int(value)
    return counts


# power

def power(work, name, netlist, spef, sdc, saif):
    env = dict(os.environ)
    env.update(POWER_NETLIST=str(netlist), POWER_SPEF=str(spef or ""), POWER_SDC=str(sdc),
               POWER_SAIF=str(saif), POWER_SCOPE=SCOPE, POWER_REPORT=str(work / f"{name}.power.rpt"),
               POWER_INSTANCES=str(work / f"{name}.instances"))
    code, text = run(["sta", "-no_init", "-exit", str(HERE / "power.tcl")], work / f"{name}.sta.log", env=env)
    found = re.search(r"(?m)^POWER standard_cell_w (\S+)$", text)
    check = re.search(r"(?m)^POWER cells (\d+) pins (\d+) unannotated (\d+) unmodelled (\d+)$", text)
    parts = re.search(r"(?m)^POWER internal_w (\S+) switching_w (\S+) leakage_w (\S+)$", text)
    listed = re.search(r"(?m)^POWER instances written$", text)
    if code != 0 or not found or not check or not parts or not listed:
        raise Unmeasurable(f"power of the {name} window not computed, see {work / (name + '.sta.log')}")
    if int(check.group(3)) or int(check.group(4)):
        raise Unmeasurable(f"{name}: {check.group(3)} standard-cell pins without simulated activity and "
                           f"{check.group(4)} instances without a model, see {work / (name + '.sta.log')}")
    return float(found.group(1)), int(check.group(1)), int(check.group(2)), [float(value) for value in parts.groups()]


def trace_window(work, name, parts, reference):
    for result in parts:
        check_run(result, reference)
        opened = re.search(r"(?m)^ACTIVITY window (\d+) (\d+)$", result["text"])
        if not opened:
            raise Unmeasurable(f"{name} part {result['part']} traced no window, see {result['log']}")
        result["open_ps"], result["close_ps"] = int(opened.group(1)), int(opened.group(2))
        tick = re.search(r"(?m)^ACTIVITY tick_fs (\d+)$", result["text"])
        if not tick:
            raise Unmeasurable(f"{name} part {result['part']} gave no time tick, see {result['log']}")
        result["tick_fs"] = int(tick.group(1))
    for before, after in zip(parts, parts[1:]):
        if before["close_ps"] != after["open_ps"]:
            raise Unmeasurable(f"{name} parts do not meet: {before['close_ps']} and {after['open_ps']} ticks")
    saif = work / f"{name}.saif"
    entries = merge_saif(parts, saif)
    for result in parts:
        result["saif"].unlink()
        Path(str(result["saif"]) + ".start").unlink()
    seconds = sum(result["seconds"] for result in parts)
    log(f"note: {name} activity of {entries} signals, {seconds:.0f} s of simulation")
    return saif, macro_counts(parts)


def measure(args, jobs, problems):
    results = {}
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # The flow may rewrite its outputs during the run, so the simulation
    # and the power analysis both read this copy.
    netlist = work / "netlist.v"
    shutil.copyfile(require(ROOT / args.netlist, "netlist"), netlist)
    spef = None
    if args.spef:
        spef = work / "netlist.spef"
        shutil.copyfile(require(ROOT / args.spef, "SPEF"), spef)
    sdc = require(ROOT / args.sdc, "constraints")
    libraries = corner_libraries()
    log(f"netlist {args.netlist}" + (f", parasitics {args.spef}" if spef else ", no parasitics"))
    if spef is None:
        log("note: without parasitics net capacitance is pin capacitance alone, and a netlist "
            "without a clock tree drives each clock net from its pad")

    binary = build(work, netlist, libraries, jobs)

    # windows
    windows = {}
    given = None
    if args.windows:
        given = read_windows(require(ROOT / args.windows, "window file"))
        windows = dict(given)
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            plain = list(pool.map(lambda item: simulate(binary, work, item[0], item[1]), WINDOWS))
        for result in plain:
            try:
                windows[result["name"]] = check_run(result, None)
            except Unmeasurable as error:
                problems.append(str(error))
    for name, (start, end) in list(windows.items()):
        if not 0 <= start < end:
            problems.append(f"{name} window {start} to {end} ns is empty")
            del windows[name]
            continue
        log(f"window {name} {start:.0f} to {end:.0f} ns ({(end - start) / PERIOD_NS:.0f} core cycles), "
            f"whole window in {args.parts} parts")

    # activity, each window in parts that run side by side
    tasks = []
    for name, plusarg, _ in WINDOWS:
        if name not in windows:
            continue
        start, end = windows[name]
        bounds = [start + (end - start) * index / args.parts for index in range(args.parts + 1)]
        for part in range(args.parts):
            tasks.append((name, plusarg, (round(bounds[part], 3), round(bounds[part + 1], 3)), part))
    tasks.sort(key=lambda task: -task[2][1])
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        traced = list(pool.map(lambda task: simulate(binary, work, *task), tasks))

    saifs = {}
    for name in windows:
        parts = sorted((result for result in traced if result["name"] == name), key=lambda result: result["part"])
        try:
            saifs[name], macros = trace_window(work, name, parts, given or windows)
        except Unmeasurable as error:
            problems.append(str(error))
            continue
        if name == "idle":
            missing = [macro for macro in ENERGY_MACROS + BUFFER_MACROS if macro not in macros]
            if missing:
                problems.append(f"no monitor reached {', '.join(missing)}")
                continue
            results["energy_enables"] = sum(macros[macro][2] + macros[macro][3] for macro in ENERGY_MACROS)
            results["energy_enabled_ns"] = sum(macros[macro][0] for macro in ENERGY_MACROS) / 1000.0
            results["buffer_reads"] = sum(macros[macro][2] for macro in BUFFER_MACROS)
            results["buffer_read_ns"] = sum(macros[macro][1] for macro in BUFFER_MACROS) / 1000.0

    # power of each window
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, 3)) as pool:
        futures = {name: pool.submit(power, work, name, netlist, spef, sdc, saif) for name, saif in saifs.items()}
        for name, future in futures.items():
            try:
                watts, cells, pins, parts = future.result()
            except Unmeasurable as error:
                problems.append(str(error))
                continue
            results[name] = watts
            log(f"note: {name} {watts * 1e3:.3f} mW over {cells} standard cells, {pins} pins annotated; "
                f"internal {parts[0] * 1e3:.3f}, switching {parts[1] * 1e3:.3f}, leakage {parts[2] * 1e3:.3f} mW")

    # breakdown by unit and clock-tree part
    measured = [name for name, _, _ in WINDOWS if name in results]
    if measured:
        try:
            title = f"netlist {args.netlist}" + (f", parasitics {args.spef}" if spef else ", no parasitics")
            table = write_breakdown(work, netlist, libraries, {name: results[name] for name in measured}, title)
            log(table)
            log(f"note: breakdown written to {work / 'breakdown.txt'}")
        except (breakdown.BreakdownError, Unmeasurable, OSError) as error:
            problems.append(f"breakdown: {error}")
    return results


def write_breakdown(work, netlist, libraries, totals, title):
    listing = breakdown.Netlist(netlist, libraries)
    log(f"note: breakdown over {listing.summary}")
    windows = {}
    for name, total in totals.items():
        windows[name] = listing.window(require(work / f"{name}.instances", "instance power listing"))
        breakdown.check_total(name, windows[name], total)
    return breakdown.write_tables(windows, work / "breakdown.txt", totals, title)


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power ratios from netlist activity.")
    parser.add_argument("--netlist", default="build/flow/final.v", help="chip netlist (Verilog)")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--windows", help="signoff report.json or a bench log with the window FIGURE lines; "
                                          "by default the netlist runs give their own")
    parser.add_argument("--work", default="build/power/run", help="folder for the model, activity and reports")
    parser.add_argument("--parts", type=int, default=4, help="simulations each window is split into")
    parser.add_argument("--jobs", type=int, default=4, help="parallel simulations, at most 4")
    args = parser.parse_args()

    started = time.time()
    problems = []
    try:
        if args.parts < 1:
            raise Unmeasurable("--parts must be at least 1")
        results = measure(args, max(1, min(args.jobs, 4)), problems)
    except Unmeasurable as error:
        problems.append(str(error))
        results = {}
    for problem in problems:
        log(f"note: {problem}")

    verdicts = []

    def verdict(line, ok):
        verdicts.append(ok)
        log(f"{line} {'pass' if ok else 'FAIL'}")

    full = results.get("full_load")
    for name, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        if full and name in results:
            ratio = results[name] / full
            verdict(f"{name}_ratio {ratio:.4f} ({results[name] * 1e3:.3f} mW, limit {limit:.2f})", ratio <= limit)
        else:
            verdict(f"{name}_ratio not measured", False)
    if full:
        log(f"full_load_mw {full * 1e3:.3f}")
    else:
        verdict("full_load_mw not measured", False)
    if "energy_enables" in results:
        verdict(f"idle_energy_sram_enables {results['energy_enables']} "
                f"(enabled for {results['energy_enabled_ns']:.0f} ns, limit 0)",
                results["energy_enables"] == 0 and results["energy_enabled_ns"] == 0)
        verdict(f"idle_buffer_sram_reads {results['buffer_reads']} "
                f"(enabled without a write for {results['buffer_read_ns']:.0f} ns, limit 0)",
                results["buffer_reads"] == 0 and results["buffer_read_ns"] == 0)
    else:
        verdict("idle_energy_sram_enables not measured", False)
        verdict("idle_buffer_sram_reads not measured", False)

    passed = all(verdicts) and not problems
    log(f"run time {time.time() - started:.0f} s")
    log("POWER RATIOS PASS" if passed else "POWER RATIOS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
