#!/usr/bin/env python3
# ============================================================================
# timing_checks.py : timing-check violations of a timed netlist run
# ============================================================================
import argparse
import csv
import sys
from collections import Counter

SHOWN = 10


# The report is a table with a header row. Times are in picoseconds, and
# the reference time of a check tells the start-up transient from the rest.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--from-ns", type=float, default=1.0,
                        help="violations before this time are counted apart as start-up")
    parser.add_argument("--name", default="TIMING")
    arguments = parser.parse_args()

    try:
        with open(arguments.report, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
            columns = set(reader.fieldnames or [])
    except OSError as error:
        print(f"{arguments.name} FAIL no violation report: {error}")
        sys.exit(1)
    if not {"instance", "cell", "check", "t_ref", "limit", "short_by"} <= columns:
        print(f"{arguments.name} FAIL unexpected report columns {sorted(columns)}")
        sys.exit(1)

    start = 1000.0 * arguments.from_ns
    early = [row for row in rows if float(row["t_ref"]) < start]
    late = [row for row in rows if float(row["t_ref"]) >= start]
    print(f"timing checks: {len(rows)} violations, {len(early)} before {arguments.from_ns:g} ns "
          f"on {len({row['instance'] for row in early})} instances, {len(late)} after")

    for label, group in (("start-up", early), ("run", late)):
        counts = Counter((row["check"], row["cell"]) for row in group)
        for (check, cell), count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {label:8} {check:10} {cell:28} {count:6}")

    for row in late[:SHOWN]:
        print(f"  at {float(row['t_ref']) / 1000:.3f} ns  {row['check']}  {row['instance']}  "
              f"limit {row['limit']} ps, short by {row['short_by']} ps")
    if late:
        print(f"{arguments.name} FAIL {len(late)} timing-check violations after {arguments.from_ns:g} ns")
        sys.exit(1)
    print(f"{arguments.name} PASS")


if __name__ == "__main__":
    main()
