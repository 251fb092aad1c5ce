"""Fail on router markers, unrouted nets, antennas, negative slack or trunk audit faults of a routed stage that signoff/pending does not list."""
import argparse
import pathlib
import re
import sys

# Each figure of the stage's reports, the key of its row in signoff/pending, and what fails.
ROUTE_ITEMS = [
    ("router_violations", "route_drc", "router violations"),
    ("unrouted_nets", "route_unrouted", "unrouted nets"),
    ("antenna_nets", "route_antenna", "nets over the antenna ratio"),
]
SLACK_ITEMS = [
    ("setup_wns_slow", "route_setup_slow", "setup slack at the slow corner"),
    ("setup_wns_fast", "route_setup_fast", "setup slack at the fast corner"),
    ("hold_wns_slow", "route_hold_slow", "hold slack at the slow corner"),
    ("hold_wns_fast", "route_hold_fast", "hold slack at the fast corner"),
]


# Faults of the trunk audit that signoff/pending can list. Any other fault fails always.
TRUNK_ITEMS = [
    ("route_trunk", "trunk nets left narrow"),
    ("route_clock_slew", "clock transition over the grade's limit"),
]
SHOWN_NETS = 10


def fail(message):
    print(f"route check: FAIL: {message}")
    sys.exit(1)


def read_figures(path, names, kind):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            fail(f"{path}:{number} cannot be read: {line!r}")
        figures[match.group(1)] = kind(match.group(2))
    for name in names:
        if name not in figures:
            fail(f"{path} gives no {name}")
    return figures


# Rows are 'key  reason'. Keys with a colon belong to the sign-off command and are left to it.
def read_pending(path):
    if not path.exists():
        return {}
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            fail(f"{path}:{number} has a key and no reason: {line!r}")
        if ":" not in parts[0]:
            rows[parts[0]] = parts[1].strip()
    return rows


# The verdict and figures of the trunk audit, from its log. An audit that stopped before its verdict, or
# that failed on something besides narrow trunk wire and the clock transition, fails the check.
def read_trunk_audit(path):
    if not path.is_file():
        fail(f"{path} is missing")
    prefix = "trunk audit: "
    lines = [line[len(prefix):].strip() for line in path.read_text().splitlines() if line.startswith(prefix)]
    verdict = lines[-1] if lines else "no verdict"
    if verdict == "PASS":
        faults = 0
    else:
        match = re.fullmatch(r"FAIL: (\d+) faults", verdict)
        if not match:
            fail(f"the trunk audit stopped ({verdict}), see {path}")
        faults = int(match.group(1))

    segments = 0
    nets = 0
    names = []
    slew = None
    for line in lines:
        match = re.fullmatch(r"(\d+) segments (off the trunk layers|under the trunk width)", line)
        if match:
            segments += int(match.group(1))
        match = re.fullmatch(r"(\d+) of the trunk nets have such segments", line)
        if match:
            nets = int(match.group(1))
        match = re.fullmatch(r"(\S+) (runs on \S+|is [\d.]+ um wide on \S+) at .*", line)
        if match and match.group(1) not in names:
            names.append(match.group(1))
        match = re.fullmatch(r"worst clock transition ([\d.]+) ns at (\S+), .*\(limit ([\d.]+) ns\)", line)
        if match:
            slew = (float(match.group(1)), match.group(2), float(match.group(3)))
    if slew is None:
        fail(f"the trunk audit gave no clock transition, see {path}")
    over = slew[0] > slew[2]
    others = faults - segments - int(over)
    if others != 0:
        fail(f"the trunk audit found {others} faults besides narrow trunk wire and the clock transition, see {path}")
    if (segments > 0) != (nets > 0):
        fail(f"the trunk audit gave {segments} narrow segments on {nets} nets, see {path}")
    checked = next((line for line in lines if line.startswith("checked ")), "checked nothing")
    print(f"trunk audit {checked}")

    shown = " ".join(names[:SHOWN_NETS]) + (" ..." if nets > SHOWN_NETS else "")
    return [
        (nets > 0, f"{nets} ({shown})" if nets else "0"),
        (over, f"{slew[0]} ns at {slew[1]}, limit {slew[2]} ns"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--trunk-audit", type=pathlib.Path, help="log of the trunk audit of the stage's DEF")
    args = parser.parse_args()

    route = read_figures(args.reports / f"{args.stage}_route.rpt", [item[0] for item in ROUTE_ITEMS], int)
    slack = read_figures(args.reports / f"{args.stage}_summary.rpt", [item[0] for item in SLACK_ITEMS], float)
    pending = read_pending(args.pending)

    # Each row is the pending key, what fails, whether it fails and the figure as shown.
    rows = [(key, text, route[name] > 0, route[name]) for name, key, text in ROUTE_ITEMS]
    rows += [(key, text, slack[name] < 0, slack[name]) for name, key, text in SLACK_ITEMS]
    if args.trunk_audit:
        trunk = read_trunk_audit(args.trunk_audit)
        rows += [(key, text, *figure) for (key, text), figure in zip(TRUNK_ITEMS, trunk)]

    failures = []
    listed = set()
    for key, text, bad, shown in rows:
        if not bad:
            print(f"ok      {key:18} {shown}")
        elif key in pending:
            listed.add(key)
            print(f"pending {key:18} {shown}  ({pending[key]})")
        else:
            failures.append(f"{text} {shown}")
            print(f"FAIL    {key:18} {shown}")

    # A pending row of this check under which nothing fails is stale.
    own = {row[0] for row in rows}
    for key in sorted(own & set(pending) - listed):
        failures.append(f"signoff/pending lists {key}, which passes")
    if failures:
        fail("; ".join(failures))
    print(f"route check: PASS ({args.stage})")


if __name__ == "__main__":
    main()
