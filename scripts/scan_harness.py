#!/usr/bin/env python3
# Scan shift harness of one level

import argparse
import os
import re
import sys

DRIVEN = ("clk", "scan_en", "scan_in", "scan_out")

# First slice scan port of each partition's chains, as the slice RTL wires them
PARTITION_SCAN_PORTS = {"u_bank0": 0, "u_bank1": 8, "u_ctrl": 16, "u_bank2": 48, "u_bank3": 56}


class HarnessError(Exception):
    pass


def read_ports(netlist, level):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{level}\b", text, re.M)
    if start is None:
        raise HarnessError(f"{netlist} has no module {level}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             text[start.end():end], re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[name.strip()] = (match.group(1), width)
    instances = re.findall(r"^\s*(l2s_bank|l2s_ctrl)\s+(\S+)\s*\(", text[start.end():end], re.M)
    return ports, instances


def stitch_report(log):
    if not os.path.exists(log):
        raise HarnessError(f"no stitch report {log}")
    with open(log) as handle:
        text = handle.read()
    own = {int(chain): int(flops) for chain, flops in re.findall(r"^flow: chain (\d+) has (\d+) flops$", text, re.M)}
    if not own:
        raise HarnessError(f"{log} lists no chain")
    return own


def expected_lengths(level, build, instances):
    lengths = stitch_report(os.path.join(build, level, "logs", "5_gplace.log"))
    kinds = {name: kind for kind, name in instances}

    # Add the partition chains, each on a slice port of its own
    if instances:
        for name, first in PARTITION_SCAN_PORTS.items():
            if name not in kinds:
                raise HarnessError(f"the netlist holds no partition {name}")
            inner = stitch_report(os.path.join(build, kinds[name], "logs", "5_gplace.log"))
            for chain, flops in inner.items():
                port = first + chain
                if port in lengths:
                    raise HarnessError(f"port {port} is stitched in the slice and also carries {name} chain {chain}")
                lengths[port] = flops

    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        raise HarnessError(f"chains {sorted(set(range(count)) - set(lengths))} have no length")
    return [lengths[chain] for chain in range(count)]


def write_harness(level, ports, lengths, folder):
    for name in DRIVEN:
        if name not in ports:
            raise HarnessError(f"{level} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains or len(lengths) != chains:
        raise HarnessError(f"{chains} scan inputs, {ports['scan_out'][1]} scan outputs and {len(lengths)} stitched "
                           "chains")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "scan_shift_pkg.sv"), "w") as out:
        out.write("`timescale 1ns/1ps\n\npackage scan_shift_pkg;\n")
        out.write(f'  localparam string LEVEL = "{level}";\n')
        out.write(f"  localparam int CHAINS = {chains};\n")
        out.write(f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        out.write("endpackage\n")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in DRIVEN:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    with open(os.path.join(folder, "scan_dut.sv"), "w") as out:
        out.write("`timescale 1ns/1ps\n\nmodule scan_dut (\n  input logic clk,\n  input logic scan_en,\n")
        out.write(f"  input logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n\n")
        out.write(f"  {level} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def cut_link(netlist, damaged):
    with open(netlist) as handle:
        text = handle.read()
    links = list(re.finditer(r"^(\s*SDFH\w+\s+\S+\s*\([^;]*?\.SI\()([^()]+)(\))", text, re.M | re.S))
    if not links:
        raise HarnessError(f"{netlist} has no scan flop")
    middle = links[len(links) // 2]
    with open(damaged, "w") as out:
        out.write(text[:middle.start(2)] + "1'b0" + text[middle.end(2):])
    print(f"scan: {damaged} written with the scan input of flop {len(links) // 2} of {len(links)} tied low")


def main():
    parser = argparse.ArgumentParser(description="Write the harness and chain lengths of a scan shift run.")
    parser.add_argument("level", nargs="?")
    parser.add_argument("netlist")
    parser.add_argument("folder", help="run folder, or the damaged netlist with --cut-link")
    parser.add_argument("--build", default="build")
    parser.add_argument("--cut-link", action="store_true", help="copy the netlist with one chain link tied low")
    args = parser.parse_args()
    if args.cut_link:
        try:
            cut_link(args.netlist, args.folder)
        except (HarnessError, OSError) as error:
            print(f"scan: cannot damage the netlist ({error}) FAIL")
            return 1
        return 0
    try:
        ports, instances = read_ports(args.netlist, args.level)
        lengths = expected_lengths(args.level, args.build, instances)
        write_harness(args.level, ports, lengths, args.folder)
    except (HarnessError, OSError) as error:
        print(f"check: scan-shift/{args.level} cannot run ({error}) FAIL")
        return 1
    print(f"scan: {args.level} harness for {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops "
          f"from {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
