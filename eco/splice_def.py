#!/usr/bin/env python3
import argparse
import re
import sys

# DEF ENTRIES

# The layout tool writes one entry per statement, starting at a line "- NAME"
# and ending at the first line that ends with a semicolon. Files are read and
# written as Latin-1, so every byte comes back as it was.


def read_lines(path):
    with open(path, encoding="latin-1", newline="") as stream:
        return stream.read().splitlines(keepends=True)


def section(lines, name, path):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            return start, index
    raise SpliceError(f"{path} has no {name} section")


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(text):
    body = re.sub(r"^\s*- \S+", "", text, count=1)
    head = re.split(r"\s\+\s", body, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)", head))


class SpliceError(Exception):
    pass


# SPLICE


def splice(patched_path, scratch_path, names):
    patched = read_lines(patched_path)
    scratch = read_lines(scratch_path)
    patched_start, patched_end = section(patched, "NETS", patched_path)
    scratch_start, scratch_end = section(scratch, "NETS", scratch_path)
    patched_nets = entries(patched, patched_start, patched_end)
    scratch_nets = entries(scratch, scratch_start, scratch_end)

    for name in names:
        for nets, path in ((patched_nets, patched_path), (scratch_nets, scratch_path)):
            if name not in nets:
                raise SpliceError(f"net {name} is not in the NETS of {path}")

    # The scratch layout must be the patched one with the listed nets routed.
    # Anything else that differs means that the route was made on another layout.
    if patched[:patched_start + 1] != scratch[:scratch_start + 1]:
        raise SpliceError(f"{scratch_path} differs from {patched_path} ahead of its NETS: "
                          f"{first_difference(patched, scratch, patched_start + 1)}")
    if patched[patched_end:] != scratch[scratch_end:]:
        raise SpliceError(f"{scratch_path} differs from {patched_path} after its NETS")
    if set(patched_nets) != set(scratch_nets):
        extra = sorted(set(scratch_nets) ^ set(patched_nets))
        raise SpliceError(f"the two NETS sections hold different nets: {', '.join(extra[:10])}")

    listed = set(names)
    moved = [name for name, (first, last) in scratch_nets.items()
             if name not in listed and scratch[first:last] != patched[slice(*patched_nets[name])]]
    if moved:
        raise SpliceError(f"{len(moved)} held nets differ in {scratch_path}: {', '.join(moved[:10])}")

    for name in names:
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(scratch[slice(*scratch_nets[name])])
        if connections(old) != connections(new):
            raise SpliceError(f"net {name} has other connections in {scratch_path}")
        if len(connections(new)) > 1 and "+ ROUTED" not in new:
            raise SpliceError(f"net {name} has no wiring in {scratch_path}")

    # The listed entries are replaced in the patched file's own order.
    replacements = {patched_nets[name][0]: scratch[slice(*scratch_nets[name])] for name in names}
    skipped = {index for name in names for index in range(*patched_nets[name])}
    result = []
    for index, line in enumerate(patched):
        if index in replacements:
            result.extend(replacements[index])
        if index not in skipped:
            result.append(line)

    # Every byte outside the listed entries is the patched file's.
    result_start, result_end = section(result, "NETS", "the result")
    result_nets = entries(result, result_start, result_end)
    kept = [line for index, line in enumerate(patched) if index not in skipped]
    result_skipped = {index for name in names for index in range(*result_nets[name])}
    if [line for index, line in enumerate(result) if index not in result_skipped] != kept:
        raise SpliceError("the result differs from the patched DEF outside the listed nets")
    for name in names:
        if result[slice(*result_nets[name])] != scratch[slice(*scratch_nets[name])]:
            raise SpliceError(f"net {name} in the result is not the scratch DEF's")
    return result, sum(len(lines) for lines in replacements.values())


def first_difference(left, right, limit):
    for index in range(limit):
        if index >= len(left) or index >= len(right) or left[index] != right[index]:
            return f"line {index + 1}"
    return "in length"


def main():
    parser = argparse.ArgumentParser(
        description="Writes the patched DEF with the listed nets' entries taken from the scratch DEF.")
    parser.add_argument("patched", help="patched DEF, the netlist edited and the changed nets' wires removed")
    parser.add_argument("scratch", help="DEF written by the held route of the listed nets")
    parser.add_argument("nets", help="file of net names, one a line, as the DEF gives them")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        names = list(dict.fromkeys(line.strip() for line in stream if line.strip()))
    if not names:
        sys.exit(f"splice: {arguments.nets} names no net")
    try:
        result, line_count = splice(arguments.patched, arguments.scratch, names)
    except SpliceError as error:
        sys.exit(f"splice: {error}")
    with open(arguments.output, "w", encoding="latin-1", newline="") as stream:
        stream.writelines(result)
    print(f"splice: {len(names)} nets ({line_count} lines) from {arguments.scratch}, "
          f"every other line from {arguments.patched}, written to {arguments.output}")


if __name__ == "__main__":
    main()
