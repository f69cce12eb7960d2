#!/usr/bin/env python3
"""Gives a synthesized netlist one canonical form.

The flow's synthesis (its insbuf step) puts a buffer on each net that is
joined straight to another, and the order in which it visits those nets is
not the same from run to run: three clean-checkout builds of the engine
(runs 7, 8 and 9) gave the same cells, the same connections and the same
instance names in the same places, but the 2,092 buffers' names were
assigned to different nets. The placer reads instances in file order, so
each build came out as a different layout.

This script sorts, within each cell type (and length of connection list),
the connections of the instances
that synthesis named (_N_) and gives them back to those names in their
places, so that every such build writes the same file. Named instances
(registers, macros) and everything else stay as they are. It checks that the
cells, the names and the multiset of connections are unchanged, and stops on
any instance it cannot read.

    canonical_netlist.py NETLIST   (rewrites NETLIST in place, if it changes)
"""

import re
import sys

HEADER = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
AUTO_NAME = re.compile(r"^_\d+_$")


def fail(message):
    sys.stderr.write(f"canonical_netlist: {message}\n")
    sys.exit(1)


def read_blocks(lines):
    """Instance blocks as (cell, name, first line, last line) in file order."""
    blocks = []
    index = 0
    in_module = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            in_module = True
        elif line.startswith("endmodule"):
            in_module = False
        match = HEADER.match(line) if in_module else None
        if match:
            end = index + 1
            while end < len(lines) and lines[end] != "  );":
                if HEADER.match(lines[end]) or lines[end].startswith("endmodule"):
                    fail(f"instance at line {index + 1} has no closing line")
                end += 1
            if end == len(lines):
                fail(f"instance at line {index + 1} has no closing line")
            blocks.append((match.group(1), match.group(2), index, end))
            index = end + 1
            continue
        index += 1
    return blocks


def main():
    if len(sys.argv) != 2:
        fail("usage: canonical_netlist.py NETLIST")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    blocks = read_blocks(lines)
    closers = sum(1 for line in lines if line == "  );")
    if closers != len(blocks):
        fail(f"{closers} instance closing lines, {len(blocks)} instances read")
    if not blocks:
        fail("no instance read")

    # Connections of the synthesis-named instances, by cell type
    groups = {}
    for cell, name, first, last in blocks:
        if AUTO_NAME.match(name):
            body = tuple(lines[first + 1:last])
            groups.setdefault((cell, last - first), []).append((first, last, body))

    new_lines = list(lines)
    moved = 0
    # Grouped by cell type and number of connection lines, so that each
    # block keeps its length
    for members in groups.values():
        bodies = sorted(body for _, _, body in members)
        for (first, last, body), new_body in zip(members, bodies):
            if body != new_body:
                moved += 1
            new_lines[first + 1:last] = list(new_body)

    # Same cells and names in the same places, same multiset of connections
    after = read_blocks(new_lines)
    if [(c, n) for c, n, _, _ in after] != [(c, n) for c, n, _, _ in blocks]:
        fail("cells or names moved")
    def connections(lines_, blocks_):
        return sorted((c, tuple(lines_[f + 1:l])) for c, _, f, l in blocks_)
    if connections(new_lines, after) != connections(lines, blocks):
        fail("connections changed")
    if len(new_lines) != len(lines):
        fail("line count changed")

    new_text = "\n".join(new_lines)
    if new_text != text:
        with open(path, "w") as handle:
            handle.write(new_text)
    print(f"canonical_netlist: {len(blocks)} instances, "
          f"{sum(len(m) for m in groups.values())} named by synthesis in "
          f"{len(groups)} groups, {moved} given other connections")


if __name__ == "__main__":
    main()
