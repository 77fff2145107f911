#!/usr/bin/env python3
"""Asynchronous reset assertion against the flops that must not see it.

Reads the flattened JSON that scripts/reset_assertion.tcl writes from the RTL
in functional mode (test_mode and scan_en tied to 0) and applies two rules:

R1  No pclk flop, other than the first stage of a two-flop synchronizer, takes
    a flop that the core reset clears asynchronously into its D, enable or
    clock-gate enable, unless the core reset clears the pclk flop itself at
    the same moment.
R2  No flop that drives a coefficient SRAM input through logic, and no flop
    in the D or enable fan-in of such a flop, is cleared asynchronously by
    the core reset.

A flop's clear counts as asynchronously asserted by a port when its clear or
set net traces back to that port through logic and through flops that are
themselves cleared asynchronously, as the reset synchronizers are.

R1 holds to core_rst_n alone by default. The core reset can fall while the
pclk side keeps running and must still end the access in flight, whereas
presetn clears the pclk side as a whole and the access is lost with it.
--r1-port presetn adds presetn to the rule.
"""

import argparse
import json
import sys
from collections import defaultdict

# Coarse cells of Yosys: pins that act at once, and pins sampled at the clock
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
SAMPLED_PINS = {"D", "EN", "SRST", "CE"}
CLOCK_PINS = {"CLK", "C"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", ("GATE", "SCE")), "sg13g2_lgcp_1": ("CLK", ("GATE",))}


class Unusable(Exception):
    pass


def fine_flop_pins(kind):
    """Async and sampled pins of Yosys's single-bit flop cells, or None."""
    if kind.startswith(("$_SDFF", "$_SDFFE", "$_SDFFCE")):
        return set(), {"D", "E", "R"}
    if kind.startswith("$_DFFSR"):
        return {"S", "R"}, {"D", "E"}
    if kind.startswith("$_ALDFF"):
        return {"L", "AD"}, {"D", "E"}
    if kind.startswith("$_DFF"):
        return {"R", "S"}, {"D", "E"}
    return None


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if top not in modules:
            raise Unusable("no module %s in %s" % (top, path))
        module = modules[top]
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            hidden = net.get("hide_name", 0) or name.startswith("$")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
                rank = (hidden, label.count("."), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = ("port", name)
        self.flops = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise Unusable("cell %s (%s) has no direction for pin %s" % (name, cell["type"], pin))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
            pins = self.flop_pins(cell["type"])
            if pins is not None:
                self.flops[name] = pins

    @staticmethod
    def flop_pins(kind):
        if kind.startswith("$_"):
            return fine_flop_pins(kind)
        if kind.startswith(("$dff", "$adff", "$aldff", "$sdff")) or kind in ("$dffsr", "$dffsre"):
            return ASYNC_PINS, SAMPLED_PINS
        return None

    def name(self, bit):
        if bit in self.names:
            return self.names[bit][1]
        return "net %s" % bit

    def flop_name(self, cell):
        label = cell[len("$driver$"):] if cell.startswith("$driver$") else cell
        if label.startswith("$"):
            bits = [bit for bit in self.cells[cell]["connections"].get("Q", []) if not isinstance(bit, str)]
            if bits:
                label = self.name(bits[0])
        return label

    def pin_bits(self, cell, pins):
        bits = []
        for pin in pins:
            bits.extend(bit for bit in self.cells[cell]["connections"].get(pin, []) if not isinstance(bit, str))
        return bits

    def inputs_of(self, cell, pin, index):
        """Input bits of a combinational cell that output bit index of pin depends on."""
        node = self.cells[cell]
        kind = node["type"]
        connections = node["connections"]
        directions = node["port_directions"]
        inputs = {name: bits for name, bits in connections.items() if directions[name] != "output"}
        width = len(connections[pin])
        if kind in BITWISE and kind != "$pmux":
            result = []
            for name, bits in inputs.items():
                if name == "S" and kind == "$mux":
                    result.extend(bits)
                elif len(bits) == width:
                    result.append(bits[index])
                else:
                    return self.all_bits(inputs)
            return [bit for bit in result if not isinstance(bit, str)]
        if kind == "$pmux":
            b_bits = inputs["B"]
            result = [inputs["A"][index]] + list(inputs["S"])
            result.extend(b_bits[index::width])
            return [bit for bit in result if not isinstance(bit, str)]
        return self.all_bits(inputs)

    @staticmethod
    def all_bits(inputs):
        return [bit for bits in inputs.values() for bit in bits if not isinstance(bit, str)]

    def cone(self, bits):
        """Flops, macro outputs and input ports in the combinational fan-in of bits."""
        flops = set()
        ports = set()
        seen = set()
        work = list(bits)
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
                continue
            _, cell, pin, index = source
            kind = self.cells[cell]["type"]
            if cell in self.flops:
                flops.add(cell)
            elif kind.startswith("$"):
                work.extend(self.inputs_of(cell, pin, index))
            elif kind in CLOCK_GATES:
                continue
            else:
                # Macro outputs (SRAM read data) are sampled, so they end the cone
                continue
        return flops, ports

    def clock_of(self, cell):
        """Clock port of a flop and the enable bits of the clock gates on the way."""
        bits = self.pin_bits(cell, CLOCK_PINS)
        if len(bits) != 1:
            return None, []
        bit = bits[0]
        enables = []
        for _ in range(64):
            source = self.driver.get(bit)
            if source is None:
                return None, enables
            if source[0] == "port":
                return source[1], enables
            _, gate, pin, _ = source
            kind = self.cells[gate]["type"]
            if kind in CLOCK_GATES:
                clock_pin, enable_pins = CLOCK_GATES[kind]
                enables.extend(self.pin_bits(gate, enable_pins))
                bit = self.pin_bits(gate, [clock_pin])[0]
            elif kind in ("$pos", "$buf"):
                bit = self.cells[gate]["connections"]["A"][0]
            else:
                return None, enables
        return None, enables


class Resets:
    """Ports that assert each flop's clear or set asynchronously."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def ports(self, flop):
        if flop in self.memo:
            return self.memo[flop]
        self.memo[flop] = {}
        asynchronous, _ = self.netlist.flops[flop]
        bits = self.netlist.pin_bits(flop, asynchronous)
        found = {}
        sources, ports = self.netlist.cone(bits)
        for port in ports:
            found.setdefault(port, self.netlist.name(bits[0]))
        for source in sorted(sources):
            for port in self.ports(source):
                found.setdefault(port, self.netlist.name(bits[0]))
        self.memo[flop] = found
        return found


def synchronizer_first_stages(netlist, clocks):
    """One-bit flops fed from another clock or a port whose output goes straight, and only, into the D of a flop on
    the same clock."""
    stages = set()
    for flop in netlist.flops:
        cell = netlist.cells[flop]
        if netlist.pin_bits(flop, ["EN", "E", "SRST", "CE"]):
            continue
        outputs = [bit for bit in cell["connections"].get("Q", []) if not isinstance(bit, str)]
        if len(outputs) != 1:
            continue
        good = True
        for bit in outputs:
            loads = netlist.loads.get(bit, [])
            if len(loads) != 1:
                good = False
                break
            load, pin, _ = loads[0]
            if load not in netlist.flops or pin != "D" or clocks[load][0] != clocks[flop][0]:
                good = False
                break
            if netlist.pin_bits(load, ["EN", "E", "SRST", "CE"]):
                good = False
                break
        if good:
            sources, _ = netlist.cone(netlist.pin_bits(flop, ["D"]))
            good = all(clocks[source][0] != clocks[flop][0] for source in sources)
        if good:
            for port in netlist.ports.values():
                if port["direction"] == "output" and set(outputs) & set(port["bits"]):
                    good = False
        if good:
            stages.add(flop)
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON written by scripts/reset_assertion.tcl")
    parser.add_argument("--top", default="rgs")
    parser.add_argument("--pclk", default="pclk")
    parser.add_argument("--core-reset", default="core_rst_n")
    parser.add_argument("--r1-port", action="append", help="ports that R1 holds to (default: the core reset)")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_64x64_c2_bm_bist", help="cell type of a coefficient SRAM")
    args = parser.parse_args()
    r1_ports = set(args.r1_port or [args.core_reset])

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError, KeyError, Unusable) as error:
        print("RESET ASSERTION FAIL: can't read %s: %s" % (args.netlist, error))
        return 2
    for port in r1_ports | {args.core_reset, args.pclk}:
        if port not in netlist.ports:
            print("RESET ASSERTION FAIL: %s is not a port of %s" % (port, args.top))
            return 2

    clocks = {flop: netlist.clock_of(flop) for flop in netlist.flops}
    pclk_flops = sorted(flop for flop in netlist.flops if clocks[flop][0] == args.pclk)
    srams = sorted(name for name, cell in netlist.cells.items() if cell["type"] == args.sram)
    if not pclk_flops or not srams:
        print("RESET ASSERTION FAIL: %d flops on %s and %d cells of %s, so the rules can't be applied"
              % (len(pclk_flops), args.pclk, len(srams), args.sram))
        return 2
    resets = Resets(netlist)
    first_stages = synchronizer_first_stages(netlist, clocks)
    misses = []

    # R1
    checked = 0
    for flop in pclk_flops:
        if flop in first_stages:
            continue
        checked += 1
        _, sampled = netlist.flops[flop]
        bits = netlist.pin_bits(flop, sampled) + clocks[flop][1]
        sources, ports = netlist.cone(bits)
        own = resets.ports(flop)
        causes = []
        for source in sorted(sources):
            for port, net in sorted(resets.ports(source).items()):
                if port in r1_ports and port not in own:
                    causes.append((netlist.flop_name(source), net, port))
        for port in sorted(ports & r1_ports):
            if port not in own:
                causes.append((port, port, port))
        if causes:
            source, net, port = causes[0]
            more = " and %d more" % (len(causes) - 1) if len(causes) > 1 else ""
            misses.append("R1  %s  takes %s%s, reset %s from %s"
                          % (netlist.flop_name(flop), source, more, net, port))

    # R2
    first_level = set()
    for sram in srams:
        cell = netlist.cells[sram]
        pins = [pin for pin, direction in cell["port_directions"].items()
                if direction == "input" and not pin.endswith("CLK")]
        sources, _ = netlist.cone(netlist.pin_bits(sram, pins))
        first_level |= sources
    second_level = set()
    for flop in first_level:
        _, sampled = netlist.flops[flop]
        sources, _ = netlist.cone(netlist.pin_bits(flop, sampled) + clocks[flop][1])
        second_level |= sources
    for flop in sorted(first_level | second_level, key=netlist.flop_name):
        found = resets.ports(flop)
        if args.core_reset in found:
            where = "drives an SRAM input" if flop in first_level else "feeds a flop at an SRAM input"
            misses.append("R2  %s  %s, reset %s from %s"
                          % (netlist.flop_name(flop), where, found[args.core_reset], args.core_reset))

    print("INFO  R1 on %d of %d %s flops, synchronizer first stages exempt: %d, ports %s"
          % (checked, len(pclk_flops), args.pclk, len(pclk_flops) - checked, ", ".join(sorted(r1_ports))))
    print("INFO  R2 on %d flops at and behind %d cells of %s"
          % (len(first_level | second_level), len(srams), args.sram))
    for miss in misses:
        print("FAIL  " + miss)
    rule_counts = "R1 %d, R2 %d" % (sum(m.startswith("R1") for m in misses), sum(m.startswith("R2") for m in misses))
    if misses:
        print("RESET ASSERTION FAIL: %d flops (%s)" % (len(misses), rule_counts))
        return 1
    print("RESET ASSERTION PASS: %d pclk flops and %d SRAM-side flops" % (checked, len(first_level | second_level)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
