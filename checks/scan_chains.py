#!/usr/bin/env python3
"""Scan chain tracer of a gate-level netlist"""

# Commands:
#   trace    count each chain's flops from scan_out[i] back to scan_in[i], through
#            buffers, inverters and the chains of hardened blocks, and compare
#            length and polarity with the report
#   break    write a copy of the netlist with one chain connection swapped
#   lengths  write each chain's length as the reports of the top and its block give it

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
    """Return {chain: (clock, length, end, blocks)} from the stitch report.

    duc's and the lane's reports have four columns. duc4's has a fifth before
    the end, the number of block chains that the chain runs through.
    """
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], 0)
            elif len(fields) == 5 and fields[0].isdigit() and fields[3].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]), fields[4], int(fields[3]))
    return chains


def block_segment(chain):
    """Return the block chain that a duc4 chain runs through.

    Chain 3l+k runs through lane l's chain k and chain 13 through every
    lane's clk_fh chain, chain 3.
    """
    return chain % 3 if chain < 12 else 3


def bits(value, port):
    """Return {port[i]: net} for a connection, a concatenation being MSB first."""
    value = value.strip()
    if value.startswith("{"):
        nets = [net.strip() for net in value.strip("{} ").split(",")]
        return {f"{port}[{index}]": net for index, net in enumerate(reversed(nets))}
    return {port: value}


class Block:
    """A hardened block's netlist, to trace its chains from the top."""

    def __init__(self, name, path, cells):
        self.name = name
        _, self.instances = read_netlist(path)
        self.drivers = driver_map(self.instances, cells)
        self.segments = {}

    def trace(self, segment, cells):
        if segment not in self.segments:
            self.segments[segment] = trace_chain(segment, self.instances, cells, self.drivers, {})
        return self.segments[segment]


def driver_map(instances, cells, blocks=None):
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        if blocks and cell in blocks:
            for port, value in pins.items():
                if port.startswith("scan_out"):
                    for pin, net in bits(value, port).items():
                        drivers[net] = (name, pin)
            continue
        outputs = cells.get(cell, ([], []))[1]
        for pin in outputs:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return drivers


def trace_chain(chain, instances, cells, drivers, blocks, passed=None):
    """Return (flops from scan_in to scan_out, inversions, error).

    A block's scan_out[k] leads through its own chain k to its scan_in[k],
    and each block chain passed is added to passed as (instance, k).
    """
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
        segment = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if cell in blocks and segment:
            inner, inner_inversions, error = blocks[cell].trace(int(segment.group(1)), cells)
            if error:
                return flops, inversions, f"{name} chain {segment.group(1)}: {error}"
            flops.extend(f"{name}/{flop}" for flop in reversed(inner))
            inversions += inner_inversions
            if passed is not None:
                passed.append((name, int(segment.group(1))))
            net = bits(pins.get("scan_in", ""), "scan_in").get(f"scan_in[{segment.group(1)}]", "")
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")) or cell.startswith("INV"):
            inversions += cell.startswith("INV")
            net = pins.get("A", "")
        else:
            return flops, inversions, f"net {net} is driven by {cell} {name}"
    return flops, inversions, "chain does not end"


def read_blocks(args, cells):
    blocks = {}
    for name, path, *_ in args.block or []:
        blocks[name] = Block(name, path, cells)
    return blocks


def block_lengths(args):
    """Return {block: {chain: length}} from the blocks' own reports."""
    lengths = {}
    for name, _, report, *_ in args.block or []:
        lengths[name] = {chain: entry[1] for chain, entry in read_report(report).items()}
    return lengths


def expected_length(chain, entry, lengths):
    """Return the chain's length from the reports, block chains included."""
    _, length, _, count = entry
    for block_chains in lengths.values():
        if count:
            if block_segment(chain) not in block_chains:
                return -1
            length += count * block_chains[block_segment(chain)]
    return length


def command_trace(args):
    cells = read_cells(args.cells)
    blocks = read_blocks(args, cells)
    _, instances = read_netlist(args.netlist)
    drivers = driver_map(instances, cells, blocks)
    report = read_report(args.report)
    lengths_of_blocks = block_lengths(args)
    failed = 0
    lengths = []
    for chain in range(16):
        passed = []
        flops, inversions, error = trace_chain(chain, instances, cells, drivers, blocks, passed)
        entry = report.get(chain, ("?", -1, "?", 0))
        clock, expected = entry[0], expected_length(chain, entry, lengths_of_blocks)
        polarity = "passes" if inversions % 2 == 0 else "inverts"
        verdict = "PASS"
        if error:
            verdict = f"FAIL {error}"
        elif len(flops) != expected:
            verdict = f"FAIL length differs from the report ({expected})"
        elif inversions % 2:
            verdict = "FAIL the chain inverts"
        elif len(passed) != entry[3]:
            verdict = f"FAIL {len(passed)} block chains passed, report {entry[3]}"
        elif any(segment != block_segment(chain) for _, segment in passed):
            verdict = f"FAIL runs through block chains {[segment for _, segment in passed]}"
        failed += verdict != "PASS"
        lengths.append(len(flops))
        through = f", through {len(passed)} block chains" if passed else ""
        print(f"scan_chains: chain {chain:2d} on {clock:8s} {len(flops):5d} flops{through}, "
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
    blocks = read_blocks(args, cells)
    text, instances = read_netlist(args.netlist)
    drivers = driver_map(instances, cells, blocks)
    flops, _, error = trace_chain(args.chain, instances, cells, drivers, blocks)
    flops = [flop for flop in flops if "/" not in flop]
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


def command_lengths(args):
    report = read_report(args.report)
    lengths_of_blocks = block_lengths(args)
    lengths = []
    for chain in range(16):
        entry = report.get(chain)
        if entry is None:
            print(f"scan_chains: FAIL the report {args.report} has no chain {chain}")
            return 1
        if entry[3] and not lengths_of_blocks:
            print(f"scan_chains: FAIL chain {chain} runs through {entry[3]} block chains and no block report is given")
            return 1
        length = expected_length(chain, entry, lengths_of_blocks)
        if length < 0:
            print(f"scan_chains: FAIL no block chain {block_segment(chain)} in the block report")
            return 1
        lengths.append(length)
    with open(args.output, "w") as handle:
        handle.write(" ".join(str(length) for length in lengths) + "\n")
    print(f"scan_chains: lengths from the reports: {' '.join(str(length) for length in lengths)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    block_help = "a hardened block: module name, its netlist and, for trace and lengths, its chain report"
    trace = sub.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("report")
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("--lengths", help="file for the traced lengths, one line")
    trace.add_argument("--block", nargs=3, action="append", metavar=("MODULE", "NETLIST", "REPORT"), help=block_help)
    broken = sub.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--cells", nargs="+", required=True)
    broken.add_argument("--block", nargs=2, action="append", metavar=("MODULE", "NETLIST"), help=block_help)
    lengths = sub.add_parser("lengths")
    lengths.add_argument("report")
    lengths.add_argument("output")
    lengths.add_argument("--block", nargs=3, action="append", metavar=("MODULE", "NETLIST", "REPORT"), help=block_help)
    args = parser.parse_args()
    return {"trace": command_trace, "break": command_break, "lengths": command_lengths}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
