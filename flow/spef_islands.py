#!/usr/bin/env python3
"""Nets of a SPEF whose pins are not all joined to the driver by resistors."""

import argparse
import collections
import sys


def islands(path):
    names = {}
    found = []
    section = None
    net = None
    pins = []
    driver = None
    edges = collections.defaultdict(set)

    def close_net():
        if net is None or not pins:
            return
        start = driver or pins[0]
        reached = {start}
        stack = [start]
        while stack:
            node = stack.pop()
            for other in edges[node]:
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        lost = [pin for pin in pins if pin not in reached]
        if lost:
            found.append((names.get(net, net), lost))

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                close_net()
                net, pins, driver, section = fields[1], [], None, "net"
                edges = collections.defaultdict(set)
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                close_net()
                net, section = None, None
            elif section == "names" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
                if fields[2] == "O":
                    driver = fields[1]
            elif section == "res" and len(fields) >= 4:
                edges[fields[1]].add(fields[2])
                edges[fields[2]].add(fields[1])
    if section is not None:
        sys.exit(f"spef_islands: {path} ends inside a net")
    return found, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--check", action="store_true", help="fail when any net has an island")
    args = parser.parse_args()
    found, names = islands(args.spef)
    if not names:
        sys.exit(f"spef_islands: no name map read from {args.spef}")
    for net, lost in found:
        pins = " ".join(names.get(pin.split(":")[0], pin) + ":" + pin.split(":")[-1] for pin in lost)
        print(f"{net} {pins}")
    print(f"spef_islands: {len(found)} nets with pins off their route in {args.spef}", file=sys.stderr)
    if args.check and found:
        sys.exit(1)


if __name__ == "__main__":
    main()
