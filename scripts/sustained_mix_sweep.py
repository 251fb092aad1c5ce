#!/usr/bin/env python3
"""Run the mixed sustained bench over many seeds and list the figures, worst first."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

FIGURE = re.compile(r"^rrd_sustained_mix_tb: unit_cycles ([0-9.]+) ", re.M)
ERROR = re.compile(r"^BENCH ERROR \d+ at cycle \d+ \([^)]*\): (.*)$", re.M)
SHARED = re.compile(r"^rrd_sustained_mix_tb: (\d+) all-fresh units filled beside a filling slot, (\d+) bank reads refused", re.M)
STALL = re.compile(r"^rrd_sustained_mix_tb: longest stall (\d+) cycles from cycle (\d+), slot (\d+)", re.M)
GAP = re.compile(r"^rrd_sustained_mix_tb: longest gap between units (\d+) cycles from cycle (\d+), slot (\d+)", re.M)


def run(binary, out, latency, seed, limit, period, extra):
    log = out / f"latency{latency}.seed{seed}.log"
    command = [str(binary), "+test=workload", f"+seed={seed}", f"+media_latency={latency}", f"+period_ns={period}"]
    command += extra
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    text = log.read_text(errors="replace")
    figure = FIGURE.search(text)
    stall = STALL.search(text)
    gap = GAP.search(text)
    error = ERROR.search(text)
    shared = SHARED.search(text)
    passed = status == 0 and "BENCH PASS" in text.splitlines() and not re.search(r"BENCH FAIL|BENCH ERROR|%Error", text)
    return {
        "latency": latency,
        "seed": seed,
        "figure": float(figure.group(1)) if figure else None,
        "stall": stall.groups() if stall else None,
        "gap": gap.groups() if gap else None,
        "status": status,
        "passed": passed,
        "error": error.group(1) if error else "",
        "shared": shared.groups() if shared else ("-", "-"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--latencies", required=True, nargs="+", type=int)
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--figure", type=float, default=258.0)
    parser.add_argument("--period", default="7.692")
    parser.add_argument("--worst", type=int, default=8, help="rows listed for each latency")
    parser.add_argument("--plusargs", default="", help="further plusargs of every run")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, args.binary, args.out, latency, seed, args.limit, args.period,
                            args.plusargs.split())
                for latency in args.latencies for seed in args.seeds]
        results = [job.result() for job in jobs]

    lines = []
    for latency in args.latencies:
        rows = [r for r in results if r["latency"] == latency]
        measured = sorted((r for r in rows if r["figure"] is not None), key=lambda r: -r["figure"])
        broken = [r for r in rows if r["figure"] is None]
        unmet = [r for r in measured if not r["passed"] and r["figure"] <= args.figure]
        over = [r for r in measured if r["figure"] > args.figure]
        figures = sorted(r["figure"] for r in measured)
        lines.append(f"latency {latency}: {len(rows)} seeds, {len(measured)} measured, "
                     f"{len(over)} over {args.figure:g}, {sum(f > 257 for f in figures)} over 257, "
                     f"{len(unmet)} failed within the figure (seeds {' '.join(str(r['seed']) for r in unmet) or 'none'})")
        if figures:
            lines.append(f"  median {figures[len(figures) // 2]:.2f}, "
                         f"95th percentile {figures[min(len(figures) - 1, (95 * len(figures)) // 100)]:.2f}, "
                         f"best {figures[0]:.2f}")
        for r in measured[:args.worst]:
            stall = "stall {} cycles at cycle {} slot {}".format(*r["stall"]) if r["stall"] else "no stall"
            stall += ", gap {} cycles at cycle {} slot {}".format(*r["gap"]) if r["gap"] else ", no gap"
            lines.append(f"  seed {r['seed']:4d}  unit_cycles {r['figure']:7.2f}  {stall}, "
                         f"{r['shared'][0]} all-fresh fills beside a filling slot, {r['shared'][1]} reads refused"
                         f"{'' if r['passed'] else '  BENCH FAIL ' + r['error']}")
        for r in broken:
            lines.append(f"  seed {r['seed']:4d}  failed (exit {r['status']}): {r['error'] or 'no figure'}")
    summary = "\n".join(lines)
    (args.out / "summary.txt").write_text(summary + "\n")
    (args.out / "figures.txt").write_text("".join(
        f"{r['latency']} {r['seed']} {r['figure'] if r['figure'] is not None else '-'} "
        f"{' '.join(r['stall']) if r['stall'] else '- - -'} {' '.join(r['gap']) if r['gap'] else '- - -'} {' '.join(r['shared'])} {'pass' if r['passed'] else 'fail'}\n"
        for r in sorted(results, key=lambda r: (r["latency"], r["seed"]))))
    print(summary)
    return 1 if any(r["figure"] is None for r in results) else 0


if __name__ == "__main__":
    sys.exit(main())
