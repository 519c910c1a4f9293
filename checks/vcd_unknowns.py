#!/usr/bin/env python3
"""Unknown registers in a VCD snapshot"""

import argparse
import collections
import sys


def read_snapshot(path):
    """Return {code: (scope, name, width)} for every reg and {code: value} from $dumpvars."""
    variables = {}
    values = {}
    scope = []
    in_dump = False
    with open(path) as handle:
        tokens_pending = []
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if tokens_pending:
                tokens_pending.extend(words)
                if "$end" not in words:
                    continue
                words = tokens_pending
                tokens_pending = []
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                if "$end" not in words:
                    tokens_pending = list(words)
                    continue
                kind, width, code, name = words[1], int(words[2]), words[3], words[4]
                if kind == "reg":
                    variables[code] = (".".join(scope), name, width)
            elif head == "$dumpvars":
                in_dump = True
            elif head == "$end" and in_dump:
                in_dump = False
            elif in_dump:
                if head[0] in "bB":
                    if len(words) != 2:
                        raise ValueError(f"{path}:{line_number}: unparsed value line")
                    values[words[1]] = head[1:]
                elif head[0] in "01xXzZ":
                    values[head[1:]] = head[0]
                elif head[0] in "rR":
                    continue
                else:
                    raise ValueError(f"{path}:{line_number}: unparsed value line")
    return variables, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("snapshot")
    parser.add_argument("--top", type=int, default=12, help="scopes to list")
    arguments = parser.parse_args()

    try:
        variables, values = read_snapshot(arguments.snapshot)
    except (OSError, ValueError, IndexError) as error:
        print(f"vcd_unknowns: FAIL {error}")
        return 1
    if not variables:
        print(f"vcd_unknowns: FAIL no registers in {arguments.snapshot}")
        return 1
    missing = [code for code in variables if code not in values]
    if missing:
        print(f"vcd_unknowns: FAIL {len(missing)} registers have no value in the snapshot")
        return 1

    # Count unknown registers and bits by scope
    unknown_registers = 0
    unknown_bits = 0
    total_bits = 0
    by_scope = collections.Counter()
    for code, (scope, name, width) in variables.items():
        value = values[code].lower()
        total_bits += width
        unknown = sum(1 for bit in value if bit in "xz")
        # A short vector value is extended with its leftmost bit.
        if len(value) < width and value[0] in "xz":
            unknown += width - len(value)
        if unknown:
            unknown_registers += 1
            unknown_bits += unknown
            by_scope[scope] += unknown

    print(f"vcd_unknowns: {unknown_registers} of {len(variables)} registers "
          f"({unknown_bits} of {total_bits} bits) still X or Z; memory arrays are not counted")
    for scope, bits in by_scope.most_common(arguments.top):
        print(f"vcd_unknowns:   {bits:7d} bits  {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
