#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
RESET_PORT = re.compile(r"(^|_)(rst_n|resetn|hresetn|reset_n)$")
TIE_LOW = re.compile(r"sg13g2_tielo$")
SPARE_PREFIX = "spare_"
SPARE_TIED = ("SCE", "SCD", "CLK", "RESET_B", "D")
PERIOD_NS = 40


def is_spare(name):
    return name.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)


def role(library, master):
    pins = library[master]["pins"]
    if "SCD" in pins and "SCE" in pins and "CLK" in pins:
        return "scan"
    if "GCLK" in pins:
        return "gate"
    if "CLK" in pins and pins & {"Q", "Q_N"}:
        return "register"
    if "GATE_N" in pins and "D" in pins and "Q" in pins:
        return "latch"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "other"


class Chains:
    def __init__(self, flat):
        self.flat = flat
        self.library = flat.library
        self.roles = {cell.master: role(self.library, cell.master) for cell in flat.cells}

    def role(self, cell):
        return self.roles[cell.master]

    def reach(self, starts):
        found = []
        pending = list(starts)
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.flat.port_of.get(net, []):
                found.append(("port", port, inverted))
            for cell, pin in self.flat.loads.get(net, []):
                kind = self.role(cell)
                if kind == "scan" and pin == "SCD":
                    found.append(("register", cell, inverted))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = "Y" if kind == "inverter" else "X"
                    if output in cell.pins:
                        pending.append((cell.pins[output], inverted ^ (kind == "inverter")))
                elif kind == "latch" and pin == "D":
                    # a lockup latch open while its clock is low passes the bit without a cycle
                    pending.append((cell.pins["Q"], inverted))
        return found

    def trace(self, index):
        start = self.flat.ports["scan_in"]
        starts = [(list(reversed(start))[index], 0)]
        registers = []
        on_chain = set()
        inverted = 0
        while True:
            found = self.reach(starts)
            ports = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
            nexts = [item for item in found if item[0] == "register"]
            if len(nexts) > 1:
                names = ", ".join(item[1].name for item in nexts[:4])
                return registers, inverted, f"fans out to {len(nexts)} scan inputs ({names})"
            if nexts:
                if ports:
                    return registers, inverted, f"passes {ports[0][1]} before its end"
                _, cell, flip = nexts[0]
                if cell.name in on_chain:
                    return registers, inverted, f"loops back to {cell.name}"
                on_chain.add(cell.name)
                registers.append(cell.name)
                inverted ^= flip
                starts = [(cell.pins[pin], int(pin == "Q_N")) for pin in ("Q", "Q_N") if pin in cell.pins]
                continue
            if not ports:
                last = registers[-1] if registers else f"scan_in[{index}]"
                return registers, inverted, f"is cut after {last}"
            _, port, flip = ports[0]
            inverted ^= flip
            if port != f"scan_out[{index}]":
                return registers, inverted, f"ends at {port}"
            return registers, inverted, None

    def registers(self):
        return [cell for cell in self.flat.cells if self.role(cell) in ("scan", "register")]

    def untied(self, cell):
        pins = []
        for pin in SPARE_TIED:
            source = self.flat.driver.get(cell.pins.get(pin))
            if source is None or not TIE_LOW.match(source[0].master):
                pins.append(pin)
        return pins

    def clock_ports(self):
        ports = set()
        driver = self.flat.driver
        for cell in self.flat.cells:
            if self.role(cell) not in ("scan", "register"):
                continue
            pending = [cell.pins.get("CLK")]
            seen = set()
            while pending:
                net = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for port in self.flat.port_of.get(net, []):
                    ports.add(port)
                if net not in driver:
                    continue
                source, _ = driver[net]
                kind = self.role(source)
                if kind in ("buffer", "inverter"):
                    pending.append(source.pins.get("A"))
                elif kind == "gate":
                    pending.append(source.pins.get("CLK"))
                elif source.master.startswith("sg13g2_mux2"):
                    pending.extend([source.pins.get("A0"), source.pins.get("A1")])
        return sorted(ports)


def write_harness(folder, flat, clocks, ties, stimulus):
    count = len(flat.ports["scan_in"])
    top = flat.top
    with open(os.path.join(folder, "scan_shift_config.sv"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("package scan_shift_config;\n")
        out.write(f"  localparam int CHAINS = {count};\n")
        out.write(f"  localparam int CYCLES = {len(stimulus)};\n")
        out.write(f"  localparam real PERIOD = {PERIOD_NS};\n")
        out.write(f"  localparam string STIMULUS_FILE = \"{os.path.join(folder, 'stimulus.mem')}\";\n")
        out.write(f"  localparam string RESPONSE_FILE = \"{os.path.join(folder, 'response.txt')}\";\n")
        out.write("endpackage\n")

    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        width = len(top.bits(port))
        if port == "scan_in":
            connections.append(f"    .{port} (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port} (scan_out)")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port in clocks:
            connections.append(f"    .{port} (clk)")
        else:
            value = ties.get(port)
            if value is None:
                value = 1 if port in ("scan_en", "scan_mode") or RESET_PORT.search(port) else 0
            connections.append(f"    .{port} ({width}'d{value})")
    with open(os.path.join(folder, "scan_shift_dut.sv"), "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("module scan_shift_dut (\n")
        out.write("  input  logic clk,\n")
        out.write(f"  input  logic [{count - 1}:0] scan_in,\n")
        out.write(f"  output logic [{count - 1}:0] scan_out\n")
        out.write(");\n\n")
        out.write(f"  {top.name} u_design (\n")
        out.write(",\n".join(connections))
        out.write("\n  );\n\nendmodule\n")

    with open(os.path.join(folder, "stimulus.mem"), "w") as out:
        for vector in stimulus:
            out.write("".join(str(bit) for bit in reversed(vector)) + "\n")


def build_stimulus(count, longest, seed):
    generator = random.Random(seed)
    flush = longest + 4
    inject = [flush + 7 * chain for chain in range(count)]
    walking = flush + 7 * count + longest + 8
    random_length = longest + 32
    total = walking + random_length + longest + 8
    stimulus = []
    for cycle in range(total):
        vector = []
        for chain in range(count):
            if cycle == inject[chain]:
                bit = 1
            elif walking <= cycle < walking + random_length:
                bit = generator.randint(0, 1)
            else:
                bit = 0
            vector.append(bit)
        stimulus.append(vector)
    return stimulus, inject, (walking, walking + random_length)


def read_response(path, count):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                rows.append(list(reversed(line.lower().rjust(count, "x"))))
    return rows


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (repeat for partitions)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell or macro simulation model")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last word")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input held during shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    misses = []
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    for path in args.netlist + args.cells:
        if not os.path.exists(path):
            print(f"scan: {path} not found")
            print("scan shift: FAIL")
            return 1
    library = netlist.read_library(args.cells)
    modules = netlist.read_modules(args.netlist)
    if args.top not in modules:
        print(f"scan: module {args.top} not found in {' '.join(args.netlist)}")
        return 1
    flat = netlist.Flat(modules, library, args.top)
    if flat.missing:
        print(f"scan: no model for {' '.join(sorted(flat.missing))}")
        return 1
    if "scan_in" not in flat.ports or "scan_out" not in flat.ports:
        print(f"scan: {args.top} has no scan_in or scan_out port")
        return 1
    count = len(flat.ports["scan_in"])
    if len(flat.ports["scan_out"]) != count:
        misses.append(f"{count} scan inputs against {len(flat.ports['scan_out'])} scan outputs")

    # chains by connectivity
    chains = Chains(flat)
    traced = []
    members = {}
    for index in range(count):
        registers, inverted, problem = chains.trace(index)
        traced.append((registers, inverted, problem))
        for name in registers:
            members.setdefault(name, []).append(index)
        if problem:
            misses.append(f"chain {index} {problem} ({len(registers)} registers traced)")
        joined = " ".join(name for name in registers if is_spare(name))
        print(f"chain {index}: {len(registers)} registers{' inverted' if inverted else ''}"
              f"{', spares joined: ' + joined if joined else ''}{', ' + problem if problem else ''}")
    print(f"chain lengths: {' '.join(str(len(registers)) for registers, _, _ in traced)}")

    # registers off the chains
    # A spare on no chain is still unused, so it passes only with its scan enable, scan input,
    # clock, reset and data input held by tie-low cells.
    every = chains.registers()
    plain = []
    spares = []
    untied = []
    scan_left = []
    for cell in every:
        if cell.name in members:
            continue
        if chains.role(cell) == "register":
            plain.append(cell.name)
        elif is_spare(cell.name):
            pins = chains.untied(cell)
            if pins:
                untied.append(f"{cell.name} ({' '.join(pins)})")
            else:
                spares.append(cell.name)
        else:
            scan_left.append(cell.name)
    joined = sum(1 for name in members if is_spare(name))
    print(f"registers: {len(every)} in the netlist, {len(members)} on chains with {joined} spares among them, "
          f"{len(spares)} spare")
    if plain:
        misses.append(f"{len(plain)} registers have no scan input, for example {plain[0]}")
    if untied:
        misses.append(f"{len(untied)} spare registers have pins not tied low, for example {untied[0]}")
    if scan_left:
        misses.append(f"{len(scan_left)} scan registers are on no chain, for example {scan_left[0]}")

    # shift simulation
    ties = dict(item.split("=", 1) for item in args.tie)
    ties = {port: int(value, 0) for port, value in ties.items()}
    clocks = chains.clock_ports()
    print(f"shift clock drives: {' '.join(clocks)}")
    longest = max([len(registers) for registers, _, _ in traced] + [1])
    stimulus, inject, random_window = build_stimulus(count, longest, args.seed)
    write_harness(work, flat, clocks, ties, stimulus)

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        for path in args.cells + args.netlist:
            out.write(os.path.abspath(path) + "\n")
        for name in ("scan_shift_config.sv", "scan_shift_dut.sv"):
            out.write(os.path.join(work, name) + "\n")
        out.write(os.path.abspath(args.harness) + "\n")

    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    log_path = os.path.join(work, "simulation.log")
    command = shlex.split(args.simulator) + [file_list]
    simulated = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    simulated = time.time() - simulated
    if result.returncode != 0:
        misses.append(f"simulator exit status {result.returncode}, see {log_path}")
    rows = read_response(response_path, count) if os.path.exists(response_path) else []
    if len(rows) != len(stimulus) + 1:
        misses.append(f"response has {len(rows)} of {len(stimulus) + 1} cycles, see {log_path}")
    else:
        for index in range(count):
            registers, inverted, _ = traced[index]
            expected_length = len(registers)
            arrivals = [cycle for cycle in range(inject[index] + 1, random_window[0])
                        if rows[cycle][index] == str(1 ^ inverted)]
            measured = arrivals[0] - inject[index] if arrivals else None
            wrong = 0
            unknown = 0
            end = min(len(rows), len(stimulus) + expected_length)
            for cycle in range(expected_length, end):
                value = rows[cycle][index]
                if value not in "01":
                    unknown += 1
                elif int(value) != stimulus[cycle - expected_length][index] ^ inverted:
                    wrong += 1
            checked = end - expected_length
            print(f"chain {index}: shift length {measured if measured is not None else 'none'}, "
                  f"{checked - wrong - unknown} of {checked} cycles match, {unknown} unknown")
            if measured != expected_length:
                misses.append(f"chain {index} shifts in {measured} cycles, {expected_length} registers traced")
            if wrong or unknown:
                misses.append(f"chain {index} pattern damaged: {wrong} wrong and {unknown} unknown bits")

    print(f"time: {time.time() - started:.0f} s, of which simulation {simulated:.0f} s")
    for miss in misses:
        print(f"MISS {miss}")
    print("scan shift: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
