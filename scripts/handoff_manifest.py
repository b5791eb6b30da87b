#!/usr/bin/env python3
"""Manifest of the hand-off folder: checksums, the commit, and the sign-off run of its layout."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_faults(path):
    """The supply pins must be the M8 and M9 straps across the block, and the blockages on M1 to M7."""
    size, pins, obstructions, section, layer = None, {}, set(), None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"]:
            section = ("pin", words[1])
        elif words[:1] == ["OBS"]:
            section = ("obs", None)
        elif words[:1] == ["END"]:
            section = None if section and (section[0] == "obs" or words[1:2] == [section[1]]) else section
        elif words[:1] == ["LAYER"] and section:
            layer = words[1]
            if section[0] == "obs":
                obstructions.add(layer)
        elif words[:1] == ["RECT"] and section and section[0] == "pin":
            x0, y0, x1, y1 = map(float, words[1:5])
            pins.setdefault(section[1], {}).setdefault(layer, []).append((x1 - x0, y1 - y0))
    if size is None:
        return ["the macro has no SIZE"]
    faults = []
    for supply in ("VDD", "VSS"):
        layers = pins.get(supply, {})
        if set(layers) != {"M8", "M9"}:
            faults.append(f"pin {supply} is on {sorted(layers)}, not on M8 and M9")
        for name, shapes in layers.items():
            if not any(width >= 0.9 * size[0] or height >= 0.9 * size[1] for width, height in shapes):
                faults.append(f"pin {supply} has no strap across the block on {name}")
    metals = {layer for layer in obstructions if re.fullmatch(r"M\d+", layer)}
    if metals != {f"M{level}" for level in range(1, 8)}:
        faults.append(f"blockages on {sorted(metals)}, not on M1 to M7")
    return faults


def verdict_line(report):
    """The last line that signoff printed for this run, rebuilt from its report."""
    def named(*states):
        return [name for name, check in report["checks"].items() if check["status"] in states]

    verdict, failed, passed = report["verdict"], named("fail", "error"), named("pass")
    parts = [f"{len(passed)} passed" + ", and a run that judges nothing fails" * (verdict == "FAIL" and not passed and not failed)]
    for words, names in (("failed", failed), ("open", named("open")), ("not applicable", named("n/a")),
                         ("not run", report["not_run"])):
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    return f"SIGNOFF {verdict} {report['name']}{'' if verdict == 'PASS' else ' (not signed off)'}: {'; '.join(parts)}"


def git(*arguments):
    return subprocess.run(["git", "--no-optional-locks", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--report", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--layout", type=Path, nargs="+", required=True,
                        help="final database and GDS, at least one of which the run must have read")
    parser.add_argument("--lef", required=True, help="LEF abstract, relative to the folder")
    parser.add_argument("--expect", nargs="+", required=True, help="files the folder must hold, relative to it")
    args = parser.parse_args()

    faults = []
    files = {}
    for name in args.expect:
        if not (args.folder / name).is_file():
            faults.append(f"{name} is missing")
    for path in sorted(args.folder.rglob("*")):
        if not path.is_file() or path.name == "MANIFEST.json":
            continue
        name = str(path.relative_to(args.folder))
        if path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        files[name] = {"bytes": path.stat().st_size, "sha256": sha256(path)}
    if not faults:
        faults += [f"{args.lef}: {fault}" for fault in lef_faults(args.folder / args.lef)]

    # The run must have read this layout, so that its figures are those of the views.
    report = json.loads(args.report.read_text())
    layout = {sha256(path): str(path) for path in args.layout}
    read = sorted(name for name, digest in report["inputs"].items() if digest in layout)
    if not read:
        faults.append(f"{args.report} is of another layout: its run read none of {', '.join(map(str, args.layout))}")

    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        sys.exit(1)

    changed = git("status", "--porcelain").splitlines()
    stamp = datetime.datetime.fromtimestamp(args.report.stat().st_mtime, datetime.timezone.utc)
    manifest = {
        "design": report["top"],
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed": changed,
        "run": {
            "verdict": verdict_line(report),
            "date": stamp.isoformat(timespec="seconds"),
            "signoff": report["version"],
            "layout_read": read,
            "figures": report["figures"],
        },
        "files": files,
    }
    # A release made by an ECO names its patch: eco/handoff.mk sets HANDOFF_ECO.
    eco = os.environ.get("HANDOFF_ECO")
    if eco:
        patch = Path(eco)
        if not patch.is_file():
            print(f"handoff: no ECO patch {patch}", file=sys.stderr)
            sys.exit(1)
        manifest["eco"] = {"patch": str(patch), "sha256": sha256(patch), "start": "release 1.0's final database",
                           "figures": {key: value for key, value in report["figures"].items()
                                       if key.startswith(("cells_", "nets_"))}}
    (args.folder / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"handoff: {len(files)} files in {args.folder}, commit {manifest['commit'][:7]}"
          f"{' (dirty)' if changed else ''}{', ECO ' + eco if eco else ''}, {manifest['run']['verdict'].split(':')[0]}")


if __name__ == "__main__":
    main()
