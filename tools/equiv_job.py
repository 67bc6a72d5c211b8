#!/usr/bin/env python3
# Job file of one equivalence check

import argparse
import json
import pathlib


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Take the clocks and resets from the design description
    design = json.loads(pathlib.Path(options.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_levels = [f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets]
    constants = [constant.replace("=", ": ") for constant in options.constant]

    # Fill the template
    values = {
        "NAME": options.name,
        "TOP": design["top"],
        "REFERENCE": options.reference,
        "NETLIST": options.netlist,
        "LIBERTY": quoted(options.lib),
        "CLOCKS": quoted(clocks),
        "RESETS": ", ".join(reset_levels),
        "CONSTANTS": ", ".join(constants),
        "THREADS": options.threads,
        "BUDGET": options.budget,
    }
    text = pathlib.Path(options.template).read_text()
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    pathlib.Path(options.output).write_text(text)
    print(f"equiv: job {options.output} for {design['top']}, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
