#!/usr/bin/env python3
"""Expected wire capacitance of every net that reaches an engine's pin, for
flat timing to compare with what it read.

A net that leaves an engine is made of the top's net and, for each engine
pin on it, the engine's net of that port. Its total in fF is the top's
*D_NET total plus each such engine net's total. flat_timing.tcl compares this
with the wire capacitance of the flat net, so that a part dropped while
reading the files (as the engine's couplings once were) fails the check.

    boundary_caps.py TOP_SPEF ENGINE_SPEF ENGINE_CELL OUT

OUT holds one line per top net that reaches an engine pin:
    HIERARCHICAL_PIN EXPECTED_FF TOP_NET
An engine port without a net in the engine's file (an input that nothing
inside reads) adds nothing. It stops on a file without a *C_UNIT or *D_NET,
and when no net reaches an engine.
"""

import sys

UNITS = {"PF": 1000.0, "FF": 1.0}


def fail(message):
    sys.stderr.write(f"boundary_caps: {message}\n")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read(path):
    """Name map, unit in fF, and per net: total, list of *CONN pins."""
    names = {}
    unit = None
    nets = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = UNITS.get(fields[2].upper())
                if scale is None:
                    fail(f"{path}: capacitance unit {fields[2]}")
                unit = float(fields[1]) * scale
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif key == "*D_NET":
                current = {"name": fields[1], "total": float(fields[2]), "pins": []}
                nets.append(current)
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*END"):
                section = "net"
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*P", "*I"):
                current["pins"].append((key, fields[1]))
    if unit is None:
        fail(f"{path}: no *C_UNIT")
    if not nets:
        fail(f"{path}: no *D_NET")
    return names, unit, nets


def resolve(names, token):
    if token.startswith("*") and token in names:
        return names[token]
    return token


def main():
    if len(sys.argv) != 5:
        fail("usage: boundary_caps.py TOP_SPEF ENGINE_SPEF ENGINE_CELL OUT")
    top_path, engine_path, engine_cell, out_path = sys.argv[1:]

    names, unit, nets = read(engine_path)
    port_total = {}
    for net in nets:
        for kind, pin in net["pins"]:
            if kind == "*P":
                port_total[unescape(resolve(names, pin))] = net["total"] * unit

    top_names, top_unit, top_nets = read(top_path)
    # Instances of the engine, from the *I lines' cell names
    engine_instances = set()
    with open(top_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "*I" and fields[3] == "*D" and fields[4] == engine_cell:
                engine_instances.add(fields[1].rsplit(":", 1)[0])

    lines = []
    bare = set()
    for net in top_nets:
        pins = []
        for kind, pin in net["pins"]:
            if kind != "*I":
                continue
            instance, port = pin.rsplit(":", 1)
            if instance in engine_instances:
                pins.append((unescape(resolve(top_names, instance)), unescape(port)))
        if not pins:
            continue
        expected = net["total"] * top_unit
        for instance, port in pins:
            if port in port_total:
                expected += port_total[port]
            else:
                bare.add(port)
        instance, port = pins[0]
        top_name = unescape(resolve(top_names, net["name"]))
        lines.append(f"{instance}/{port} {expected:.4f} {top_name}")
    if not lines:
        fail(f"no net of {top_path} reaches a {engine_cell} pin")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"boundary_caps: {len(lines)} nets reach {len(engine_instances)} engine instances, in {out_path}; "
          f"{len(bare)} engine ports without a net in the engine's file ({' '.join(sorted(bare)[:5])})")


if __name__ == "__main__":
    main()
