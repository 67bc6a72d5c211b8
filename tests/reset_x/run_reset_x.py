#!/usr/bin/env python3
# Four-state reset run of the top

import argparse
import os
import sys

STEPS = 6

parser = argparse.ArgumentParser()
parser.add_argument("--source", action="append", required=True, help="RTL file or final netlist of the top")
parser.add_argument("--library", action="append", default=[], help="cell or SRAM model")
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="simulator command, run in the work folder")
parser.add_argument("--expect-failure", action="store_true")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(here))
import simulation  # noqa: E402

# check the sources before the simulator does
missing = [path for path in args.source + args.library if not os.path.exists(path)]
if missing:
    print(f"reset_x: missing {' '.join(missing)}")
    sys.exit(1)
os.makedirs(args.work, exist_ok=True)
print(f"reset_x: {len(args.source)} design files, {len(args.library)} model files")

# write the command file and run
command_file = os.path.join(args.work, "reset_x.f")
benches = [os.path.join(here, name) for name in ("reset_x_harness.sv", "reset_x_tb.sv")]
simulation.write_command_file(command_file, args.library, args.source + benches)
print(f"reset_x: wrote {command_file}")
sys.exit(simulation.run("reset_x", args.simulate, args.work, STEPS, args.expect_failure))
