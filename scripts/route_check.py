"""Fail on router markers, unrouted nets, antennas or negative slack of a routed stage that signoff/pending does not list."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    args = parser.parse_args()

    route = read_figures(args.reports / f"{args.stage}_route.rpt", [item[0] for item in ROUTE_ITEMS], int)
    slack = read_figures(args.reports / f"{args.stage}_summary.rpt", [item[0] for item in SLACK_ITEMS], float)
    pending = read_pending(args.pending)

    failures = []
    listed = set()
    for figures, items, bad in ((route, ROUTE_ITEMS, lambda value: value > 0),
                                (slack, SLACK_ITEMS, lambda value: value < 0)):
        for name, key, text in items:
            value = figures[name]
            if not bad(value):
                print(f"ok      {key:18} {value}")
            elif key in pending:
                listed.add(key)
                print(f"pending {key:18} {value}  ({pending[key]})")
            else:
                failures.append(f"{text} {value}")
                print(f"FAIL    {key:18} {value}")

    # A pending row of this check under which nothing fails is stale.
    own = {item[1] for item in ROUTE_ITEMS + SLACK_ITEMS}
    for key in sorted(own & set(pending) - listed):
        failures.append(f"signoff/pending lists {key}, which passes")
    if failures:
        fail("; ".join(failures))
    print(f"route check: PASS ({args.stage})")


if __name__ == "__main__":
    main()
