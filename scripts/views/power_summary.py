#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

WINDOWS = [("idle", "idle"), ("partial", "partial load"), ("full_load", "full load")]
COLLECTED = (".rpt", ".csv", ".json", ".txt")



def read_groups(report):
    groups = {}
    for line in report.read_text().splitlines():
        found = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?\s*$", line)
        if found and found.group(1) != "Group":
            try:
                groups[found.group(1)] = [float(value) for value in found.group(2, 3, 4, 5)]
            except ValueError:
                continue
    return groups


def read_split(sta_log):
    found = re.search(r"(?m)^POWER internal_w (\S+) switching_w (\S+) leakage_w (\S+)$", sta_log.read_text())
    return [float(value) for value in found.groups()] if found else None


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the power-ratio run")
    parser.add_argument("--log", required=True, help="console output of the power-ratio run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    out = Path(args.out)
    problems = []
    log = Path(args.log)
    text = log.read_text(errors="replace") if log.is_file() else ""
    inputs = [line for line in text.splitlines() if line.startswith("netlist ")]
    lines = ["Power at the slow corner", *inputs[:1], ""]

    # standard cells, then the whole chip
    lines.append(f"{'window':<12} {'cells mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10}"
                 f" {'macros mW':>12} {'pads mW':>8} {'chip mW':>12}")
    for name, title in WINDOWS:
        report = work / f"{name}.power.rpt"
        sta_log = work / f"{name}.sta.log"
        if not report.is_file() or not sta_log.is_file():
            problems.append(f"{title}: no power report in {work}")
            lines.append(f"{title:<12} not measured")
            continue
        split = read_split(sta_log)
        groups = read_groups(report)
        if split is None or "Total" not in groups:
            problems.append(f"{title}: {report} or {sta_log} could not be read")
            lines.append(f"{title:<12} not read")
            continue
        # SRAM Liberty power is a scalar energy per access, the same at every
        # corner, so figures that include the macros are marked as estimates.
        macros = groups.get("Macro", [0.0] * 4)[3]
        pads = groups.get("Pad", [0.0] * 4)[3]
        chip = sum(split) + macros + pads
        lines.append(f"{title:<12} {milliwatts(sum(split)):>10} {milliwatts(split[0]):>10}"
                     f" {milliwatts(split[1]):>10} {milliwatts(split[2]):>10}"
                     f" {milliwatts(macros) + ' est':>12} {milliwatts(pads):>8} {milliwatts(chip) + ' est':>12}")
    lines.append("")
    lines.append("The ratios count the standard cells alone. Figures marked est include the")
    lines.append("SRAMs, whose Liberty gives a fixed energy per access at every corner, and")
    lines.append("the SRAM rows of the breakdown are estimates for the same reason.")
    lines.append("")

    # verdicts as the power-ratio script printed them
    verdicts = [line for line in text.splitlines()
                if re.match(r"^(idle_ratio|partial_ratio|full_load_mw|idle_energy_sram|idle_buffer_sram|POWER RATIOS)", line)]
    if not verdicts:
        problems.append(f"no verdict in {log}")
    lines.append("Limits: idle at most 15% and partial load at most 40% of full load; in idle")
    lines.append("the energy SRAMs are never enabled and the buffer SRAMs only to write.")
    lines.extend(verdicts)
    if "POWER RATIOS PASS" not in verdicts:
        problems.append("the power-ratio run did not pass")

    # reports of the run
    collected = []
    for path in sorted(work.glob("*")):
        if path.is_file() and path.suffix in COLLECTED:
            shutil.copyfile(path, out / path.name)
            collected.append(path.name)
    lines.append("")
    lines.append("Reports: " + (", ".join(collected) if collected else "none"))
    for problem in problems:
        lines.append(f"FAIL {problem}")

    summary = out / "power_summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print(summary.read_text(), end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
