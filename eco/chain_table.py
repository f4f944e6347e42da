#!/usr/bin/env python3
# ============================================================================
# chain_table.py : scan chain table with a flop added by an ECO
# ============================================================================
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--add", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    header, rows = lines[0], [line.split("\t") for line in lines[1:]]
    found = [index for index, row in enumerate(rows) if row[2] == args.after]
    if len(found) != 1:
        sys.exit(f"chain_table: {args.after} is in the table {len(found)} times")
    index = found[0]
    chain, position = rows[index][0], int(rows[index][1])

    # The new flop is on the same clock edge as the one before it, so it has
    # no lockup latch, and every later flop of the chain moves down by one.
    added = [chain, str(position + 1), args.add, f"{args.add}.scan_mux/B1", "0"]
    output = [header]
    for number, row in enumerate(rows):
        if row[0] == chain and int(row[1]) > position:
            row = [row[0], str(int(row[1]) + 1)] + row[2:]
        output.append("\t".join(row))
        if number == index:
            output.append("\t".join(added))
    open(args.output, "w").write("\n".join(output) + "\n")
    print(f"chain_table: {args.add} at position {position + 1} of chain {chain}")


if __name__ == "__main__":
    main()
