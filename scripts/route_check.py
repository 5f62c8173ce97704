#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SUMMARY_LINE = re.compile(r"^(tns max|worst slack max|worst slack min) (-?\d+(\.\d+)?)$")
AREA_LINE = re.compile(r"^Design area \d+ um\^2 \d+% utilization\.$")
COUNT_LINE = re.compile(r"^finish: (\d+) router violations$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
DRC_FIELD = re.compile(r"^\s+(srcs:|bbox = |congestion information:)")


class CheckError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text().splitlines()


def read_messages(path):
    messages = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: unparsed line")
        messages[fields[0]] = re.compile(fields[1])
    for key in ("wiring_faults", "empty_match", "no_effect"):
        if key not in messages:
            raise CheckError(f"{path} has no pattern for {key}")
    return messages


# PENDING ROWS
# Only rows keyed LEVEL:CHECK[:ITEM] can list a sign-off item. Rows of the project's own
# scripts have no colon and list nothing here.
def read_pending(path):
    rows = []
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key:
            rows.append(key.split(":", 2))
    return rows


def pending_covers(rows, level, item):
    for fields in rows:
        name, check = fields[0], fields[1]
        if not fnmatch.fnmatchcase(level, name) or check != "slack":
            continue
        if len(fields) == 2 or fnmatch.fnmatchcase(item, fields[2]):
            return True
    return False


# DRC REPORT
# A violation starts with its type line and carries indented fields.
def count_drc(path):
    count = 0
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        if line.startswith("violation type: "):
            count += 1
        elif not (count and DRC_FIELD.match(line)):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return count


def read_summary(path):
    values = {}
    for number, line in enumerate(read_lines(path), 1):
        match = SUMMARY_LINE.match(line)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif line.strip() and not AREA_LINE.match(line):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("tns max", "worst slack max", "worst slack min"):
        if key not in values:
            raise CheckError(f"{path} has no '{key}' line")
    return values


# TIMING PATHS
# Each path gives its endpoint, check, type and corner, then its slack.
def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            if current is not None:
                raise CheckError(f"{path}:{number}: path without a slack line")
            current = {"line": number}
        elif current is None:
            if line.strip() and line.strip() != "No paths found.":
                raise CheckError(f"{path}:{number}: unparsed line outside a path: {line.strip()}")
        elif line.startswith("Endpoint: "):
            current["endpoint"] = line.split(None, 1)[1]
        elif "endpoint" in current and "check" not in current and line.startswith(" ") and line.strip().startswith("("):
            current["check"] = line.strip()
        elif line.startswith("Path Type: "):
            current["type"] = line.split(None, 2)[2].strip()
        elif line.startswith("Corner: "):
            current["corner"] = line.split(None, 1)[1].strip()
        elif SLACK_LINE.match(line):
            current["slack"] = float(SLACK_LINE.match(line).group(1))
            for key in ("endpoint", "type", "corner"):
                if key not in current:
                    raise CheckError(f"{path}:{current['line']}: path without its {key}")
            if current["type"] not in ("max", "min"):
                raise CheckError(f"{path}:{current['line']}: unknown path type {current['type']}")
            paths.append(current)
            current = None
    if current is not None:
        raise CheckError(f"{path}:{current['line']}: path without a slack line")
    if not paths:
        raise CheckError(f"{path} holds no path")
    return paths


def signoff_item(path, corners):
    check = path.get("check", "")
    late = path["type"] == "max"
    if "recovery check" in check or "removal check" in check:
        kind = "recovery" if late else "removal"
    elif "output port" in check:
        kind = "output_setup" if late else "output_hold"
    else:
        kind = "setup" if late else "hold"
    if path["corner"] not in corners:
        raise CheckError(f"corner {path['corner']} has no sign-off name (--corner)")
    return f"{kind}/func/{corners[path['corner']]}"


# ONE LEVEL
def check_level(level, layout, messages, pending, corners, stage="route"):
    misses = []

    # Router violations
    counts = [int(m.group(1)) for line in read_lines(layout / "finish.log")
              if (m := COUNT_LINE.match(line))]
    if len(counts) != 1:
        raise CheckError(f"{layout}/finish.log has {len(counts)} router violation counts, not one")
    report_count = count_drc(layout / "finish_drc.rpt")
    print(f"{level} finish stage: {counts[0]} router violations, {report_count} in finish_drc.rpt")
    if counts[0]:
        misses.append(f"{level}: the finish stage ends with {counts[0]} router violations")
    if report_count:
        misses.append(f"{level}: finish_drc.rpt lists {report_count} router violations")

    # Unrouted nets and opens
    finish_log = read_lines(layout / "finish.log")
    faults = [int(m.group("count")) for line in finish_log if (m := messages["wiring_faults"].match(line))]
    if len(faults) != 1:
        raise CheckError(f"{layout}/finish.log has {len(faults)} wiring fault counts, not one")
    print(f"{level} routed wiring: {faults[0]} opens or unrouted nets")
    if faults[0]:
        misses.append(f"{level}: {faults[0]} opens or unrouted nets in the routed wiring")

    # Constraints that match nothing
    # A metal ECO routes in its finish stage alone and has no route stage of its own
    logs = {f"{stage}.log", "finish.log"} | ({"route.log"} if stage != "finish" else set())
    for log in sorted(logs):
        for number, line in enumerate(read_lines(layout / log), 1):
            if messages["empty_match"].match(line) or messages["no_effect"].match(line):
                misses.append(f"{level}: {log}:{number}: constraint matches nothing: {line.strip()[:160]}")

    # Setup and hold
    summary = read_summary(layout / f"{stage}_summary.rpt")
    paths = read_paths(layout / f"{stage}_timing.rpt")
    for late, key in ((True, "worst slack max"), (False, "worst slack min")):
        kind = "setup" if late else "hold"
        worst = summary[key]
        group = [p for p in paths if (p["type"] == "max") == late]
        if not group:
            raise CheckError(f"{layout}/{stage}_timing.rpt has no {kind} path")
        reported = min(p["slack"] for p in group)
        print(f"{level} routed {kind} slack: {worst:.2f} ns (summary), {reported:.3f} ns (worst reported path)")
        if abs(round(reported, 2) - worst) > 0.011:
            raise CheckError(f"{level}: the summary's {kind} slack {worst} and the worst path's {reported} differ")
        if worst >= 0 and reported >= 0:
            continue
        failing = [p for p in group if p["slack"] < 0]
        if not failing:
            raise CheckError(f"{level}: {kind} slack is {worst} ns, but {stage}_timing.rpt lists no failing path")
        for item in sorted({signoff_item(p, corners) for p in failing}):
            worst_item = min(p["slack"] for p in failing if signoff_item(p, corners) == item)
            endpoint = min((p for p in failing if signoff_item(p, corners) == item), key=lambda p: p["slack"])
            text = f"{level}:slack:{item} {worst_item:.3f} ns at {endpoint['endpoint']}"
            if pending_covers(pending, level, item):
                print(f"{text}, listed in pending")
            else:
                misses.append(f"{text}, not listed in pending")
    if summary["tns max"] < 0 and summary["worst slack max"] >= 0:
        raise CheckError(f"{level}: negative total slack {summary['tns max']} with a positive worst slack")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=LAYOUT_DIR[:STAGE]",
                        help="a level, its layout folder and the last stage that times it (route if not given)")
    parser.add_argument("--messages", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--corner", action="append", required=True, metavar="FLOW=SIGNOFF")
    args = parser.parse_args()

    failed = False
    try:
        messages = read_messages(args.messages)
        pending = read_pending(args.pending)
        corners = dict(item.split("=", 1) for item in args.corner)
    except CheckError as error:
        print(f"route check cannot run: {error}")
        return 1
    for level_arg in args.level:
        level, layout = level_arg.split("=", 1)
        layout, _, stage = layout.partition(":")
        try:
            misses = check_level(level, Path(layout), messages, pending, corners, stage or "route")
        except CheckError as error:
            print(f"MISS: {level} cannot be checked: {error}")
            failed = True
            continue
        for miss in misses:
            print(f"MISS: {miss}")
        failed = failed or bool(misses)
    print("route check failed" if failed else "route check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
