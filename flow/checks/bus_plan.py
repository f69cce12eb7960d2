"""Bus plan against the cluster and engine databases and the engine abstract.

Run with: openroad -exit -no_init -python bus_plan.py --bus-plan DOC --plan PLAN --interface SPEC --cluster ODB --engine ODB --lef LEF
"""
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plan_tables import list_tables, section  # noqa: E402

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
PASSING = re.compile(r"^(BUF|INV|HB)")
DATA_INPUTS = {"D"}
SUPPLY = ("POWER", "GROUND")

failures = []


def fail(text):
    failures.append(text)
    print(f"bus_plan: FAIL  {text}")


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"bus_plan: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"bus_plan: cannot read {path}")
    return db, db.getChip().getBlock()


# Document tables

def table_rows(text, title, first_header, document):
    """Rows of the first table of a section whose first column is first_header, as dicts."""
    try:
        lines = section(text, title)
    except KeyError:
        sys.exit(f"bus_plan: no section {title} in the {document}")
    for table in list_tables(lines):
        if table and table[0] and table[0][0] == first_header:
            header, *rows = table
            for row in rows:
                if len(row) != len(header):
                    sys.exit(f"bus_plan: a row of the {title} table has {len(row)} cells, the header {len(header)}: {row[0]}")
            return [dict(zip(header, row)) for row in rows]
    sys.exit(f"bus_plan: no table headed {first_header} in the section {title} of the {document}")


def keyed(rows, column):
    return {row[column]: row for row in rows}


def layer_range(text, what):
    """Layers named by a Layers cell: 'M5', 'M2 to M7' or 'M5 and M7'."""
    span = re.fullmatch(r"M(\d+) to M(\d+)", text)
    if span:
        return {f"M{number}" for number in range(int(span.group(1)), int(span.group(2)) + 1)}
    names = re.findall(r"M\d+", text)
    if not names or re.sub(r"M\d+|,|and|\s", "", text):
        sys.exit(f"bus_plan: cannot read the layers '{text}' of {what}")
    return set(names)


def pin_reach(text):
    """How far from a cell pin a run may leave its layers, in um."""
    words = " ".join(section(text, "Segments and layers"))
    match = re.search(r"within ([\d.]+) um of a pin of one of its cells", words)
    if match is None:
        sys.exit("bus_plan: the section Segments and layers gives no distance from a pin for wires below a run's layers")
    return float(match.group(1))


def document_numbers(bus_plan_path, plan_path, interface_path):
    text = open(bus_plan_path).read()
    numbers = {
        "buses": keyed(table_rows(text, "Buses", "Bus", "bus plan"), "Bus"),
        "stations": keyed(table_rows(text, "Pipeline stations", "Station", "bus plan"), "Station"),
        "segments": keyed(table_rows(text, "Segments and layers", "Segment", "bus plan"), "Segment"),
        "pin_reach": pin_reach(text),
        "latency": keyed(table_rows(text, "Latency", "Engine", "bus plan"), "Engine"),
    }

    plan = open(plan_path).read()
    edges = {}
    for row in table_rows(plan, "Floorplan", "Edge (engine frame)", "design document"):
        edges[row["Edge (engine frame)"].split()[0].lower()] = [pin.strip() for pin in row["Pins"].split(",")]
    numbers["edges"] = edges

    barrier = table_rows(plan, "Step barrier", "Edge", "design document")
    if not all(row["Edge"].isdigit() for row in barrier):
        sys.exit("bus_plan: the Step barrier table of the design document has an edge that is not a number")
    numbers["round_trip"] = len(barrier)

    spec = " ".join(section(open(interface_path).read(), "Step barrier"))
    match = re.search(r"takes (\d+) clk cycles, against a limit of (\d+)", spec.replace("``", ""))
    if match is None:
        sys.exit("bus_plan: no round-trip limit in the interface's Step barrier section")
    numbers["round_trip_limit"] = int(match.group(2))
    return numbers


def needed(rows, name, table):
    if name not in rows:
        sys.exit(f"bus_plan: the {table} table has no row '{name}'")
    return rows[name]


def whole_number(text, what):
    if not re.fullmatch(r"\d+", text):
        sys.exit(f"bus_plan: {what} '{text}' is not a whole number")
    return int(text)


def first_number(text, what):
    match = re.search(r"(\d+)", text)
    if match is None:
        sys.exit(f"bus_plan: no number in the bus plan's {what} '{text}'")
    return int(match.group(1))


# Engine abstract

def lef_pins(path):
    if not os.path.isfile(path):
        sys.exit(f"bus_plan: no abstract {path}")
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if size is None:
        sys.exit(f"bus_plan: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)", body, re.M):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name.replace("\\", "")] = shapes
    if not pins:
        sys.exit(f"bus_plan: no signal pins in {path}")
    return width, height, pins


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(y0) < 1e-6:
        return "south"
    if abs(y1 - height) < 1e-6:
        return "north"
    if abs(x0) < 1e-6:
        return "west"
    if abs(x1 - width) < 1e-6:
        return "east"
    return "inside"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Netlist tracing

def driver(net):
    """('port', name), ('inst', iterm) or None for the net's driver."""
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("inst", iterm)
    return None


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if SEQUENTIAL.match(name):
        return "register"
    if TIE.match(name):
        return "tie"
    return "logic"


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]


def sources(net, through_logic=True, limit=20000):
    """Registers, macro pins, ports and ties that reach the net through logic alone."""
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if len(seen) > limit:
            sys.exit(f"bus_plan: the cone of {net.getName()} has over {limit} nets")
        source = driver(current)
        if source is None:
            found.add(("open", current.getName()))
            continue
        if source[0] == "port":
            found.add(source)
            continue
        iterm = source[1]
        inst = iterm.getInst()
        category = kind(inst)
        if category == "macro":
            found.add(("macro", inst.getName(), iterm.getMTerm().getName()))
        elif category in ("register", "tie"):
            found.add((category, inst.getName()))
        elif through_logic or PASSING.match(inst.getMaster().getName()):
            pending.extend(input_iterm.getNet() for input_iterm in signal_inputs(inst))
        else:
            found.add(("logic", inst.getName()))
    return found


def sinks(net, limit=20000):
    """Register data inputs, macro pins and ports that the net reaches through logic alone."""
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if len(seen) > limit:
            sys.exit(f"bus_plan: the fanout of {net.getName()} has over {limit} nets")
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            category = kind(inst)
            if category == "macro":
                found.add(("macro", inst.getName(), iterm.getMTerm().getName()))
            elif category == "register":
                if iterm.getMTerm().getName() in DATA_INPUTS:
                    found.add(("register", inst.getName()))
            else:
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
    return found


def register_input(block, name):
    inst = block.findInst(name)
    iterm = inst.findITerm("D")
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"bus_plan: register {name} has no D input")
    return iterm.getNet()


# Engine internals: one station between an input pin and its output pin

def engine_stations(block, pairs):
    """For each (input, output) port pair, the registers between them (0 or 1, None where neither) and any problem."""
    result = {}
    for input_name, output_name in pairs:
        bterm = block.findBTerm(output_name)
        if bterm is None:
            result[(input_name, output_name)] = (None, f"no port {output_name}")
            continue
        if ("port", input_name) in sources(bterm.getNet()):
            result[(input_name, output_name)] = (0, f"{output_name} follows {input_name} with no register")
            continue
        feeding = sources(bterm.getNet(), through_logic=False)
        registers = [item for item in feeding if item[0] == "register"]
        if len(feeding) != 1 or len(registers) != 1:
            result[(input_name, output_name)] = (None, f"{output_name} is driven by {sorted(feeding)[:3]}")
            continue
        cone = sources(register_input(block, registers[0][1]))
        if ("port", input_name) not in cone:
            result[(input_name, output_name)] = (None, f"register {registers[0][1]} behind {output_name} is not fed by {input_name}")
            continue
        result[(input_name, output_name)] = (1, None)
    return result


def engine_output_registered(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return f"no port {name}"
    feeding = sources(bterm.getNet(), through_logic=False)
    if not feeding or any(item[0] not in ("register", "tie") for item in feeding):
        return f"{name} is driven by {sorted(feeding)[:3]}"
    return None


def engine_input_registered(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return f"no port {name}"
    reached = sinks(bterm.getNet())
    if not reached or any(item[0] != "register" for item in reached):
        return f"{name} reaches {sorted(reached)[:3]}"
    return None


# Cluster placement: columns and rows

def engine_rows(block):
    engines = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not engines:
        sys.exit("bus_plan: no engine macros in the cluster database")
    if any(not inst.isPlaced() for inst in engines):
        sys.exit("bus_plan: engines of the cluster database are not placed")
    columns = defaultdict(list)
    for inst in engines:
        columns[inst.getBBox().xMin()].append(inst)
    placement = {}
    centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    for column, (x, members) in enumerate(sorted(columns.items())):
        for row, inst in enumerate(sorted(members, key=lambda item: item.getBBox().yMin())):
            placement[inst.getName()] = {"column": column, "row": row, "inst": inst, "west_of_centre": x < centre}
    return placement


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


def wire_pieces(net):
    """Straight pieces of the net's routed wire as (layer, box), vias left out."""
    pieces = []
    wire = net.getWire()
    if wire is None:
        return pieces
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = tuple(point[:2])
            if last is not None and point != last:
                pieces.append((layer, (min(last[0], point[0]), min(last[1], point[1]),
                                       max(last[0], point[0]), max(last[1], point[1]))))
            last = point
        opcode = decoder.next()
    return pieces


def guide_pieces(net):
    """The net's global-routing guides as (layer, box)."""
    pieces = []
    for guide in net.getGuides():
        box = guide.getBox()
        pieces.append((guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pieces


def piece_length(box):
    return max(box[2] - box[0], box[3] - box[1])


def cell_pin_boxes(net):
    """Pins of standard cells on the net; engine pins and ports are left out."""
    boxes = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock() or iterm.getSigType() in SUPPLY:
            continue
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def within(box, pins, reach):
    return any(box[0] >= pin[0] - reach and box[1] >= pin[1] - reach and
               box[2] <= pin[2] + reach and box[3] <= pin[3] + reach for pin in pins)


def buffered_nets(net, towards_driver):
    """The net and the nets joined to it through buffers and inverters."""
    found = [net]
    seen = {net.getId()}
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock() or not PASSING.match(inst.getMaster().getName()):
                continue
            if iterm.isOutputSignal() != towards_driver:
                continue
            for other in inst.getITerms():
                other_net = other.getNet()
                if other_net is None or other_net.getId() in seen or other.getSigType() in SUPPLY:
                    continue
                if other.isInputSignal() == towards_driver:
                    seen.add(other_net.getId())
                    found.append(other_net)
                    pending.append(other_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bus-plan", required=True, help="the bus plan document")
    parser.add_argument("--plan", required=True, help="the design document, for pin edges and the barrier")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--cluster", required=True, help="cluster database, engines as macros")
    parser.add_argument("--engine", required=True, help="engine database")
    parser.add_argument("--lef", required=True, help="engine abstract that the cluster was built with")
    parser.add_argument("--placed", action="store_true",
                        help="the cluster database is not routed yet, so wire layers are not judged")
    parser.add_argument("--guides", action="store_true",
                        help="the cluster database is globally routed, so layers are judged on its guides")
    args = parser.parse_args()

    numbers = document_numbers(args.bus_plan, args.plan, args.interface)
    buses, stations_table, segments, latency_table = (numbers[key] for key in ("buses", "stations", "segments", "latency"))
    edges = numbers["edges"]
    broadcast = needed(buses, "Step-parameter broadcast", "Buses")
    results = needed(buses, "Result buses", "Buses")
    for name in ("Step-done", "Advance", "Core reset"):
        needed(buses, name, "Buses")
    routed_segments = ("Strip, broadcast", "Strip, result buses", "Row-gap jumpers", "Spine")
    layers_of = {name: layer_range(needed(segments, name, "Segments and layers")["Layers"], name)
                 for name in routed_segments + ("Engine feedthrough pins",)}
    pin_reach = numbers["pin_reach"]

    # Pin edges and layers in the abstract
    width, height, pins = lef_pins(args.lef)
    wrong_edge, wrong_layer, unplanned = [], [], []
    bus_pins = 0
    for name, shapes in sorted(pins.items()):
        planned = [edge for edge, patterns in edges.items()
                   if any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in patterns)]
        if len(planned) != 1:
            unplanned.append(name)
            continue
        if not shapes:
            wrong_edge.append(f"{name} has no shape")
            continue
        is_bus = name.startswith(("bc_", "res_"))
        bus_pins += is_bus
        for layer, rect in shapes:
            if pin_edge(rect, width, height) != planned[0]:
                wrong_edge.append(f"{name} on {pin_edge(rect, width, height)}, plan {planned[0]}")
            if is_bus and layer not in layers_of["Engine feedthrough pins"]:
                wrong_layer.append(f"{name} on {layer}")
    print(f"abstract: {len(pins)} signal pins, {width:.3f} x {height:.3f} um, "
          f"{bus_pins - len(wrong_layer)} of {bus_pins} bus pins on {'/'.join(sorted(layers_of['Engine feedthrough pins']))}")
    for label, items in (("pins on an edge the design document does not give", wrong_edge),
                         ("bus pins off the planned layer", wrong_layer),
                         ("pins the design document does not place", unplanned)):
        if items:
            fail(f"{len(items)} {label}, first {items[:3]}")

    # Feedthroughs and stations inside the engine
    _, engine = read_block(args.engine)
    ports = {bterm.getName() for bterm in engine.getBTerms() if bterm.getSigType() not in SUPPLY}
    broadcast_pairs = [(name, "bc_out_" + name[len("bc_in_"):]) for name in sorted(ports) if name.startswith("bc_in_")]
    result_pairs = []
    bus_of_pair = {}
    for name in sorted(ports):
        match = re.fullmatch(r"res_in_(data|valid)\[(\d+)\]", name)
        if match:
            width_of = 96 if match.group(1) == "data" else 1
            index = int(match.group(2)) + width_of
            pair = (name, f"res_out_{match.group(1)}[{index}]")
            result_pairs.append(pair)
            bus_of_pair[pair] = int(match.group(2)) // width_of
        match = re.fullmatch(r"res_in_ready\[(\d+)\]", name)
        if match:
            pair = (f"res_out_ready[{int(match.group(1)) + 1}]", name)
            result_pairs.append(pair)
            bus_of_pair[pair] = int(match.group(1))
    feedthrough_plan = {"broadcast": first_number(broadcast["Feedthroughs per engine"], "broadcast feedthroughs"),
                        "results": int(re.search(r"(\d+) wires", results["Feedthroughs per engine"]).group(1))}
    station_count = {}
    broken_pass = set()
    input_station_ok = True
    for label, pairs in (("broadcast", broadcast_pairs), ("results", result_pairs)):
        found = engine_stations(engine, pairs)
        station_count.update({pair: count for pair, (count, _) in found.items()})
        broken = [problem for _, problem in found.values() if problem]
        print(f"engine {label}: {len(pairs)} feedthroughs, {len(pairs) - len(broken)} through one station, "
              f"bus plan {feedthrough_plan[label]}")
        if len(pairs) != feedthrough_plan[label]:
            fail(f"engine {label}: {len(pairs)} feedthrough wires, bus plan {feedthrough_plan[label]}")
        if broken:
            fail(f"engine {label}: {len(broken)} feedthroughs without exactly one station, first {broken[:3]}")
        if label == "broadcast":
            input_station_ok = not broken and bool(pairs)
        else:
            broken_pass = {bus_of_pair[pair] for pair, (_, problem) in found.items() if problem}
    pass_buses = len({bus for bus in bus_of_pair.values()} - broken_pass)
    own_bus = [f"res_out_data[{bit}]" for bit in range(96)] + ["res_out_valid[0]"]
    own_problems = [problem for problem in (engine_output_registered(engine, name) for name in own_bus) if problem]
    done_problem = engine_output_registered(engine, "bar_done")
    advance_problem = engine_input_registered(engine, "bar_advance")
    reset_problem = engine_input_registered(engine, "rst_n")
    for problem in own_problems[:3] + [done_problem]:
        if problem:
            fail(f"engine output not registered: {problem}")
    for problem in (advance_problem, reset_problem):
        if problem:
            fail(f"engine input not registered: {problem}")

    # Latency in the cluster
    _, cluster = read_block(args.cluster)
    placement = engine_rows(cluster)
    by_name = {name: entry["inst"] for name, entry in placement.items()}

    broadcast_bits = [name for name, _ in broadcast_pairs]
    memo = {}

    def broadcast_arrival(engine_name, bit, depth=0):
        key = (engine_name, bit)
        if key in memo:
            return memo[key]
        if depth > len(placement) + 2:
            sys.exit("bus_plan: the broadcast chain loops")
        feeding = sources(net_of(by_name[engine_name], bit))
        engine_pins = [item for item in feeding if item[0] == "macro"]
        registers = [item for item in feeding if item[0] == "register"]
        arrival = None
        if len(feeding) == 1 and engine_pins:
            below, pin = engine_pins[0][1], engine_pins[0][2]
            if pin != "bc_out_" + bit[len("bc_in_"):]:
                fail(f"{engine_name}/{bit} is driven by {below}/{pin}")
            else:
                arrival = broadcast_arrival(below, "bc_in_" + pin[len("bc_out_"):], depth + 1)
                inside = station_count.get(("bc_in_" + pin[len("bc_out_"):], pin))
                arrival = None if arrival is None or inside is None else arrival - 1 + inside + 1
        elif len(feeding) == 1 and registers:
            cone = sources(register_input(cluster, registers[0][1]))
            chained = [item for item in cone if item[0] == "macro"]
            if not chained:
                arrival = 1
            elif len(chained) == 1 and chained[0][2] == "bc_out_" + bit[len("bc_in_"):]:
                below = broadcast_arrival(chained[0][1], "bc_in_" + chained[0][2][len("bc_out_"):], depth + 1)
                inside = station_count.get(("bc_in_" + chained[0][2][len("bc_out_"):], chained[0][2]))
                arrival = None if below is None or inside is None else below - 1 + inside + 2
            else:
                fail(f"{engine_name}/{bit}: the register before it is fed by {sorted(chained)[:3]}")
        else:
            fail(f"{engine_name}/{bit} is driven by {sorted(feeding)[:3]}")
        memo[key] = arrival
        return arrival

    strip_registers = defaultdict(set)

    def result_arrival(engine_name, pin, count=0):
        net = net_of(by_name[engine_name], pin)
        reached = sinks(net) if net is not None else set()
        engine_pins = [item for item in reached if item[0] == "macro"]
        registers = [item for item in reached if item[0] == "register"]
        if engine_pins and not registers and len(engine_pins) == 1:
            below, below_pin = engine_pins[0][1], engine_pins[0][2]
            match = re.fullmatch(r"res_in_(data|valid)\[(\d+)\]", below_pin)
            if match is None:
                fail(f"{engine_name}/{pin} reaches {below}/{below_pin}")
                return None
            step = 96 if match.group(1) == "data" else 1
            passed = f"res_out_{match.group(1)}[{int(match.group(2)) + step}]"
            inside = station_count.get((below_pin, passed))
            if inside is None:
                fail(f"{below}: no station count from {below_pin} to {passed}")
                return None
            return result_arrival(below, passed, count + inside)
        if registers and not engine_pins and all(item[0] == "register" for item in reached):
            if pin.startswith("res_out_valid"):
                strip_registers[(engine_name, pin)].update(item[1] for item in registers)
            return count + 1
        fail(f"{engine_name}/{pin} reaches {sorted(reached)[:3]}")
        return None

    def spine_latency(engine_name, pin, direction):
        net = net_of(by_name[engine_name], pin)
        found = sinks(net) if direction == "out" else sources(net)
        if not found or any(item[0] != "register" for item in found):
            fail(f"{engine_name}/{pin}: {'reaches' if direction == 'out' else 'is driven by'} {sorted(found)[:3]}")
            return None, set()
        return 1, {item[1] for item in found}

    def single(values):
        return values.pop() if len(values) == 1 else "/".join(map(str, sorted(values, key=str)))

    columns = ("Broadcast", "Result bus", "Step-done", "Advance", "Core reset")
    latency = defaultdict(dict)
    capture = {}
    launch = {}
    heads = defaultdict(set)
    for name in sorted(placement):
        latency["Broadcast"][name] = single({broadcast_arrival(name, bit) for bit in broadcast_bits})
        values = {result_arrival(name, f"res_out_data[{bit}]") for bit in range(96)}
        values.add(result_arrival(name, "res_out_valid[0]"))
        latency["Result bus"][name] = single(values)
        latency["Step-done"][name], capture[name] = spine_latency(name, "bar_done", "out")
        latency["Advance"][name], launch[name] = spine_latency(name, "bar_advance", "in")
        latency["Core reset"][name], _ = spine_latency(name, "rst_n", "in")
        if placement[name]["row"] == 0:
            for bit in broadcast_bits:
                heads[placement[name]["column"]].update(
                    item[1] for item in sources(net_of(by_name[name], bit), through_logic=False) if item[0] == "register")

    # The advance registers must take the captured done bits directly
    captured = set().union(*capture.values())
    for name, registers in launch.items():
        for register in registers:
            cone = {item[1] for item in sources(register_input(cluster, register)) if item[0] == "register"}
            if not captured & cone:
                fail(f"advance register {register} of {name} is not fed by a capture register")
                latency["Advance"][name] = None

    # Latency table, one row per engine
    names = sorted(placement, key=lambda item: (placement[item]["column"], placement[item]["row"]))
    print()
    print(f"{'latency in clk cycles':24s}" + "".join(f"{column:>12s}" for column in columns))
    for name in names:
        label = name.replace("\\", "")
        planned = latency_table.get(label)
        if planned is None:
            fail(f"the Latency table has no row for {label}")
            planned = {}
        measured_cells = []
        for column in columns:
            measured = latency[column][name]
            measured_cells.append("?" if measured is None else str(measured))
            wanted = planned.get(column)
            if wanted is None:
                continue
            if measured != whole_number(wanted, f"the {column} latency of {label}"):
                fail(f"{column} at {label}: {'unmeasured' if measured is None else measured} cycles, bus plan {wanted}")
        print(f"{label:24s}" + "".join(f"{cell:>12s}" for cell in measured_cells))
        row = str(placement[name]["row"])
        column_name = "west" if placement[name]["west_of_centre"] else "east"
        if planned and (planned.get("Row") != row or planned.get("Column") != column_name):
            fail(f"{label} is placed in the {column_name} column, row {row}, "
                 f"bus plan {planned.get('Column')} column, row {planned.get('Row')}")
    for label in sorted(set(latency_table) - {name.replace(chr(92), "") for name in names}):
        fail(f"the Latency table names {label}, which the cluster does not place")

    # Barrier round trip: done register, capture, advance register, engine input register
    trips = [1 + latency["Step-done"][name] + 1 + latency["Advance"][name] for name in names
             if latency["Step-done"][name] is not None and latency["Advance"][name] is not None]
    plan_round_trip, round_trip_limit = numbers["round_trip"], numbers["round_trip_limit"]
    if len(trips) == len(names):
        print(f"barrier round trip {max(trips)} edges, design document {plan_round_trip}, limit {round_trip_limit}")
        if max(trips) != plan_round_trip or max(trips) > round_trip_limit:
            fail(f"barrier round trip {max(trips)} edges, design document {plan_round_trip}, limit {round_trip_limit}")
    else:
        fail("barrier round trip not counted, a spine latency is missing")

    # Stations counted in the netlists
    # A head counts only if no register of it also drives the other column.
    shared = set()
    for column, registers in heads.items():
        for other, other_registers in heads.items():
            if other != column:
                shared |= registers & other_registers
    if shared:
        print(f"broadcast registers driving both columns: {sorted(name.replace(chr(92), '') for name in shared)[:4]}")
    engines = len(placement)
    counted = {
        "Broadcast head": sum(1 for registers in heads.values() if not registers & shared),
        "Engine input station": engines if input_station_ok else 0,
        "Engine output register": engines if not own_problems else 0,
        "Pass station": engines * pass_buses,
        "Strip station": len({frozenset(registers) for (name, pin), registers in strip_registers.items()
                              if placement[name]["row"] == 0}),
        "Step-done register": engines if done_problem is None else 0,
        "Capture register": len(captured),
        "Advance register": len(set().union(*launch.values())),
        "Advance input register": engines if advance_problem is None else 0,
    }
    print()
    for station, row in stations_table.items():
        if station not in counted:
            print(f"station {station}: not counted by this check")
            continue
        wanted = whole_number(row["Count"], f"the count of {station}")
        print(f"station {station}: {counted[station]} in the netlists, bus plan {wanted}")
        if counted[station] != wanted:
            fail(f"{station}: {counted[station]} in the netlists, bus plan {wanted}")
    for station in sorted(set(counted) - set(stations_table)):
        fail(f"the Pipeline stations table has no row '{station}'")

    # Spine pins face the spine
    for name, entry in placement.items():
        inst = entry["inst"]
        pin_box = inst.findITerm("bar_done").getBBox()
        box = inst.getBBox()
        pin_x = (pin_box.xMin() + pin_box.xMax()) / 2
        towards_centre = pin_x > (box.xMin() + box.xMax()) / 2 if entry["west_of_centre"] else pin_x < (box.xMin() + box.xMax()) / 2
        if not towards_centre:
            fail(f"{name}: the engine's west edge does not face the spine (orientation {inst.getOrient()})")

    # Wire layers of each segment
    jumpers = []
    for net in cluster.getNets():
        if net.getSigType() in SUPPLY or list(net.getBTerms()):
            continue
        iterms = list(net.getITerms())
        if len(iterms) == 2 and all(iterm.getInst().getMaster().isBlock() for iterm in iterms):
            jumpers.append(net)
    print()
    print(f"{len(jumpers)} jumpers between engine pins")
    if not jumpers:
        fail("no jumper nets between engines")

    segment_nets = defaultdict(list)
    for name in names:
        inst = by_name[name]
        if placement[name]["row"] == 0:
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.getNet() is None:
                    continue
                if pin.startswith(("bc_in_", "res_out_")):
                    segment = "Strip, broadcast" if pin.startswith("bc_in_") else "Strip, result buses"
                    segment_nets[segment].append(buffered_nets(iterm.getNet(), towards_driver=iterm.isInputSignal()))
        for pin in ("bar_done", "bar_advance", "rst_n"):
            iterm = inst.findITerm(pin)
            segment_nets["Spine"].append(buffered_nets(iterm.getNet(), towards_driver=iterm.isInputSignal()))
    segment_nets["Row-gap jumpers"] = [[net] for net in jumpers]

    # A run may leave its layers only next to the pins of its own cells
    units = cluster.getDbUnitsPerMicron()
    reach = round(pin_reach * units)
    if args.placed:
        print(f"wire layers not judged: {args.cluster} is judged as a placed database")
    else:
        source = "global-routing guides" if args.guides else "routed wires"
        print(f"layers judged on the {source}, a run may leave its layers within {pin_reach:g} um of a pin of its cells")
        for segment in routed_segments:
            allowed = layers_of[segment]
            allowed_text = "/".join(sorted(allowed, key=lambda layer: int(layer[1:])))
            totals = defaultdict(int)
            stray = defaultdict(int)
            off_layer, unrouted = [], []
            farthest = 0
            for path in segment_nets[segment]:
                pins = [box for net in path for box in cell_pin_boxes(net)]
                away = []
                for net in path:
                    pieces = guide_pieces(net) if args.guides else wire_pieces(net)
                    if not pieces if args.guides else net.getWire() is None:
                        unrouted.append(net.getName())
                    for layer, box in pieces:
                        totals[layer] += piece_length(box)
                        if layer in allowed:
                            continue
                        if within(box, pins, reach):
                            farthest = max(farthest, piece_length(box))
                        else:
                            stray[layer] += piece_length(box)
                            away.append(f"{layer} {piece_length(box) / units:.2f} um at "
                                        f"({box[0] / units:.2f}, {box[1] / units:.2f})")
                if away:
                    off_layer.append(f"{path[0].getName()}: {len(away)} pieces, {away[0]}")
            total = sum(totals.values())
            shares = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in
                               sorted(totals.items(), key=lambda item: int(item[0][1:])) if length) if total else "no wire"
            print(f"{segment}: {len(segment_nets[segment])} runs, {total / units:.0f} um, {shares}, "
                  f"{len(segment_nets[segment]) - len(off_layer)} within {allowed_text}"
                  + (f" (longest piece below them beside a pin {farthest / units:.2f} um)" if farthest else ""))
            if not segment_nets[segment]:
                fail(f"{segment}: no runs found")
            if unrouted:
                fail(f"{segment}: {len(unrouted)} nets have no {'guides' if args.guides else 'wires'}, first {unrouted[:3]}")
            if off_layer:
                strays = ", ".join(f"{layer} {length / units:.2f} um" for layer, length in sorted(stray.items()))
                fail(f"{segment}: {len(off_layer)} runs leave {allowed_text} away from their pins ({strays}), first {off_layer[:3]}")

    if failures:
        print(f"bus_plan: FAIL, {len(failures)} disagreements with the bus plan")
        sys.exit(1)
    print("bus_plan: PASS")


main()
