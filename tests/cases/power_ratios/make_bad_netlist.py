#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"(?s)^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE)


def tie_high_net(text):
    found = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)\s*\)", text)
    if not found:
        sys.exit("no sg13g2_tiehi cell in the netlist")
    return found.group(1).strip()


def rewire(text, master, name_pattern, port, net):
    count = 0
    old = []

    def replace(match):
        nonlocal count
        if match.group(2) != master or not re.search(name_pattern, match.group(3)):
            return match.group(0)
        connection = re.search(rf"\.{port}\(((?:[^()]|\([^()]*\))*)\)", match.group(4))
        if not connection:
            sys.exit(f"{match.group(3)} has no {port} connection")
        old.append(connection.group(1).strip())
        ports = match.group(4).replace(connection.group(0), f".{port}({net})")
        count += 1
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({ports});"

    text = STATEMENT.sub(replace, text)
    if count == 0:
        sys.exit(f"no {master} instance matches {name_pattern}")
    return text, old


def add_cells(text, wires, cells):
    first = re.search(r"(?m)^\s*wire\b", text)
    end = text.rfind("endmodule")
    if not first or end < 0:
        sys.exit("no wire declaration or endmodule in the netlist")
    text = text[:end] + "".join(f" {line}\n" for line in cells) + text[end:]
    return text[:first.start()] + "".join(f" wire {name};\n" for name in wires) + text[first.start():]


def main():
    parser = argparse.ArgumentParser(description="Writes a chip netlist that breaks one idle-power rule.")
    parser.add_argument("fault", choices=["lane_gates_open", "energy_ram_enabled"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--running", default="\\u_core.running ",
                        help="net that is high while the search runs")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.fault == "lane_gates_open":
        # test enable held high, so lane and quadrant clocks run whatever the enable
        tie = tie_high_net(text)
        text, old = rewire(text, "sg13g2_slgcp_1", r"u_core\.u_lanes\.", "SCE", tie)
        print(f"{len(old)} lane and quadrant clock gates have SCE on {tie}")
    else:
        # Memory enable of the first energy SRAM also held while the search is
        # stopped. The read enable is shared by the three SRAMs and is low while
        # idle, so the function is kept.
        if args.running not in text:
            sys.exit(f"net {args.running.strip()} not found")
        text, old = rewire(text, "RM_IHPSG13_1P_512x32_c2_bm_bist", r"u_energy_ram0\.", "A_MEN", "bad_men")
        text = add_cells(text, ["bad_stopped", "bad_men"], [
            f"sg13g2_inv_1 bad_stopped_inv (.A({args.running}), .Y(bad_stopped));",
            f"sg13g2_or2_1 bad_men_or (.A({old[0]} ), .B(bad_stopped), .X(bad_men));",
        ])
        print(f"u_energy_ram0 A_MEN is {old[0]} or not {args.running.strip()}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
