#!/usr/bin/env python3
# Flat SPEF of the block: the top's parasitics with one copy of the slice's under each slice instance
import argparse
import os
import re
import sys

SUBNODE = re.compile(r"^\*(\d+):(\d+)$")
PIN = re.compile(r"^\*(\d+):(.+)$")


def fail(text):
    sys.exit(f"flat_spef: {text}")


def read_spef(path):
    """Header lines, name map, port lines and the D_NET sections, each a list of lines."""
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    current = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if section == "nets":
                if line.startswith("*D_NET"):
                    current = [line]
                elif line == "*END":
                    current.append(line)
                    nets.append(current)
                    current = None
                elif current is not None:
                    current.append(line)
                elif line.strip():
                    fail(f"{path}: unexpected line outside a net: {line}")
                continue
            if line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                current = [line]
            elif section == "header":
                header.append(line)
            elif section == "names" and line.strip():
                index, name = line.split(None, 1)
                name_map[int(index[1:])] = name
            elif section == "ports" and line.strip():
                ports.append(line)
    if current is not None:
        fail(f"{path}: the last net has no *END")
    return header, name_map, ports, nets


def split_net(lines, path):
    """Net token, total cap and the connection, cap and resistor lines of one D_NET."""
    fields = lines[0].split()
    if len(fields) != 3:
        fail(f"{path}: cannot read {lines[0]}")
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    part = None
    for line in lines[1:-1]:
        if line in parts:
            part = line
        elif part is None:
            fail(f"{path}: {fields[1]} has a line before *CONN: {line}")
        elif line.strip():
            parts[part].append(line.split())
    return fields[1], float(fields[2]), parts["*CONN"], parts["*CAP"], parts["*RES"]


def plain(name):
    """A SPEF or Verilog name without its escapes, to compare the two."""
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name)


def verilog_nets(path):
    names = set()
    declaration = re.compile(r"^\s*(wire|input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|[^\s;]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if not match:
                continue
            name = plain(match.group(5))
            names.add(name)
            if match.group(2):
                first, last = sorted((int(match.group(3)), int(match.group(4))))
                names.update(f"{name}[{bit}]" for bit in range(first, last + 1))
    return names


def slice_pins(top_netlist, slice_netlist, slice_cell):
    """The top's net at each bit of each slice instance's ports, from the two netlists."""
    bits = {}
    port = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;")
    with open(slice_netlist) as netlist:
        for line in netlist:
            match = port.match(line)
            if match and match.group(2):
                first, last = int(match.group(3)), int(match.group(4))
                step = -1 if first > last else 1
                bits[match.group(5)] = [f"{match.group(5)}[{bit}]" for bit in range(first, last + step, step)]
            elif match:
                bits[match.group(5)] = [match.group(5)]
    with open(top_netlist) as netlist:
        text = netlist.read()
    pins = {}
    instances = re.finditer(rf"^\s*{slice_cell}\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S)
    for instance in instances:
        name = plain(instance.group(1))
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(2)):
            value = connection.group(2)
            nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
            if connection.group(1) not in bits or len(bits[connection.group(1)]) != len(nets):
                fail(f"cannot match {name}.{connection.group(1)} with the slice's ports")
            for bit, net in zip(bits[connection.group(1)], nets):
                pins[(name, bit)] = plain(net)
    return pins


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slice-cell", default="srt_slice")
    parser.add_argument("--netlist", required=True, help="the flat netlist that the result is for")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_map, top_ports, top_nets = read_spef(args.top)
    _, slice_map, _, slice_nets = read_spef(args.slice)
    top_nets = [split_net(lines, args.top) for lines in top_nets]
    slice_nets = [split_net(lines, args.slice) for lines in slice_nets]

    # Slice copies and the top net at each of their pins
    boundary = {}
    copies = {}
    for net, _, connections, _, _ in top_nets:
        for fields in connections:
            if fields[0] == "*I" and fields[-2:] == ["*D", args.slice_cell]:
                match = PIN.match(fields[1])
                if not match:
                    fail(f"cannot read the slice pin {fields[1]}")
                instance = int(match.group(1))
                copies[instance] = top_map[instance]
                boundary[(instance, match.group(2))] = net
    if not copies:
        fail(f"{args.top} connects no {args.slice_cell} pin")
    order = sorted(copies, key=lambda index: copies[index])

    # Slice nets by index, and the net behind each port
    slice_net_index = {}
    port_net = {}
    for position, (net, _, connections, _, _) in enumerate(slice_nets):
        index = int(net[1:])
        slice_net_index[index] = position
        for fields in connections:
            if fields[0] == "*P":
                port_net[fields[1]] = index

    # Each top net at a slice pin takes the slice's side of that pin. The
    # subnodes of contribution j count from 1,000,000 (j + 1), and the pin
    # itself becomes that subnode of the top net. A pin whose port has no net
    # inside the slice keeps a node of its own in the same way.
    groups = {}
    joined = {}
    pin_node = {}
    count = {}
    for (instance, port), net in sorted(boundary.items(), key=lambda item: (copies[item[0][0]], item[0][1])):
        key = (instance, port_net.get(port, port))
        if key not in joined:
            count[net] = count.get(net, 0) + 1
            joined[key] = (net, 1000000 * count[net])
            if port in port_net:
                groups.setdefault(net, []).append(key)
        pin_node[(instance, port)] = joined[key]

    top_last = max(top_map)
    slice_last = max(slice_map)
    offsets = {instance: top_last + copy * slice_last for copy, instance in enumerate(order)}

    # A slice port whose top net has no parasitics of its own (an output that
    # the top leaves unread) still has its slice net, which the flat netlist
    # names after the top's net
    flat_names = verilog_nets(args.netlist)
    top_pins = slice_pins(args.top_netlist, args.slice_netlist, args.slice_cell)
    extra_map = {}
    renamed = {}
    for instance in order:
        for port, index in sorted(port_net.items()):
            if (instance, index) in joined:
                continue
            net = top_pins.get((copies[instance], port))
            if net is None:
                fail(f"{args.top_netlist} does not connect {copies[instance]}/{port}")
            if net in flat_names:
                new_index = top_last + len(order) * slice_last + len(extra_map) + 1
                extra_map[new_index] = spef_name(net)
                renamed[(instance, index)] = f"*{new_index}"

    def own_net(instance, index):
        return renamed.get((instance, index), f"*{index + offsets[instance]}")

    # Every net written must be one of the flat netlist's
    missing = [top_map[int(net[1:])] for net, _, _, _, _ in top_nets if plain(top_map[int(net[1:])]) not in flat_names]
    for instance in order:
        for net, _, _, _, _ in slice_nets:
            index = int(net[1:])
            if (instance, index) in joined or (instance, index) in renamed:
                continue
            if f"{copies[instance]}/{plain(slice_map[index])}" not in flat_names:
                missing.append(f"{copies[instance]}/{plain(slice_map[index])}")
    if missing:
        fail(f"{len(missing)} nets are not in {args.netlist}, such as {missing[0]}")

    def node_of_pin(instance, port):
        net, base = pin_node[(instance, port)]
        return f"{net}:{base}"

    def slice_token(token, instance, cache):
        if token in cache:
            return cache[token]
        offset = offsets[instance]
        match = SUBNODE.match(token)
        if match and int(match.group(1)) in slice_net_index:
            index = int(match.group(1))
            target = joined.get((instance, index))
            if target:
                result = f"{target[0]}:{target[1] + int(match.group(2))}"
            else:
                result = f"{own_net(instance, index)}:{match.group(2)}"
        elif token.startswith("*"):
            match = PIN.match(token)
            if not match:
                fail(f"cannot read the slice node {token}")
            result = f"*{int(match.group(1)) + offset}:{match.group(2)}"
        elif token in port_net:
            target = joined.get((instance, port_net[token]))
            if target:
                result = f"{target[0]}:{target[1]}"
            else:
                result = f"{own_net(instance, port_net[token])}:900000000"
        else:
            fail(f"cannot read the slice node {token}")
        cache[token] = result
        return result

    def top_token(token):
        match = PIN.match(token)
        if match and int(match.group(1)) in copies:
            return node_of_pin(int(match.group(1)), match.group(2))
        return token

    caches = {instance: {} for instance in order}

    def slice_part(position, instance):
        """Connections, caps and resistors of one slice net in one copy, without its ports."""
        _, total, connections, caps, resistors = slice_nets[position]
        cache = caches[instance]
        conns = []
        for fields in connections:
            if fields[0] == "*P":
                continue
            conns.append(["*I", slice_token(fields[1], instance, cache)] + fields[2:])
        cap_lines = [[slice_token(token, instance, cache) for token in fields[1:-1]] + [fields[-1]] for fields in caps]
        res_lines = [[slice_token(fields[1], instance, cache), slice_token(fields[2], instance, cache), fields[3]]
                     for fields in resistors]
        return total, conns, cap_lines, res_lines

    def write_net(out, net, total, conns, cap_lines, res_lines):
        out.write(f"\n*D_NET {net} {total:.6g}\n*CONN\n")
        for fields in conns:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for number, fields in enumerate(cap_lines, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*RES\n")
        for number, fields in enumerate(res_lines, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*END\n")

    written = 0
    # Written aside and renamed at the end, so that a failed run leaves no SPEF
    partial = args.out + ".part"
    with open(partial, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("*NAME_MAP\n")
        for index in sorted(top_map):
            out.write(f"*{index} {top_map[index]}\n")
        for instance in order:
            prefix = copies[instance] + "\\/"
            for index in sorted(slice_map):
                out.write(f"*{index + offsets[instance]} {prefix}{slice_map[index]}\n")
        for index in sorted(extra_map):
            out.write(f"*{index} {extra_map[index]}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")

        for net, total, connections, caps, resistors in top_nets:
            conns = [[fields[0], top_token(fields[1])] + fields[2:] for fields in connections
                     if not (fields[0] == "*I" and fields[-2:] == ["*D", args.slice_cell])]
            cap_lines = [[top_token(token) for token in fields[1:-1]] + [fields[-1]] for fields in caps]
            res_lines = [[top_token(fields[1]), top_token(fields[2]), fields[3]] for fields in resistors]
            for instance, index in groups.get(net, []):
                part_total, part_conns, part_caps, part_res = slice_part(slice_net_index[index], instance)
                total += part_total
                conns += part_conns
                cap_lines += part_caps
                res_lines += part_res
            write_net(out, net, total, conns, cap_lines, res_lines)
            written += 1

        for instance in order:
            for position, (net, _, _, _, _) in enumerate(slice_nets):
                index = int(net[1:])
                if (instance, index) in joined:
                    continue
                total, conns, cap_lines, res_lines = slice_part(position, instance)
                write_net(out, own_net(instance, index), total, conns, cap_lines, res_lines)
                written += 1

    os.replace(partial, args.out)
    unjoined = sum(1 for (instance, port) in boundary if port not in port_net)
    print(f"flat_spef: {len(renamed)} slice port nets named after a top net without parasitics")
    print(f"flat_spef: {len(order)} copies of {args.slice_cell} ({', '.join(copies[i] for i in order)}), "
          f"{len(boundary)} slice pins on {len(groups)} top nets, {unjoined} pins without a slice net, "
          f"{written} nets written to {args.out}")


if __name__ == "__main__":
    main()
