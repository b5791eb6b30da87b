#!/usr/bin/env python3
"""Take out the patches that the ECO's routing session added to nets that it did not route again.

The routing session reads release 1.0's wires from a DEF, and its checker finds markers on them
that sign-off does not (606 on release 1.0's final DEF, eco/repair.tcl). On the nets near the
changed ones, which it keeps as ordinary wires, the router answers some of those with patches
(RECT shapes in the DEF) while leaving every wire and via as it was. Such a patch can stand at
corner spacing to a held net, against which the router weighs no corner spacing: in run 020,
28 of the 40 corner-spacing markers of the router's checker on the spliced DEF were at such
patches. A net whose routing in the spliced DEF is its routing in the placed DEF plus patches
gets its placed routing back, which release 1.0 signed off. Nets that the session routed again
keep everything, patches too.
"""

import argparse
import re
import sys

from def_nets import nets_section

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--placed", required=True, help="DEF of the ECO database before routing (release 1.0's wires)")
parser.add_argument("--spliced", required=True, help="DEF with the routing session's nets spliced in")
parser.add_argument("--out", required=True, help="DEF to write")
parser.add_argument("--report", required=True, help="list of the nets that got their placed routing back")
args = parser.parse_args()

RECT = re.compile(r"M\d+ \( -?\d+ -?\d+ \) RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)")


def routing(entry, path):
    """The routing elements of a net entry (the parts after + ROUTED and each NEW), in order."""
    start = entry.find("+ ROUTED")
    if start < 0:
        return []
    body = entry[start + len("+ ROUTED"):].rstrip()
    if not body.endswith(";") or "\n  +" in body or " + " in body.replace("+ ROUTED", ""):
        sys.exit(f"patches: {path}: net {entry.split()[1]}: routing is not the entry's last part")
    elements = [part.strip() for part in re.split(r"\n\s*NEW ", body[:-1])]
    if any(not part for part in elements):
        sys.exit(f"patches: {path}: net {entry.split()[1]}: empty routing element")
    return elements


with open(args.placed) as stream:
    placed_text = stream.read()
with open(args.spliced) as stream:
    spliced_text = stream.read()
_, placed = nets_section(placed_text, args.placed, "patches")
spliced_match, spliced = nets_section(spliced_text, args.spliced, "patches")
if set(placed) != set(spliced):
    sys.exit(f"patches: {args.placed} and {args.spliced} hold different nets")

restored = []
patches = 0
for name, entry in spliced.items():
    if entry == placed[name]:
        continue
    before = routing(placed[name], args.placed)
    after = routing(entry, args.spliced)
    if not before:
        continue
    kept = set(before)
    added = [element for element in after if element not in kept]
    if set(before) - set(after) or not added or not all(RECT.fullmatch(element) for element in added):
        continue
    spliced[name] = placed[name]
    restored.append(name)
    patches += len(added)

body = "".join(spliced.values())
with open(args.out, "w") as stream:
    stream.write(spliced_text[:spliced_match.start(2)] + body + spliced_text[spliced_match.end(2):])
with open(args.report, "w") as stream:
    stream.write(f"# eco/patches.py: {len(restored)} nets got release 1.0's routing back, {patches} patches taken out\n")
    for name in restored:
        stream.write(name + "\n")
print(f"patches: {len(restored)} nets got their placed routing back, {patches} added patches taken out")
