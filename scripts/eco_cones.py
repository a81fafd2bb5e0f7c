#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py
# Logic patch between two synthesized netlists
# ------------------------------------------------------------------
"""Finds the registers, clock gates, macros and output ports whose
fan-in cone differs between the frozen and the patched synthesis, and
writes the patched cones as a Tcl file for flow/eco1_patch.tcl."""

import argparse
import gzip
import hashlib
import random
import re
import sys

# ==================================================================
# Liberty pin directions
# ==================================================================


def read_liberty(paths):
    directions = {}
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def is_boundary(cell):
    base = base_name(cell)
    return (base.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or base.startswith("fakeram"))


# ==================================================================
# Netlist
# ==================================================================


class Netlist:
    def __init__(self, path, directions):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]

        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                else:
                    sys.exit(f"eco_cones: inout port {name} is not handled")
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)

        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(([^()]*)\)")
        for cell, name, pins in instance.findall(body):
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            if cell not in directions:
                sys.exit(f"eco_cones: no Liberty cell {cell} for {name}")
            connections = {}
            for pin, net in connection.findall(pins):
                net = net.strip()
                if net == "":
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: cell {cell} has no pin {pin}")
                # A bus pin takes a concatenation, most significant bit first
                if net.startswith("{"):
                    bits = [b.strip() for b in net.strip("{} ").split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - i}]", b) for i, b in enumerate(bits)]
                else:
                    pairs = [(pin, net)]
                for pin_bit, bit in pairs:
                    bit = bit.lstrip("\\").strip()
                    if "'" in bit:
                        sys.exit(f"eco_cones: constant on {name}/{pin_bit} is not handled")
                    connections[pin_bit] = bit
                    directions[cell].setdefault(pin_bit, direction)
                    if direction == "output":
                        if bit in self.driver:
                            sys.exit(f"eco_cones: net {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
            self.cells[name] = (cell, connections)
        if "assign" in body:
            sys.exit("eco_cones: assign statements are not handled")

    def endpoints(self, directions):
        """Every input pin of a boundary cell, and every output port"""
        points = {}
        for name, (cell, connections) in self.cells.items():
            if not is_boundary(cell):
                continue
            for pin, net in connections.items():
                if directions[cell][pin] == "input":
                    points[("pin", name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def read_drivers(path, directions):
    """Driving instance of each net of a netlist whose cells may be of any
    threshold flavour, and its loads, with whether a buffer is among them"""
    by_base = {}
    for cell, pins in directions.items():
        by_base.setdefault(base_name(cell), pins)
    drivers = {}
    loads = {}
    with open(path) as stream:
        text = stream.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for cell, name, pins in instance.findall(text):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        directions_of = by_base.get(base_name(cell))
        if directions_of is None:
            continue
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                continue
            net = net.lstrip("\\").strip()
            if directions_of.get(pin) == "output":
                drivers[net] = name.lstrip("\\")
            else:
                count, buffered = loads.get(net, (0, False))
                loads[net] = (count + 1, buffered or base_name(cell).startswith("BUF"))
    return drivers, loads


# ==================================================================
# Cone values
# ==================================================================


class Cones:
    """Values of the logic that drives a net under random leaf values,
    down to boundary cells, input ports and tie cells. A leaf gets the
    same random word in both netlists, so equal functions give equal
    words and a changed one almost surely a different word."""

    width = 1 << 14

    def __init__(self, netlist, directions, functions, new_cells=()):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.new_cells = set(new_cells)
        self.mask = (1 << self.width) - 1
        self.values = {}
        self.reads_new = {}
        self.compiled = {}
        self.supports = {}

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven",)
        if source[0] == "port":
            return ("port", source[1])
        cell, _ = self.netlist.cells[source[1]]
        if is_boundary(cell):
            return ("boundary", source[1], source[2])
        return None

    def leaf_value(self, leaf):
        if leaf == ("undriven",):
            return 0
        seed = int.from_bytes(hashlib.sha1(repr(leaf).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            base = base_name(cell)
            if base.startswith("TIEHI"):
                text = "M"
            elif base.startswith("TIELO"):
                text = "0"
            else:
                if key not in self.functions:
                    sys.exit(f"eco_cones: no function for {cell}/{pin}")
                text = self.functions[key]
                text = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(f"({text}) & M", f"{cell}/{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                self.reads_new[current] = leaf[0] == "boundary" and leaf[1] in self.new_cells
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if self.directions[cell][p] == "input"}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            words = {p: self.values[n] for p, n in inputs.items()}
            words["M"] = self.mask
            self.values[current] = eval(self.function(cell, pin), {}, {"v": words, "M": self.mask})
            self.reads_new[current] = any(self.reads_new[n] for n in inputs.values())
            stack.pop()
        return self.values[net]

    def support(self, net, cap):
        """Leaves of the cone of a net, or None when there are more than cap"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf == ("undriven",) else frozenset([leaf])
                stack.pop()
                continue
            _, name, _ = self.netlist.driver[current]
            cell, connections = self.netlist.cells[name]
            inputs = [n for p, n in connections.items() if self.directions[cell][p] == "input"]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            leaves = set()
            for other in inputs:
                if self.supports[other] is None:
                    leaves = None
                    break
                leaves |= self.supports[other]
                if len(leaves) > cap:
                    leaves = None
                    break
            self.supports[current] = None if leaves is None else frozenset(leaves)
            stack.pop()
        return self.supports[net]

    def exact(self, net, order):
        """Truth table of a net over every value of the leaves in order"""
        width = 1 << len(order)
        mask = (1 << width) - 1
        words = {}
        for index, leaf in enumerate(order):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            words[leaf] = (pattern * (mask // ((1 << (2 * block)) - 1))) & mask if 2 * block <= width else pattern & mask
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = 0 if leaf == ("undriven",) else words[leaf]
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if self.directions[cell][p] == "input"}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            local = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(self.function(cell, pin), {}, {"v": local, "M": mask})
            stack.pop()
        return values[net]

    def gates(self, nets, reuse):
        """Combinational cells in the cones of the nets, down to nets that
        reuse() finds an equal start net for"""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None or (net not in nets and reuse(net)):
                continue
            _, name, _ = self.netlist.driver[net]
            found.add(name)
            cell, connections = self.netlist.cells[name]
            for pin, other in connections.items():
                if self.directions[cell][pin] == "input":
                    stack.append(other)
        return found


# ==================================================================
# Patch
# ==================================================================


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="text summary")
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)

    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit("eco_cones: the ports differ between the two netlists")

    frozen_points = frozen.endpoints(directions)
    patched_points = patched.endpoints(directions)

    removed_boundary = sorted(n for n, (c, _) in frozen.cells.items() if is_boundary(c) and n not in patched.cells)
    if removed_boundary:
        sys.exit("eco_cones: registers removed by the patch are not handled: " + " ".join(removed_boundary[:10]))

    new_boundary = sorted(n for n, (c, _) in patched.cells.items() if is_boundary(c) and n not in frozen.cells)
    for name in new_boundary:
        base = base_name(patched.cells[name][0])
        if not base.startswith("DFF"):
            sys.exit(f"eco_cones: new {base} {name} is not handled, only new flip-flops")
    for name, (cell, _) in patched.cells.items():
        if is_boundary(cell) and name in frozen.cells and base_name(frozen.cells[name][0]) != base_name(cell):
            sys.exit(f"eco_cones: {name} changed from {frozen.cells[name][0]} to {cell}")

    frozen_cones = Cones(frozen, directions, functions)
    patched_cones = Cones(patched, directions, functions, new_boundary)

    # Changed endpoints: those of new cells, those whose value differs
    # under the random leaf values, and those that read a new cell
    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] == "pin" and point[1] in new_boundary:
            changed.append(point)
            continue
        if point not in frozen_points:
            sys.exit(f"eco_cones: endpoint {point} is new on an existing cell")
        if patched_cones.value(net) != frozen_cones.value(frozen_points[point]) or patched_cones.reads_new[net]:
            changed.append(point)

    # Clock pins of existing cells must keep their source
    for point in changed:
        if point[0] == "pin" and point[1] not in new_boundary and point[2] in ("CLK",):
            sys.exit(f"eco_cones: the clock of {point[1]} changed")

    # A net of the patched cones is taken from the start database, so that
    # only the logic that differs is copied, when a net of the frozen
    # netlist that the routed netlist still has, with the same driver,
    # reads the same leaves (at most reuse_leaves of them) and has the same
    # truth table over all their values. Equal random words only pick the
    # candidates; the truth tables prove them.
    # A net that the routed netlist gives more than reuse_loads loads, or a
    # buffer tree, is not taken: its paths are long already, and in run E1
    # two new loads on the read data's reset gate cost its outputs 47 ps.
    reuse_leaves = 20
    reuse_loads = 8
    routed_drivers, routed_loads = read_drivers(args.routed, directions)
    frozen_words = {}
    for net, source in frozen.driver.items():
        if source[0] != "cell" or is_boundary(frozen.cells[source[1]][0]):
            continue
        if routed_drivers.get(net) != source[1]:
            continue
        count, buffered = routed_loads.get(net, (0, False))
        if count > reuse_loads or buffered:
            continue
        frozen_words.setdefault(frozen_cones.value(net), []).append(net)

    reused = {}

    def reuse(net):
        if net in reused:
            return reused[net]
        reused[net] = None
        if patched_cones.reads_new.get(net, True):
            return None
        leaves = patched_cones.support(net, reuse_leaves)
        if not leaves:
            return None
        order = sorted(leaves)
        table = None
        for candidate in frozen_words.get(patched_cones.value(net), []):
            if frozen_cones.support(candidate, reuse_leaves) != leaves:
                continue
            if table is None:
                table = patched_cones.exact(net, order)
            if frozen_cones.exact(candidate, order) == table:
                reused[net] = candidate
                break
        return reused[net]

    cone_nets = {patched_points[p] for p in changed if not (p[0] == "pin" and p[2] == "CLK")}
    for net in cone_nets:
        patched_cones.value(net)
    gates = sorted(patched_cones.gates(cone_nets, reuse))

    # Nets inside the copied cones get new names; every other net that a
    # copied cell reads is a leaf in the routed database
    def net_token(net):
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        if source[0] == "port":
            return f"port {tcl_word(source[1])}"
        name, pin = source[1], source[2]
        cell = patched.cells[name][0]
        if is_boundary(cell):
            if name in new_boundary:
                return f"new {tcl_word(name + '/' + pin)}"
            return f"pin {tcl_word(name)} {pin}"
        if name not in gates:
            old = reuse(net)
            if old is None:
                sys.exit(f"eco_cones: net {net} is neither copied nor reused")
            return f"old {tcl_word(old)} {tcl_word(frozen.driver[old][1])}"
        return f"new {tcl_word(net)}"

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from\n")
        out.write(f"#   frozen  {args.frozen}\n#   patched {args.patched}\n\n")
        out.write("set eco_new_flops {\n")
        for name in new_boundary:
            cell, connections = patched.cells[name]
            clock = connections.get("CLK")
            out.write(f"  {{{tcl_word(name)} {cell} {{{net_token(clock)}}}}}\n")
        out.write("}\n\nset eco_gates {\n")
        for name in gates:
            cell, connections = patched.cells[name]
            pins = " ".join(f"{{{pin} {net_token(net)}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{tcl_word(name)} {cell} {{{pins}}}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for point in changed:
            if point[0] == "pin" and point[2] == "CLK":
                continue
            net = patched_points[point]
            if point[0] == "pin":
                out.write(f"  {{pin {tcl_word(point[1])} {point[2]} {{{net_token(net)}}}}}\n")
            else:
                out.write(f"  {{port {tcl_word(point[1])} - {{{net_token(net)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        reused = len({net_token(n) for name in gates for p, n in patched.cells[name][1].items() if net_token(n).startswith("old")})
        out.write(f"eco_cones: {len(new_boundary)} new flip-flops, {len(changed)} changed endpoints, {len(gates)} cells to copy, {reused} start nets reused\n")
        for name in new_boundary:
            out.write(f"new flop     {name} {patched.cells[name][0]}\n")
        for point in changed:
            if point[0] == "pin" and point[1] in new_boundary:
                continue
            out.write("changed      " + " ".join(point[1:]) + "\n")
    with open(args.report) as summary:
        print(summary.readline().rstrip())


if __name__ == "__main__":
    main()
