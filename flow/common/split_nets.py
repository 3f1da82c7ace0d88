#!/usr/bin/env python3
"""Lists the nets of a SPEF whose resistor network falls apart into pieces.

    split_nets.py EXTRACTED.spef NETS.txt
Writes one net name a line (none when every net holds together) and prints the count.
A SPEF that cannot be read, or holds no net, stops it with status 1.
"""

import sys


def split_nets(path):
    names, split = {}, []
    section = None
    net, pins, parent = None, [], {}
    nets = 0

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                net, pins, parent, section = line.split()[1], [], {}, "net"
                nets += 1
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0][1:].lower()
            elif line.startswith("*END"):
                if len({root(pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "res" and line[:1].isdigit():
                first, second = line.split()[1:3]
                parent[root(first)] = root(second)
    if nets == 0:
        raise SystemExit(f"split_nets: {path} holds no net")
    return split


def main():
    split = split_nets(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.writelines(f"{name}\n" for name in split)
    print(f"split_nets: {len(split)} nets in pieces" + (f": {' '.join(split[:10])}" if split else ""))


if __name__ == "__main__":
    main()
