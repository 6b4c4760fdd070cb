#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off run's extraction of one corner.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's --out folder")
    parser.add_argument("--odb", required=True, help="the layout the parasitics must belong to")
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.signoff)
    report = run / "report.json"
    if not report.is_file():
        print(f"FAIL no sign-off report {report}")
        return 1

    # the run must have judged this very layout
    inputs = json.loads(report.read_text()).get("inputs", {})
    if digest(args.odb) not in inputs.values():
        print(f"FAIL {report} was not made from {args.odb}")
        return 1

    found = sorted((run / "parasitics").glob(f"{args.corner}_*.spef"))
    if len(found) != 1:
        print(f"FAIL {len(found)} {args.corner} extractions in {run / 'parasitics'}")
        return 1

    shutil.copyfile(found[0], args.out)
    print(f"{args.out} from {found[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
