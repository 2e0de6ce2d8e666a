#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up against the budget."""
import argparse
import json
import sys

LIMIT_PCT = 3.0


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir sum: cannot read {path}: {error}")
    figures = report.get("figures", {})
    checks = {check.get("name"): check for check in report.get("checks", []) if isinstance(check, dict)}
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        sys.exit(f"ir sum: {path} has no ir_drop_pct figure (ir check: {checks.get('ir', {}).get('verdict', 'not run')})")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    parser.add_argument("top", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    partition = drop_of(arguments.partition)
    top = drop_of(arguments.top)
    total = partition + top
    print(f"partition {partition:.3f}%, top {top:.3f}%, sum {total:.3f}%, limit {LIMIT_PCT}%")
    if total > LIMIT_PCT:
        print("ir sum: FAIL")
        return 1
    print("ir sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
