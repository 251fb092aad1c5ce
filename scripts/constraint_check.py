#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

READ_MARK = "constraints: read "
REPORT_FIRST = "# check_setup"
REPORT_LAST = "# end of check_setup"


class Unreadable(Exception):
    pass


def read_lines(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    return Path(path).read_text(errors="replace").splitlines()


def shorten(lines, count=8):
    shown = "; ".join(lines[:count])
    return shown + (f" ... ({len(lines)} lines)" if len(lines) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the stage that read the constraints")
    parser.add_argument("--coverage", required=True, help="check_setup report written by the report stage")
    parser.add_argument("--warning", action="append", required=True,
                        help="pattern of a log line that tells of a constraint that matches nothing")
    args = parser.parse_args()
    failures = 0
    try:
        patterns = [re.compile(pattern) for pattern in args.warning]
        log = read_lines(args.log)
        read = [line[len(READ_MARK):] for line in log if line.startswith(READ_MARK)]
        if not read:
            raise Unreadable(f"{args.log} shows no constraints read")

        unmatched = [line.strip() for line in log if any(p.search(line) for p in patterns)]
        print(f"{'FAIL' if unmatched else 'PASS'}  every constraint matches something in {', '.join(read)}"
              + (f": {shorten(unmatched)}" if unmatched else ""))
        failures += bool(unmatched)

        report = read_lines(args.coverage)
        if not report or not report[0].startswith(REPORT_FIRST) or report[-1] != REPORT_LAST:
            raise Unreadable(f"{args.coverage} is not a whole check_setup report")
        found = [line.strip() for line in report[1:-1] if line.strip()]
        print(f"{'FAIL' if found else 'PASS'}  no unconstrained endpoint, unclocked register or loop"
              + (f": {shorten(found)}" if found else ""))
        failures += bool(found)
    except (Unreadable, OSError, re.error) as error:
        print(f"FAIL  constraint check cannot run: {error}")
        return 1
    print(f"constraint check: {failures} failed" if failures else "constraint check: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
