#!/usr/bin/env python3
"""One flat SPEF of the top at one corner, from the top's extraction and its partition's."""

import argparse
import datetime
import os
import pathlib
import sys
import time

UNIT_SCALES = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3,
               "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
HEADER = ["*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
SAME_IN_BOTH = ["*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"]


class SpefError(Exception):
    pass


def split_node(token):
    """(name, pin or subnode id) of a node token, or (port name, None)."""
    position = token.rfind(":")
    if position < 0:
        return token, None
    if position == 0 or position == len(token) - 1 or token[position - 1] == "\\":
        raise ValueError(f"node name {token} not understood")
    return token[:position], token[position + 1:]


def scale_value(token, factor):
    if factor == 1.0:
        return token
    return ":".join(f"{float(part) * factor:.6g}" for part in token.split(":"))


def value_of(token):
    return float(token.split(":")[0])


class Net:
    __slots__ = ("ports", "pins", "total", "conn", "caps", "resistors")

    def __init__(self, total):
        self.ports = []
        self.pins = []
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []


def read_sections(path, on_net, keep_elements=False, on_nodes=None):
    """Stream one SPEF file and return its header, name map and top-level port lines.
    on_net(name, net) is called at each *END; the net's capacitors and resistors are kept
    only with keep_elements, and on_nodes(tokens) sees the node names of each of them."""
    header = {}
    name_map = {}
    ports = []
    section = "header"
    net_name = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            try:
                if key in HEADER:
                    if section != "header" or key in header:
                        raise ValueError("header line out of place")
                    header[key] = line.strip()[len(key):].strip()
                elif key == "*NAME_MAP":
                    section = "name_map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if section in ("net", "conn", "cap", "res") or len(fields) != 3:
                        raise ValueError("*D_NET not understood here")
                    value_of(fields[2])
                    net_name, net = fields[1], Net(fields[2])
                    section = "net"
                elif key == "*CONN":
                    if section != "net":
                        raise ValueError("*CONN outside a *D_NET")
                    section = "conn"
                elif key == "*CAP":
                    if section != "conn":
                        raise ValueError("*CAP out of place")
                    section = "cap"
                elif key == "*RES":
                    if section not in ("conn", "cap"):
                        raise ValueError("*RES out of place")
                    section = "res"
                elif key == "*END":
                    if section not in ("conn", "cap", "res"):
                        raise ValueError("*END outside a *D_NET")
                    on_net(net_name, net)
                    net_name, net = None, None
                    section = "between"
                elif section == "name_map":
                    if len(fields) != 2 or not key.startswith("*") or not key[1:].isdigit():
                        raise ValueError("name map entry not understood")
                    name_map[int(key[1:])] = fields[1]
                elif section == "ports":
                    if len(fields) != 2 or fields[1] not in ("I", "O", "B") or key.startswith("*"):
                        raise ValueError("port entry not understood")
                    ports.append(fields)
                elif section == "conn":
                    net.conn.append(connection(fields, net))
                elif section in ("cap", "res"):
                    if len(fields) not in ((3, 4) if section == "cap" else (4,)) or not key.isdigit():
                        raise ValueError("capacitor not understood" if section == "cap" else
                                         "resistor not understood")
                    value_of(fields[-1])
                    nodes = fields[1:-1]
                    for token in nodes:
                        split_node(token)
                    if on_nodes:
                        on_nodes(nodes)
                    if keep_elements:
                        (net.caps if section == "cap" else net.resistors).append(fields)
                else:
                    raise ValueError("line not understood here")
            except ValueError as error:
                raise SpefError(f"{path}:{number}: {error}: {line.rstrip()}") from None
    if section not in ("between", "ports"):
        raise SpefError(f"{path}: ends inside its {section} section")
    missing = [key for key in HEADER if key not in header]
    if missing:
        raise SpefError(f"{path}: no {', '.join(missing)} in the header")
    return header, name_map, ports


def connection(fields, net):
    """Check one *CONN line and note its port or pin on net."""
    key = fields[0]
    if key in ("*P", "*I"):
        if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
            raise ValueError("connection not understood")
        extra = fields[3:]
        cell = None
        while extra:
            if extra[0] == "*D" and len(extra) >= 2:
                cell, extra = extra[1], extra[2:]
            elif extra[0] == "*C" and len(extra) >= 3:
                float(extra[1]), float(extra[2])
                extra = extra[3:]
            else:
                raise ValueError("connection attribute not understood")
        if key == "*P":
            net.ports.append(fields[1])
        else:
            split_node(fields[1])
            net.pins.append((fields[1], cell))
    elif key == "*N":
        if len(fields) != 5 or fields[2] != "*C":
            raise ValueError("internal node not understood")
        float(fields[3]), float(fields[4])
    else:
        raise ValueError("connection not understood")
    return fields


class Level:
    """What the first pass learns of one file: header, names, ports, and of each net its
    ports, pins and highest internal node number."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.max_id = {}

        def nodes(tokens):
            for token in tokens:
                name, tail = split_node(token)
                if tail is not None and tail.isdigit() and int(tail) > self.max_id.get(name, 0):
                    self.max_id[name] = int(tail)

        def summary(name, net):
            if name in self.nets:
                raise SpefError(f"{path}: net {name} has two *D_NET sections")
            net.conn = []
            self.nets[name] = net

        self.header, self.name_map, self.ports = read_sections(path, summary, on_nodes=nodes)
        self.design = self.header["*DESIGN"].strip('"')
        if self.header["*DELIMITER"] != ":":
            raise SpefError(f"{path}: *DELIMITER {self.header['*DELIMITER']}, where only : is read")

    def name(self, token):
        if token.startswith("*"):
            index = int(token[1:])
            if index not in self.name_map:
                raise SpefError(f"{self.path}: no name map entry {token}")
            return self.name_map[index]
        return token

    def unit(self, key):
        fields = self.header[key].split()
        if len(fields) != 2 or fields[1].upper() not in UNIT_SCALES:
            raise SpefError(f"{self.path}: {key} {self.header[key]} not understood")
        return float(fields[0]) * UNIT_SCALES[fields[1].upper()]


class Plan:
    """Which pieces join into one net, the name of each joined net, and the flat name of
    every node. The top's partition pin and the partition's port of a joined net become
    one internal node."""

    def __init__(self, top, part):
        self.top = top
        self.part = part
        for key in SAME_IN_BOTH:
            if top.header[key] != part.header[key]:
                raise SpefError(f"{key} differs: {top.header[key]} in {top.path}, "
                                f"{part.header[key]} in {part.path}")
        # The joined file keeps the top's units. Its nets carry no times or inductances,
        # so only capacitance and resistance values are converted.
        self.cap_factor = factor(part.unit("*C_UNIT"), top.unit("*C_UNIT"))
        self.res_factor = factor(part.unit("*R_UNIT"), top.unit("*R_UNIT"))
        self.divider = top.header["*DIVIDER"]

        # partition instances, by the cell name on the top's connections
        instances = {}
        for net in top.nets.values():
            for pin, cell in net.pins:
                if cell == part.design:
                    token = split_node(pin)[0]
                    instances[token] = top.name(token)
        if not instances:
            raise SpefError(f"{top.path}: no pin of an instance of {part.design} on any net")
        self.instances = sorted(instances, key=lambda token: instances[token])
        self.instance_names = [instances[token] for token in self.instances]
        self.ordinal = {token: index for index, token in enumerate(self.instances)}
        top_last = max(top.name_map, default=0)
        part_last = max(part.name_map, default=0)
        self.bases = [top_last + index * part_last for index in range(len(self.instances))]

        # the partition's ports and their nets
        part_ports = [part.name(fields[0]) for fields in part.ports]
        self.port_net = {}
        for name, net in part.nets.items():
            for port in net.ports:
                port = part.name(port)
                if port not in part_ports:
                    raise SpefError(f"{part.path}: net {part.name(name)} has *P {port}, not in *PORTS")
                self.port_net[port] = name

        # pieces that meet at a partition pin: ("top", None, net) and ("part", copy, net)
        parent = {}

        def find(piece):
            while parent[piece] != piece:
                parent[piece] = parent[parent[piece]]
                piece = parent[piece]
            return piece

        top_pins = {}
        for name, net in top.nets.items():
            for pin, cell in net.pins:
                instance, port = split_node(pin)
                if instance not in self.ordinal:
                    continue
                where = f"{top.path}: {top.name(instance)}:{port} on net {top.name(name)}"
                if cell != part.design:
                    raise SpefError(f"{where} is a pin of {cell}, not of {part.design}")
                port = part.name(port)
                if port not in part_ports:
                    raise SpefError(f"{where}: {part.design} has no such port")
                index = self.ordinal[instance]
                if (index, port) in top_pins:
                    raise SpefError(f"{where} is on a second net")
                top_pins[(index, port)] = name
                piece = ("top", None, name)
                parent.setdefault(piece, piece)
                if port in self.port_net:
                    other = ("part", index, self.port_net[port])
                    parent.setdefault(other, other)
                    first, second = sorted((find(piece), find(other)))
                    parent[second] = first
        for index in range(len(self.instances)):
            for name in self.port_net.values():
                piece = ("part", index, name)
                parent.setdefault(piece, piece)
        members = {}
        for piece in parent:
            members.setdefault(find(piece), []).append(piece)

        # Each joined net is named after its top net, or the first by name where a partition
        # carries one top net into another, as OpenSTA picks the net it keys parasitics on.
        # Pieces keep their node numbers, shifted past those of the pieces before them, and
        # the join nodes come last.
        self.piece_of = {}
        self.groups = {}
        for pieces in members.values():
            tops = sorted((piece for piece in pieces if piece[0] == "top"),
                          key=lambda piece: top.name(piece[2]).replace("\\", ""))
            ordered = tops + sorted(piece for piece in pieces if piece[0] == "part")
            name = self.token(ordered[0])
            offset = 0
            for piece in ordered:
                self.piece_of[piece] = (name, offset)
                offset += (top if piece[0] == "top" else part).max_id.get(piece[2], 0) + 1
            self.groups[name] = {"pieces": ordered, "next": offset + 1}
        self.join_node = {}
        for index in range(len(self.instances)):
            for port in part_ports:
                if port in self.port_net:
                    piece = ("part", index, self.port_net[port])
                elif (index, port) in top_pins:
                    piece = ("top", None, top_pins[(index, port)])
                else:
                    continue
                group = self.groups[self.piece_of[piece][0]]
                self.join_node[(index, port)] = f"{self.piece_of[piece][0]}:{group['next']}"
                group["next"] += 1
        self.top_joined = {piece[2] for piece in self.piece_of if piece[0] == "top"}
        self.part_joined = set(self.port_net.values())

    def token(self, piece):
        side, index, name = piece
        return name if side == "top" else self.prefixed(name, index)

    def prefixed(self, token, index):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.bases[index]}"
        return f"{self.instance_names[index]}{self.divider}{token}"

    def node(self, token, index):
        """The flat name of a node of the top (index None) or of partition copy index."""
        name, tail = split_node(token)
        if index is None:
            if tail is None:
                return token
            if tail.isdigit():
                found = self.piece_of.get(("top", None, name))
                if found is None or found == (name, 0):
                    return token
                return f"{found[0]}:{found[1] + int(tail)}"
            if name not in self.ordinal:
                return token
            key = (self.ordinal[name], self.part.name(tail))
            if key not in self.join_node:
                raise SpefError(f"{self.top.path}: node {token} ({self.top.name(name)}:{tail}) is on no net")
            return self.join_node[key]
        if tail is None:
            key = (index, self.part.name(token))
            if key not in self.join_node:
                raise SpefError(f"{self.part.path}: port node {token} is on no net")
            return self.join_node[key]
        if tail.isdigit():
            found = self.piece_of.get(("part", index, name))
            if found is not None:
                return f"{found[0]}:{found[1] + int(tail)}"
        return f"{self.prefixed(name, index)}:{tail}"

    def piece(self, net, index):
        """(connections, capacitors, resistors) of one net or piece in flat names and the
        top's units. A partition pin of the top and a port of the partition give way to
        their join node, and partition coordinates are dropped."""
        cap_factor = 1.0 if index is None else self.cap_factor
        res_factor = 1.0 if index is None else self.res_factor
        conn = []
        for fields in net.conn:
            key = fields[0]
            if index is None:
                if key == "*I" and split_node(fields[1])[0] in self.ordinal:
                    continue
                if key == "*N":
                    fields = [key, self.node(fields[1], None)] + fields[2:]
                conn.append(" ".join(fields))
            elif key == "*I":
                extra = fields[3:]
                kept = []
                while extra:
                    if extra[0] == "*C":
                        extra = extra[3:]
                    else:
                        kept += extra[:2]
                        extra = extra[2:]
                conn.append(" ".join([key, self.node(fields[1], index), fields[2]] + kept))
        caps = [[self.node(token, index) for token in fields[1:-1]] + [scale_value(fields[-1], cap_factor)]
                for fields in net.caps]
        resistors = [[self.node(token, index) for token in fields[1:-1]] + [scale_value(fields[-1], res_factor)]
                     for fields in net.resistors]
        return conn, caps, resistors


def factor(part_unit, top_unit):
    ratio = part_unit / top_unit
    return 1.0 if abs(ratio - 1) < 1e-9 else ratio


def write_net(out, name, total, conn, caps, resistors):
    out.write(f"\n*D_NET {name} {total}\n*CONN\n")
    for line in conn:
        out.write(line + "\n")
    if caps:
        out.write("*CAP\n")
        for number, fields in enumerate(caps, 1):
            out.write(f"{number} {' '.join(fields)}\n")
    if resistors:
        out.write("*RES\n")
        for number, fields in enumerate(resistors, 1):
            out.write(f"{number} {' '.join(fields)}\n")
    out.write("*END\n")


def join(top_path, part_path, out_path):
    started = time.monotonic()
    top = Level(top_path)
    part = Level(part_path)
    plan = Plan(top, part)

    temporary = out_path.with_name(out_path.name + ".partial")
    counts = {"top": 0, "part": 0}
    with open(temporary, "w") as out:
        # header, names and ports of the top
        for key in HEADER:
            value = top.header[key]
            if key == "*DATE":
                value = f'"{datetime.datetime.now():%H:%M:%S %A %B %d, %Y}"'
            elif key == "*PROGRAM":
                value = '"join_spef.py"'
            out.write(f"{key} {value}\n")
        out.write(f"// Written by flow/views/join_spef.py from {top_path} and, once for each of "
                  f"{' '.join(plan.instance_names)}, {part_path}\n")
        out.write("\n*NAME_MAP\n")
        for index, name in sorted(top.name_map.items()):
            out.write(f"*{index} {name}\n")
        for ordinal, base in enumerate(plan.bases):
            prefix = plan.instance_names[ordinal] + plan.divider
            for index, name in sorted(part.name_map.items()):
                out.write(f"*{index + base} {prefix}{name}\n")
        out.write("\n*PORTS\n")
        for fields in top.ports:
            out.write(" ".join(fields) + "\n")

        # nets of one level
        held_top = {}
        held_part = {}

        def top_net(name, net):
            if name in plan.top_joined:
                held_top[name] = net
            else:
                write_net(out, name, net.total, *plan.piece(net, None))
                counts["top"] += 1

        def part_net(name, net):
            if name in plan.part_joined:
                held_part[name] = net
                return
            total = scale_value(net.total, plan.cap_factor)
            for index in range(len(plan.instances)):
                write_net(out, plan.prefixed(name, index), total, *plan.piece(net, index))
                counts["part"] += 1

        read_sections(top_path, top_net, keep_elements=True)
        read_sections(part_path, part_net, keep_elements=True)

        # nets across the partition pins, and partition port nets that end there
        sides = {}
        for name, group in sorted(plan.groups.items(),
                                  key=lambda item: (item[1]["pieces"][0][0] != "top", item[0])):
            total = 0.0
            conn, caps, resistors = [], [], []
            for side, index, net_name in group["pieces"]:
                if side == "top":
                    net = held_top[net_name]
                    total += value_of(net.total)
                else:
                    net = held_part[net_name]
                    total += value_of(net.total) * plan.cap_factor
                found = plan.piece(net, index)
                conn += found[0]
                caps += found[1]
                resistors += found[2]
            write_net(out, name, f"{total:.6g}", conn, caps, resistors)
            if group["pieces"][0][0] == "top":
                count = sum(piece[0] == "part" for piece in group["pieces"])
                sides[count] = sides.get(count, 0) + 1
            else:
                counts["ends"] = counts.get("ends", 0) + 1
    os.replace(temporary, out_path)

    crossing = sum(sides.values())
    shares = ", ".join(f"{sides[count]} with {count}" for count in sorted(sides))
    print(f"{out_path}: {counts['top']} top nets, {counts['part']} partition nets in {len(plan.instances)} "
          f"copies ({' '.join(plan.instance_names)}), {crossing} nets joined across partition pins "
          f"({shares} partition sides), {counts.get('ends', 0)} partition port nets without a top side; "
          f"{time.monotonic() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's SPEF")
    parser.add_argument("--part", required=True, type=pathlib.Path, help="the partition's SPEF, same corner")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="flat SPEF to write")
    args = parser.parse_args()
    try:
        join(args.top, args.part, args.out)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"join_spef: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
