#!/usr/bin/env python3
"""Put the routed changed nets of the ECO's routing session into the placed ECO DEF."""

import argparse
import re
import sys

from def_nets import nets_section

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="DEF of the ECO database, changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--extra", help="held nets that the routing session routed again, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


with open(args.placed) as stream:
    placed = stream.read()
with open(args.routed) as stream:
    routed = stream.read()
with open(args.nets) as stream:
    changed = [line.strip() for line in stream if line.strip()]

extra = []
if args.extra:
    with open(args.extra) as stream:
        extra = [line.strip() for line in stream if line.strip()]

placed_match, placed_nets = nets_section(placed, args.placed, "splice")
_, routed_nets = nets_section(routed, args.routed, "splice")


# DEF names carry escapes that the database's names do not
def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name) if name not in placed_nets else name


spliced = 0
for name in changed + extra:
    key = name if name in placed_nets else def_name(name)
    if key not in placed_nets or key not in routed_nets:
        sys.exit(f"changed net {name} is missing from {args.placed if key not in placed_nets else args.routed}")
    if name in changed and "ROUTED" in placed_nets[key]:
        sys.exit(f"changed net {name} is routed in {args.placed} already")
    if "ROUTED" not in routed_nets[key] and routed_nets[key].count("(") >= 2:
        sys.exit(f"changed net {name} has no routing in {args.routed}")
    placed_nets[key] = routed_nets[key]
    spliced += 1

body = "".join(placed_nets.values())
text = placed[:placed_match.start(2)] + body + placed[placed_match.end(2):]
with open(args.out, "w") as stream:
    stream.write(text)
print(f"splice: {spliced} routed nets put into {args.out}")
