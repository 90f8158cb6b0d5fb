#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift a pattern through every scan chain
# ============================================================================
"""Traces each scan chain of a stitched netlist, and judges a pattern shifted through it."""

import argparse
import json
import os
import random
import re
import sys

import design_files as files

REPEATER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
PERIOD_NS = 10


class Aliases:
    """Nets joined by assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


class ChainTracer:
    """Follows scan_in to scan_out through flops, repeaters and partitions."""

    def __init__(self, module, partitions, scan_in, scan_out):
        self.module = module
        self.partitions = partitions
        self.scan_out = scan_out
        self.aliases = Aliases(module)
        self.loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.aliases.find(bit), []).append((index, pin, len(bits) - 1 - position))
        self.outputs = {self.aliases.find(bit): bit for bit in module.bits(scan_out)}
        self.inputs = module.bits(scan_in)

    def next_stop(self, bit):
        """The next chain element behind a net, with the inverters passed."""
        stops = []
        frontier = [(self.aliases.find(bit), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                stops.append(("port", self.outputs[net], inversions))
            for index, pin, position in self.loads.get(net, []):
                master, name, pins = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", index, inversions))
                elif master in self.partitions and pin == "scan_in":
                    stops.append(("partition", (index, position), inversions))
                elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                    output = pins.get("Y", [])
                    if len(output) != 1:
                        raise files.InputError(f"{self.module.name}: repeater {name} has no output")
                    frontier.append((self.aliases.find(output[0]), inversions + bool(INVERTER.match(master))))
        if len(stops) != 1:
            places = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise files.InputError(f"{self.module.name}: net {bit} leads to {places} in the chain")
        return stops[0]

    def trace(self, chain_summaries, spare=None):
        """One entry per scan_in bit: flops, inversions, end and the flops passed.
        Scan flops whose name matches spare must be on no chain."""
        chains = []
        visited_flops = set()
        visited_partition_chains = set()
        for chain, start in enumerate(reversed(self.inputs)):
            flops, inversions, net = 0, 0, start
            while True:
                kind, what, passed = self.next_stop(net)
                inversions += passed
                if kind == "port":
                    chains.append({"chain": chain, "flops": flops, "inversions": inversions, "end": what})
                    break
                if kind == "flop":
                    if what in visited_flops:
                        raise files.InputError(f"{self.module.name}: a chain loops through "
                                               f"{self.module.instances[what][1]}")
                    visited_flops.add(what)
                    flops += 1
                    inversions += 1
                    output = self.module.instances[what][2].get("QN", [])
                    if len(output) != 1:
                        raise files.InputError(f"{self.module.name}: {self.module.instances[what][1]} has no QN")
                    net = output[0]
                    continue
                index, position = what
                master, name, pins = self.module.instances[index]
                if (index, position) in visited_partition_chains:
                    raise files.InputError(f"{self.module.name}: chain {position} of {name} is passed twice")
                visited_partition_chains.add((index, position))
                inner = chain_summaries[master][position]
                flops += inner["flops"]
                inversions += inner["inversions"]
                end = int(re.search(r"\[(\d+)\]$", inner["end"]).group(1)) if "[" in inner["end"] else 0
                outputs = pins.get("scan_out", [])
                if end >= len(outputs):
                    raise files.InputError(f"{self.module.name}: {name} has no scan_out bit {end} connected")
                net = outputs[len(outputs) - 1 - end]

        # Every scan flop and every partition chain is on exactly one chain
        problems = []
        self.spares = 0
        for index, (master, name, pins) in enumerate(self.module.instances):
            if SCAN_FLOP.match(master) and spare and re.fullmatch(spare, name):
                if index in visited_flops:
                    problems.append(f"spare flop {name} is on a chain")
                else:
                    self.spares += 1
            elif SCAN_FLOP.match(master) and index not in visited_flops:
                problems.append(f"scan flop {name} is on no chain")
            elif PLAIN_FLOP.match(master):
                problems.append(f"{name} ({master}) has no scan input")
            elif master in self.partitions:
                for position in range(len(chain_summaries[master])):
                    if (index, position) not in visited_partition_chains:
                        problems.append(f"chain {position} of {name} is on no chain")
        return chains, problems


def port_declarations(module):
    """(direction, name, width text) of each port in order."""
    ports = []
    for name in module.port_order or module.ports:
        direction = module.ports.get(name)
        if direction is None:
            raise files.InputError(f"{module.name}: port {name} has no direction")
        width = ""
        if name in module.widths:
            msb, lsb = module.widths[name]
            width = f"[{msb}:{lsb}] "
        ports.append((direction, name, width))
    return ports


def write_bench(path, module, design, scan_in, scan_out, cycles, work):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    idle = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets if reset}
    idle.update({"scan_en": "1'b1", "test_mode": "1'b1"})
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in port_declarations(module):
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  always #{PERIOD_NS / 2} {name} = ~{name};")
        elif name == scan_in:
            lines.append(f"  reg {width}{name} = 'x;")
        else:
            lines.append(f"  wire {width}{name} = {idle.get(name, chr(39) + '0')};")
        connections.append(f"    .{name}({name})")
    width = len(module.bits(scan_in))
    lines += ["",
              f"  {module.name} dut (",
              ",\n".join(connections),
              "  );",
              "",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer log;",
              "",
              "  initial begin",
              f'    $readmemb("{os.path.join(work, "pattern.txt")}", pattern);',
              f'    log = $fopen("{os.path.join(work, "shift.txt")}", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      @(negedge {clocks[0]});",
              f'      $fdisplay(log, "%b", {scan_out});',
              f"      {scan_in} = pattern[cycle];",
              "    end",
              "    $fclose(log);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def prepare(args):
    """Traces the chains, then writes the bench, the pattern and the file list."""
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("shift.txt", "chains.json"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    with files.open_text(args.design) as handle:
        design = json.load(handle)
    modules = {}
    for path in args.netlist:
        modules.update(files.read_netlist(path))
    top = files.top_module(modules, args.level)

    partitions = {master for master, _, _ in top.instances if master in modules and master != top.name}
    summaries, problems = {}, []
    spares = 0
    for name in sorted(partitions):
        tracer = ChainTracer(modules[name], set(), args.scan_in, args.scan_out)
        chains, found = tracer.trace({}, args.spare)
        summaries[name] = chains
        spares += tracer.spares
        problems += [f"{name}: {problem}" for problem in found]
    tracer = ChainTracer(top, partitions, args.scan_in, args.scan_out)
    chains, found = tracer.trace(summaries, args.spare)
    spares += tracer.spares
    problems += found
    if not chains or any(chain["flops"] == 0 for chain in chains):
        problems.append("a chain holds no flip-flop")

    cycles = max(chain["flops"] for chain in chains) + args.margin
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_bench(os.path.join(work, "scan_shift_tb.v"), top, design, args.scan_in, args.scan_out, cycles, work)
    models = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v"))
    if not models:
        raise files.InputError(f"no cell models in {args.cells}")
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write("\n".join([os.path.join(work, "scan_shift_tb.v")] + args.netlist + args.macro_model + models) + "\n")
    with open(os.path.join(work, "chains.json"), "w") as out:
        json.dump({"level": args.level, "cycles": cycles, "chains": chains, "problems": problems}, out, indent=1)
    print(f"scan_shift_sim: {len(chains)} chains of {args.level} traced, {cycles} cycles to shift"
          + (f", {spares} spare flops off the chains in each module's netlist" if args.spare else ""))
    return 0


def judge(args):
    """Compares what came out of each chain with what went in."""
    work = os.path.abspath(args.work)
    with files.open_text(args.simulation_exit) as handle:
        status = handle.read().strip()
    if status != "0":
        raise files.InputError(f"the simulation ended with exit {status}")
    with files.open_text(os.path.join(work, "chains.json")) as handle:
        traced = json.load(handle)
    chains, cycles = traced["chains"], traced["cycles"]
    with files.open_text(os.path.join(work, "pattern.txt")) as handle:
        pattern = [[int(bit) for bit in reversed(line.strip())] for line in handle if line.strip()]
    with files.open_text(os.path.join(work, "shift.txt")) as handle:
        observed = [line.strip()[::-1] for line in handle if line.strip()]
    if len(observed) != cycles or any(len(row) != len(chains) for row in observed):
        raise files.InputError(f"{len(observed)} cycles recorded of {cycles}")

    print(f"{'chain':>5} {'flops':>7} {'inversions':>10} {'polarity':>9} {'compared':>9} {'wrong':>6} "
          f"{'unknown':>8}  result")
    failed = 0
    for chain in chains:
        length, inverted = chain["flops"], chain["inversions"] % 2
        wrong = unknown = 0
        for cycle in range(length, cycles):
            bit = observed[cycle][chain["chain"]]
            if bit not in "01":
                unknown += 1
            elif int(bit) != pattern[cycle - length][chain["chain"]] ^ inverted:
                wrong += 1
        verdict = "pass" if wrong == 0 and unknown == 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{chain['chain']:>5} {length:>7} {chain['inversions']:>10} {'inverted' if inverted else 'same':>9} "
              f"{cycles - length:>9} {wrong:>6} {unknown:>8}  {verdict}")
    for problem in traced["problems"][:20]:
        print(f"  {problem}")
    failed += bool(traced["problems"])
    print(f"scan_shift_sim: {'FAIL' if failed else 'pass'} ({traced['level']}, {len(chains)} chains, "
          f"{sum(chain['flops'] for chain in chains)} flops, {cycles} cycles at {PERIOD_NS} ns)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the bench")
    first.add_argument("--level", required=True, help="top module of the netlist")
    first.add_argument("--netlist", action="append", required=True, metavar="FILE",
                       help="the level's netlist, then those of its partitions")
    first.add_argument("--design", required=True, help="design description with clocks and resets")
    first.add_argument("--cells", required=True, help="folder of the cell models")
    first.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--margin", type=int, default=100, help="cycles shifted beyond the longest chain")
    first.add_argument("--spare", help="regular expression of spare flops, which must be on no chain")
    first.add_argument("--work", required=True, help="build folder of the run")
    second = steps.add_parser("judge", help="compare the shifted pattern")
    second.add_argument("--work", required=True, help="build folder of the run")
    second.add_argument("--simulation-exit", required=True, help="file holding the simulator's exit status")
    args = parser.parse_args()

    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (files.InputError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift_sim: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
