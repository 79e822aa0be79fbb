#!/usr/bin/env python3
"""Register cones of a functional ECO."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},.;\[\]:]")


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """A flat gate-level netlist as synthesis writes it."""

    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        self._parse(text, directions)

    def _parse(self, text, directions):
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                width = 1
                names = tokens[1:]
                if names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (head, width)
                continue
            if head == "wire":
                continue
            if head == "assign":
                fail(f"{self.path}: an assign statement is not handled: {statement.strip()[:80]}")
            self._cell(tokens, directions)
        for port, (direction, width) in self.ports.items():
            bits = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))

    def _cell(self, tokens, directions):
        master = tokens[0]
        name = tokens[1]
        if name.startswith("\\"):
            name = name[1:]
        if master not in directions:
            fail(f"{self.path}: cell {master} of {name} has no LEF")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            bits = []
            depth = 0
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    bits.append(token[1:] if token.startswith("\\") else token)
                position += 1
            pins[pin] = bits
        self.cells[name] = (master, pins)
        for pin, bits in pins.items():
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
            for pin_bit, net in zip(names, bits):
                direction = directions[master].get(pin_bit) or directions[master].get(pin)
                if direction is None:
                    fail(f"{self.path}: pin {pin_bit} of {master} has no direction in the LEF")
                if re.match(r"\d+'", net):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin_bit)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin_bit))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_macro(self, name):
        return self.cells[name][0].startswith("fake")

    def registers(self, prefix):
        return sorted(n for n, (master, _) in self.cells.items()
                      if n.startswith(prefix) and re.match(r"^(DFF|SDF)", master))

    def input_net(self, cell, pin):
        bits = self.cells[cell][1][pin]
        if len(bits) != 1:
            fail(f"{cell}/{pin} is not a one-bit pin")
        return bits[0]

    def leaf(self, net):
        """Name a cone's start point: a register output, a macro pin, a port or a constant."""
        match = re.match(r"\d+'[bh]([01])$", net)
        if match:
            return f"c:{match.group(1)}"
        kind, name, pin = self.driver.get(net, (None, None, None))
        if kind is None:
            fail(f"{self.path}: net {net} has no driver")
        if kind == "port":
            return f"p:{name}"
        if self.is_macro(name):
            return f"m:{name}:{pin}"
        if self.is_sequential(name):
            return f"q:{name}:{pin}"
        return None

    def cone(self, roots):
        """Gates between the roots and their start points."""
        gates = set()
        leaves = set()
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves.add(net)
                continue
            name = self.driver[net][1]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.cells[name]
            for pin, bits in pins.items():
                for bit in bits:
                    if self.driver.get(bit, ("", "", ""))[1] == name:
                        continue
                    stack.append(bit)
        return gates, leaves


def verilog_name(text):
    return "\\" + text + " "


def is_constant(net):
    return bool(re.match(r"\d+'", net))


def write_cut(netlist, registers, side, inputs, path):
    """Write the D cones of the registers as a module with the start points as inputs."""
    roots = {reg: netlist.input_net(reg, "D") for reg in registers}
    gates, leaves = netlist.cone(roots.values())
    leaf_names = {net: verilog_name(netlist.leaf(net)) for net in leaves}

    def name_of(net):
        if is_constant(net):
            return net
        return leaf_names.get(net) or verilog_name(f"{side}.{net}")

    lines = []
    ports = [verilog_name(leaf) for leaf in inputs] + [verilog_name(f"d:{reg}") for reg in registers]
    lines.append(f"module {side} ({', '.join(ports)});")
    lines += [f"  input {verilog_name(leaf)};" for leaf in inputs]
    lines += [f"  output {verilog_name('d:' + reg)};" for reg in registers]
    wires = set()
    for gate in gates:
        for bits in netlist.cells[gate][1].values():
            wires.update(name_of(bit) for bit in bits if bit not in leaf_names and not is_constant(bit))
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    for gate in sorted(gates):
        master, pins = netlist.cells[gate]
        connections = ", ".join(f".{pin}({name_of(bits[0])})" for pin, bits in pins.items())
        lines.append(f"  {master} {verilog_name(side + '.' + gate)} ({connections});")
    for reg, net in roots.items():
        lines.append(f"  assign {verilog_name('d:' + reg)} = {name_of(net)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def start_points(netlist, registers):
    _, leaves = netlist.cone(netlist.input_net(reg, "D") for reg in registers)
    return {netlist.leaf(net) for net in leaves}


def compare(old, new, registers, libs, work):
    """Prove each register's next state equal in both netlists; return the ones not proved."""
    inputs = sorted(start_points(old, registers) | start_points(new, registers))
    write_cut(old, registers, "gold", inputs, os.path.join(work, "gold.v"))
    write_cut(new, registers, "gate", inputs, os.path.join(work, "gate.v"))
    script = os.path.join(work, "compare.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -ignore_miss_func -overwrite {lib}\n")
        handle.write(f"read_verilog {os.path.join(work, 'gold.v')} {os.path.join(work, 'gate.v')}\n")
        handle.write("hierarchy -check\nflatten\nopt_clean\n")
        handle.write("equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple -undef\nequiv_status\n")
    log = os.path.join(work, "compare.log")
    print(f"eco_cones: comparing {len(registers)} next states, log in {log}")
    if os.environ.get("ECO_REUSE_LOG") != "1":
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            fail(f"the comparison stopped with exit {status.returncode}, see {log}")
    full = open(log).read() if os.path.exists(log) else ""
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate", full):
        if match.group(1) != match.group(2) or not match.group(1).startswith("d:"):
            fail(f"unexpected compare point {match.group(1)} / {match.group(2)}")
        unproven.add(match.group(1)[2:])
    summary = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", full, re.S)
    if not summary:
        fail(f"no equivalence summary in {log}")
    total, proven, left = (int(x) for x in summary.groups())
    print(f"eco_cones: {total} compare points, {proven} proved, {left} not proved")
    if total != len(registers):
        fail(f"{total} compare points for {len(registers)} registers")
    if left != len(unproven):
        fail(f"{left} unproven points but {len(unproven)} register names read")
    return sorted(unproven)


def lib_files(platform, libs_dir):
    """Unpack the SS libraries of the cells used, since the reader takes no gzip."""
    os.makedirs(libs_dir, exist_ok=True)
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            names.append(f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
    paths = []
    for name in names:
        source = os.path.join(platform, "lib", "NLDM", name)
        target = os.path.join(libs_dir, name[:-3])
        if not os.path.exists(target):
            with gzip.open(source, "rt") as src, open(target, "w") as dst:
                dst.write(src.read())
        paths.append(target)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", required=True, help="instance prefix of the changed module")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--tcl", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True, help="netlist difference as JSON")
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(args.platform, "lef", f"{m}.lef") for m in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")]
    directions = read_lef_directions(lefs)
    os.makedirs(args.work, exist_ok=True)

    # Read both netlists
    print(f"eco_cones: reading {args.old} and {args.new}")
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_regs = old.registers(args.prefix)
    new_regs = new.registers(args.prefix)
    added = sorted(set(new_regs) - set(old_regs))
    removed = sorted(set(old_regs) - set(new_regs))
    common = sorted(set(old_regs) & set(new_regs))
    print(f"eco_cones: {len(old_regs)} registers before, {len(new_regs)} after, {len(added)} added, {len(removed)} removed")

    # Compare the next state of every register that both keep
    libs = lib_files(args.platform, os.path.join(args.work, "libs"))
    unproven = compare(old, new, common, libs, args.work)
    print(f"eco_cones: {len(unproven)} of {len(common)} next states not proved equal")

    # Take in every register whose cone reads the next state of a changed one
    # The comparison treats each compared next state as a cut point where a cone reads it, so a
    # proof that leans on a point which is itself not proved stands for nothing.
    readers = {reg: set() for reg in common}
    for netlist in (old, new):
        d_nets = {netlist.input_net(reg, "D"): reg for reg in common}
        for reg in common:
            gates, _ = netlist.cone([netlist.input_net(reg, "D")])
            for gate in gates:
                for bits in netlist.cells[gate][1].values():
                    for bit in bits:
                        other = d_nets.get(bit)
                        if other and other != reg:
                            readers[other].add(reg)
    changed = set(unproven)
    work = list(changed)
    while work:
        reg = work.pop()
        for reader in readers[reg]:
            if reader not in changed:
                changed.add(reader)
                work.append(reader)
    changed = sorted(changed)
    print(f"eco_cones: {len(changed)} of {len(common)} registers have a new next state, "
          f"{len(changed) - len(unproven)} of them through a changed next state that their cone reads")

    # Collect the new cones
    targets = sorted(set(changed) | set(added))
    roots = {reg: new.input_net(reg, "D") for reg in targets}
    gates, leaves = new.cone(roots.values())
    old_gates, _ = old.cone(old.input_net(reg, "D") for reg in changed)
    print(f"eco_cones: new cones hold {len(gates)} gates; the old cones of the changed registers held {len(old_gates)}")

    def reference(net):
        leaf = new.leaf(net)
        if leaf:
            if leaf.startswith("q:") and leaf.split(":")[1] in added:
                return "new:" + leaf.split(":")[1]
            return leaf
        return "n:" + net

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the two synthesized netlists; do not edit\n")
        handle.write("set eco_added_registers {\n")
        for reg in added:
            handle.write(f"  {{{reg}}}\n")
        handle.write("}\n")
        handle.write("set eco_changed_registers {\n")
        for reg in changed:
            handle.write(f"  {{{reg}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for gate in sorted(gates):
            master, pins = new.cells[gate]
            connections = []
            for pin, bits in sorted(pins.items()):
                connections.append(f"{pin} {{{reference(bits[0])}}}")
            handle.write(f"  {{{gate}}} {master} {{{' '.join(connections)}}}\n")
        handle.write("}\n")
        handle.write("set eco_roots {\n")
        for reg in targets:
            handle.write(f"  {{{reg}}} {{{reference(roots[reg])}}}\n")
        handle.write("}\n")

    masters = {}
    for gate in gates:
        masters[new.cells[gate][0]] = masters.get(new.cells[gate][0], 0) + 1
    report = {
        "registers_before": len(old_regs),
        "registers_after": len(new_regs),
        "registers_added": added,
        "registers_removed": removed,
        "registers_changed": changed,
        "registers_not_proved": len(unproven),
        "new_cone_gates": len(gates),
        "old_cone_gates": len(old_gates),
        "new_cone_masters": dict(sorted(masters.items())),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
    print(f"eco_cones: wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
