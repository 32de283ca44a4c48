#!/usr/bin/env python3
"""Add the static IR drop of the levels, read from their sign-off reports."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limit", type=float, help="percent of the supply")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    limit = args.limit
    total = 0.0
    parts = []
    for path in args.reports:
        report = json.load(open(path))
        drop = float(report["figures"]["ir_drop_pct"])
        total += drop
        parts.append(f"{report['name']} {drop:.2f}%")
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"ir-split: {verdict} {total:.2f}% static drop in all ({', '.join(parts)}), limit {limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir-split: FAIL cannot read the drop ({type(error).__name__}: {error})")
        sys.exit(1)
