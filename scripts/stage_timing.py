#!/usr/bin/env python3
import argparse
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"stage timing: {message}")
    sys.exit(1)


def signoff_slacks(signoff_out, mode, corner):
    facts = pathlib.Path(signoff_out) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not facts.is_file():
        fail(f"no sign-off timing at {facts}")
    slacks = {"max": [], "min": []}
    ended = False
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in slacks:
            fail(f"{facts}:{number}: unread line")
        side, role, _, slack, pin, start = fields[1:]
        slacks[side].append((float(slack), role, pin, start))
    if not ended or not slacks["max"] or not slacks["min"]:
        fail(f"{facts} is incomplete")
    return slacks


def select(arguments):
    # Sign-off's worst endpoints of each side, one list for each mode
    for mode in arguments.modes:
        lines = []
        for corner in CORNERS:
            slacks = signoff_slacks(arguments.signoff, mode, corner)
            for side in SIDES:
                for slack, role, pin, start in sorted(slacks[side])[: arguments.count]:
                    lines.append(f"{corner}\t{side}\t{pin}\t{slack:.4f}\t{role}\t{start}")
        path = pathlib.Path(arguments.out) / f"{mode}.endpoints"
        path.write_text("".join(f"{line}\n" for line in lines))


def compare(arguments):
    out = pathlib.Path(arguments.out)
    rows = []
    for mode in arguments.modes:
        wanted = [line.split("\t") for line in (out / f"{mode}.endpoints").read_text().splitlines()]
        results_path = out / f"{mode}.results"
        if not results_path.is_file():
            fail(f"no flow reading at {results_path}")
        read = [line.split("\t") for line in results_path.read_text().splitlines()]
        if len(read) != len(wanted):
            fail(f"{results_path} has {len(read)} endpoints of {len(wanted)}")
        for (corner, side, pin, signoff, role, start), result in zip(wanted, read):
            if result[:3] != [corner, side, pin]:
                fail(f"{results_path} is out of step at {pin}")
            if result[3] != "read":
                fail(f"{mode} {corner} {SIDES[side]} {pin}: the flow's session finds it {result[3]}")
            flow = float(result[4])
            rows.append((mode, corner, SIDES[side], role, pin, float(signoff), flow, flow - float(signoff),
                         start, result[5]))

    lines = [f"stage timing of {arguments.level} at its {arguments.stage} stage against sign-off, "
             f"worst {arguments.count} endpoints of each side, mode and corner (ns)",
             f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'flow':>9} {'flow-so':>8}  endpoint (start)"]
    flagged = 0
    for mode, corner, check, role, pin, signoff, flow, difference, start, flow_start in rows:
        mark = " " if abs(difference) <= arguments.limit else "*"
        flagged += mark == "*"
        starts = start if start == flow_start else f"{start}; flow {flow_start}"
        lines.append(f"{mode:6} {corner:6} {check:6} {signoff:+9.3f} {flow:+9.3f} {difference:+8.3f}{mark} "
                     f"{pin} ({starts}){'' if role in ('setup', 'hold') else ' ' + role}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'endpoints':>9} {'largest':>8} {'smallest':>8} {'over':>5}")
    summary = {}
    for row in rows:
        summary.setdefault(row[:3], []).append(row[7])
    for (mode, corner, check), differences in summary.items():
        over = sum(abs(value) > arguments.limit for value in differences)
        lines.append(f"{mode:6} {corner:6} {check:6} {len(differences):9} {max(differences):+8.3f} "
                     f"{min(differences):+8.3f} {over:5}")
    lines.append(f"stage timing {arguments.level}: {len(rows)} endpoints, {flagged} differ from sign-off "
                 f"by more than {arguments.limit * 1000:.0f} ps (marked *)")
    text = "\n".join(lines) + "\n"
    (out / "table.txt").write_text(text)
    print(text, end="")
    optimistic = [row for row in rows if row[7] > arguments.bound]
    if arguments.bound is not None and optimistic:
        worst = max(optimistic, key=lambda row: row[7])
        fail(f"{arguments.level}: {len(optimistic)} endpoints read more than {arguments.bound * 1000:.0f} ps "
             f"better by the flow than by sign-off, worst {worst[7]:+.3f} ns at {worst[4]} "
             f"({worst[0]} {worst[1]} {worst[2]})")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["select", "compare"])
parser.add_argument("--level", required=True)
parser.add_argument("--stage", default="final")
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--limit", type=float, default=0.05)
parser.add_argument("--bound", type=float)
arguments = parser.parse_args()
pathlib.Path(arguments.out).mkdir(parents=True, exist_ok=True)
select(arguments) if arguments.step == "select" else compare(arguments)
