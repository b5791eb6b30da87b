"""The NETS section of a DEF, net by net, for the ECO's DEF scripts (eco/splice.py, eco/patches.py)."""

import re
import sys


def nets_section(text, path, prog):
    """The match of the NETS section and its entries by net name, in the file's order."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{prog}: {path}: no NETS section")
    entries = {}
    for entry in re.split(r"^(?=\s*- )", match.group(2), flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        if name in entries:
            sys.exit(f"{prog}: {path}: net {name} twice")
        entries[name] = entry
    if len(entries) != int(match.group(1)):
        sys.exit(f"{prog}: {path}: NETS announces {match.group(1)} nets and holds {len(entries)}")
    return match, entries
