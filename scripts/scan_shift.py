#!/usr/bin/env python3
# Scan shift simulation of the final netlist

import argparse
import re
from collections import defaultdict
from pathlib import Path

from check_common import (CheckFailed, fill_template, main_guard, need_file, open_text,
                          prepare_cell_models, run_logged, write_file_list)

CHAINS = 16
WALK_BITS = 32
TAIL_BITS = 16
BALANCE_PERCENT = 10.0
FOLLOW_LIMIT = 64

BUFFER_CELL = re.compile(r"^(BUFx|HB\d)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDC)")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]")
LOCKUP_CELL = re.compile(r"^DLLx")
CLOCK_PORTS = ("core_clk", "apb_clk")


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = []


def shift_macro_stubs(out):
    """Pin-only SRAM stubs: a shift never reads them, and their enables hold unknown values while it runs."""
    stubs = []
    for name, depth_bits, width in (("fakeram_256x128", 8, 128), ("fakeram_256x64", 8, 64), ("fakeram7_64x256", 6, 256)):
        path = out / f"{name}_stub.v"
        path.write_text(f"module {name} (input clk, input ce_in, input we_in, input [{depth_bits - 1}:0] addr_in,\n"
                        f"  input [{width - 1}:0] wd_in, output [{width - 1}:0] rd_out);\n"
                        f"  assign rd_out = {width}'d0;\n"
                        f"endmodule\n")
        stubs.append(path)
    return stubs


def read_netlist(path, top):
    """Flat structural Verilog: ports, cell instances with named pins, and assigns."""
    netlist = Netlist()
    words = list(tokens_of(open_text(path).read()))
    position = 0
    found = False

    def take():
        nonlocal position
        if position >= len(words):
            raise CheckFailed(f"netlist {path} ends inside a statement")
        position += 1
        return words[position - 1]

    def net_at():
        name = take()
        if name == "{":
            raise CheckFailed(f"concatenation on a cell pin in {path} is not read")
        if position < len(words) and words[position] == "[":
            take()
            index = take()
            closing = take()
            if closing != "]":
                raise CheckFailed(f"part select {name}[{index}:... in {path} is not read")
            name = f"{name}[{index}]"
        return name

    while position < len(words):
        if take() != "module":
            continue
        name = take()
        if name != top:
            continue
        found = True
        while words[position] != ";":
            take()
        take()
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                width = 1
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = abs(high - low) + 1
                names = []
                while True:
                    names.append(take())
                    separator = take()
                    if separator == ";":
                        break
                if word in ("input", "output", "inout"):
                    for port in names:
                        netlist.ports[port] = (word, width)
                continue
            if word == "assign":
                left = net_at()
                if take() != "=":
                    raise CheckFailed(f"unparsed assign to {left} in {path}")
                right = net_at()
                if take() != ";":
                    raise CheckFailed(f"unparsed assign to {left} in {path}")
                netlist.aliases.append((left, right))
                continue
            cell = word
            instance = take()
            if take() != "(":
                raise CheckFailed(f"unparsed statement near {cell} {instance} in {path}")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise CheckFailed(f"positional pins on {instance} in {path} are not read")
                pin = take()
                take()
                if words[position] == ")":
                    take()
                    continue
                # skip the SRAM macros' bus pins, which no chain passes through
                if words[position] == "{" and cell.startswith("fakeram"):
                    while take() != "}":
                        pass
                    if take() != ")":
                        raise CheckFailed(f"unparsed pin {pin} of {instance} in {path}")
                    continue
                pins[pin] = net_at()
                if take() != ")":
                    raise CheckFailed(f"unparsed pin {pin} of {instance} in {path}")
            if take() != ";":
                raise CheckFailed(f"unparsed end of {instance} in {path}")
            netlist.instances[instance] = (cell, pins)
        break
    if not found:
        raise CheckFailed(f"no module {top} in {path}")
    return netlist


# Chain tracing

class Nets:
    """Net names joined through assigns, with the cell pins that load each net."""

    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                root = self.find(net)
                if pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                    self.drivers[root] = (instance, pin)
                else:
                    self.loads[root].append((instance, pin))

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for name in path:
            self.parent[name] = net
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def trace_chain(netlist, nets, outputs, chain):
    """Follow scan_in[chain] through buffers, inverters, lockup latches and scan flops to a scan output."""
    flops = []
    lockups = []
    inversions = 0
    net = nets.find(f"scan_in[{chain}]")
    seen = set()
    while True:
        # Collect what this net reaches through buffers and inverters
        reached = []
        frontier = [(net, 0, 0)]
        while frontier:
            current, parity, depth = frontier.pop()
            if depth > FOLLOW_LIMIT:
                raise CheckFailed(f"chain {chain}: more than {FOLLOW_LIMIT} buffers after {current}")
            if current in outputs:
                reached.append(("out", outputs[current], parity))
            for instance, pin in nets.loads.get(current, []):
                cell, pins = netlist.instances[instance]
                if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                    reached.append(("flop", instance, parity))
                elif LOCKUP_CELL.match(cell) and pin == "D":
                    reached.append(("lockup", instance, parity))
                elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A" and "Y" in pins:
                    step = 1 if INVERTER_CELL.match(cell) else 0
                    frontier.append((nets.find(pins["Y"]), parity ^ step, depth + 1))
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
            raise CheckFailed(f"chain {chain}: after {where} the chain reaches {kinds}")
        kind, name, parity = reached[0]
        inversions ^= parity
        if kind == "out":
            return flops, lockups, inversions, name
        if name in seen:
            raise CheckFailed(f"chain {chain}: loops back to {name}")
        seen.add(name)
        cell, pins = netlist.instances[name]
        if kind == "lockup":
            if not flops:
                raise CheckFailed(f"chain {chain}: lockup latch {name} ahead of the first flop")
            if "Q" not in pins:
                raise CheckFailed(f"chain {chain}: lockup latch {name} ({cell}) has no Q connection")
            lockups.append((len(flops), name))
            net = nets.find(pins["Q"])
            continue
        flops.append(name)
        if "QN" not in pins:
            raise CheckFailed(f"chain {chain}: scan flop {name} ({cell}) has no QN connection")
        # SDFH and SDFL keep the complement of SI, so every flop inverts
        inversions ^= 1
        net = nets.find(pins["QN"])


def clock_root(netlist, nets, instance):
    """The clock port behind a cell's CLK pin, through the tree's buffers, inverters and clock gates."""
    net = netlist.instances[instance][1].get("CLK")
    for _ in range(FOLLOW_LIMIT):
        if net is None:
            return None
        net = nets.find(net)
        for port in CLOCK_PORTS:
            if net == nets.find(port):
                return port
        driver = nets.drivers.get(net)
        if driver is None:
            return None
        cell, pins = netlist.instances[driver[0]]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and "A" in pins:
            net = pins["A"]
        else:
            return None
    return None


def crossing_faults(netlist, nets, chain, flops, lockups):
    """Clock changes along a chain: at most one, and only through a lockup latch on the earlier clock."""
    faults = []
    clocks = [clock_root(netlist, nets, flop) for flop in flops]
    if None in clocks:
        faults.append(f"chain {chain}: no clock port behind {flops[clocks.index(None)]}")
        return faults, clocks
    latch_after = dict(lockups)
    changes = 0
    for position in range(1, len(flops)):
        latch = latch_after.get(position)
        earlier, later = clocks[position - 1], clocks[position]
        if earlier != later:
            changes += 1
            if latch is None:
                faults.append(f"chain {chain}: {flops[position - 1]} ({earlier}) drives {flops[position]} ({later}) "
                              f"without a lockup latch")
            elif clock_root(netlist, nets, latch) != earlier:
                faults.append(f"chain {chain}: lockup latch {latch} is not on {earlier}, the clock before it")
        elif latch is not None:
            faults.append(f"chain {chain}: lockup latch {latch} between two {earlier} flops")
    if changes > 1:
        faults.append(f"chain {chain}: changes clock {changes} times")
    if len(flops) in latch_after:
        faults.append(f"chain {chain}: lockup latch {latch_after[len(flops)]} after the last flop")
    return faults, clocks


def closed_clock_gates(netlist, nets, traced):
    """Clock gates ahead of chain flops whose test enable does not come from scan_en."""
    enable = nets.find("scan_en")
    verdict = {}
    behind = defaultdict(set)

    def source_of(net):
        inverted = 0
        for _ in range(FOLLOW_LIMIT):
            net = nets.find(net)
            if net == enable:
                return "inverted scan_en" if inverted else "scan_en"
            driver = nets.drivers.get(net)
            if driver is None:
                return net
            cell, pins = netlist.instances[driver[0]]
            if not ((BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and "A" in pins):
                return f"{driver[0]} ({cell})"
            inverted ^= 1 if INVERTER_CELL.match(cell) else 0
            net = pins["A"]
        return net

    for chain, flops in traced.items():
        for flop in flops:
            net = netlist.instances[flop][1].get("CLK")
            for _ in range(FOLLOW_LIMIT):
                driver = nets.drivers.get(nets.find(net)) if net else None
                if driver is None:
                    break
                cell, pins = netlist.instances[driver[0]]
                if cell.startswith("ICG"):
                    if driver[0] not in verdict:
                        verdict[driver[0]] = source_of(pins["SE"]) if "SE" in pins else "nothing"
                    if verdict[driver[0]] != "scan_en":
                        behind[driver[0]].add((chain, flop))
                    net = pins.get("CLK")
                elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and "A" in pins:
                    net = pins["A"]
                else:
                    break
    return {gate: (verdict[gate], sorted(found)) for gate, found in behind.items()}


def read_chain_file(path):
    """Rows of chain, clocks, flop count, first flop, last flop and lockup latches, as the stitching step writes them."""
    rows = {}
    for number, line in enumerate(open_text(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckFailed(f"unparsed line {number} of {path}: {text}")
        lockups = [] if words[5] == "-" else words[5].replace("\\", "").split(",")
        rows[int(words[0])] = (words[1], int(words[2]), words[3].replace("\\", ""), words[4].replace("\\", ""),
                               lockups)
    if sorted(rows) != list(range(CHAINS)):
        raise CheckFailed(f"{path} describes chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


# Stimulus and bench

def stimulus(chain, cycles):
    """A walking one whose place differs per chain, then alternating bits."""
    bits = []
    for cycle in range(cycles):
        if cycle < WALK_BITS:
            bits.append(1 if cycle == chain + 1 else 0)
        else:
            bits.append((cycle + chain) % 2)
    return bits


def bench_text(netlist, top, cycles, stimulus_path):
    declarations = []
    connections = []
    for port, (direction, width) in netlist.ports.items():
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {bits}{port};")
        connections.append(f"    .{port}({port})")
    driven = [port for port, (direction, _) in netlist.ports.items()
              if direction == "input" and port not in ("core_clk", "apb_clk", "scan_in")]
    settings = "\n".join(f"    {port} = '0;" for port in driven)
    return f"""// Scan shift bench, generated
`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(declarations)}
  logic [{CHAINS - 1}:0] pattern [{cycles}];
  logic tester_clk;

  // one tester clock drives both clock ports in shift
  assign core_clk = tester_clk;
  assign apb_clk = tester_clk;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{stimulus_path}", pattern);
{settings}
    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tester_clk = 1'b0;
    scan_in = '0;
    #10;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #5 tester_clk = 1'b1;
      #4 $display("SHIFT %0d %b", cycle, scan_out);
      #1 tester_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="upwind_xct")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command template with {top}, {files} and {args}")
    parser.add_argument("--chains", help="chain description written by the stitching step")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlist
    netlist_path = need_file(options.netlist, "final netlist")
    check.say(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path, options.top)
    check.say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in netlist.ports:
            raise CheckFailed(f"netlist has no port {port}")
    if netlist.ports["scan_in"][1] != CHAINS or netlist.ports["scan_out"][1] != CHAINS:
        raise CheckFailed(f"scan_in and scan_out are not {CHAINS} bits wide")

    # Trace every chain
    nets = Nets(netlist)
    outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    chains = []
    traced = {}
    latched = {}
    faults = []
    total_flops = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP_CELL.match(cell))
    for chain in range(CHAINS):
        flops, lockups, inversions, ends_at = trace_chain(netlist, nets, outputs, chain)
        if ends_at != chain:
            raise CheckFailed(f"chain from scan_in[{chain}] ends at scan_out[{ends_at}]")
        if not flops:
            raise CheckFailed(f"chain {chain} holds no scan flop")
        chains.append((len(flops), inversions))
        traced[chain] = flops
        latched[chain] = lockups
        found, clocks = crossing_faults(netlist, nets, chain, flops, lockups)
        faults += found
        segments = []
        for clock in clocks:
            if segments and segments[-1][0] == clock:
                segments[-1][1] += 1
            else:
                segments.append([clock, 1])
        layout = " + ".join(f"{count} {clock}" for clock, count in segments)
        latches = f", lockup {', '.join(name for _, name in lockups)}" if lockups else ""
        check.say(f"chain {chain:2d}: {len(flops):5d} flops ({layout}{latches}), "
                  f"{'inverting' if inversions else 'not inverting'}")
    for fault in faults:
        check.say(fault)
    lengths = [length for length, _ in chains]
    stitched = sum(lengths)
    check.say(f"{stitched} of {total_flops} scan flops are on a chain")
    if stitched != total_flops:
        raise CheckFailed(f"{total_flops - stitched} scan flops are on no chain")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    check.say(f"chain lengths {min(lengths)} to {max(lengths)} ({spread:.1f}% apart)")

    # Clock gates off scan_en
    closed = closed_clock_gates(netlist, nets, traced)
    if closed:
        gated = sorted({entry for _, found in closed.values() for entry in found})
        hit = sorted({chain for chain, _ in gated})
        gate = min(closed, key=lambda name: min(closed[name][1]))
        source, found = closed[gate]
        check.say(f"{len(closed)} clock gates ahead of {len(gated)} chain flops (chains {', '.join(map(str, hit))}) "
                  f"take their test enable from elsewhere than scan_en, so shifting depends on their enables")
        check.say(f"for example {gate}: SE from {source}, clocks {found[0][1]} on chain {found[0][0]}")
    else:
        check.say("every clock gate ahead of the chains takes its test enable from scan_en")

    # Compare with the stitching step's description
    if options.chains:
        described = read_chain_file(need_file(options.chains, "chain description"))
        for chain, (clocks, count, first, last, lockups) in described.items():
            flops = traced[chain]
            if (count, first, last) != (len(flops), flops[0].replace("\\", ""), flops[-1].replace("\\", "")):
                raise CheckFailed(f"chain {chain}: described as {count} flops from {first} to {last}, "
                                  f"traced {len(flops)} from {flops[0]} to {flops[-1]}")
            found = [name.replace("\\", "") for _, name in latched[chain]]
            if lockups != found:
                raise CheckFailed(f"chain {chain}: described with lockup latches {lockups or 'none'}, "
                                  f"traced {found or 'none'}")
        check.say(f"{options.chains} agrees with the traced chains")
    else:
        check.say("no chain description given, so the traced chains alone are used")

    # Write the stimulus and the bench
    cycles = max(lengths) + WALK_BITS + TAIL_BITS
    patterns = [stimulus(chain, cycles) for chain in range(CHAINS)]
    stimulus_path = out / "scan_stimulus.mem"
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench_path = out / "scan_shift_tb.sv"
    bench_path.write_text(bench_text(netlist, options.top, cycles, stimulus_path.resolve()))
    models = prepare_cell_models(options.platform, out / "cells")
    files = write_file_list(out / "files.f", models + shift_macro_stubs(out) + [netlist_path, bench_path])
    check.say(f"bench {bench_path}, {cycles} shift cycles")

    # Simulate
    command = fill_template(options.simulator, top="scan_shift_tb", files=files, args="")
    log = run_logged(check, command, out / "simulation.log", options.timeout)

    # Compare every chain's output with its input, delayed by the chain's length
    observed = {}
    done = False
    for line in log.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(observed) != cycles:
        raise CheckFailed(f"simulation printed {len(observed)} of {cycles} shift cycles")
    failures = []
    for chain, (length, inversions) in enumerate(chains):
        wrong = 0
        first_wrong = None
        for cycle in range(length - 1, cycles):
            expected = patterns[chain][cycle - length + 1] ^ inversions
            seen = observed[cycle][CHAINS - 1 - chain]
            if seen != str(expected):
                wrong += 1
                if first_wrong is None:
                    first_wrong = (cycle, expected, seen)
        if wrong:
            cycle, expected, seen = first_wrong
            check.say(f"chain {chain}: {wrong} wrong bits, first at cycle {cycle} (expected {expected}, saw {seen})")
            failures.append(chain)
        else:
            check.say(f"chain {chain}: pattern out after {length} cycles")

    figure = f"{CHAINS - len(failures)}/{CHAINS}_chains"
    if failures:
        return False, figure, f"chains {', '.join(map(str, failures))} do not shift their pattern"
    if faults:
        return False, figure, f"{len(faults)} lockup faults, first: {faults[0]}"
    if spread > BALANCE_PERCENT:
        return False, figure, f"chain lengths {spread:.1f}% apart, over {BALANCE_PERCENT:g}%"
    return True, figure, ""


if __name__ == "__main__":
    main_guard("scan_shift", body)
