#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"[^;]*;", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)
PORT_DECLARATION = re.compile(r"\s*output\s+(?:\[[^\]]*\]\s*)?(" + IDENTIFIER + r")\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression.strip("{}").split(",") if bit.strip()]
    return [expression] if expression else []


def port_of(net, ports):
    name = net.strip()
    base = name.split("[")[0] if not name.startswith("\\") else name
    return base in ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    statements = STATEMENT.findall(text)
    tail = text[sum(len(statement) for statement in statements):]
    output_pins = read_output_pins(options.lib)
    removed_ports = set(options.remove_port)

    # Drop physical cells and the declarations of removed ports
    kept = []
    dropped_cells = 0
    for statement in statements:
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in KEYWORDS:
            if any(fnmatch.fnmatch(instance.group(1), pattern) for pattern in options.drop_cells):
                dropped_cells += 1
                continue
        declaration = PORT_DECLARATION.match(statement)
        if declaration and declaration.group(1) in removed_ports:
            continue
        kept.append(statement)
    print(f"equiv_netlist: {dropped_cells} physical cells dropped")

    # Drop the cells and assigns that feed removed ports and nothing else
    kept_outputs = set()
    for statement in kept:
        declaration = PORT_DECLARATION.match(statement)
        if declaration:
            kept_outputs.add(declaration.group(1))
    readers = {}
    outputs = {}
    unknown_cells = set()
    boxes = set()
    for index, statement in enumerate(kept):
        assign = ASSIGN.match(statement)
        if assign:
            outputs[index] = net_bits(assign.group(1))
            for bit in net_bits(assign.group(2)):
                readers.setdefault(bit, set()).add(index)
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        # Keep a block that no library describes, and count all its pins as reads
        pins = output_pins.get(instance.group(1))
        if pins is None:
            if instance.group(1) not in unknown_cells:
                print(f"equiv_netlist: {instance.group(1)} kept whole, as no library describes it")
                unknown_cells.add(instance.group(1))
            pins = set()
            boxes.add(index)
        outputs[index] = []
        for pin, net in CONNECTION.findall(instance.group(3)):
            for bit in net_bits(net):
                if pin in pins:
                    outputs[index].append(bit)
                else:
                    readers.setdefault(bit, set()).add(index)
    doomed = set()
    for index, bits in outputs.items():
        if index not in boxes and any(port_of(bit, removed_ports) for bit in bits) \
                and all(port_of(bit, removed_ports) or not readers.get(bit) for bit in bits):
            doomed.add(index)
    changed = True
    while changed:
        changed = False
        for index, bits in outputs.items():
            if index in doomed or index in boxes or not bits:
                continue
            if all(readers.get(bit) and readers[bit] <= doomed and not port_of(bit, kept_outputs) for bit in bits):
                doomed.add(index)
                changed = True
    removed_logic = len(doomed)
    kept = [statement for index, statement in enumerate(kept) if index not in doomed]

    # Take the removed ports off the module header
    header = re.compile(r"(module\s+" + IDENTIFIER + r"\s*\()(.*?)(\)\s*;)", re.S)
    for index, statement in enumerate(kept):
        match = header.search(statement)
        if match:
            names = [name.strip() for name in match.group(2).split(",")]
            names = [name for name in names if name not in removed_ports]
            kept[index] = (statement[:match.start()] + match.group(1) + ",\n    ".join(names)
                           + match.group(3) + statement[match.end():])
            break
    print(f"equiv_netlist: {len(removed_ports)} ports and {removed_logic} cells or assigns behind them removed")

    with open(options.output, "w") as target:
        target.write("".join(kept) + tail)

    leftover = [port for port in removed_ports if re.search(r"[\s({,]" + re.escape(port) + r"\b", "".join(kept))]
    if leftover:
        sys.exit(f"equiv_netlist: {' '.join(leftover)} still named in the netlist")
    print(f"equiv_netlist: wrote {options.output}")


if __name__ == "__main__":
    main()
