#!/usr/bin/env python3
# ============================================================================
# list_runs.py : plusargs of every top-level testbench run
# ============================================================================
import json
import sys
import tomllib

design_file, config_file, top = sys.argv[1:4]

with open(design_file) as handle:
    runs = list(json.load(handle)["bench"]["plusargs"])

# further runs of the same testbench in the sign-off configuration
with open(config_file, "rb") as handle:
    config = tomllib.load(handle)
for bench in config.get("extra_bench", []):
    if bench["top"] == top:
        runs.extend(bench["plusargs"])

if not runs:
    sys.exit("list_runs: no runs found")
print("\n".join(runs))
