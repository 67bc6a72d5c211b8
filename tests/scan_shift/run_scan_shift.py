#!/usr/bin/env python3
# Scan shift run on a final netlist

import argparse
import os
import re
import sys

CHAINS = 8
SCAN_PORTS = {"clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}

# Hold the AXI reset off during the shift, like the core reset
HIGH_INPUTS = {"rst_axi_n"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", action="append", required=True,
                    help="final netlist; the level's own first, then its partitions'")
parser.add_argument("--chains", action="append", default=[],
                    help="stitched chain report, as FILE or FILE*COUNT for a partition placed COUNT times")
parser.add_argument("--library", action="append", default=[], help="cell or SRAM model")
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command, run in the work folder")
parser.add_argument("--expect-failure", action="store_true")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(here))
import simulation  # noqa: E402
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# Read the ports of the level from its netlist
netlist = args.netlist[0]
if not os.path.exists(netlist):
    fail(f"no netlist {netlist}")
ports = []
in_module = False
with open(netlist) as source:
    for line in source:
        if re.match(rf"\s*module\s+{re.escape(args.level)}\b", line):
            in_module = True
            continue
        if not in_module:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|sg13g2_|RM_|endmodule)", line):
            break
missing = SCAN_PORTS - {name for _, _, name in ports}
if not ports or missing:
    fail(f"{netlist} has no module {args.level} with the scan ports {sorted(missing)}")
print(f"scan_shift: {args.level} has {len(ports)} ports in {netlist}")

# Write a wrapper that ties every functional input low
connections = []
for direction, width, name in ports:
    if name in SCAN_PORTS:
        connections.append(f"    .{name} ({name})")
    elif direction == "input":
        connections.append(f"    .{name} ('{1 if name in HIGH_INPUTS else 0})")
    else:
        connections.append(f"    .{name} ()")
wrapper = os.path.join(args.work, "scan_shift_dut.sv")
port_list = ",\n".join(connections)
with open(wrapper, "w") as target:
    target.write(f"""// Scan ports of {args.level}, functional inputs tied

module scan_shift_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [{CHAINS - 1}:0] scan_in,
  output logic [{CHAINS - 1}:0] scan_out
);

  {args.level} u_level (
{port_list}
  );

endmodule
""")

# Add up the stitched lengths of each chain
recorded = [0] * CHAINS
known = bool(args.chains)
for entry in args.chains:
    path, _, count = entry.partition("*")
    count = int(count or 1)
    if not os.path.exists(path):
        print(f"scan_shift: no chain report {path}, lengths are measured only")
        known = False
        continue
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    for k in range(CHAINS):
        recorded[k] += count * lengths[k]
    print(f"scan_shift: stitched lengths from {path}" + (f" times {count}" if count > 1 else ""))

# Bound the longest chain by the stitched lengths, or else by every flip-flop of the level, with
# each partition's counted once for every place that it is instantiated
if known:
    max_length = max(recorded) + 8
else:
    with open(netlist) as source:
        level_text = source.read()
    max_length = 8 + len(re.findall(r"^\s*sg13g2_sdf\w+\s", level_text, re.M))
    for path in args.netlist[1:]:
        with open(path) as source:
            text = source.read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        places = len(re.findall(rf"^\s*{module}\s", level_text, re.M))
        max_length += places * len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    recorded = [-1] * CHAINS

# Write the command file and run
command_file = os.path.join(args.work, "scan_shift.f")
plusargs = [f"+max_length={max_length}"] + [f"+length{k}={recorded[k]}" for k in range(CHAINS)]
simulation.write_command_file(command_file, args.library,
                              args.netlist + [wrapper, os.path.join(here, "scan_shift_tb.sv")], plusargs)
print(f"scan_shift: wrote {command_file}")
sys.exit(simulation.run("scan_shift", args.simulate, args.work, CHAINS, args.expect_failure))
