#!/usr/bin/env python3
"""Diagnostic, not part of the build: compares the lists that scripts/slew_estimates.tcl
writes. Prints the worst extracted pins with their global-route and placement estimates, and
the largest ratio of extracted to global-route slew among pins estimated above a floor."""
import argparse
import re
import sys

ROW = re.compile(r'^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+')


def load(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                pins[match.group(1)] = float(match.group(2))
    if not pins:
        sys.exit(f'slew_ratio: no pin rows in {path}')
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--floor', type=float, default=180.0)
    parser.add_argument('--top', type=int, default=10)
    args = parser.parse_args()
    grt = load(f'{args.folder}/slew_grt.txt')
    placement = load(f'{args.folder}/slew_placement.txt')
    extracted = load(f'{args.folder}/slew_extracted.txt')
    print(f'{"pin":60s} {"extracted":>9s} {"grt":>7s} {"placement":>9s}')
    for pin, slew in sorted(extracted.items(), key=lambda item: -item[1])[:args.top]:
        print(f'{pin:60s} {slew:9.1f} {grt.get(pin, 0):7.1f} {placement.get(pin, 0):9.1f}')
    ratios = sorted(extracted[pin] / slew for pin, slew in grt.items()
                    if slew > args.floor and pin in extracted)
    if not ratios:
        sys.exit(f'slew_ratio: no pin estimated above {args.floor} ps at global route')
    print(f'{len(ratios)} pins estimated above {args.floor:.0f} ps at global route: '
          f'extracted/estimated median {ratios[len(ratios) // 2]:.2f}, largest {ratios[-1]:.2f}')


if __name__ == '__main__':
    main()
