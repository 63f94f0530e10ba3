#!/usr/bin/env python3
# Flat SPEF of the top and its lanes

import argparse
import pathlib
import re
import sys
import time

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
NUMBER = re.compile(r"^-?[0-9.]+(?:[eE][-+]?[0-9]+)?$")


class StitchError(Exception):
    pass


def say(text):
    print(f"stitch_spef: {text}", flush=True)


# One level's SPEF: header, name map, ports and each net's lines
class Spef:

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.net_keys = set()
        self.blocks = {}
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                if line.startswith("*D_NET"):
                    section = "nets"
                    fields = line.split()
                    if len(fields) != 3:
                        raise StitchError(f"{self.path}:{number}: cannot read the net header '{line.strip()}'")
                    net = fields[1]
                    self.nets.append(net)
                    self.net_keys.add(net)
                    self.blocks[net] = [line]
                elif section == "nets":
                    if net is None:
                        if line.strip():
                            raise StitchError(f"{self.path}:{number}: line outside a net '{line.strip()}'")
                        continue
                    self.blocks[net].append(line)
                    if line.startswith("*END"):
                        net = None
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "header":
                    if line.strip():
                        self.header.append(line)
                elif section == "names" and line.strip():
                    key, name = line.split(None, 1)
                    self.names[key] = name.strip()
                elif section == "ports" and line.strip():
                    self.ports.append(line)
        if net is not None:
            raise StitchError(f"{self.path}: net {net} has no *END")
        if not self.nets:
            raise StitchError(f"{self.path}: no nets")

    def name(self, key):
        return self.names.get(key, key)

    # List a net's ports and pins
    def conn(self, net):
        entries = []
        for line in self.blocks[net][1:]:
            if line.startswith("*CAP"):
                break
            if line.startswith("*P ") or line.startswith("*I "):
                entries.append(line.split())
        return entries


# Flat names of every node, with each boundary net's top and lane parts joined at the lane pin
class Stitch:

    def __init__(self, top, lane, instances):
        self.top = top
        self.lane = lane
        self.instances = instances
        self.find_lanes()
        self.offsets = self.name_offsets()
        self.id_step = self.subnode_step()
        self.join_boundary()

    # Find the lane instances in the top's name map
    def find_lanes(self):
        by_name = {name: key for key, name in self.top.names.items()}
        self.lane_keys = {}
        for lane, instance in enumerate(self.instances):
            if instance not in by_name:
                raise StitchError(f"{self.top.path} has no instance {instance} in its name map")
            self.lane_keys[by_name[instance]] = lane

    # Give each lane instance its own range of name map keys
    def name_offsets(self):
        top_last = max(int(key[1:]) for key in self.top.names)
        lane_last = max(int(key[1:]) for key in self.lane.names)
        size = 10 ** len(str(max(top_last, lane_last)))
        return [size * (lane + 1) for lane in range(len(self.instances))]

    # Space the lanes' subnode numbers apart within a joined net
    def subnode_step(self):
        largest = 0
        for spef in (self.top, self.lane):
            for net in spef.nets:
                for line in spef.blocks[net]:
                    for token in line.split()[1:3]:
                        head, _, tail = token.rpartition(":")
                        if head in spef.net_keys and tail.isdigit():
                            largest = max(largest, int(tail))
        return 10 ** len(str(largest + 1))

    # Join each top net with the lane port nets behind its lane pins
    def join_boundary(self):
        port_net = {}
        for net in self.lane.nets:
            for entry in self.lane.conn(net):
                if entry[0] == "*P":
                    port_net[self.lane.name(entry[1])] = net
        self.port_net = port_net
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        joined_pins = 0
        for net in self.top.nets:
            for entry in self.top.conn(net):
                instance, _, pin = entry[1].rpartition(":")
                if entry[0] != "*I" or instance not in self.lane_keys:
                    continue
                lane = self.lane_keys[instance]
                if pin not in port_net:
                    raise StitchError(f"{self.lane.path} has no net on port {pin} of {self.instances[lane]}")
                parent[find(("lane", lane, port_net[pin]))] = find(("top", net))
                joined_pins += 1
        groups = {}
        for item in list(parent):
            groups.setdefault(find(item), []).append(item)

        # Name each joined net after a top net, as it is the highest in the hierarchy
        self.group_of = {}
        self.groups = {}
        for members in groups.values():
            tops = sorted(member[1] for member in members if member[0] == "top")
            if len(tops) != 1:
                raise StitchError(f"lane nets join top nets {' '.join(tops)}, and a net through a lane is not stitched")
            name = tops[0]
            self.groups[name] = members
            for member in members:
                self.group_of[member] = name
        self.junction = {}
        self.joined_pins = joined_pins
        lane_parts = sum(1 for member in self.group_of if member[0] == "lane")
        say(f"{joined_pins} lane pins join {lane_parts} lane port nets to {len(self.groups)} top nets")
        expected = len(self.instances) * len(port_net)
        if lane_parts != expected:
            missing = expected - lane_parts
            say(f"note: {missing} of {expected} lane port nets meet no top wire, so they keep their lane parasitics")

    def lane_key(self, lane, key):
        return f"*{int(key[1:]) + self.offsets[lane]}" if key.startswith("*") else key

    # Number subnodes: the top's as they are, lane N's from step 2N+1 and its pin node at step 2N+2
    def subnode(self, group, member, lane, node_id):
        offset = 0 if member[0] == "top" else self.id_step * (2 * lane + 1)
        return f"{group}:{offset + int(node_id)}"

    def pin_node(self, group, lane, pin):
        key = (lane, pin)
        if key not in self.junction:
            self.junction[key] = f"{group}:{self.id_step * (2 * lane + 2)}"
        return self.junction[key]

    # Rename one node of the top's SPEF
    def top_node(self, token):
        head, _, tail = token.rpartition(":")
        if not head:
            return token
        if head in self.lane_keys:
            lane = self.lane_keys[head]
            group = self.group_of.get(("lane", lane, self.port_net.get(tail)))
            if group is None:
                raise StitchError(f"lane pin {token} of {self.top.path} belongs to no joined net")
            return self.pin_node(group, lane, tail)
        group = self.group_of.get(("top", head))
        if group is not None and tail.isdigit():
            return self.subnode(group, ("top", head), 0, tail)
        return token

    # Rename one node of the lane's SPEF for one lane instance
    def lane_node(self, lane, token):
        head, _, tail = token.rpartition(":")
        if not head:
            net = self.port_net.get(self.lane.name(token))
            group = self.group_of.get(("lane", lane, net))
            if group is None:
                return f"{self.lane_key(lane, net)}:{self.id_step}"
            return self.pin_node(group, lane, self.lane.name(token))
        if head in self.lane.net_keys and tail.isdigit():
            member = ("lane", lane, head)
            group = self.group_of.get(member)
            if group is not None:
                return self.subnode(group, member, lane, tail)
        return f"{self.lane_key(lane, head)}:{tail}"

    # Rename one net part's capacitors and resistors
    # Ground capacitors on one node are summed, since the top's and the lane's SPEF each put one on the pin node.
    def body(self, lines, rename, merged_caps):
        section = None
        caps, resistors = [], []
        for line in lines[1:]:
            if line.startswith("*"):
                section = line.split()[0]
                if section not in SECTIONS and section != "*END" and section not in ("*P", "*I"):
                    raise StitchError(f"cannot read '{line.strip()}'")
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CAP" and len(fields) == 3 and NUMBER.match(fields[2]):
                node = rename(fields[1])
                if node not in merged_caps:
                    merged_caps[node] = 0.0
                    caps.append((node,))
                merged_caps[node] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4 and NUMBER.match(fields[3]):
                caps.append((rename(fields[1]), rename(fields[2]), fields[3]))
            elif section == "*RES" and len(fields) == 4 and NUMBER.match(fields[3]):
                resistors.append((rename(fields[1]), rename(fields[2]), fields[3]))
            else:
                raise StitchError(f"cannot read '{line.strip()}' in {section}")
        return caps, resistors

    def write_net(self, output, name, total, conn, parts):
        merged_caps = {}
        caps, resistors = [], []
        for lines, rename in parts:
            part_caps, part_resistors = self.body(lines, rename, merged_caps)
            caps += part_caps
            resistors += part_resistors
        output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        output.writelines(conn)
        output.write("*CAP\n")
        for number, cap in enumerate(caps, 1):
            if len(cap) == 1:
                output.write(f"{number} {cap[0]} {merged_caps[cap[0]]:.6g}\n")
            else:
                output.write(f"{number} {cap[0]} {cap[1]} {cap[2]}\n")
        output.write("*RES\n")
        for number, resistor in enumerate(resistors, 1):
            output.write(f"{number} {resistor[0]} {resistor[1]} {resistor[2]}\n")
        output.write("*END\n\n")

    def lane_conn(self, lane, line):
        fields = line.split()
        instance, _, pin = fields[1].rpartition(":")
        fields[1] = f"{self.lane_key(lane, instance)}:{pin}"
        return " ".join(fields) + "\n"

    # Write the flat file: top nets, lane nets under each instance, then the joined nets
    def write(self, path):
        written = 0
        with open(path, "w") as output:
            for line in self.top.header:
                if line.startswith("*DATE"):
                    line = f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n'
                output.write(line)
            output.write("\n*NAME_MAP\n")
            for key, name in self.top.names.items():
                output.write(f"{key} {name}\n")
            for lane, instance in enumerate(self.instances):
                for key, name in self.lane.names.items():
                    output.write(f"{self.lane_key(lane, key)} {instance}/{name}\n")
            output.write("\n*PORTS\n")
            output.writelines(self.top.ports)
            output.write("\n")

            say(f"writing the top's {len(self.top.nets)} nets")
            for net in self.top.nets:
                if ("top", net) in self.group_of:
                    continue
                lines = self.top.blocks[net]
                conn = [line for line in lines[1:] if line.startswith(("*P ", "*I "))]
                total = float(lines[0].split()[2])
                self.write_net(output, net, total, conn, [(lines, self.top_node)])
                written += 1
            for lane, instance in enumerate(self.instances):
                say(f"writing {instance}'s {len(self.lane.nets)} nets")
                rename = lambda token, lane=lane: self.lane_node(lane, token)
                for net in self.lane.nets:
                    if ("lane", lane, net) in self.group_of:
                        continue
                    lines = self.lane.blocks[net]
                    conn = [self.lane_conn(lane, line) for line in lines[1:] if line.startswith("*I ")]
                    total = float(lines[0].split()[2])
                    self.write_net(output, self.lane_key(lane, net), total, conn, [(lines, rename)])
                    written += 1

            say(f"writing {len(self.groups)} nets that cross a lane pin")
            for name, members in self.groups.items():
                conn, parts, total = [], [], 0.0
                for member in sorted(members, key=lambda member: (member[0] != "top", member[1:])):
                    if member[0] == "top":
                        lines = self.top.blocks[member[1]]
                        for line in lines[1:]:
                            if line.startswith("*P ") or line.startswith("*I "):
                                if line.split()[1].rpartition(":")[0] not in self.lane_keys:
                                    conn.append(line)
                        parts.append((lines, self.top_node))
                    else:
                        lane, net = member[1], member[2]
                        lines = self.lane.blocks[net]
                        conn += [self.lane_conn(lane, line) for line in lines[1:] if line.startswith("*I ")]
                        parts.append((lines, lambda token, lane=lane: self.lane_node(lane, token)))
                    total += float(lines[0].split()[2])
                self.write_net(output, name, total, conn, parts)
                written += 1
        return written


def main():
    parser = argparse.ArgumentParser(description="Write one SPEF for the top with every lane instance inside it")
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--lane", required=True, type=pathlib.Path)
    parser.add_argument("--instance", required=True, action="append", help="lane instance, in order")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    start = time.time()
    try:
        say(f"reading {args.top}")
        top = Spef(args.top)
        say(f"reading {args.lane}")
        lane = Spef(args.lane)
        stitch = Stitch(top, lane, args.instance)
        temporary = args.output.with_name(args.output.name + ".tmp")
        nets = stitch.write(temporary)
        temporary.replace(args.output)
    except (StitchError, OSError) as error:
        print(f"stitch_spef: FAIL, {error}", flush=True)
        sys.exit(1)
    say(f"wrote {nets} nets to {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
