#!/usr/bin/env python3
"""Longest interval between pass starts and late passes of the scheduler, on
narrow and thin channels, at 12 and 16 lanes.

The scheduler runs alone under Verilator with N = 1, every lane in use and no
detection, which is what the chip does with THRESHOLD above every energy. The
clock cases drive the clock state into the scheduler as the register file
does and write the predictions as the chip stores them. The other cases run
without clock correction.
"""

import argparse
import math
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

RTL = ["scheduler", "walk_engine", "cell_builder", "quadratic_form", "prefix_adder",
       "code_reducer", "serial_multiplier", "jump_ahead", "table_arbiter",
       "sram_64x64", "mbist_collar", "clock_gate"]
MODELS = [SRAM_DIR / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          ROOT / "scripts" / "power" / "sg13g2_slgcp_1.v"]

LANE_COUNTS = [12, 16]
NARROW_SEEDS = range(1, 11)
WIDE_SEEDS = range(1, 6)
PASS_CYCLES = 1200
CODE_MODULUS = 16368

# bias, drift, P11, P12, P22 and the newest block at the start
NO_CLOCK = (0, 0, 0, 0, 0, 100)

# Near-singular clock covariance (correlation 0.994). CLK_NOISE and CLK_BLOCK reach
# only the clock update. The search starts in block 1, so the reference block
# reaches 8 in the eighth dwell, where the block product of a channel setup takes
# four multiplier steps more than below 8.
NEAR_SINGULAR_CLOCK = (0xFFE01B77, 0xFFFE09F0, 1833, 18592, 190745, 1)

# channel, word 1, word 0, as written over SPI
CLOCK_FOUR = [
    (2, 0x00018A00_00000145, 0x80010000_FAD1064D),
    (3, 0x00008800_0000016D, 0x80020000_0378361B),
    (5, 0x00004100_0000026B, 0x801DC367_F6F01315),
    (6, 0x00024FFF_FF30015B, 0x80150000_FC6F3A17),
]
CLOCK_EIGHT = CLOCK_FOUR + [
    (0, 0x00014400_000000C3, 0x801C0000_FFB70015),
    (1, 0x00007BFF_FEC00141, 0x80110000_F5F135EF),
    (4, 0x00008500_005000D0, 0x800C0000_079E001D),
    (7, 0x0000F900_0000020B, 0x80020000_06673D2F),
]


def build(out, lanes, rtl):
    folder = out / f"lanes{lanes}"
    binary = folder / "Vpass_intervals_tb"
    sources = [ROOT / "scripts" / "sim" / "pass_intervals_tb.sv"]
    sources += [rtl / f"{name}.v" for name in RTL] + MODELS
    newest = max(path.stat().st_mtime for path in sources)
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "pass_intervals_tb", f"-GLANES={lanes}",
               "--Mdir", str(folder)] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(result.stdout[-3000:] + result.stderr[-3000:])
    return binary


def channel_set(seed, fewest, most, code_sd, dopp_sd):
    draw = random.Random(seed)
    count = draw.randint(fewest, most)
    lines = []
    for channel in draw.sample(range(16), count):
        while True:
            a = round(draw.uniform(1.0, code_sd) ** 2)
            c = round(draw.uniform(1.0, dopp_sd) ** 2)
            b = round(draw.uniform(-0.99, 0.99) * math.sqrt(a * c))
            if a * c - b * b > 0:
                break
        code = draw.randrange(16368)
        doppler = draw.randint(-160, 160)
        prn = draw.randint(1, 32)
        lines.append((channel, code, doppler, prn, a, b, c))
    return lines


def table_words(lines):
    words = {}
    for channel, code, doppler, prn, a, b, c in lines:
        words[4 * channel] = 1 << 63 | (prn - 1) << 48 | 100 << 32 | (doppler & 0xFFFF) << 16 | code
        words[4 * channel + 1] = c << 40 | (b & 0xFFFFF) << 20 | a
    return words


def rounded(register):
    """round(x / 256) of a signed 32-bit correction, as floor((x + 128) / 256)."""
    value = register - (1 << 32) if register >> 31 else register
    return (value + 128) >> 8


def written_words(channels, clock):
    """Table words as the chip stores them: word 0 less the correction in force."""
    bias, drift = clock[:2]
    words = {}
    for channel, covariance, prediction in channels:
        code = (prediction & 0xFFFF) - rounded(bias)
        doppler = (prediction >> 16 & 0xFFFF) - rounded(drift)
        words[4 * channel + 1] = covariance
        words[4 * channel] = prediction & ~0xFFFFFFFF | (doppler & 0xFFFF) << 16 | code % CODE_MODULUS
    return words


def cases():
    for seed in NARROW_SEEDS:
        yield f"a{seed}", NO_CLOCK, table_words(channel_set(seed, 6, 15, 6.0, 20.0)), 8.0
    yield "b", NO_CLOCK, table_words([(0, 5000, 40, 7, 2701, -415, 64)]), 6.0
    yield "c", NO_CLOCK, table_words([(0, 5000, 40, 7, 2701, 415, 64)]), 6.0
    yield "d", NO_CLOCK, table_words([(0, 5000, 40, 7, 2694, 415, 64)]), 6.0
    for seed in WIDE_SEEDS:
        yield f"w{seed}", NO_CLOCK, table_words(channel_set(100 + seed, 7, 9, 60.0, 40.0)), 4.0
    yield "clock4", NEAR_SINGULAR_CLOCK, written_words(CLOCK_FOUR, NEAR_SINGULAR_CLOCK), 8.0
    yield "clock8", NEAR_SINGULAR_CLOCK, written_words(CLOCK_EIGHT, NEAR_SINGULAR_CLOCK), 8.0


def state_names():
    text = (ROOT / "rtl" / "walk_engine.v").read_text()
    return {int(number): name for name, number in
            re.findall(r"localparam \[5:0\] (S_\w+)\s*= 6'd(\d+);", text)}


def run(binary, case_file, ms, trace, profile, cells):
    command = [str(binary), f"+case={case_file}", f"+ms={ms}"]
    if cells:
        command.append(f"+cells={cells}")
    if trace:
        command.append("+trace")
    if profile:
        command.append("+profile")
    result = subprocess.run(command, capture_output=True, text=True)
    if trace:
        print("".join(line + "\n" for line in result.stdout.splitlines() if line.startswith("late")), end="")
    if profile:
        names = state_names()
        rows = [tuple(map(int, found)) for found in
                re.findall(r"state (\d+) busy (\d+) starved (\d+)", result.stdout)]
        total = sum(row[2] for row in rows)
        print(f"walk states while the builder waits, {total} cycles in all")
        for state, busy, starved in sorted(rows, key=lambda row: -row[2]):
            if starved:
                print(f"  {names.get(state, state):16} {starved:8} {100.0 * starved / total:5.1f} %")
    found = re.search(r"passes (\d+) cells (\d+) late (\d+) longest (\d+) slot (\d+)", result.stdout)
    if result.returncode != 0 or not found:
        sys.exit(f"{binary} {case_file}: no result\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    passes, cells, late, longest, slot = map(int, found.groups())
    return passes, cells, late, longest


def same_cells(mine, other):
    """Cells of the passes that both runs completed, in pass and lane order."""
    rows = []
    for path in (mine, other):
        rows.append([line.split() for line in path.read_text().splitlines()])
    last = min(int(rows[0][-1][0]), int(rows[1][-1][0])) - 1
    kept = [[row for row in table if int(row[0]) < last] for table in rows]
    return kept[0] == kept[1], len(kept[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="/tmp/pass_intervals", help="build and case folder")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--only", help="run one case, e.g. a3, b, c or clock4")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, help="one lane count")
    parser.add_argument("--trace", action="store_true", help="list every late pass")
    parser.add_argument("--cells", action="store_true",
                        help="hold the block count, so that intervals differ a little, and write the cells "
                             "loaded in each pass to CASE_LANES.cells in the out folder")
    parser.add_argument("--compare", help="with --cells, an out folder of another RTL tree to compare cells with")
    parser.add_argument("--profile", action="store_true",
                        help="walk states in the cycles in which the builder waits for a cell")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lane_counts = [args.lanes] if args.lanes else LANE_COUNTS
    binaries = {lanes: build(out, lanes, Path(args.rtl)) for lanes in lane_counts}

    print(f"{'case':6} {'ch':>3} {'ms':>3}" + "".join(
        f" {f'late@{lanes}':>8} {f'max@{lanes}':>8}" for lanes in lane_counts))
    worst = {lanes: (0, "") for lanes in lane_counts}
    mismatches = 0
    late_runs = []
    for name, clock, words, ms in cases():
        if args.only and name != args.only:
            continue
        case_file = out / f"{name}.txt"
        bias, drift, p11, p12, p22, block = clock
        lines = [f"{bias:x} {drift:x} {p11:x} {p12 & 0xFFFFF:x} {p22:x} {block:x}"]
        lines += [f"{index:x} {value:016x}" for index, value in sorted(words.items())]
        case_file.write_text("\n".join(lines) + "\n")
        channels = sum(1 for index in words if index % 4 == 0)
        row = f"{name:6} {channels:3} {ms:3.0f}"
        for lanes in lane_counts:
            passes, cells, late, longest = run(binaries[lanes], case_file, ms, args.trace, args.profile,
                                               out / f"{name}_{lanes}.cells" if args.cells else None)
            row += f" {late:8} {longest:8}"
            if args.compare:
                same, count = same_cells(out / f"{name}_{lanes}.cells", Path(args.compare) / f"{name}_{lanes}.cells")
                row += " same" if same else " CELLS DIFFER"
                mismatches += not same
            if longest > worst[lanes][0]:
                worst[lanes] = (longest, name)
            if longest > PASS_CYCLES:
                late_runs.append(f"{name}@{lanes}")
        print(row, flush=True)
    for lanes in lane_counts:
        longest, name = worst[lanes]
        print(f"{lanes} lanes: longest interval {longest} cycles ({name})")
    if args.compare:
        print(f"{mismatches} runs load other cells than {args.compare}")
    if late_runs:
        print(f"FAIL passes start more than {PASS_CYCLES} cycles apart in {len(late_runs)} runs: {' '.join(late_runs)}")
    else:
        print(f"ok every pass starts within {PASS_CYCLES} cycles of the last")
    sys.exit(1 if mismatches or late_runs else 0)


if __name__ == "__main__":
    main()
