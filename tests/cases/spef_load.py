#!/usr/bin/env python3
import argparse
import re


def plain(name):
    return name.replace("\\", "")


# extra ground capacitance at the pin's own node, and in its net's total
def load_pin(lines, pin, farads):
    instance, _, terminal = pin.rpartition("/")
    names = {}
    unit = None
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
        if match:
            names[match.group(1)] = plain(match.group(2))
        match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            scale = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}[match.group(2).upper()]
            unit = float(match.group(1)) * scale
        if line.startswith("*D_NET"):
            break
    if unit is None:
        raise SystemExit("no *C_UNIT in the SPEF")
    added = farads / unit

    net_start = None
    node = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net_start = index
        match = re.match(r"^\*I\s+(\S+):(\S+)\s", line)
        if match and net_start is not None:
            owner = names.get(match.group(1), plain(match.group(1)))
            if owner == plain(instance) and match.group(2) == terminal:
                node = f"{match.group(1)}:{match.group(2)}"
                break
    if node is None:
        raise SystemExit(f"no net in the SPEF connects {pin}")

    header = lines[net_start].split()
    header[2] = f"{float(header[2]) + added:.6g}"
    lines[net_start] = " ".join(header) + "\n"
    cap = next(index for index in range(net_start, len(lines)) if lines[index].startswith("*CAP"))
    end = next(index for index in range(cap + 1, len(lines)) if lines[index].startswith("*"))
    count = sum(1 for line in lines[cap + 1:end] if line.strip())
    lines.insert(end, f"{count + 1} {node} {added:.6g}\n")
    return lines


parser = argparse.ArgumentParser(description="a copy of a SPEF with one pin loaded")
parser.add_argument("--pin", required=True, help="instance/terminal, as the timer names it")
parser.add_argument("--farads", type=float, required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
with open(args.source) as handle:
    lines = handle.readlines()
changed = load_pin(lines, args.pin, args.farads)
with open(args.target, "w") as handle:
    handle.writelines(changed)
