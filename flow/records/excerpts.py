#!/usr/bin/env python3
"""Worst setup and hold path of each level and of each flat timing group, as short excerpts for runs/."""
import argparse
import glob
import os
import re
import sys

FLAT_GROUPS = ("inside_engines", "engine_to_engine", "engine_to_top", "top_to_engine", "inside_top",
               "from_ports", "to_ports")
SIDES = (("setup", "max"), ("hold", "min"))

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder holding one folder per level")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--flat", required=True, help="flat timing folder with the sessions' .result and .rpt files")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--run", required=True, help="name of the run, for the header line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


class Missing(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


# Report paths
# A row of report_checks holds its numbers first and the description last.
# The last number is the time; the one before it, when present, the delay.
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def parse_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if not numbers:
        return None
    edge = words.pop(0) if words and words[0] in ("^", "v") else ""
    return {
        "time": numbers[-1],
        "delay": numbers[-2] if len(numbers) > 1 else None,
        "edge": edge,
        "text": " ".join(words),
    }


def parse_paths(path, scale):
    """Every path of a report, with its rows split into the arrival and required halves; times in ps."""
    lines = read_text(path).splitlines()
    paths = []
    current = None
    label = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            current = {"file": path, "line": number, "start": line.split()[1], "start_kind": "",
                       "end": "", "end_kind": "", "group": "", "type": "", "arrival": [], "required": [],
                       "slack": None}
            paths.append(current)
            label = "start"
            current["start_kind"] = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            continue
        if current is None:
            continue
        stripped = line.strip()
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            current["end_kind"] = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            label = "end"
        elif stripped.startswith("(") and label in ("start", "end") and not current[label + "_kind"]:
            current[label + "_kind"] = stripped
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
            label = None
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
            current["half"] = "arrival"
        elif "half" in current and current["slack"] is None:
            row = parse_row(line)
            if row is None:
                continue
            row["time"] *= scale
            if row["delay"] is not None:
                row["delay"] *= scale
            if row["text"].startswith("slack"):
                current["slack"] = row["time"]
            elif current["half"] == "arrival":
                current["arrival"].append(row)
                if row["text"] == "data arrival time":
                    current["half"] = "required"
            elif current["half"] == "required":
                current["required"].append(row)
                if row["text"] == "data required time":
                    current["half"] = "done"
    for entry in paths:
        if entry["slack"] is None or not entry["arrival"] or not entry["required"]:
            raise Missing(f"{path}, line {entry['line']}: path from {entry['start']} without arrival, "
                          "required time or slack")
    return paths


def pin_of(row):
    """Pin name of a row such as '^ u_a/CLK (DFF)'."""
    if not row["edge"]:
        return None
    return row["text"].split()[0]


def find_row(rows, test):
    for row in rows:
        if test(row):
            return row
    return None


def excerpt(title, source, entry):
    """A few lines: the ends, the launch and capture clock arrivals, the data path and the check."""
    arrival = entry["arrival"]
    required = entry["required"]
    lines = [f"{title}: slack {entry['slack']:+.1f} ps ({source}, line {entry['line']})"]
    lines.append(f"  startpoint  {entry['start']} {entry['start_kind']}".rstrip())
    lines.append(f"  endpoint    {entry['end']} {entry['end_kind']}".rstrip())

    edge = arrival[0]
    external = find_row(arrival, lambda row: row["text"] == "input external delay")
    launch_pin = find_row(arrival, lambda row: (pin_of(row) or "").startswith(entry["start"] + "/"))
    network = find_row(arrival, lambda row: row["text"].startswith("clock network delay"))
    if external is not None:
        launch_at = arrival[arrival.index(external) - 1]
        reference = pin_of(launch_at) or "clock network"
        launch = (f"{edge['text']} at {edge['time']:.1f}; reference {reference} {launch_at['time']:.1f}, "
                  f"input external delay {external['delay']:+.1f}")
        data_start = external
    elif launch_pin is not None:
        launch = f"{edge['text']} at {edge['time']:.1f}; {pin_of(launch_pin)} {launch_pin['time']:.1f}"
        if network is not None:
            launch += f" (clock network {network['delay']:.1f})"
        data_start = launch_pin
    else:
        launch = f"{edge['text']} at {edge['time']:.1f}; no launch pin of {entry['start']} in the path"
        data_start = edge
    lines.append(f"  launch      {launch}")

    data_rows = arrival[arrival.index(data_start) + 1:-1]
    end_pin = pin_of(arrival[-2]) or entry["end"]
    cells = [row for row in data_rows if row["delay"] is not None and re.search(r"/\S+ \(", row["text"])]
    slowest = max(cells, key=lambda row: row["delay"], default=None)
    data = (f"arrival {arrival[-1]['time']:.1f} at {end_pin}, {arrival[-1]['time'] - data_start['time']:.1f} "
            f"after the launch over {len(data_rows)} points")
    if slowest is not None:
        data += f", largest step {slowest['delay']:.1f} at {pin_of(slowest)}"
    lines.append(f"  data        {data}")

    parts = [f"{required[0]['text']} at {required[0]['time']:.1f}"]
    pins = [row for row in required[1:-1] if pin_of(row)]
    for row in required[1:-1]:
        if pins and row is pins[-1]:
            parts.append(f"{pin_of(row)} {row['time']:.1f}")
        elif not pin_of(row) and row["delay"] is not None and row["text"] != "clock source latency":
            parts.append(f"{row['text']} {row['delay']:+.1f}")
    lines.append(f"  capture     {'; '.join(parts)}")
    lines.append(f"  check       required {required[-1]['time']:.1f}, arrival {arrival[-1]['time']:.1f}, "
                 f"slack {entry['slack']:+.1f}")
    return lines


# Levels
# The sign-off's sta.tsv gives each corner and mode its worst slack in ns,
# and setup.rpt or hold.rpt beside it the worst paths of each path group.
def level_worst(level, side, delay):
    worst = None
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.signoff, level, "timing", mode, corner)
            facts = os.path.join(folder, "sta.tsv")
            found = None
            for line in read_text(facts).splitlines():
                fields = line.split("\t")
                if fields[:2] == ["worst", delay]:
                    found = float(fields[2]) * 1000.0
            if found is None:
                raise Missing(f"{facts} has no worst {delay} slack")
            if worst is None or found < worst[0]:
                worst = (found, mode, corner, folder)
    return worst


def level_path(level, side, delay):
    slack, mode, corner, folder = level_worst(level, side, delay)
    report = os.path.join(folder, f"{side}.rpt")
    paths = parse_paths(report, 1000.0)
    matching = [entry for entry in paths if abs(entry["slack"] - slack) <= 0.05 + 1e-6]
    if not matching:
        raise Missing(f"worst {slack:+.1f} ps at {corner} {mode}, no path with that slack in {report}")
    title = f"{level} {side}, worst at {corner} {mode}"
    return excerpt(title, os.path.relpath(report, args.signoff), min(matching, key=lambda entry: entry["slack"]))


# Flat groups
# A path's group follows from its ends: a port, a register of the top (a
# name without a hierarchy divider) or a register inside one engine.
def owner(name, kind):
    if "port" in kind:
        return "port"
    if "/" in name:
        return name.split("/", 1)[0]
    return "top"


def flat_groups(entry):
    start = owner(entry["start"], entry["start_kind"])
    end = owner(entry["end"], entry["end_kind"])
    groups = set()
    if start == "port" and "input" in entry["start_kind"]:
        groups.add("from_ports")
    if end == "port" and "output" in entry["end_kind"]:
        groups.add("to_ports")
    in_engine = {start, end} - {"port", "top"}
    if start in in_engine and end in in_engine:
        groups.add("inside_engines" if start == end else "engine_to_engine")
    elif start in in_engine and end == "top":
        groups.add("engine_to_top")
    elif start == "top" and end in in_engine:
        groups.add("top_to_engine")
    elif start == "top" and end == "top":
        groups.add("inside_top")
    return groups


def flat_worst(group, side):
    worst = None
    for corner in args.corners:
        for mode in args.modes:
            result = os.path.join(args.flat, f"{corner}_{mode}.result")
            values = dict(line.split(None, 1) for line in read_text(result).splitlines() if line.strip())
            key = f"group_{group}_{side}"
            if key not in values:
                raise Missing(f"{result} has no {key}")
            if values[key].strip() == "none":
                continue
            slack = float(values[key])
            if worst is None or slack < worst[0]:
                worst = (slack, corner, mode)
    return worst


def flat_path(group, side, delay):
    worst = flat_worst(group, side)
    if worst is None:
        raise Missing(f"no timed path at any corner and mode in the .result files of {args.flat}")
    slack, corner, mode = worst
    main = os.path.join(args.flat, f"{corner}_{mode}.rpt")
    if not os.path.isfile(main):
        raise Missing(f"worst {slack:+.1f} ps at {corner} {mode}, no report {main}")
    reports = [main] + sorted(glob.glob(os.path.join(args.flat, f"{corner}_{mode}_*.rpt")))
    matching = []
    for report in reports:
        for entry in parse_paths(report, 1.0):
            if (entry["type"] == delay and abs(entry["slack"] - slack) <= 0.05 + 1e-6
                    and group in flat_groups(entry)):
                matching.append(entry)
    if not matching:
        names = ", ".join(os.path.basename(report) for report in reports)
        raise Missing(f"worst {slack:+.1f} ps at {corner} {mode}, no path of the group with that slack in {names}")
    entry = matching[0]
    title = f"flat {group} {side}, worst at {corner} {mode}"
    return excerpt(title, os.path.relpath(entry["file"], args.flat), entry)


out = [f"Worst paths of {args.run}, written by flow/records/excerpts.py from {args.signoff} and {args.flat}",
       "Times in ps from the clock edge at the source, as the reports give them; one path per level and flat "
       "group, at the corner and mode of its worst slack.",
       ""]
missing = []


def section(title, items):
    out.append(title)
    out.append("")
    for label, make in items:
        try:
            out.extend(make())
        except Missing as error:
            missing.append(f"{label}: {error}")
            out.append(f"MISSING {label}: {error}")
        out.append("")


for level in args.levels:
    section(f"{level}, sign-off",
            [(f"{level} {side}", lambda level=level, side=side, delay=delay: level_path(level, side, delay))
             for side, delay in SIDES])
section("Flat timing",
        [(f"flat {group} {side}", lambda group=group, side=side, delay=delay: flat_path(group, side, delay))
         for group in FLAT_GROUPS for side, delay in SIDES])

if missing:
    out.append(f"run_excerpts: FAIL, {len(missing)} paths missing")
else:
    out.append("run_excerpts: PASS")
with open(args.out, "w") as handle:
    handle.write("\n".join(out) + "\n")
for problem in missing:
    print(f"run_excerpts: missing, {problem}")
print(out[-1] + f", {args.out}")
sys.exit(1 if missing else 0)
