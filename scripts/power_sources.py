#!/usr/bin/env python3
"""Power sources in the sign-off configuration"""

import argparse
import re
import sys


def source_lines(text):
    lines = {}
    for line in text.splitlines():
        match = re.match(r"sources\.(\w+) = ", line)
        if match:
            lines[match.group(1)] = line
    return lines


parser = argparse.ArgumentParser(description="compare or copy the layout's feed points into the sign-off configuration")
parser.add_argument("generated", help="power_sources.toml written by the final stage")
parser.add_argument("config", help="sign-off configuration")
parser.add_argument("--write", action="store_true", help="copy the feed points into the configuration")
args = parser.parse_args()

generated = source_lines(open(args.generated).read())
if set(generated) != {"VDD", "VSS"}:
    sys.exit(f"power_sources: FAIL, {args.generated} holds sources for {sorted(generated)}, not VDD and VSS")
config_text = open(args.config).read()
config = source_lines(config_text)
if set(config) != {"VDD", "VSS"}:
    sys.exit(f"power_sources: FAIL, {args.config} holds sources for {sorted(config)}, not VDD and VSS")

# Report each rail
differ = [net for net in ("VDD", "VSS") if generated[net] != config[net]]
for net in ("VDD", "VSS"):
    points = generated[net].count('"M9"')
    state = "differs" if net in differ else "matches"
    print(f"power_sources: {net} {points} feed points in the layout, {state} in {args.config}")

# Copy or judge
if args.write:
    for net in differ:
        config_text = config_text.replace(config[net], generated[net])
    open(args.config, "w").write(config_text)
    print(f"power_sources: wrote {len(differ)} rails into {args.config}")
elif differ:
    sys.exit(f"power_sources: FAIL, {args.config} does not hold the layout's feed points; run make power-sources")
else:
    print("power_sources: PASS")
