#!/usr/bin/env python3
"""Bad and good inputs for scripts/tm2_wide_space.py (the kit's rule TM2.bR).

Each case draws TopMetal2 lines in a GDS of its own, runs the check on it and
compares the markers it prints and its exit status with what the rule asks.
Exits 1 when a case gives another result, or when the check can't be run.
"""
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "tm2_wide_space.py")
RULES = sys.argv[1] if len(sys.argv) > 1 else None

# (name, lines as (x0, y0, x1, y1) in um, inductor boxes, markers expected)
CASES = [
    ("two 10 um lines 4.0 um apart over 200 um", [(0, 0, 200, 10), (0, 14, 200, 24)], [], 1),
    ("two 10 um lines 5.0 um apart over 200 um", [(0, 0, 200, 10), (0, 15, 200, 25)], [], 0),
    ("10 um line and 3 um line 4.0 um apart over 200 um", [(0, 0, 200, 10), (0, 14, 200, 17)], [], 1),
    ("10 um line and 3 um line 4.0 um apart over 40 um", [(0, 0, 200, 10), (0, 14, 40, 17)], [], 0),
    ("10 um line and 3 um line 4.0 um apart over 50 um, not more", [(0, 0, 200, 10), (0, 14, 50, 17)], [], 0),
    ("two 3 um lines 4.0 um apart over 200 um", [(0, 0, 200, 3), (0, 7, 200, 10)], [], 0),
    ("5.0 um line, not wider, and 3 um line 4.0 um apart", [(0, 0, 200, 5), (0, 9, 200, 12)], [], 0),
    ("10 um line with a 3 um arm of its own", [(0, 0, 200, 10), (20, 10, 23, 100)], [], 0),
    ("10 um line with an 18 um stub across it and a 3 um line 4.0 um beside it",
     [(0, 0, 200, 10), (90, -40, 108, 10), (0, 14, 200, 17)], [], 1),
    ("two 10 um lines 4.0 um apart over an inductor", [(0, 0, 200, 10), (0, 14, 200, 24)], [(-5, -5, 205, 30)], 0),
]


def draw(path, lines, inductors):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    metal = layout.layer(134, 0)
    inductor = layout.layer(27, 0)
    for box in lines:
        top.shapes(metal).insert(db.DBox(*box))
    for box in inductors:
        top.shapes(inductor).insert(db.DBox(*box))
    layout.write(path)


def main():
    if not RULES or not os.path.isfile(RULES):
        print(f"FAIL tm2_wide_space cases: no kit DRC settings file given ({RULES})")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for number, (name, lines, inductors, expected) in enumerate(CASES):
            path = os.path.join(work, f"case{number}.gds")
            draw(path, lines, inductors)
            run = subprocess.run([sys.executable, CHECK, "--gds", path, "--top", "case", "--rules", RULES],
                                 capture_output=True, text=True)
            markers = len(re.findall(r"^  TM2\.bR at ", run.stdout, re.M))
            verdict = re.search(r"^(ok|FAIL) tm2_wide_space", run.stdout, re.M)
            good = (verdict is not None and markers == expected
                    and run.returncode == (1 if expected else 0)
                    and verdict[1] == ("FAIL" if expected else "ok"))
            print(f"{'ok  ' if good else 'FAIL'} {name}: {markers} markers, exit {run.returncode} "
                  f"(expected {expected}, exit {1 if expected else 0})")
            if not good:
                print(run.stdout + run.stderr)
                failed = 1
        # a check that can't read its input fails
        run = subprocess.run([sys.executable, CHECK, "--gds", os.path.join(work, "missing.gds"),
                              "--top", "case", "--rules", RULES], capture_output=True, text=True)
        good = run.returncode == 1 and "FAIL tm2_wide_space" in run.stdout
        print(f"{'ok  ' if good else 'FAIL'} missing GDS: exit {run.returncode} (expected 1)")
        failed |= not good
    print("FAIL tm2_wide_space cases" if failed else "ok tm2_wide_space cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
