#!/usr/bin/env python3
"""Scan chain tracer of a gate-level netlist"""

# Commands:
#   trace  count each chain's flops from scan_out[i] back to scan_in[i], through
#          buffers and inverters, and compare length and polarity with the report
#   break  write a copy of the netlist with one chain connection swapped

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\b[^;]*?(\w+)\s*;", re.M)


def read_cells(paths):
    """Return {cell: (inputs, outputs)} from the cell model files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODULE.findall(text):
            inputs, outputs = [], []
            for direction, pin in DIRECTION.findall(body):
                (inputs if direction == "input" else outputs).append(pin)
            cells[name] = (inputs, outputs)
    return cells


def read_netlist(path):
    """Return the text and {instance: (cell, {pin: net}, start, end)}."""
    with open(path) as handle:
        text = handle.read()
    body_start = text.find(");")
    instances = {}
    for match in STATEMENT.finditer(text, body_start):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, match.start(3), match.end(3))
    return text, instances


def read_report(path):
    """Return {chain: (clock, length, end)} from the stitch report."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3])
    return chains


def driver_map(instances, cells):
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        outputs = cells.get(cell, ([], []))[1]
        for pin in outputs:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return drivers


def trace_chain(chain, instances, cells, drivers):
    """Return (flops from scan_in to scan_out, inversions, error)."""
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops, inversions = [], 0
    for _ in range(200000):
        if net == target:
            flops.reverse()
            return flops, inversions, ""
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins, _, _ = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")) or cell.startswith("INV"):
            inversions += cell.startswith("INV")
            net = pins.get("A", "")
        else:
            return flops, inversions, f"net {net} is driven by {cell} {name}"
    return flops, inversions, "chain does not end"


def command_trace(args):
    cells = read_cells(args.cells)
    _, instances = read_netlist(args.netlist)
    drivers = driver_map(instances, cells)
    report = read_report(args.report)
    failed = 0
    lengths = []
    for chain in range(16):
        flops, inversions, error = trace_chain(chain, instances, cells, drivers)
        clock, expected, _ = report.get(chain, ("?", -1, "?"))
        polarity = "passes" if inversions % 2 == 0 else "inverts"
        verdict = "PASS"
        if error:
            verdict = f"FAIL {error}"
        elif len(flops) != expected:
            verdict = f"FAIL length differs from the report ({expected})"
        elif inversions % 2:
            verdict = "FAIL the chain inverts"
        failed += verdict != "PASS"
        lengths.append(len(flops))
        print(f"scan_chains: chain {chain:2d} on {clock:8s} {len(flops):5d} flops, "
              f"{polarity}, report {expected}: {verdict}")
    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write(" ".join(str(length) for length in lengths) + "\n")
    if failed:
        print(f"scan_chains: FAIL {failed} of 16 chains")
        return 1
    print("scan_chains: PASS 16 chains traced")
    return 0


def command_break(args):
    cells = read_cells(args.cells)
    text, instances = read_netlist(args.netlist)
    drivers = driver_map(instances, cells)
    flops, _, error = trace_chain(args.chain, instances, cells, drivers)
    if error or len(flops) < 4:
        print(f"scan_chains: cannot break chain {args.chain}: {error or 'too short'}")
        return 1

    # Swap the scan inputs of two neighbouring flops in the middle of the chain
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    edits = []
    for name, other in ((first, second), (second, first)):
        _, pins, start, end = instances[name]
        new_net = instances[other][1]["SI"]
        arguments = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({new_net})", text[start:end])
        edits.append((start, end, arguments))
    for start, end, arguments in sorted(edits, reverse=True):
        text = text[:start] + arguments + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: chain {args.chain} broken, SI of {first} and {second} swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("report")
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("--lengths", help="file for the traced lengths, one line")
    broken = sub.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_break(args)


if __name__ == "__main__":
    sys.exit(main())
