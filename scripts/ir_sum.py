#!/usr/bin/env python3
# Static IR drop of the lane and the top together

import argparse
import json
import sys
from pathlib import Path


def read_drop(path, period_ps):
    """Static drop in percent of the supply from a sign-off report, and the report's verdict. The
    run must be one of the grade's, since the drop follows the power and so the core period."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    period_ns = figures.get("period_ns")
    if not isinstance(period_ns, (int, float)):
        raise ValueError(f"{path} gives no period_ns, so its grade is unknown")
    if abs(period_ns * 1000 - period_ps) > 0.5:
        raise ValueError(f"{path} is a run at period_ns {period_ns:.3f}, not the grade's {period_ps / 1000:.3f}")
    if "ir_drop_pct" not in figures:
        figures = report.get("checks", {}).get("ir", {}).get("figures", {})
    drop = figures.get("ir_drop_pct")
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)):
        raise ValueError(f"{path} gives no ir_drop_pct")
    return float(drop), report.get("verdict", "none")


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's and the top's static drops, which add, to their budgets.")
    parser.add_argument("--grade", required=True, help="the speed grade of the runs, as the Makefile names it")
    parser.add_argument("--period-ps", type=int, required=True, help="the grade's core period in ps")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report at the grade")
    parser.add_argument("--top", required=True, help="the top's sign-off report at the grade")
    parser.add_argument("--lane-limit", type=float, default=0.3, help="the lane's share in percent")
    parser.add_argument("--top-limit", type=float, default=1.7, help="the top's share in percent")
    parser.add_argument("--limit", type=float, default=2.0, help="the limit of the sum in percent")
    options = parser.parse_args()
    grade = f"{options.grade} ({options.period_ps} ps)"

    # Read the largest drop of any rail at each level, so that the sum bounds every rail's
    drops = {}
    for level, path, limit in (("lane", options.lane, options.lane_limit), ("top", options.top, options.top_limit)):
        try:
            drops[level], verdict = read_drop(path, options.period_ps)
        except (OSError, ValueError, json.JSONDecodeError, AttributeError) as error:
            print(f"FAIL ir sum {grade}: cannot read the {level}'s drop: {error}")
            return 1
        print(f"ir sum {grade}: {level} {drops[level]:.3f}% (share {limit}%) from {path}, whose run says {verdict}")

    # Judge each share and the sum
    failures = []
    if drops["lane"] > options.lane_limit:
        failures.append(f"lane {drops['lane']:.3f}% over {options.lane_limit}%")
    if drops["top"] > options.top_limit:
        failures.append(f"top {drops['top']:.3f}% over {options.top_limit}%")
    total = drops["lane"] + drops["top"]
    if total > options.limit:
        failures.append(f"sum {total:.3f}% over {options.limit}%")
    summary = f"lane {drops['lane']:.3f}% + top {drops['top']:.3f}% = {total:.3f}% of the supply, limit {options.limit}%"
    if failures:
        print(f"FAIL ir sum {grade}: {summary}; {', '.join(failures)}")
        return 1
    print(f"PASS ir sum {grade}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
