import argparse
import csv
import collections
import os
import re
import sys

COLUMNS = ["port", "direction", "setup_ns", "hold_ns"]


class Unreadable(Exception):
    pass


def read_slacks(path):
    try:
        with open(path) as file:
            rows = csv.reader(file, delimiter="\t")
            if next(rows, None) != COLUMNS:
                raise Unreadable(f"{path} has no header {' '.join(COLUMNS)}")
            slacks = {}
            for number, row in enumerate(rows, 2):
                if len(row) != len(COLUMNS):
                    raise Unreadable(f"{path}:{number}: cannot read '{' '.join(row)}'")
                port, direction, setup, hold = row
                try:
                    slacks[port] = (direction, *(None if value == "-" else float(value) for value in (setup, hold)))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read '{' '.join(row)}'")
    except OSError as error:
        raise Unreadable(str(error))
    if not slacks:
        raise Unreadable(f"{path} holds no port")
    return slacks


def compare(flat, model, not_carried):
    """Differences of model over flat slack (positive: the model is optimistic), the ports that one
    side times and the other does not, and the differences at ports whose constraint the model
    cannot carry."""
    differences = []
    one_sided = []
    set_apart = []
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        raise Unreadable(f"the two runs list different ports, first {missing[0]}")
    for port in sorted(flat):
        direction = flat[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = model[port][index], flat[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                one_sided.append((port, check, theirs, ours))
                continue
            item = (ours - theirs, port, direction, check, theirs, ours)
            (set_apart if port in not_carried else differences).append(item)
    return differences, one_sided, set_apart


def main():
    parser = argparse.ArgumentParser(description="Port slack of the top's timing model against flat timing.")
    parser.add_argument("--dir", required=True, help="folder of the model timing runs")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--not-carried", nargs="*", default=[],
                        help="ports whose constraint a model cannot carry; their differences are listed apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'ports':>5} {'paths':>5} {'optimistic':>10} {'pessimistic':>11} "
             f"{'one-sided':>9}  worst port"]
    details = []
    apart = []
    interfaces = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    failures = 0
    largest = None
    for mode in args.modes.split():
        for corner in args.corners.split():
            stem = os.path.join(args.dir, f"{mode}_{corner}")
            try:
                flat = read_slacks(f"{stem}.flat.tsv")
                model = read_slacks(f"{stem}.model.tsv")
                differences, one_sided, set_apart = compare(flat, model, set(args.not_carried))
            except Unreadable as error:
                lines.append(f"{mode:<6} {corner:<6} cannot compare: {error}")
                failures += 1
                continue
            if not differences:
                lines.append(f"{mode:<6} {corner:<6} no port is timed on both sides")
                failures += 1
                continue
            for difference, port, _, check, _, _ in differences:
                extremes = interfaces[re.sub(r"\[\d+\]$", "", port)]
                column = 0 if check == "setup" else 2
                extremes[column] = max(extremes[column], difference)
                extremes[column + 1] = min(extremes[column + 1], difference)
            optimistic = max(differences)
            pessimistic = min(differences)
            worst = max(differences, key=lambda item: abs(item[0]))
            if largest is None or abs(worst[0]) > abs(largest[0]):
                largest = worst + (mode, corner)
            over = [item for item in differences if abs(item[0]) > args.limit]
            lines.append(f"{mode:<6} {corner:<6} {len(flat):>5} {len(differences):>5} {optimistic[0]:>+10.3f} "
                         f"{pessimistic[0]:>+11.3f} {len(one_sided):>9}  {worst[1]} {worst[3]}")
            for difference, port, _, check, theirs, ours in sorted(over, key=lambda item: -abs(item[0]))[:20]:
                details.append(f"{mode} {corner} {port} {check}: flat {theirs:+.3f} ns, model {ours:+.3f} ns, "
                               f"{difference:+.3f} ns over the limit")
            for port, check, theirs, ours in one_sided[:20]:
                side = "flat only" if ours is None else "model only"
                details.append(f"{mode} {corner} {port} {check}: timed in the {side} run")
            failures += len(over) + len(one_sided)
            for difference, port, _, check, theirs, ours in set_apart:
                apart.append(f"{mode} {corner} {port} {check}: flat {theirs:+.3f} ns, model {ours:+.3f} ns, "
                             f"{difference:+.3f} ns")

    lines.append("")
    lines.append(f"{'ports':<12} {'setup':>15} {'hold':>15}   (largest optimistic and pessimistic difference, ns)")
    for name, (setup_high, setup_low, hold_high, hold_low) in sorted(interfaces.items()):
        lines.append(f"{name:<12} {setup_high:>+7.3f} {setup_low:>+7.3f} {hold_high:>+7.3f} {hold_low:>+7.3f}")
    lines.append("")
    if largest:
        difference, port, _, check, theirs, ours, mode, corner = largest
        lines.append(f"largest difference {difference:+.3f} ns ({mode} {corner}, {port} {check}: "
                     f"flat {theirs:+.3f} ns, model {ours:+.3f} ns); limit {args.limit:.3f} ns")
    lines.extend(details)
    if apart:
        lines.append("")
        lines.append("ports whose constraint the model cannot carry, not judged:")
        lines.extend(apart)
    verdict = f"model against flat FAIL: {failures} misses" if failures else "model against flat PASS"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
