#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : routed netlist copy for equivalence checking
# ============================================================================
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s")
PHYSICAL_EMPTY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Pinless physical cells
    lines = text.split("\n")
    kept_lines = []
    dropped = 0
    for number, line in enumerate(lines, 1):
        if PHYSICAL.match(line):
            if not PHYSICAL_EMPTY.match(line):
                fail(f"line {number}: physical cell with connections: {line.strip()}")
            dropped += 1
            continue
        kept_lines.append(line)
    text = "\n".join(kept_lines)

    # Module header
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{len(modules)} modules, one flat module expected")
    header = re.search(r"^(\s*module\s+\w+\s*\()([^;]*?)(\)\s*;)", text, re.M)
    if not header:
        fail("module header not found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in args.remove_port if name not in ports]
    if missing:
        fail(f"ports not in the netlist: {' '.join(missing)}")
    kept = [port for port in ports if port not in args.remove_port]
    new_header = header.group(1) + ",\n    ".join(kept) + header.group(3)
    text = text[: header.start()] + new_header + text[header.end():]

    # Removed ports as wires
    for name in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text)
        if count != 1:
            fail(f"no single output declaration of {name}")

    with open(args.output, "w") as target:
        target.write(text)

    print(f"physical cells dropped: {dropped}")
    print(f"ports removed: {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
