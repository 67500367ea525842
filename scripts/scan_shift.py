#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py        Scan chain trace and shift simulation
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

ROOT         = Path(__file__).resolve().parent.parent
TESTBENCH    = ROOT / "tb" / "scan_shift_tb.sv"
TOP          = "scan_shift_tb"

CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "ring_clk"}
SCAN_ENABLE  = "scan_en"

CELL_PREFIX  = "sky130_fd_sc_hd__"
OUTPUT_PINS  = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

BUFFER       = re.compile(r"^(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p)_\d+$")
INVERTER     = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP    = re.compile(r"^s(df|edf)\w*_\d+$")
PLAIN_FLOP   = re.compile(r"^(df|edf|dl[xr])\w*_\d+$")
CLOCK_GATE   = re.compile(r"^s?dlclkp_\d+$")

COMPILE_TIMEOUT = 1200
RUN_TIMEOUT     = 3600


class CheckError(Exception):
    pass


def kit_path(*parts):
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", *parts)
    if not path.is_file():
        raise CheckError(f"missing kit file {path}")
    return path


# The kit's SRAM models declare their memory after a $display that names it, which Icarus rejects,
# and print every access. The run-time copy moves the declaration up and sets VERBOSE to 0.
def sram_models(build):
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    models = []
    for macro in macros:
        source = kit_path("sky130_sram_macros", "verilog", f"{macro}.v").read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", source, re.M)
        anchor = re.search(r"^\s*parameter T_HOLD.*\n", source, re.M)
        if not declaration or not anchor or "parameter VERBOSE = 1" not in source:
            raise CheckError(f"SRAM model {macro} no longer has the expected text")
        source = source[:declaration.start()] + source[declaration.end():]
        source = source.replace(anchor.group(0), anchor.group(0) + declaration.group(0), 1)
        source = source.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0", 1)
        model = build / f"{macro}.v"
        model.write_text(source)
        models.append(model)
    return models


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+)|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, text):
        self.cells   = {}
        self.pins    = {}
        self.raw     = {}
        self.inputs  = set()
        self.outputs = set()
        self.driver  = {}
        self.loads   = {}

        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"netlist holds {len(modules)} modules, not one flat module")
        self.module, body = modules[0]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, statement)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise CheckError(f"unparsed assignment: {statement[:80]}")
                name = f"assign{len(self.cells)}"
                self.add(name, name, "assign", {"A": match.group(2), "X": match.group(1)})
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:80]}")
                cell, raw, connections = match.groups()
                pins = {pin: net for pin, net in PIN_PATTERN.findall(connections) if net}
                self.add(raw.lstrip("\\"), raw, cell, pins)

    def declare(self, direction, statement):
        match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed declaration: {statement[:80]}")
        high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def add(self, name, raw, cell, pins):
        if name in self.cells:
            raise CheckError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name]  = pins
        self.raw[name]   = raw
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def base(self, name):
        cell = self.cells[name]
        return cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell

    # 0 for a buffer, 1 for an inverter, None for anything else
    def stage_kind(self, name):
        base = self.base(name)
        if base == "assign" or BUFFER.match(base):
            return 0
        if INVERTER.match(base):
            return 1
        return None

    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.match(self.base(name)))

    # The input port behind a net, through buffers and inverters (and clock gates for a clock),
    # with the number of inversions modulo 2
    def source(self, net, through_gates):
        parity = 0
        for _ in range(256):
            if net in self.inputs:
                return net, parity
            if net not in self.driver:
                return None, parity
            name, _pin = self.driver[net]
            kind = self.stage_kind(name)
            if kind is not None:
                parity ^= kind
                net = self.pins[name].get("A")
            elif through_gates and CLOCK_GATE.match(self.base(name)):
                net = self.pins[name].get("CLK")
            else:
                return None, parity
            if net is None:
                return None, parity
        return None, parity

    # Every scan input and scan output port that a net reaches through buffers and inverters
    def successors(self, net):
        found = []
        stack = [(net, 0)]
        seen  = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for name, pin in self.loads.get(current, ()):
                kind = self.stage_kind(name)
                if kind is not None and pin == "A":
                    output = self.pins[name].get("X", self.pins[name].get("Y"))
                    if output:
                        stack.append((output, parity ^ kind))
                elif pin == "SCD" and self.is_scan_flop(name):
                    found.append(("flop", name, parity))
        return found


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def trace_chain(netlist, chain):
    result = {"chain": chain, "flops": [], "invert": 0, "clock": CHAIN_CLOCKS[chain], "error": None}
    net = f"scan_in[{chain}]"
    if net not in netlist.inputs:
        result["error"] = f"no port {net}"
        return result
    last = net
    seen = set()
    while True:
        found = netlist.successors(net)
        if not found:
            result["error"] = f"cannot be traced: no scan input or port after {last}"
            return result
        if len(found) > 1:
            names = ", ".join(name for _kind, name, _parity in found[:4])
            result["error"] = f"cannot be traced: {last} feeds {len(found)} scan inputs ({names})"
            return result
        kind, name, parity = found[0]
        result["invert"] ^= parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                result["error"] = f"ends on {name}, not scan_out[{chain}]"
            return result
        if name in seen:
            result["error"] = f"loops back to {name}"
            return result
        seen.add(name)
        result["flops"].append(name)

        pins = netlist.pins[name]
        enable, enable_parity = netlist.source(pins.get("SCE", ""), through_gates=False)
        if enable != SCAN_ENABLE or enable_parity:
            result["error"] = f"SCE of {name} does not follow {SCAN_ENABLE}"
            return result
        clock, _clock_parity = netlist.source(pins.get("CLK", ""), through_gates=True)
        if clock != CHAIN_CLOCKS[chain]:
            result["error"] = f"{name} is clocked from {clock or 'no port'}, not {CHAIN_CLOCKS[chain]}"
            return result
        if "Q" not in pins:
            result["error"] = f"{name} has no Q net"
            return result
        last = name
        net  = pins["Q"]


# ------------------------------------------------------------------------------
# Damage for the bad case
# ------------------------------------------------------------------------------

# Lines of the damage file:
#   chain K flop N PIN VALUE    the chain's Nth flop from scan_in, as traced in the given netlist
#   cell NAME PIN VALUE         an instance by name
# VALUE is open (unconnected) or a net or constant.
def apply_damage(text, netlist, chains, damage_path):
    edits = []
    for number, line in enumerate(damage_path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 6 and words[2] == "flop":
            chain, position = int(words[1]), int(words[3])
            flops = chains[chain]["flops"]
            if not 1 <= position <= len(flops):
                raise CheckError(f"{damage_path}:{number}: chain {chain} has no flop {position}")
            name = flops[position - 1]
            pin, value = words[4], words[5]
        elif words[0] == "cell" and len(words) == 4:
            name, pin, value = words[1].lstrip("\\"), words[2], words[3]
            if name not in netlist.cells:
                raise CheckError(f"{damage_path}:{number}: no instance {name}")
        else:
            raise CheckError(f"{damage_path}:{number}: unparsed damage line")
        edits.append((name, pin, "" if value == "open" else value))

    for name, pin, value in edits:
        raw = netlist.raw[name]
        head = re.search(r"(?m)^\s*\S+\s+" + re.escape(raw) + r"\s*\(", text)
        if not head:
            raise CheckError(f"damage: instance {name} not found in the netlist text")
        end = text.index(";", head.end())
        statement, count = re.subn(r"\." + pin + r"\s*\(\s*(?:(?:\\\S+)|[^()]*?)\s*\)", f".{pin}({value})",
                                   text[head.end():end])
        if count != 1:
            raise CheckError(f"damage: {name} has no pin {pin}")
        text = text[:head.end()] + statement + text[end:]
        print(f"damage: {name} {pin} -> {value or 'open'}")
    return text


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(netlist_path, chains, build, seed, tail):
    models = [kit_path("sky130_fd_sc_hd", "verilog", "primitives.v"),
              kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")] + sram_models(build)
    program = build / "scan_shift.vvp"

    # The flops get a unit delay on Q, so that a deeper branch of the clock tree, which costs
    # delta cycles only, cannot see its neighbour's new value in the same edge.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", TOP, "-o", str(program),
                       str(TESTBENCH), str(netlist_path)] + [str(model) for model in models]
    started = time.time()
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {build / 'compile.log'}")
    compile_seconds = time.time() - started

    arguments = [f"+seed={seed}", f"+tail={tail}"]
    for result in chains:
        length = 0 if result["error"] else len(result["flops"])
        arguments += [f"+length{result['chain']}={length}", f"+invert{result['chain']}={result['invert']}"]
    started = time.time()
    run = subprocess.run(["vvp", "-n", str(program)] + arguments, capture_output=True, text=True,
                         timeout=RUN_TIMEOUT)
    (build / "simulation.log").write_text(run.stdout + run.stderr)
    run_seconds = time.time() - started
    if run.returncode != 0:
        raise CheckError(f"vvp failed with code {run.returncode}, see {build / 'simulation.log'}")

    outcomes = {}
    line_pattern = re.compile(r"^SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) "
                              r"first (-?\d+)$")
    for line in run.stdout.splitlines():
        match = line_pattern.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            outcomes[values[0]] = dict(zip(("length", "compared", "mismatches", "unknown", "first"), values[1:]))
    if "SHIFT done" not in run.stdout:
        raise CheckError(f"simulation did not finish, see {build / 'simulation.log'}")
    print(f"simulation: compile {compile_seconds:.0f} s, shift {run_seconds:.0f} s")
    return outcomes


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--build",   default="build/verif2/scan_shift")
    parser.add_argument("--damage",  help="edits applied to a copy of the netlist first")
    parser.add_argument("--seed",    type=int, default=1)
    parser.add_argument("--tail",    type=int, default=32, help="shifts beyond the longest chain")
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(options.netlist)
    if not netlist_path.is_file():
        raise CheckError(f"netlist {netlist_path} not found")

    started = time.time()
    text = netlist_path.read_text()
    netlist = Netlist(text)
    if options.damage:
        chains = [trace_chain(netlist, chain) for chain in CHAIN_CLOCKS]
        text = apply_damage(text, netlist, chains, Path(options.damage))
        netlist_path = build / "damaged.v"
        netlist_path.write_text(text)
        netlist = Netlist(text)
    chains = [trace_chain(netlist, chain) for chain in CHAIN_CLOCKS]
    print(f"netlist: {netlist_path}, {len(netlist.cells)} instances, traced in {time.time() - started:.0f} s")

    with open(build / "chains.txt", "w") as listing:
        for result in chains:
            for position, name in enumerate(result["flops"], 1):
                listing.write(f"{result['chain']} {position} {name}\n")

    # Coverage of the chains
    failures = []
    scan_flops  = {name for name in netlist.cells if netlist.is_scan_flop(name)}
    plain_flops = sorted(name for name in netlist.cells if PLAIN_FLOP.match(netlist.base(name)))
    chained     = {name for result in chains for name in result["flops"]}
    unchained   = sorted(scan_flops - chained)
    print(f"scan flops: {len(scan_flops)}, on chains {len(chained)}, off chains {len(unchained)}, "
          f"without scan {len(plain_flops)}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops or latches without scan, first {plain_flops[0]}")

    traced = [result for result in chains if not result["error"]]
    outcomes = {}
    if traced:
        try:
            outcomes = simulate(netlist_path, chains, build, options.seed, options.tail)
        except (CheckError, OSError, subprocess.TimeoutExpired) as error:
            failures.append(f"simulation: {error}")

    # Chains
    for result in chains:
        chain  = result["chain"]
        length = len(result["flops"])
        if result["error"]:
            verdict = f"FAIL {result['error']}"
        elif chain not in outcomes:
            verdict = "FAIL no result from the simulation"
        else:
            outcome = outcomes[chain]
            if outcome["length"] != length or outcome["compared"] < options.tail:
                verdict = f"FAIL compared {outcome['compared']} bits"
            elif outcome["mismatches"]:
                verdict = (f"FAIL {outcome['mismatches']} of {outcome['compared']} bits mismatch "
                           f"({outcome['unknown']} unknown), first after shift {outcome['first']}")
            else:
                verdict = f"PASS {outcome['compared']} bits compared"
        if verdict.startswith("FAIL"):
            failures.append(f"chain {chain}")
        print(f"chain {chain}  {result['clock']:<8}  length {length:5d}  "
              f"{'inverting' if result['invert'] else 'direct':<9}  {verdict}")

    print(f"scan_shift: {'FAIL' if failures else 'PASS'}, {len(chained)} flops on {len(traced)} traced chains"
          + (f" ({'; '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
