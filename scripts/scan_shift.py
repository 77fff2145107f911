#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist through every chain
# Usage: scripts/scan_shift.py [DATABASE.odb | NETLIST.v] [--work DIR]

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tb" / "rgs_scan_shift.sv"
EXPORT_TIMEOUT = 600
COMPILE_TIMEOUT = 600
SIMULATION_TIMEOUT = 900

# Buffers that repair may put on a chain, as in the stitcher
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


class CheckError(Exception):
    pass


def run(command, log, timeout, what):
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{what} exited with {result.returncode} (log {log})")
    return time.monotonic() - started


def kit_paths():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "udp": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": kit / "sg13g2_sram" / "verilog",
    }
    for path in paths.values():
        if not path.exists():
            raise CheckError(f"kit file missing: {path}")
    return paths


# Netlist reading
# OpenROAD writes a flat module with one instance per statement. Escaped
# names keep their brackets, and "\name [3]" and "name[3]" are the same bit.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.modules = set()
        self.read(path, top)

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def read(self, path, top):
        tokens = list(tokens_of(Path(path).read_text()))
        position = 0
        found = False

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position] if position < len(tokens) else ("end", "")

        def skip_statement():
            while take() != ("symbol", ";"):
                pass

        def net_reference():
            kind, value = take()
            if kind == "constant":
                return [value]
            if kind == "symbol" and value == "{":
                nets = []
                while True:
                    nets += net_reference()
                    if take()[1] == "}":
                        return nets
            if kind != "name":
                raise CheckError(f"netlist: unexpected '{value}' in a connection")
            if peek() == ("symbol", "["):
                take()
                index = take()[1]
                if take()[1] != "]":
                    raise CheckError(f"netlist: part select of {value} is not supported")
                return [f"{value}[{index}]"]
            return [value]

        while position < len(tokens):
            kind, value = take()
            if value != "module":
                continue
            name = take()[1]
            self.modules.add(name)
            skip_statement()
            if name != top:
                while take() != ("name", "endmodule"):
                    pass
                continue
            found = True
            while True:
                kind, value = take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == ("symbol", "["):
                        take()
                        high = int(take()[1])
                        take()
                        low = int(take()[1])
                        take()
                        width = (high, low)
                    names = []
                    while True:
                        kind, port = take()
                        if kind == "name":
                            names.append(port)
                        elif port == ";":
                            break
                    if value != "wire":
                        for port in names:
                            if width is None:
                                self.ports[port] = value
                            else:
                                for bit in range(min(width), max(width) + 1):
                                    self.ports[f"{port}[{bit}]"] = value
                    continue
                if value == "assign":
                    left = net_reference()
                    take()
                    # OpenROAD writes "assign port = ;" for a port without a net
                    if peek() == ("symbol", ";"):
                        take()
                        continue
                    right = net_reference()
                    take()
                    for one, other in zip(left, right):
                        self.aliases[self.find(one)] = self.find(other)
                    continue
                cell = value
                instance = take()[1]
                pins = {}
                if take()[1] != "(":
                    raise CheckError(f"netlist: cannot read instance {instance}")
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value != ".":
                        continue
                    pin = take()[1]
                    take()
                    if peek() == ("symbol", ")"):
                        take()
                        continue
                    pins[pin] = net_reference()
                    take()
                skip_statement()
                self.instances[instance] = (cell, pins)
        if not found:
            raise CheckError(f"netlist: no module {top} in {path}")

        # Loads per net, after the assigns are resolved
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs.setdefault(self.find(port), []).append(port)

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return self.find(nets[0]) if nets else None


# Chains in the netlist
# A chain starts at scan_in[i], passes from each flop's Q to the next SCD,
# through buffers only, and ends on scan_out[i].
def reach(netlist, net, scan_cells):
    flops = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += netlist.outputs.get(net, [])
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance][0]
            if pin == "SCD" and cell in scan_cells:
                flops.append(instance)
            elif pin == "A" and BUFFER.match(cell):
                output = netlist.net_of(instance, "X")
                if output is not None:
                    pending.append(output)
    return flops, ports


def trace_chains(netlist, scan_cells):
    chains = []
    owner = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        error = None
        if netlist.ports.get(start) != "input" or netlist.ports.get(end) != "output":
            chains.append({"flops": flops, "error": f"no port {start} or {end}"})
            continue
        net = netlist.find(start)
        while True:
            loads, ports = reach(netlist, net, scan_cells)
            if len(loads) > 1:
                error = f"forks after {len(flops)} flops into {', '.join(loads[:3])}"
                break
            if end in ports:
                if loads:
                    error = f"{end} taps the chain after {len(flops)} flops"
                break
            if not loads:
                where = f"at {flops[-1]}" if flops else f"at {start}"
                others = [port for port in ports if port.startswith("scan_out[")]
                if others:
                    error = f"ends on {others[0]} after {len(flops)} flops"
                else:
                    error = f"breaks after {len(flops)} flops {where}"
                break
            flop = loads[0]
            if flop in owner:
                error = f"reaches {flop} of chain {owner[flop]} after {len(flops)} flops"
                break
            owner[flop] = chain
            flops.append(flop)
            net = netlist.net_of(flop, "Q")
            if net is None:
                error = f"{flop} has no Q net"
                break
        chains.append({"flops": flops, "error": error})
    every = [name for name, (cell, pins) in netlist.instances.items() if cell in scan_cells]
    return chains, len(every) - len(owner), len(every)


def scan_cells_of(models):
    cells = set()
    for name, ports in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", models, flags=re.M):
        if "SCD" in re.findall(r"\w+", ports):
            cells.add(name)
    return cells


# Shift simulation
def cell_models(kit, work):
    # Every flop and latch output gets 0.1 ns, because the kit models have
    # zero delay and a flop late on the clock tree would otherwise take its
    # neighbour's new Q in the same edge. The copy stays in the work folder.
    text = kit["cells"].read_text()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flop outputs found in {kit['cells']}")
    models = work / "sg13g2_stdcell_qdelay.v"
    models.write_text(text)
    return models, scan_cells_of(text)


def simulate(netlist_path, netlist, lengths, kit, models, work):
    sources = [TESTBENCH, netlist_path, models, kit["udp"]]
    masters = sorted({cell for cell, pins in netlist.instances.values() if cell.startswith("RM_IHPSG13")})
    for master in masters:
        sources.append(kit["sram"] / f"{master}.v")
    if masters:
        sources.append(kit["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for source in sources:
        if not Path(source).exists():
            raise CheckError(f"simulation source missing: {source}")

    # Icarus 12 leaves the delayed signals of the kit models' timing checks
    # undriven, so every flop would stay unknown
    try:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except (FileNotFoundError, subprocess.TimeoutExpired):
        raise CheckError("iverilog not found")
    major = re.search(r"version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or later needed, found {version.splitlines()[0] if version else 'none'}")

    program = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "rgs_scan_shift", "-o", str(program)]
        + [str(source) for source in sources],
        work / "compile.log", COMPILE_TIMEOUT, "iverilog")

    arguments = [f"+length{chain}={length}" for chain, length in enumerate(lengths) if length is not None]
    log = work / "simulation.log"
    seconds = run(["vvp", "-n", str(program)] + arguments, log, SIMULATION_TIMEOUT, "vvp")

    results = {}
    cycles = None
    for line in log.read_text().splitlines():
        if line.startswith("CHAIN "):
            fields = line.split()
            values = dict(zip(fields[2::2], fields[3::2]))
            results[int(fields[1])] = {key: int(value) for key, value in values.items()}
        elif line.startswith("SHIFT DONE"):
            cycles = int(line.split()[-1])
        elif line.startswith("SHIFT ERROR"):
            raise CheckError(f"testbench: {line}")
    if cycles is None or len(results) != CHAINS:
        raise CheckError(f"the testbench did not finish (log {log})")
    return results, cycles, seconds


def shift_problem(result, expected):
    if result["measured"] < 0:
        if result["unknown"]:
            return f"{result['unknown']} of {result['window']} bits unknown at scan_out"
        if result["zeros"] == result["window"]:
            return "scan_out stuck at 0"
        if result["ones"] == result["window"]:
            return "scan_out stuck at 1"
        return "scan_out does not follow scan_in at any length"
    if expected is None:
        return None
    if result["measured"] != expected:
        return f"shifts {result['measured']} flops, netlist has {expected}"
    if result["mismatched"]:
        return f"{result['mismatched']} bits wrong from cycle {result['first_error']}"
    return None


def check(design, work):
    started = time.monotonic()
    kit = kit_paths()
    if not TESTBENCH.exists():
        raise CheckError(f"testbench missing: {TESTBENCH}")
    if not design.exists():
        raise CheckError(f"no such file: {design}")
    work.mkdir(parents=True, exist_ok=True)

    # Netlist from the database
    if design.suffix == ".odb":
        netlist_path = work / f"{design.stem}.v"
        script = work / "export.tcl"
        script.write_text(f"read_db {{{design.resolve()}}}\nwrite_verilog {{{netlist_path}}}\n")
        run(["openroad", "-threads", "1", "-no_init", "-exit", str(script)], work / "export.log", EXPORT_TIMEOUT,
            "netlist export")
        if not netlist_path.exists() or netlist_path.stat().st_size == 0:
            raise CheckError(f"openroad wrote no netlist (log {work / 'export.log'})")
    else:
        netlist_path = design

    models, scan_cells = cell_models(kit, work)
    netlist = Netlist(netlist_path, "rgs")
    nested = {cell for cell, pins in netlist.instances.values() if cell in netlist.modules}
    if nested:
        raise CheckError(f"netlist is not flat: {', '.join(sorted(nested)[:3])}")

    # Chains and their lengths
    chains, unchained, total = trace_chains(netlist, scan_cells)
    with open(work / "chains.txt", "w") as report:
        report.write(f"{'chain':<6} {'flops':>6}  {'first':<40} {'last':<40} problem\n")
        for chain, found in enumerate(chains):
            first = found["flops"][0] if found["flops"] else "-"
            last = found["flops"][-1] if found["flops"] else "-"
            report.write(f"{chain:<6} {len(found['flops']):>6}  {first:<40} {last:<40} {found['error'] or '-'}\n")
        report.write(f"scan flops {total}, on no chain {unchained}\n")
    lengths = [None if found["error"] else len(found["flops"]) for found in chains]
    if all(length is None for length in lengths):
        raise CheckError("no chain runs from scan_in to scan_out: "
                         + "; ".join(f"chain {chain} {found['error']}" for chain, found in enumerate(chains)))

    problems = [f"chain {chain} {found['error']}" for chain, found in enumerate(chains) if found["error"]]
    if unchained:
        problems.append(f"{unchained} of {total} scan flops on no chain")
    if total == 0:
        problems.append("no scan flops")
    summary = " ".join(f"{chain}:{'-' if length is None else length}" for chain, length in enumerate(lengths))

    # Shift
    # A simulation that cannot run is one more problem, reported together
    # with whatever the netlist already showed.
    try:
        results, cycles, seconds = simulate(netlist_path, netlist, lengths, kit, models, work)
    except CheckError as error:
        problems.append(str(error))
        return False, f"{'; '.join(problems)} | netlist {summary} | {work}"
    for chain in range(CHAINS):
        problem = shift_problem(results[chain], lengths[chain])
        if problem:
            problems.append(f"chain {chain} {problem}")

    measured = " ".join(f"{chain}:{results[chain]['measured']}" for chain in range(CHAINS))
    figures = f"{total} scan flops, {cycles} cycles, {seconds:.0f} s simulated, {time.monotonic() - started:.0f} s in all"
    if problems:
        return False, f"{'; '.join(problems)} | netlist {summary} | shifted {measured} | {figures} | {work}"
    return True, f"chains {summary} | {figures}"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("design", nargs="?", default="build/rgs/final.odb", help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", help="folder for the netlist, models and logs")
    arguments = parser.parse_args()
    design = Path(arguments.design)
    work = Path(arguments.work) if arguments.work else design.parent / f"scan_shift_{design.stem}"
    try:
        passed, message = check(design, work)
    except CheckError as error:
        passed, message = False, str(error)
    except Exception as error:
        passed, message = False, f"{type(error).__name__}: {error}"
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
