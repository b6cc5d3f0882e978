#!/usr/bin/env python3
"""Design description of a speed grade: release 1.1's copy at another core period."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the release 1.1 copy")
parser.add_argument("--period-ns", type=float, required=True, help="period of clk")
parser.add_argument("--flow-config", required=True)
parser.add_argument("--flow-sdc", required=True)
options = parser.parse_args()

design = json.load(open(options.source))
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    raise SystemExit(f"grade_design: {options.source} has {len(core)} clocks on port clk")
core[0]["period_ns"] = options.period_ns
core[0]["target_ns"] = options.period_ns
design["flow"] = {"config": options.flow_config, "sdc": [options.flow_sdc]}
print(json.dumps(design, indent=2))
