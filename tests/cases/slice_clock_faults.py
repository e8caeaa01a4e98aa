#!/usr/bin/env python3
import argparse
import pathlib


# each fault moves one figure of the tables that the top's slice_clock.tcl
# writes, in a copy of both
def late_register(clock, ports):
    register = next(line.split()[3] for line in ports if line.split()[2] == "res_valid")
    changed = []
    for line in ports:
        corner, slew, port, name, arrival = line.split()
        if name == register:
            arrival = f"{float(arrival) + 80.0:.2f}"
        changed.append(" ".join([corner, slew, port, name, arrival]))
    return clock, changed


def late_mean(clock, ports):
    changed = []
    for line in clock:
        corner, slew, mean = line.split()
        changed.append(f"{corner} {slew} {float(mean) + 35.0:.2f}")
    return changed, ports


FAULTS = {"late-register": late_register, "late-mean": late_mean}

parser = argparse.ArgumentParser(description="copies of the slice clock tables with one fault")
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("source", type=pathlib.Path, help="folder with slice_clock.txt and slice_ports.txt")
parser.add_argument("target", type=pathlib.Path)
args = parser.parse_args()
clock = (args.source / "slice_clock.txt").read_text().splitlines()
ports = (args.source / "slice_ports.txt").read_text().splitlines()
new_clock, new_ports = FAULTS[args.fault](clock, ports)
if (new_clock, new_ports) == (clock, ports):
    raise SystemExit(f"{args.fault}: nothing to change in {args.source}")
args.target.mkdir(parents=True, exist_ok=True)
(args.target / "slice_clock.txt").write_text("\n".join(new_clock) + "\n")
(args.target / "slice_ports.txt").write_text("\n".join(new_ports) + "\n")
