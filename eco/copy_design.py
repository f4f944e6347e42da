#!/usr/bin/env python3
# ============================================================================
# copy_design.py : design file of an ECO's patched copy
# ============================================================================
import argparse
import json

# Sources that the copy holds are named under its root; the rest, such as
# the test cases, the reference model and the cell models, stay where they are.
COPIED = ("rtl/", "tb/", "constraints/", "tests/netlist/", "tests/xcheck/")


def moved(path, root):
    if path.startswith(COPIED) or path == "tb":
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--root", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["inc"] = [moved(path, args.root) for path in bench["inc"]]
    design["flow"]["sdc"] = [moved(path, args.root) for path in design["flow"]["sdc"]]
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
