#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run folder (build/signoff/NAME) as reStructuredText."""

import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "SS"), ("hold", "FF"))

NUMBER = r"(-?\d+\.\d+)"
PIN = r"([v^])\s+(\S+)(?:\s+\((.*)\))?\s*$"
FULL_ROW = re.compile(rf"^\s*(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{PIN}")
PIN_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{PIN}")
STEP_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:([v^])\s+)?(\S.*?)\s*$")
TOTAL_ROW = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCKED = re.compile(r"clocked by ([^\s)]+)")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
STEPS = ("clock source latency", "clock network delay (propagated)", "clock uncertainty",
         "clock reconvergence pessimism", "library setup time", "library hold time",
         "input external delay", "output external delay", "max_delay", "min_delay")
BOUNDS = ("output external delay", "max_delay", "min_delay")

# reports give 4 decimals in ns, report.json 6
ROUNDING = 0.00015


class ReportError(Exception):
    pass


class Row:
    def __init__(self, text, line, kind, delay=None, time=None, pin=None, cell=None, label=None, fanout=None):
        self.text = text
        self.line = line
        self.kind = kind
        self.delay = delay
        self.time = time
        self.pin = pin
        self.cell = cell
        self.label = label
        self.fanout = fanout


def parse_row(text, line, report):
    match = FULL_ROW.match(text)
    if match:
        return Row(text, line, "pin", float(match[4]), float(match[5]), match[7], match[8], fanout=int(match[1]))
    match = PIN_ROW.match(text)
    if match:
        return Row(text, line, "pin", float(match[2]), float(match[3]), match[5], match[6])
    match = TOTAL_ROW.match(text)
    if match:
        return Row(text, line, "total", time=float(match[1]), label=match[2])
    match = STEP_ROW.match(text)
    if match and (EDGE.match(match[4]) or match[4] in STEPS):
        return Row(text, line, "step", float(match[1]), float(match[2]), label=match[4])
    raise ReportError(f"{report}:{line}: cannot read this line: {text.strip()!r}")


def read_paths(report):
    if not report.is_file():
        raise ReportError(f"{report}: report is missing")
    lines = report.read_text().splitlines()
    paths = []
    index = 0

    def fail(message):
        raise ReportError(f"{report}:{index + 1}: {message}")

    while index < len(lines):
        text = lines[index]
        if not text.strip() or text.startswith("[WARNING"):
            index += 1
            continue
        if not text.startswith("Startpoint: "):
            fail(f"expected a Startpoint line, found {text.strip()!r}")

        # header, with the kind of a start or end point sometimes on a line of its own
        start_line = index + 1
        head = {}
        for key in ("Startpoint", "Endpoint"):
            if not lines[index].startswith(key + ": "):
                fail(f"expected an {key} line")
            value = lines[index][len(key) + 2:].strip()
            index += 1
            if index < len(lines) and lines[index].startswith(" ") and lines[index].strip().startswith("("):
                value += " " + lines[index].strip()
                index += 1
            name, _, description = value.partition(" ")
            head[key] = (name, description.strip("() "))
        for key in ("Path Group", "Path Type"):
            if index >= len(lines) or not lines[index].startswith(key + ": "):
                fail(f"expected a {key} line")
            head[key] = lines[index][len(key) + 2:].strip()
            index += 1
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index + 1 >= len(lines) or not HEADER.match(lines[index].strip()) \
                or not lines[index + 1].startswith("---"):
            fail("expected the column header of a path")
        index += 2

        rows = []
        slack = None
        while slack is None:
            if index >= len(lines) or lines[index].startswith(("Startpoint:", "Endpoint:")):
                fail(f"the path starting on line {start_line} ends without a slack line")
            text = lines[index]
            index += 1
            if not text.strip() or text.startswith("---"):
                continue
            row = parse_row(text, index, report)
            rows.append(row)
            if row.kind == "total" and row.label.startswith("slack"):
                slack = row
        paths.append(make_path(report, start_line, head, rows, slack))

    if not paths:
        raise ReportError(f"{report}: no paths in the report")
    return paths


def make_path(report, start_line, head, rows, slack):
    totals = [row for row in rows if row.kind == "total"]
    if [row.label for row in totals[:2]] != ["data arrival time", "data required time"]:
        raise ReportError(f"{report}:{start_line}: the path lacks its data arrival or required time")
    launch = rows[:rows.index(totals[0])]
    capture = rows[rows.index(totals[0]) + 1:rows.index(totals[1])]

    # every time must be the one before it plus its own delay
    for side, total in ((launch, totals[0]), (capture, totals[1])):
        for previous, row in zip(side, side[1:]):
            if abs(previous.time + row.delay - row.time) > ROUNDING:
                raise ReportError(f"{report}:{row.line}: time {row.time} is not {previous.time} plus {row.delay}")
        if side and abs(side[-1].time - total.time) > ROUNDING:
            raise ReportError(f"{report}:{total.line}: {total.label} differs from the last step of its path")
    arrival = totals[0].time
    required = totals[1].time
    margin = required - arrival if head["Path Type"] == "max" else arrival - required
    if abs(margin - slack.time) > ROUNDING:
        raise ReportError(f"{report}:{slack.line}: slack {slack.time} does not follow from {required} and {arrival}")

    return {
        "source": report, "line": start_line,
        "startpoint": head["Startpoint"][0], "start_kind": head["Startpoint"][1],
        "endpoint": head["Endpoint"][0], "end_kind": head["Endpoint"][1],
        "group": head["Path Group"], "type": head["Path Type"],
        "launch": launch, "capture": capture, "arrival": totals[0], "required": totals[1], "slack": slack,
    }


def clock_of(rows, description):
    for row in rows:
        if row.kind == "step" and EDGE.match(row.label):
            return EDGE.match(row.label)[1], row
    match = CLOCKED.search(description)
    return (match[1] if match else None), None


# first data row of the launch side, the clock arrival ahead of it and the clock pin row
def split_launch(path):
    rows = path["launch"]
    for index, row in enumerate(rows):
        if row.kind == "step" and row.label == "input external delay":
            return index + 1, rows[index - 1].time if index else 0.0, None
        if row.kind == "pin" and row.pin.startswith(path["startpoint"] + "/"):
            return index + 1, row.time, row
    raise ReportError(f"{path['source']}:{path['line']}: the startpoint is not on its own path")


def split_capture(path):
    rows = path["capture"]
    for index, row in enumerate(rows):
        if row.kind == "step" and row.label in BOUNDS:
            return index, rows[index - 1].time if index else 0.0, None
        if row.kind == "pin" and row.pin.startswith(path["endpoint"] + "/"):
            return index + 1, row.time, row
    raise ReportError(f"{path['source']}:{path['line']}: the endpoint is not on its own path")


def analyse(path):
    launch_clock, launch_edge = clock_of(path["launch"], path["start_kind"])
    capture_clock, capture_edge = clock_of(path["capture"], path["end_kind"])
    data_start, launch_arrival, launch_pin = split_launch(path)
    after_clock, capture_arrival, capture_pin = split_capture(path)
    data = path["launch"][data_start:]
    external = [row for row in path["launch"][:data_start]
                if row.kind == "step" and row.label == "input external delay"]
    data_begin = path["launch"][data_start - 1].time if external else launch_arrival
    return {
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "launch_edge": launch_edge, "capture_edge": capture_edge,
        "launch_pin": launch_pin, "capture_pin": capture_pin,
        "launch_latency": launch_arrival - launch_edge.time if launch_edge else None,
        "capture_latency": capture_arrival - capture_edge.time if capture_edge else None,
        "data_delay": path["arrival"].time - data_begin,
        "stages": [row for row in data if row.kind == "pin" and row.fanout is not None and "/" in row.pin],
        "ports": [row for row in data if row.kind == "pin" and row.cell == "in"],
        "steps": [row for row in path["capture"][after_clock:] if row.kind == "step"],
        "external": external,
    }


def ps(value, sign=False):
    return f"{value * 1000:+.1f} ps" if sign else f"{value * 1000:.1f} ps"


def literal(name):
    return f"``{name}``"


# the report's own lines that set the slack, in their order, with gaps marked
def excerpt(path, info):
    chosen = {row.line for row in (info["launch_edge"], info["launch_pin"], info["capture_edge"],
                                    info["capture_pin"]) if row is not None}
    chosen.update(row.line for row in info["external"] + info["ports"] + info["steps"])
    chosen.update(row.line for row in sorted(info["stages"], key=lambda row: row.delay, reverse=True)[:3])
    pins = [row for row in path["launch"] if row.kind == "pin"]
    if pins:
        chosen.add(pins[-1].line)
    chosen.update((path["arrival"].line, path["required"].line))

    text = []
    for rows in (path["launch"] + [path["arrival"]], path["capture"] + [path["required"]]):
        if text:
            text.append("")
        previous = None
        for index, row in enumerate(rows):
            if row.line not in chosen:
                continue
            if previous is not None and index != previous + 1:
                text.append(" " * 48 + "...")
            text.append(row.text.rstrip())
            previous = index
    text.append(path["slack"].text.rstrip())
    return text


def describe(path, info):
    def latency(value):
        return ps(value) if value is not None else "not counted"

    def first(label):
        rows = [row for row in info["steps"] if row.label.startswith(label)]
        return ps(abs(rows[0].delay)) if rows else "none"

    launch = literal(info["launch_clock"]) if info["launch_clock"] else "unclocked"
    capture = literal(info["capture_clock"]) if info["capture_clock"] else "unclocked"
    bound = [row for row in info["steps"] if row.label in ("max_delay", "min_delay")]
    external = [row for row in info["external"] + info["steps"] if "external delay" in row.label]
    stages = info["stages"]
    largest = max(stages, key=lambda row: row.delay) if stages else None
    hold_cells = [row for row in stages if row.cell and row.cell.startswith("HB")]
    library = [row for row in info["steps"] if row.label.startswith("library")]
    return {
        "Slack": ps(path["slack"].time, sign=True),
        "Startpoint": literal(path["startpoint"]),
        "Endpoint": literal(path["endpoint"]),
        "Clocks": f"{launch} to {capture}",
        "Path group": path["group"] + (f" ({bound[0].label} {ps(bound[0].delay)})" if bound else ""),
        "Launch clock latency": latency(info["launch_latency"]),
        "Data path": f"{ps(info['data_delay'])}, {len(stages)} cell{'' if len(stages) == 1 else 's'}",
        "Largest stage": f"{ps(largest.delay)}, {literal(largest.pin)}" if largest else "none",
        "Hold buffers (HB cells)": (f"{len(hold_cells)}, {ps(sum(row.delay for row in hold_cells))}"
                                    if hold_cells else "none"),
        "Capture clock latency": latency(info["capture_latency"]),
        "Uncertainty": first("clock uncertainty"),
        "Reconvergence pessimism": first("clock reconvergence pessimism"),
        "Library setup or hold": ps(library[0].delay) if library else "none",
        "External delay": ", ".join(f"{ps(row.delay)} ({row.label.split()[0]})" for row in external) or "none",
    }


def list_table(rows, header, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def load_figures(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise ReportError(f"{report}: report is missing")
    try:
        data = json.loads(report.read_text())
        return data["name"], data["verdict"], data["figures"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{report}: cannot read it ({error})")


def mode_section(folder, mode, figures):
    everything = {}
    worst = {}
    for check in ("setup", "hold"):
        for corner in CORNERS:
            report = folder / "timing" / mode / corner / f"{check}.rpt"
            paths = read_paths(report)
            for path in paths:
                if path["type"] != ("max" if check == "setup" else "min"):
                    raise ReportError(f"{report}:{path['line']}: path type {path['type']} in a {check} report")
            path = min(paths, key=lambda path: path["slack"].time)

            # the report keeps a few paths of each group, so its worst must be the run's own figure
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise ReportError(f"{folder / 'report.json'}: no figure {key}")
            if abs(figures[key] - path["slack"].time) > ROUNDING:
                raise ReportError(f"{report}: worst slack {path['slack'].time} is not {key} = {figures[key]} "
                                  "of report.json, so the report is incomplete")
            everything[check, corner] = paths
            worst[check, corner] = path

    columns = []
    notes = []
    for check, corner in CHECKS:
        path = worst[check, corner]
        info = analyse(path)
        table = describe(path, info)
        others = [(other, worst[check, other]) for other in CORNERS if other != corner]
        table["Other corners"] = ", ".join(f"{other} {ps(found['slack'].time, sign=True)}" for other, found in others)
        columns.append((check, corner, path, info, table))
        for other, found in others:
            if found["slack"].time < path["slack"].time:
                notes.append(f"**{check.capitalize()} at {other} is worse than at {corner}**: "
                             f"{ps(found['slack'].time, sign=True)} from {literal(found['startpoint'])} to "
                             f"{literal(found['endpoint'])} ({found['source'].relative_to(folder)} line "
                             f"{found['line']}).")

    out = [mode, "~" * len(mode), ""]
    keys = list(columns[0][4])
    rows = [[key] + [table[key] for *_, table in columns] for key in keys]
    rows = [row for row in rows if any(cell != "none" for cell in row[1:])]
    out += list_table(rows, ["Figure"] + [f"{check.capitalize()} at {corner}" for check, corner in CHECKS],
                      (28, 36, 36))
    for note in notes:
        out += [note, ""]

    groups = {}
    for check, corner in CHECKS:
        for path in everything[check, corner]:
            slacks = groups.setdefault(path["group"], {})
            slacks[check] = min(slacks.get(check, path["slack"].time), path["slack"].time)
    rows = [[group] + [ps(slacks[check], sign=True) if check in slacks else "no path" for check, _ in CHECKS]
            for group, slacks in sorted(groups.items(), key=lambda item: min(item[1].values()))]
    out += ["Worst slack of each path group:", ""]
    out += list_table(rows, ["Path group"] + [f"{check.capitalize()} at {corner}" for check, corner in CHECKS],
                      (40, 30, 30))

    for check, corner, path, info, _ in columns:
        out += [f"{check.capitalize()} at {corner}, from ``{path['source'].relative_to(folder)}`` line "
                f"{path['line']}:", "", ".. code-block:: text", ""]
        out += [f"   {line}" if line else "" for line in excerpt(path, info)]
        out += [""]
    return out


def main():
    if len(sys.argv) != 2:
        print("usage: tools/worst_paths.py RUN_FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    try:
        if not folder.is_dir():
            raise ReportError(f"{folder}: no such run folder")
        name, verdict, figures = load_figures(folder)
        title = f"{name}, {folder}"
        out = [title, "-" * len(title), "",
               f"Sign-off verdict {verdict}. Setup is shown at SS and hold at FF, each the worst path over",
               "every path group of its report.", ""]
        for mode in MODES:
            out += mode_section(folder, mode, figures)
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
