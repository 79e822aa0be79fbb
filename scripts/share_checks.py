#!/usr/bin/env python3
# Gated and SLVT shares of a netlist

import argparse
import fnmatch
import glob
import os
import re
import sys

GATED_MIN = 0.90
SLVT_MAX = 0.32
CLOCK_MUXES = {
    "u_core_clock_mux.u_ao22": "core_clk",
    "u_dfe_clock_mux.u_ao22": "dfe_clk",
    "u_ring_clock_mux.u_ao22": "ring_clk",
}
FUNCTIONAL_CLOCKS = ("core_clk", "dfe_clk", "ring_clk")
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def read_settings(paths):
    # Plain "set name value" lines of the layout settings, each file over the ones before
    values = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL settings {path} are missing")
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}\"")
    return values


class SramGates:
    # The SRAM clock gates are the clock gates that sram_gate_pattern names; without it there are none
    def __init__(self, settings):
        self.pattern = settings.get("sram_gate_pattern")
        count = settings.get("sram_gate_count")
        self.count = int(count) if count is not None else None

    def __bool__(self):
        return self.pattern is not None

    def match(self, name):
        return self.pattern is not None and fnmatch.fnmatchcase(name, self.pattern)


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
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
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 4:
        raise SystemExit(f"FAIL cannot read the cell views: missing {missing or 'standard-cell LEFs'}")
    return paths


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text, separator):
    # Split at separators outside escaped names, parentheses and braces
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if len(modules) != 1:
            raise SystemExit(f"FAIL {path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index(";") + 1:]
        for statement in split_top(body, ";"):
            self.read_statement(statement.strip())
        if not self.cells:
            raise SystemExit(f"FAIL {path}: no instances read")

    def read_statement(self, statement):
        if not statement or statement.startswith("endmodule"):
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            names = [net_name(name) for name in match.group(4).split(",")]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = names
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.aliases[net_name(left)] = net_name(right)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"FAIL {self.path}: unparsed statement: {statement[:120]}")
        master, name, pins_text = match.group(1), net_name(match.group(2)), match.group(3)
        if master not in self.directions:
            raise SystemExit(f"FAIL {self.path}: instance {name} of unknown master {master}")
        pins = {}
        for connection in split_top(pins_text, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
            if not pin_match:
                raise SystemExit(f"FAIL {self.path}: unparsed connection of {name}: {connection[:80]}")
            expression = pin_match.group(2).strip()
            if not expression or expression.startswith("{") or "'" in expression:
                continue
            pins[pin_match.group(1)] = net_name(expression)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.directions[master].get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver and seen < 8:
            net = self.aliases[net]
            seen += 1
        return net

    def port_behind(self, net):
        # Port that reaches a net through buffers only
        for _ in range(16):
            if net is None:
                return None
            net = self.resolve(net)
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            master, pins = self.cells[self.driver[net][0]]
            if not BUFFER.match(master):
                return None
            net = pins.get("A")
        return None

    def trace_clock(self, net):
        # Walk back from a clock pin's net to a clock mux: (domain, gates passed, path of drivers)
        gates = []
        path = []
        for _ in range(64):
            net = self.resolve(net)
            if net in self.inputs:
                return None, gates, path + [f"port {net}"]
            if net not in self.driver:
                return None, gates, path + [f"undriven {net}"]
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            path.append(name)
            if name in CLOCK_MUXES:
                return CLOCK_MUXES[name], gates, path
            if master.startswith("AO22") and self.port_behind(pins.get("A1")) in FUNCTIONAL_CLOCKS \
                    and self.port_behind(pins.get("B1")) == "scan_clk":
                return self.port_behind(pins["A1"]), gates, path
            if GATE.match(master):
                gates.append(name)
                net = pins.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                return None, gates, path + [f"stopped at {master}"]
            if net is None:
                return None, gates, path + ["unconnected input"]
        return None, gates, path + ["too deep"]


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL netlist {path} is missing")
    print(f"shares: reading {path}", flush=True)
    netlist = Netlist(path, lef_directions(platform_lefs()))
    print(f"shares: {len(netlist.cells)} instances in {netlist.top}", flush=True)
    return netlist


def flop_domains(netlist):
    # Domain and gates of every flip-flop, and the flops that reach no clock mux
    traced = {}
    lost = []
    for name, (master, pins) in netlist.cells.items():
        if not FLOP.match(master):
            continue
        if "CLK" not in pins:
            lost.append((name, ["no clock net"]))
            continue
        domain, gates, path = netlist.trace_clock(pins["CLK"])
        if domain is None:
            lost.append((name, path))
        else:
            traced[name] = (domain, gates)
    return traced, lost


def gated_share(netlist, traced, lost, sram=SramGates({})):
    core = [name for name, (domain, _) in traced.items() if domain == "core_clk"]
    gated = [name for name in core if any(not sram.match(gate) for gate in traced[name][1])]
    by_domain = {}
    for domain, _ in traced.values():
        by_domain[domain] = by_domain.get(domain, 0) + 1
    print("shares: flip-flops by domain: " + ", ".join(f"{d} {n}" for d, n in sorted(by_domain.items())))
    gate_loads = {}
    for name in gated:
        gate = [gate for gate in traced[name][1] if not sram.match(gate)][-1]
        gate_loads[gate] = gate_loads.get(gate, 0) + 1
    print(f"shares: {len(gate_loads)} clock gates carry core_clk flip-flops")
    for gate, count in sorted(gate_loads.items()):
        print(f"  {gate:45s} {count:6d}")
    if lost:
        print(f"shares: {len(lost)} flip-flops reach no clock mux, for example:")
        for name, path in lost[:5]:
            print(f"  {name}: {' <- '.join(path)}")
    if not core:
        return None, 0, 0
    return len(gated) / len(core), len(gated), len(core)


def slvt_share(netlist):
    counted = slvt = skipped = 0
    for master, _ in netlist.cells.values():
        if master.startswith("fake"):
            continue
        if PHYSICAL_ONLY.match(master):
            skipped += 1
            continue
        counted += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    print(f"shares: {counted} standard cells counted, {slvt} SLVT, {skipped} tap, fill and decap cells left out")
    return (slvt / counted if counted else None), slvt, counted


def sram_gate_feeds(netlist, sram):
    # How each SRAM clock gate takes its clock: domain, leaf buffer, what the leaf hangs on, pads, faults
    feeds = {}
    for name, (master, pins) in sorted(netlist.cells.items()):
        if not GATE.match(master) or not sram.match(name):
            continue
        domain, gates, path = netlist.trace_clock(pins.get("CLK"))
        faults = []
        if domain is None:
            faults.append(f"clock reaches no clock mux ({' <- '.join(path)})")
        if gates:
            faults.append(f"clock passes {', '.join(gates)}")
        # The clock tree stage names each macro clock pin's leaf buffer clk_macro_* and each tap driver clk_tap_*
        buffers = [driver for driver in path if driver in netlist.cells and BUFFER.match(netlist.cells[driver][0])]
        leaf = next((driver for driver in buffers if driver.startswith("clk_macro_")), buffers[0] if buffers else "-")
        pads = buffers.index(leaf) if leaf in buffers else 0
        above = path[path.index(leaf) + 1:] if leaf in path else []
        tap = next((driver for driver in above if driver.startswith("clk_tap_")), None)
        if tap:
            source = f"tap {tap}"
        elif above:
            source = f"{domain or '-'} tree, {above[0]}"
        else:
            source = "-"
        # The leaf and any pad below it must each drive one pin alone
        for driver in buffers[:pads + 1]:
            net = netlist.resolve(netlist.cells[driver][1].get("Y", ""))
            count = len(netlist.loads.get(net, []))
            if count != 1:
                faults.append(f"{driver} drives {count} pins")
        if leaf == "-":
            faults.append("no buffer drives its clock pin")
        output = netlist.resolve(pins.get("GCLK", ""))
        loads = netlist.loads.get(output, [])
        feeds[name] = {"domain": domain or "-", "master": master, "leaf": leaf,
                       "leaf_cell": netlist.cells[leaf][0] if leaf in netlist.cells else "-",
                       "source": source, "pads": pads, "loads": loads, "faults": faults}
    return feeds


def macro_clock_drivers(netlist, traced, sram=SramGates({}), feeds=None):
    # Driver of each SRAM clock pin, and whether a gate lies between it and its mux
    # A pin behind its own SRAM gate is good when that gate takes its clock from an ungated one-pin leaf.
    rows = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if not master.startswith("fake"):
            continue
        for pin in MACRO_CLOCK_PINS:
            if pin not in pins:
                continue
            net = netlist.resolve(pins[pin])
            driver, driver_master = "-", "-"
            if net in netlist.driver:
                driver = netlist.driver[net][0]
                driver_master = netlist.cells[driver][0]
            domain, gates, _ = netlist.trace_clock(pins[pin])
            good = domain is not None and not gates and BUFFER.match(driver_master) is not None
            if sram and gates == [driver] and sram.match(driver):
                feed = (feeds or {}).get(driver, {})
                good = domain is not None and not feed.get("faults", ["not traced"]) and len(feed["loads"]) == 1
            rows.append((name, pin, domain or "-", driver, driver_master, ",".join(gates) or "none", good))
    return rows


def verdict(failures, label, value, limit, good, detail):
    figure = "not measured" if value is None else detail
    if value is None or not good:
        failures.append(label)
        print(f"FAIL {label}: {figure} (limit {limit})")
    else:
        print(f"PASS {label}: {figure} (limit {limit})")


def read_clock_figures(path):
    figures = {"gates": [], "sram_gates": []}
    if not os.path.exists(path):
        raise SystemExit(f"FAIL clock figures {path} are missing; run the clock checks first")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "gate":
                figures["gates"].append(words[1:])
            elif words[0] == "sram_gate":
                figures["sram_gates"].append(words[1:])
            else:
                figures[words[0]] = " ".join(words[1:])
    for key in ("database", "parasitics", "gate_window", "gate_earliest", "gate_latest"):
        if key not in figures:
            raise SystemExit(f"FAIL clock figures {path} have no {key}")
    if len(figures["gates"]) == 0:
        raise SystemExit(f"FAIL clock figures {path} list no gates")
    return figures


def read_enable_figures(folder, gates):
    # Rows of the two corners' enable checks, by gate, and the faults found in them
    corners = {}
    faults = []
    for corner in ("SS", "FF"):
        path = os.path.join(folder or "", f"enables_{corner}.txt")
        if not folder or not os.path.exists(path):
            raise SystemExit(f"FAIL gate enable figures {path} are missing; run check_gate_enables first")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t")[0] != "gate":
            raise SystemExit(f"FAIL gate enable figures {path} have no heading")
        rows = {}
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 8:
                raise SystemExit(f"FAIL gate enable figures {path}: unparsed line: {line[:120]}")
            row = dict(zip(("gate", "register", "between", "check", "slack", "capture", "gate_clock", "faults"), fields))
            rows[row["gate"]] = row
            if row["faults"]:
                faults.append(f"{row['gate']} at {corner}: {row['faults']}")
            elif not re.match(r"^-?[0-9.]+$", row["slack"]) or float(row["slack"]) < 0:
                faults.append(f"{row['gate']} at {corner}: slack {row['slack']}")
        if sorted(rows) != sorted(gates):
            faults.append(f"{corner} lists {len(rows)} gates, the netlist has {len(gates)}")
        corners[corner] = rows
    return corners, faults


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def enable_rows(setup, hold):
    rows = []
    for gate in sorted(setup, key=lambda name: float(setup[name]["slack"]) if setup[name]["slack"] != "-" else -1e9):
        late = hold.get(gate, {})
        rows.append((gate, f"``{setup[gate]['register']}``", f"``{setup[gate]['between']}``",
                     setup[gate]["slack"], setup[gate]["capture"], late.get("slack", "-"), late.get("capture", "-"),
                     f"{setup[gate]['check']}, {late.get('check', '-')}"))
    return rows


def worst(rows):
    timed = [row for row in rows.values() if row["slack"] != "-"]
    untimed = [row["gate"] for row in rows.values() if row["slack"] == "-"]
    if untimed or not timed:
        return f"not timed ({', '.join(untimed) or 'no gates'})"
    row = min(timed, key=lambda row: float(row["slack"]))
    return f"{float(row['slack']):.1f} ps ({row['gate']})"


def sram_section(figures, feeds, setup, hold, faults):
    # The SRAM clock gates, their feeds and their enables, apart from the regional gates
    arrivals = {row[0]: row[1:] for row in figures["sram_gates"]}
    rows = []
    for gate in sorted(set(arrivals) | set(feeds)):
        clock, clock_late, pin, pin_late = arrivals.get(gate, ("-", "-", "-", "-"))
        feed = feeds.get(gate, {})
        rows.append((gate, pin, clock, feed.get("master", "-"), feed.get("leaf", "-"), feed.get("leaf_cell", "-"),
                     feed.get("source", "-"), feed.get("pads", "-"), clock_late, pin_late))
    if faults:
        enable_verdict = "The check found these faults:\n\n" + "\n".join(f"- {fault}" for fault in faults)
    else:
        enable_verdict = ("Every enable comes from a register of its own through buffers and inverters only,\n"
                          "and no exception of the constraints touches these paths.")
    return f"""
SRAM clock gates
----------------

Each SRAM clock pin has a clock gate of its own, placed at the pin. The gate
takes its clock from a leaf buffer that drives nothing else, on an ungated
tap of the ``core_clk`` trunk or on the ``dfe_clk`` tree, with the pad
buffers that the clock tree put between the leaf and the gate. These gates
are not regional gates and stay out of the gate window above. Arrivals are
late, at SS, in ps from the clock port of the gate's own domain.

{table(("gate", "macro pin", "clock", "cell", "leaf buffer", "leaf cell", "fed from", "pads", "gate clock",
        "macro pin"), rows)}

Each SRAM gate enable runs from its register in ``u_scheduler``,
``u_in_writer`` or ``u_out_reader`` to the ENA pin, and is timed as the
regional gate enables are, on the gate's own clock.

{enable_verdict}

{table(("gate", "enable register", "between", "setup SS", "clock SS", "hold FF", "clock FF", "check"),
       enable_rows(setup, hold))}
"""


def write_trunk_report(path, netlist, figures, share, gated, core, drivers, enables, sram=SramGates({}), feeds=None):
    window = float(figures["gate_window"])
    gate_rows = [(name, f"{float(early):.1f}", f"{float(late):.1f}") for name, early, late in
                 sorted(figures["gates"], key=lambda row: float(row[2]))]
    sram_rows = [(name, pin, domain, driver, master, gates, "yes" if good else "NO")
                 for name, pin, domain, driver, master, gates, good in drivers]
    setup = {gate: row for gate, row in enables["SS"].items() if not sram.match(gate)}
    hold = {gate: row for gate, row in enables["FF"].items() if not sram.match(gate)}
    faults = [fault for fault in enables["faults"] if not sram.match(fault.split(" at ")[0])]
    if faults:
        enable_verdict = "The check found these faults:\n\n" + "\n".join(f"- {fault}" for fault in faults)
    else:
        enable_verdict = ("Every enable comes from a register of ``u_scheduler`` through buffers and inverters\n"
                          "only, and no exception of the constraints touches these paths.")

    summary = [
        ("gate clock arrivals, late latest less early earliest", f"{window:.1f} ps", "25 ps"),
        ("core_clk flip-flops behind a clock gate", f"{100 * share:.1f}% ({gated} of {core})", "at least 90%"),
        ("SRAM clock pins on an ungated leaf buffer", f"{sum(row[6] for row in drivers)} of {len(drivers)}", "all"),
        ("gate enable setup at SS, worst", worst(setup), "0 ps"),
        ("gate enable hold at FF, worst", worst(hold), "0 ps"),
    ]
    extra = ""
    fed_heading = "ungated buffer"
    if sram:
        fed_heading = "ungated buffer or own gate"
        sram_setup = {gate: row for gate, row in enables["SS"].items() if sram.match(gate)}
        sram_hold = {gate: row for gate, row in enables["FF"].items() if sram.match(gate)}
        sram_faults = [fault for fault in enables["faults"] if sram.match(fault.split(" at ")[0])]
        summary[2] = ("SRAM clock pins on an ungated leaf buffer or their own SRAM gate",
                      f"{sum(row[6] for row in drivers)} of {len(drivers)}", "all")
        summary += [
            ("SRAM clock gates, each driving one pin",
             f"{sum(len(feed['loads']) == 1 for feed in feeds.values())} of {len(feeds)}", f"exactly {sram.count}"),
            ("SRAM gate enable setup at SS, worst", worst(sram_setup), "0 ps"),
            ("SRAM gate enable hold at FF, worst", worst(sram_hold), "0 ps"),
        ]
        extra = sram_section(figures, feeds, sram_setup, sram_hold, sram_faults)
    text = f"""Clock trunk of imc
==================

The trunk carries ``core_clk`` from its clock mux to the regional clock gates
and to the ungated taps. The figures below come from the database
``{figures['database']}`` ({figures['parasitics']}) and the netlist
``{netlist.path}``, at SS (0.63 V, 100 C) with the derates of the functional
constraints.

Summary
-------

{table(("figure", "value", "limit"), summary)}

The window is the latest late arrival less the earliest early arrival, with
the derate on the path that all gates share ({figures.get('gate_common', '-')})
taken back once. The late-only spread is {float(figures.get('gate_late_spread', 'nan')):.1f} ps.

Gate clock pins
---------------

Arrivals in ps from the ``core_clk`` port.

{table(("gate", "early", "late"), gate_rows)}

Gate enables
------------

Each enable runs from its register in ``u_scheduler`` to the ENA pin of its
gate. Setup is timed at SS with only the SS libraries loaded, and hold at FF
with only the FF libraries, on the parasitics that OpenROAD's extractor reads
from the routed DEF (``{enables['spef']}``) and with propagated clocks. The
check column gives the timer's own check on the ENA pin: "library" is the
setup or hold arc of the ICG cell, and "clock-gating" would be one that the
timer infers. The capture clock is the arrival at the gate's own clock pin,
early at SS and late at FF, in ps from the ``core_clk`` port. Slacks are in
ps.

{enable_verdict}

{table(("gate", "enable register", "between", "setup SS", "clock SS", "hold FF", "clock FF", "check"),
       enable_rows(setup, hold))}
{extra}
SRAM clock pins
---------------

{table(("macro", "pin", "clock", "driver", "cell", "gates passed", fed_heading), sram_rows)}
"""
    with open(path, "w") as handle:
        handle.write(text)
    print(f"shares: trunk report written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Gated-flop and SLVT shares of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", nargs="+", default=[],
                        help="layout settings, each over the ones before, for sram_gate_pattern and sram_gate_count")
    parser.add_argument("--clock-figures", help="figures file of the clock checks, for the trunk report")
    parser.add_argument("--trunk-report", help="write the trunk report here")
    parser.add_argument("--enable-figures", help="folder of the gate enable checks, for the trunk report")
    parser.add_argument("--enable-spef", default="-", help="parasitics that the gate enable checks read")
    args = parser.parse_args()

    sram = SramGates(read_settings(args.settings))
    netlist = load(args.netlist)
    failures = []

    # Trace every flip-flop's clock pin to its mux
    traced, lost = flop_domains(netlist)
    share, gated, core = gated_share(netlist, traced, lost, sram)
    if lost:
        failures.append("clock tracing")
        print(f"FAIL clock tracing: {len(lost)} flip-flops reach no clock mux (limit none)")
    verdict(failures, "gated share", share, "at least 90%", share is not None and share >= GATED_MIN,
            f"{100 * (share or 0):.1f}% of {core} core_clk flip-flops behind a clock gate ({gated})")

    # Check that no flip-flop sits behind an SRAM clock gate
    feeds = {}
    if sram:
        feeds = sram_gate_feeds(netlist, sram)
        behind = sorted(name for name, (_, gates) in traced.items() if any(sram.match(gate) for gate in gates))
        print(f"shares: {len(feeds)} SRAM clock gates ({sram.pattern}), {len(behind)} flip-flops behind them")
        for name in behind[:5]:
            print(f"  {name} behind {', '.join(gate for gate in traced[name][1] if sram.match(gate))}")
        verdict(failures, "SRAM gate loads", len(feeds) or None, "none", not behind,
                f"{len(behind)} flip-flops behind {len(feeds)} SRAM clock gates")

    # Count SLVT instances over the standard cells
    print("shares: SLVT rule: instances of *_ASAP7_75t_SL over all standard-cell instances of the netlist, "
          "macros, tap, fill and decap cells left out")
    slvt, slvt_count, counted = slvt_share(netlist)
    verdict(failures, "SLVT share", slvt, "at most 32%", slvt is not None and slvt <= SLVT_MAX,
            f"{100 * (slvt or 0):.1f}% ({slvt_count} of {counted} standard cells)")

    # Check the driver of every SRAM clock pin and write the trunk report
    if args.trunk_report:
        drivers = macro_clock_drivers(netlist, traced, sram, feeds)
        for name, pin, domain, driver, master, gates, good in drivers:
            print(f"  {name}/{pin}: {domain}, driven by {driver} ({master}), gates passed: {gates}")
        bad = [row for row in drivers if not row[6]]
        if sram:
            for gate, feed in feeds.items():
                print(f"  {gate}: {feed['domain']}, leaf {feed['leaf']} ({feed['leaf_cell']}) on {feed['source']}, "
                      f"{feed['pads']} pads, {len(feed['loads'])} pins behind it")
                for fault in feed["faults"]:
                    print(f"  SRAM gate fault: {gate}: {fault}")
            verdict(failures, "SRAM clock drivers", len(drivers) or None,
                    "every SRAM clock pin on an ungated buffer or on its own SRAM gate fed by an ungated one-pin leaf",
                    len(drivers) > 0 and not bad, f"{len(drivers) - len(bad)} of {len(drivers)} pins fed as they should be")
        else:
            verdict(failures, "SRAM clock drivers", len(drivers) or None, "every SRAM clock pin on an ungated buffer",
                    len(drivers) > 0 and not bad, f"{len(drivers) - len(bad)} of {len(drivers)} pins on an ungated buffer")
        figures = read_clock_figures(args.clock_figures or "")
        window = float(figures["gate_window"])
        verdict(failures, "gate arrival window", window, "25 ps", window <= 25.0,
                f"{window:.1f} ps over {len(figures['gates'])} gates, from {figures['database']}")
        gates = [name for name, (master, _) in netlist.cells.items() if GATE.match(master)]
        enables, enable_faults = read_enable_figures(args.enable_figures, gates)
        enables["spef"] = args.enable_spef
        enables["faults"] = enable_faults
        for fault in enable_faults:
            print(f"  enable fault: {fault}")
        verdict(failures, "gate enables", len(gates) or None,
                "a scheduler register, no logic, no exception, slack at least 0",
                len(gates) > 0 and not enable_faults, f"{len(enable_faults)} faults over {len(gates)} gates at SS and FF")
        write_trunk_report(args.trunk_report, netlist, figures, share or 0.0, gated, core, drivers, enables, sram, feeds)

    if failures:
        print(f"shares: FAIL ({', '.join(failures)})")
        return 1
    print("shares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
