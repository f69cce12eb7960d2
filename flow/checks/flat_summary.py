#!/usr/bin/env python3
"""Summary of the flat timing sessions; fails on a negative slack, a budget miss, an optimistic view or a missing session."""
import argparse
import os
import sys

FIGURES = ("setup", "hold", "jumper_bc_setup", "jumper_bc_hold", "jumper_res_setup", "jumper_res_hold")
GROUPS = ("inside_engines", "engine_to_engine", "engine_to_top", "top_to_engine", "inside_top",
          "from_ports", "to_ports")
BUDGET_COLUMNS = ("engine", "group", "side", "pins", "setup", "hold", "reference", "margin", "point", "worst_pin")
BUDGET_CORNERS = ("SS", "FF")
BOUNDARY_GROUPS = ("top_to_engine", "engine_to_top", "engine_to_engine")
# The views may show a boundary group at most this much more slack than flat
# timing does
VIEW_MARGIN_PS = 5.0
EDGE_COLUMNS = ("engine", "row", "side", "group", "pin", "edge", "load")

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the sessions' .result and budgets_*.txt files")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--edge-limit", default="", help="edge limit at the engine bus inputs in ps, empty to report only")
parser.add_argument("--summary", required=True)
args = parser.parse_args()


def slack_cell(value, label, problems):
    """The printed figure; a missing or negative slack is a problem."""
    try:
        slack = float(value)
    except (TypeError, ValueError):
        problems.append(f"{label} is {value}")
        return str(value)
    if slack < 0:
        problems.append(f"{label} slack {slack:.1f} ps")
    return f"{slack:.1f}"


def read_budgets(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != list(BUDGET_COLUMNS):
        raise ValueError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(BUDGET_COLUMNS):
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append(dict(zip(BUDGET_COLUMNS, fields)))
    return rows


lines = []
problems = []
dry = []
results = {}
lines.append("Flat timing of jps_cluster with every engine linked in, worst slack in ps, written by flow/checks/flat_summary.py")
lines.append(f"{'corner':6s} {'mode':6s} {'engines':>7s} {'jumpers':>7s} {'spef_nets':>9s} {'unannotated':>11s}"
             + "".join(f"{name:>17s}" for name in FIGURES))
for corner in args.corners:
    for mode in args.modes:
        label = f"{corner} {mode}"
        path = os.path.join(args.dir, f"{corner}_{mode}.result")
        try:
            result = dict(line.split(None, 1) for line in open(path).read().splitlines() if line.strip())
        except (OSError, ValueError) as error:
            problems.append(f"{label}: no result ({error})")
            lines.append(f"{corner:6s} {mode:6s} no result")
            continue
        results[(corner, mode)] = result
        if result.get("parasitics") != "spef":
            dry.append(label)
        elif result.get("unannotated") != "0" or result.get("partially_annotated") != "0":
            problems.append(f"{label}: {result.get('unannotated')} loaded drivers without parasitics, "
                            f"{result.get('partially_annotated')} partially annotated")
        cells = []
        for name in FIGURES:
            cells.append(slack_cell(result.get(name), f"{label}: {name}", problems))
        lines.append(f"{corner:6s} {mode:6s} {result.get('engines', '?'):>7s} {result.get('jumpers', '?'):>7s}"
                     f" {result.get('spef_nets', '?'):>9s} {result.get('unannotated', '?'):>11s}"
                     + "".join(f"{cell:>17s}" for cell in cells))

# Path groups
lines.append("")
lines.append("Worst slack by path group in ps (setup / hold)")
lines.append(f"{'corner':6s} {'mode':6s}" + "".join(f"{name:>20s}" for name in GROUPS))
for (corner, mode), result in results.items():
    cells = []
    for name in GROUPS:
        pair = []
        for kind in ("setup", "hold"):
            key = f"group_{name}_{kind}"
            pair.append(slack_cell(result.get(key), f"{corner} {mode}: {name} {kind}", problems))
        cells.append(" / ".join(pair))
    lines.append(f"{corner:6s} {mode:6s}" + "".join(f"{cell:>20s}" for cell in cells))

# Partition budgets
# Per port group and placement, the hold margin against the engine's own
# constraints at the corners that judge setup and hold. A placement holds the
# budget when no pin of the group changes earlier than its design point after
# that placement's reference clock arrival.
lines.append("")
lines.append("Partition budgets, hold margin in ps per placement against the engine's own reference pin and design point,"
             " worst flat setup and hold slack through the group's pins")
for corner in args.corners:
    if corner not in BUDGET_CORNERS:
        continue
    for mode in args.modes:
        label = f"{corner} {mode}"
        path = os.path.join(args.dir, f"budgets_{corner}_{mode}.txt")
        try:
            rows = read_budgets(path)
        except (OSError, ValueError) as error:
            problems.append(f"{label}: no budget table ({error})")
            lines.append(f"{label}: no budget table")
            continue
        engines = []
        for row in rows:
            if row["engine"] not in engines:
                engines.append(row["engine"])
        expected = results.get((corner, mode), {}).get("engines")
        if expected is None or len(engines) != int(expected):
            problems.append(f"{label}: budget table holds {len(engines)} engines, the session linked {expected}")
        groups = []
        for row in rows:
            if row["group"] not in groups:
                groups.append(row["group"])
        numbers = [engine.split("]")[0].split("[")[-1] for engine in engines]
        lines.append("")
        lines.append(f"{corner:6s} {mode:6s} {'group':14s} {'side':6s} {'point':>6s}"
                     + "".join(f"{'e' + number:>8s}" for number in numbers)
                     + f" {'worst':>8s} {'at':>24s} {'setup':>9s} {'hold':>9s}")
        for group in groups:
            members = {row["engine"]: row for row in rows if row["group"] == group}
            worst = {}
            for kind in ("setup", "hold"):
                timed = [float(row[kind]) for row in members.values() if row[kind] != "none"]
                worst[kind] = f"{min(timed):.1f}" if timed else "none"
                if timed and min(timed) < 0:
                    problems.append(f"{label}: {group} {kind} slack {min(timed):.1f} ps")
            cells = []
            lowest, lowest_at = None, "-"
            for engine in engines:
                row = members.get(engine)
                if row is None:
                    problems.append(f"{label}: {engine} has no row for {group}")
                    cells.append("missing")
                    continue
                cells.append(row["margin"])
                if row["margin"] == "const":
                    continue
                try:
                    margin = float(row["margin"])
                except ValueError:
                    problems.append(f"{label}: {engine} {group} margin is {row['margin']}")
                    continue
                if lowest is None or margin < lowest:
                    lowest, lowest_at = margin, f"{engine.split('.')[0]} {row['worst_pin']}"
                if margin < 0:
                    problems.append(f"{label}: {engine} {group} at {row['worst_pin']} changes {-margin:.1f} ps"
                                    f" before its design point of {row['point']} ps after the reference")
            shown = "const" if lowest is None else f"{lowest:.1f}"
            first = next(iter(members.values()))
            lines.append(f"{corner:6s} {mode:6s} {group:14s} {first['side']:6s} {first['point']:>6s}"
                         + "".join(f"{cell:>8s}" for cell in cells)
                         + f" {shown:>8s} {lowest_at:>24s} {worst['setup']:>9s} {worst['hold']:>9s}")

# Boundary groups against the views
# The same top timed with the engines as the views that its own sign-off
# reads. A view that shows more slack than the flat netlists hides that much
# from the top's sign-off.
lines.append("")
lines.append(f"Boundary groups, flat slack against the top timed with the engine views, in ps;"
             f" difference = views - flat, which fails above +{VIEW_MARGIN_PS:.1f} ps (views more optimistic)")
lines.append(f"{'corner':6s} {'mode':6s} {'group':17s} {'kind':5s} {'flat':>9s} {'views':>9s} {'diff':>7s}  views endpoint")
for corner in args.corners:
    for mode in args.modes:
        label = f"{corner} {mode}"
        path = os.path.join(args.dir, f"{corner}_{mode}.views.result")
        try:
            views = dict(line.split(None, 1) for line in open(path).read().splitlines() if line.strip())
        except (OSError, ValueError) as error:
            problems.append(f"{label}: no views result ({error})")
            lines.append(f"{corner:6s} {mode:6s} no views result")
            continue
        if views.get("parasitics") != "spef" and label not in dry:
            problems.append(f"{label}: the views session read no parasitics")
        flat = results.get((corner, mode), {})
        for group in BOUNDARY_GROUPS:
            for kind in ("setup", "hold"):
                key = f"group_{group}_{kind}"
                flat_value, view_value = flat.get(key), views.get(key)
                endpoint = views.get(f"endpoint_{group}_{kind}", "?")
                try:
                    difference = float(view_value) - float(flat_value)
                except (TypeError, ValueError):
                    if not (flat_value == "none" and view_value == "none"):
                        problems.append(f"{label}: {group} {kind} is {flat_value} flat and {view_value} with the views")
                    lines.append(f"{corner:6s} {mode:6s} {group:17s} {kind:5s} {str(flat_value):>9s}"
                                 f" {str(view_value):>9s} {'-':>7s}  {endpoint}")
                    continue
                if difference > VIEW_MARGIN_PS:
                    problems.append(f"{label}: {group} {kind} views {float(view_value):.1f} ps, flat"
                                    f" {float(flat_value):.1f} ps, views optimistic by {difference:.1f} ps")
                lines.append(f"{corner:6s} {mode:6s} {group:17s} {kind:5s} {float(flat_value):9.1f}"
                             f" {float(view_value):9.1f} {difference:+7.1f}  {endpoint}")

# Edges at the engine bus inputs
# Per corner, the worst of the modes, per group and row; judged only when a
# limit is given.
edge_limit = None
if args.edge_limit.strip():
    try:
        edge_limit = float(args.edge_limit)
    except ValueError:
        problems.append(f"edge limit '{args.edge_limit}' is not a number")
lines.append("")
lines.append("Edges at the engine bus inputs, worst transition in ps (max of rise and fall) at the engine's own"
             " input cells, row 0 nearest the strip; "
             + (f"limit {edge_limit:.1f} ps" if edge_limit is not None else "no limit set, reported only"))
lines.append("the views column is the edge at the same pin with the engines as views, as the top's own sign-off sees it")
lines.append(f"{'corner':6s} {'group':5s} {'row':>3s} {'edge':>7s} {'views':>7s}  {'pin':44s} {'mode':6s} load")
view_edges = {}
for corner in args.corners:
    worst = {}
    constant = set()
    for mode in args.modes:
        label = f"{corner} {mode}"
        path = os.path.join(args.dir, f"edges_{corner}_{mode}.views.txt")
        try:
            table = open(path).read().splitlines()
            if not table or table[0].split() != ["engine", "pin", "edge"]:
                raise ValueError(f"{path} has no header")
            for line in table[1:]:
                engine, pin, edge = line.split()
                view_edges[(corner, mode, f"{engine}/{pin}")] = edge
        except (OSError, ValueError) as error:
            problems.append(f"{label}: no view edge table ({error})")
        path = os.path.join(args.dir, f"edges_{corner}_{mode}.txt")
        try:
            table = open(path).read().splitlines()
            if not table or table[0].split() != list(EDGE_COLUMNS):
                raise ValueError(f"{path} has no header")
        except (OSError, ValueError) as error:
            problems.append(f"{label}: no edge table ({error})")
            continue
        counted = 0
        engines = set()
        for line in table[1:]:
            fields = line.split()
            if len(fields) != len(EDGE_COLUMNS):
                problems.append(f"{label}: unparsed edge line '{line}'")
                continue
            row = dict(zip(EDGE_COLUMNS, fields))
            counted += 1
            engines.add(row["engine"])
            if row["edge"] == "const":
                constant.add((row["group"], row["row"]))
                continue
            try:
                edge = float(row["edge"])
            except ValueError:
                problems.append(f"{label}: edge at {row['engine']}/{row['pin']} is {row['edge']}")
                continue
            key = (row["group"], row["row"])
            if key not in worst or edge > worst[key][0]:
                worst[key] = (edge, f"{row['engine']}/{row['pin']}", mode, row["load"])
        expected = results.get((corner, mode), {}).get("input_edges")
        if expected is None or counted != int(expected):
            problems.append(f"{label}: edge table holds {counted} pins, the session measured {expected}")
        linked = results.get((corner, mode), {}).get("engines")
        if linked is None or len(engines) != int(linked):
            problems.append(f"{label}: edge table holds {len(engines)} engines, the session linked {linked}")
        viewed = sum(1 for key in view_edges if key[:2] == (corner, mode))
        if viewed != counted:
            problems.append(f"{label}: {counted} edges flat, {viewed} with the views")
    for group in ("bc", "res"):
        rows = [str(number) for number in range(4)]
        for row in rows + ["all"]:
            if row == "all":
                timed = [worst[(group, number)] for number in rows if (group, number) in worst]
                entry = max(timed) if timed else None
            else:
                entry = worst.get((group, row))
            if entry is None:
                if (group, row) in constant:
                    lines.append(f"{corner:6s} {group:5s} {row:>3s} {'const':>7s}")
                else:
                    problems.append(f"{corner}: no edge for {group} row {row}")
                    lines.append(f"{corner:6s} {group:5s} {row:>3s} {'none':>7s}")
                continue
            edge, pin, mode, load = entry
            view_edge = view_edges.get((corner, mode, pin), "none")
            lines.append(f"{corner:6s} {group:5s} {row:>3s} {edge:7.1f} {view_edge:>7s}  {pin:44s} {mode:6s} {load}")
            if row != "all" and edge_limit is not None and edge > edge_limit:
                problems.append(f"{corner}: {group} row {row} edge {edge:.1f} ps at {pin} ({mode}) over {edge_limit:.1f} ps")

lines.append("")
if dry:
    lines.append(f"no parasitics were read in {len(dry)} sessions ({', '.join(dry)}): a dry run, not judged")
for problem in problems:
    lines.append(f"FAIL  {problem}")
if problems:
    verdict = f"flat_timing: FAIL, {len(problems)} problems"
elif dry:
    verdict = "flat_timing: DRY RUN, no parasitics, not judged"
else:
    verdict = "flat_timing: PASS"
lines.append(verdict)
os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
open(args.summary, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict.endswith("PASS") else 1)
