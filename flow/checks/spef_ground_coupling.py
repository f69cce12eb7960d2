#!/usr/bin/env python3
"""Copies a SPEF file with every coupling capacitance written as a grounded
one on its own net's node, for flat timing.

Flat timing reads the top's SPEF and then one copy of the engine's SPEF for
each engine instance (read_spef -path). On a net that leaves an engine, the
top's file makes the parasitic network and the engine's file adds its part,
but the timer drops the coupling capacitances of that part: in the
clean-checkout run of 6f6be4c, g_engine[0].u_engine/res_out_data[174] had
3.78 fF of wire in the flat session against 11.21 fF in the engine's file
(2.68 fF grounded, 8.53 fF coupled) plus 1.08 fF in the top's. Alone, the
timer counts each coupling capacitance as grounded on both of its nets, and
so does flat timing with this copy: each net's *CAP section lists its own
side of every coupling, so writing each such line as a grounded one on the
node that belongs to that net (one of its own *N:M nodes, or a pin or port
of its *CONN section) keeps every net's total.

    spef_ground_coupling.py IN OUT

It stops on a *CAP line that is neither form, on a coupling whose nodes are
both foreign to the net, and on a file with no *D_NET.
"""

import sys


def fail(message):
    sys.stderr.write(f"spef_ground_coupling: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_ground_coupling.py IN OUT")
    source, target = sys.argv[1], sys.argv[2]
    nets = 0
    grounded = 0
    coupled = 0
    section = None
    net = None
    pins = set()

    def own(node):
        return node in pins or node.startswith(net + ":")

    with open(source) as handle, open(target + ".tmp", "w") as out:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            fields = stripped.split()
            if stripped.startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    nets += 1
                    section = "net"
                    net = fields[1]
                    pins = set()
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword == "*CONN":
                    section = "conn"
                elif keyword in ("*P", "*I") and section == "conn":
                    pins.add(fields[1])
                elif keyword in ("*RES", "*END", "*INDUC"):
                    section = keyword
                out.write(line)
                continue
            if section == "cap" and stripped and not stripped.startswith("//"):
                if len(fields) == 3:
                    grounded += 1
                    out.write(line)
                elif len(fields) == 4:
                    coupled += 1
                    if own(fields[1]):
                        node = fields[1]
                    elif own(fields[2]):
                        node = fields[2]
                    else:
                        fail(f"{source}:{number}: neither node of a coupling belongs to net {net}")
                    out.write(f"{fields[0]} {node} {fields[3]}\n")
                else:
                    fail(f"{source}:{number}: capacitance line of {len(fields)} fields")
                continue
            out.write(line)
    if nets == 0:
        fail(f"{source}: no *D_NET")
    import os
    os.replace(target + ".tmp", target)
    print(f"spef_ground_coupling: {nets} nets, {grounded} grounded and "
          f"{coupled} coupling capacitances, the latter grounded, in {target}")


if __name__ == "__main__":
    main()
