#!/usr/bin/env python3
"""Scan flush through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import sys

import gate_models

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
TIMEOUT = 1800


def fail(message):
    print(f"FAIL scan flush: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    try:
        gate_models.run(command, log, "Scan flush", cwd, TIMEOUT)
    except gate_models.ToolError as error:
        fail(str(error))


def bit_names(name, size):
    if size == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(size)]


def port_directions(model_files):
    """Output pins of each model, one name a bit."""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+|logic\s+)?"
                                 r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[;,)]", line)
                if found and module:
                    size = 1
                    if found.group(1):
                        size = abs(int(found.group(1)) - int(found.group(2))) + 1
                    outputs[module].update(bit_names(found.group(3), size))
    return outputs


class Netlist:
    """Ports, nets and instances of one flat module from write_verilog."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path} has no module {top}")
        body = module.group(1)

        self.ports = {}
        for direction, width, names in re.findall(
                r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
            size = 1
            if width:
                high, low = re.findall(r"\d+", width)
                size = abs(int(high) - int(low)) + 1
            for name in names.split(","):
                self.ports[name.strip()] = (direction, size)
        self.inputs = set()
        self.outputs = set()
        for name, (direction, size) in self.ports.items():
            (self.inputs if direction == "input" else self.outputs).update(bit_names(name, size))

        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", body):
            self.aliases[left] = right

        # Split concatenations into one pin a bit, most significant first
        self.instances = []
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
        for text_part in body.split(";"):
            found = statement.match(text_part)
            if not found or found.group(1) in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, net in connection.findall(found.group(3)):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = net.strip()
            self.instances.append((found.group(1), found.group(2), pins))

    def index(self, outputs):
        """Loads and driver of every net."""
        self.loads = {}
        self.drivers = {}
        for cell, name, pins in self.instances:
            for pin, net in pins.items():
                if pin in outputs.get(cell, set()):
                    self.drivers[net] = (cell, name, pin, pins)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin, pins))
        for left, right in self.aliases.items():
            self.loads.setdefault(right, []).append(("assign", left, "", {}))

    def source_port(self, net, outputs):
        """The input port that drives a net through buffers and inverters, or None."""
        for _ in range(64):
            if net in self.inputs:
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None or not PASS_THROUGH.match(driver[0]):
                return None
            cell, _, _, pins = driver
            inputs = [pin for pin in pins if pin not in outputs.get(cell, set())]
            if len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None


def trace_chains(netlist, outputs, chains, blocks, label):
    """Follow each chain from scan_in[k] through SI pins, pass-through cells and block chains."""
    found_chains = []
    used = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        route = []
        inversions = 0
        while True:
            # Search through buffers and inverters for the next SI pin or the chain's end
            frontier = [(net, 0)]
            targets = []
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    targets.append(("end", None, parity))
                for cell, name, pin, pins in netlist.loads.get(current, []):
                    if cell == "assign":
                        frontier.append((name, parity))
                    elif pin == "SI" and cell.startswith("SDF"):
                        targets.append(("flop", (name, pins), parity))
                    elif cell in blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                        targets.append(("block", (name, cell, pin, pins), parity))
                    elif PASS_THROUGH.match(cell):
                        out_pin = next(iter(outputs[cell]))
                        frontier.append((pins[out_pin],
                                         parity + (1 if INVERTING.match(cell) else 0)))
            if len(targets) != 1:
                fail(f"{label} chain {chain} after {len(flops)} flops reaches {len(targets)} "
                     f"next elements from net {net}")
            kind, element, parity = targets[0]
            inversions += parity
            if kind == "end":
                break
            if kind == "flop":
                name, pins = element
                if name in used:
                    fail(f"{label} chain {chain} loops back to {name}")
                used.add(name)
                flops.append(name.lstrip("\\"))
                route.append(name.lstrip("\\"))
                inversions += 1
                net = pins["QN"]
                continue

            # Pass through the block's own chain of the same index
            name, cell, pin, pins = element
            block_chain = int(re.search(r"\d+", pin).group())
            key = (name, block_chain)
            if key in used:
                fail(f"{label} chain {chain} loops back to {name} chain {block_chain}")
            used.add(key)
            block_flops, block_inversions = blocks[cell]["chains"][block_chain]
            instance = name.lstrip("\\")
            flops.extend(f"{instance}/{flop}" for flop in block_flops)
            route.append(f"{instance} chain {block_chain}")
            inversions += block_inversions
            out_pin = f"scan_out[{block_chain}]"
            if out_pin not in pins:
                fail(f"{name} has no {out_pin} connection")
            net = pins[out_pin]

        found_chains.append((flops, inversions % 2, route))
        blocks_passed = sum(1 for step in route if " chain " in step)
        through = f", through {blocks_passed} block chains" if blocks_passed else ""
        print(f"Scan flush: {label} chain {chain} has {len(flops)} flops{through}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)

    # Every scan flop of the level and of each block copy must be on a chain
    own_flops = sum(1 for cell, _, _ in netlist.instances if cell.startswith("SDF"))
    block_flops = sum(blocks[cell]["flops"] for cell, _, _ in netlist.instances if cell in blocks)
    chained = sum(len(flops) for flops, _, _ in found_chains)
    if chained != own_flops + block_flops:
        fail(f"the chains of {label} hold {chained} flops, the netlist has {own_flops} "
             f"scan flops and {block_flops} in blocks")
    return found_chains


def first_stages(netlist, outputs, blocks, asynchronous):
    """Synchronizer first stages: flops whose D an asynchronous port drives through buffers."""
    stages = {}
    for cell, name, pins in netlist.instances:
        if cell.startswith("SDF"):
            port = netlist.source_port(pins.get("D"), outputs)
            if port in asynchronous:
                stages[name.lstrip("\\")] = port
        elif cell in blocks:
            instance = name.lstrip("\\")
            for flop, block_port in blocks[cell]["sources"].items():
                port = netlist.source_port(pins.get(block_port), outputs)
                if port in asynchronous:
                    stages[f"{instance}/{flop}"] = port
    return stages


def check_chain_ends(chains, stages, label):
    """No chain may end on a synchronizer's first stage."""
    wrong = []
    for chain, (flops, _, _) in enumerate(chains):
        last = flops[-1] if flops else None
        first = flops[0] if flops else None
        print(f"Scan flush: {label} chain {chain} runs from {first} to {last}", flush=True)
        if last in stages:
            wrong.append(f"chain {chain} ends on {last}, the first stage behind {stages[last]}")
    if not stages:
        print(f"Scan flush: {label} has no flop behind an asynchronous input", flush=True)
    for flop, port in sorted(stages.items()):
        for chain, (flops, _, _) in enumerate(chains):
            if flop in flops:
                position = flops.index(flop)
                following = flops[position + 1] if position + 1 < len(flops) else f"scan_out[{chain}]"
                print(f"Scan flush: first stage {flop} ({port}) is flop {position + 1} of "
                      f"{len(flops)} on chain {chain}, followed by {following}", flush=True)
    if wrong:
        fail("; ".join(wrong))


def load_block(argument, outputs):
    """Trace a hardened block's own chains, and find what drives each flop's D."""
    if "=" not in argument:
        fail(f"--block takes NAME=NETLIST, not {argument}")
    name, path = argument.split("=", 1)
    if not os.path.exists(path):
        fail(f"missing {path}")
    netlist = Netlist(path, name)
    print(f"Scan flush: {len(netlist.instances)} instances in {path}", flush=True)
    netlist.index(outputs)
    _, size = netlist.ports.get("scan_in", (None, 0))
    if size == 0:
        fail(f"{name} has no port scan_in")
    traced = trace_chains(netlist, outputs, size, {}, name)
    sources = {}
    for cell, instance, pins in netlist.instances:
        if cell.startswith("SDF"):
            port = netlist.source_port(pins.get("D"), outputs)
            if port is not None:
                sources[instance.lstrip("\\")] = port
    return name, netlist, {
        "chains": [(flops, inverting) for flops, inverting, _ in traced],
        "flops": sum(len(flops) for flops, _, _ in traced),
        "sources": sources,
    }


def write_bench(work, top, ports, chains, cycles, clocks, resets):
    lines = [f"// Scan flush bench for {top}, generated by scan_flush.py", "",
             "module scan_flush_tb;", ""]
    for name, (direction, size) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        width = f"[{size - 1}:0] " if size > 1 else ""
        init = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {width}{name}{init};")
    lines += [
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {top} dut (.*);",
        "",
    ]
    lines += [f"  always #500 {clock} = ~{clock};" for clock in clocks]
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    samples = $fopen("samples.txt", "w");',
    ]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += [
        "    scan_en = 1'b1;",
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        '      $fdisplay(samples, "%b", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_flush_tb.sv")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sts_tile")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block that the netlist instantiates")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro, such as an SRAM")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--resets", nargs="*", default=["rst_n"], help="held high")
    parser.add_argument("--asynchronous", nargs="*", default=[],
                        help="inputs that only synchronizers take")
    parser.add_argument("--clock-gate-model", default="tb/models/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--work", default="build/sts_tile/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [options.netlist, options.clock_gate_model] + options.model:
        if not os.path.exists(path):
            fail(f"missing {path}")
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Trace each block's chains, then the level's through them
    try:
        models = gate_models.write_cell_models(work, options.flavours.split(), "Scan flush")
    except gate_models.ToolError as error:
        fail(str(error))
    outputs = port_directions([models, options.clock_gate_model] + options.model)
    blocks = {}
    block_netlists = []
    for argument in options.block:
        name, block_netlist, block = load_block(argument, outputs)
        blocks[name] = block
        block_netlists.append(block_netlist)
        outputs[name] = block_netlist.outputs
    netlist = Netlist(options.netlist, options.top)
    print(f"Scan flush: {len(netlist.instances)} instances in {options.netlist}", flush=True)
    for name in options.clocks + options.resets + ["scan_en", "scan_in", "scan_out"]:
        if name not in netlist.ports:
            fail(f"{options.top} has no port {name}")
    for name in options.asynchronous:
        if name not in netlist.inputs:
            fail(f"{options.top} has no input {name}")
    netlist.index(outputs)
    chains = trace_chains(netlist, outputs, options.chains, blocks, options.top)

    # Check the chain ends against the synchronizers' first stages
    stages = first_stages(netlist, outputs, blocks, set(options.asynchronous))
    check_chain_ends(chains, stages, options.top)

    # Shift a random pattern through all chains at once
    cycles = max(len(flops) for flops, _, _ in chains) + 256
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(options.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as out:
        for bits in pattern:
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = write_bench(work, options.top, netlist.ports, options.chains, cycles,
                        options.clocks, options.resets)

    # Give taps and fill, which have no pins, an empty module
    physical = set()
    for each in [netlist] + block_netlists:
        physical.update(cell for cell, _, pins in each.instances
                        if not pins and cell not in outputs)
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as out:
        for cell in sorted(physical):
            out.write(f"module {cell};\nendmodule\n")

    jobs = str(options.jobs)
    sources = [bench, os.path.abspath(options.netlist)]
    sources += [os.path.abspath(each.path) for each in block_netlists]
    sources += [models, stubs, os.path.abspath(options.clock_gate_model)]
    sources += [os.path.abspath(path) for path in options.model]
    run(["verilator", "--binary", "--timing", "-j", jobs, "--build-jobs", jobs,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_flush_tb", "-o", "scan_flush"] + sources,
        os.path.join(work, "verilator.log"), cwd=work)
    run([os.path.join(work, "obj_dir", "scan_flush")], os.path.join(work, "run.log"), cwd=work)

    # Compare each chain's output with its input, delayed by its length
    with open(os.path.join(work, "samples.txt")) as source:
        samples = [line.strip() for line in source if line.strip()]
    if len(samples) != cycles:
        fail(f"the bench wrote {len(samples)} samples, {cycles} expected")
    failed = False
    for chain, (flops, inverting, _) in enumerate(chains):
        length = len(flops)
        errors = 0
        compared = 0
        for cycle in range(length, cycles):
            seen = samples[cycle][options.chains - 1 - chain]
            wanted = str(pattern[cycle - length][chain] ^ inverting)
            compared += 1
            if seen != wanted:
                errors += 1
        print(f"Scan flush: chain {chain}, {compared} bits out, {errors} wrong", flush=True)
        if errors or compared < 256:
            failed = True
    if failed:
        fail("some chain did not shift its pattern through")
    print(f"PASS scan flush: {options.chains} chains, "
          f"{sum(len(flops) for flops, _, _ in chains)} flops")


if __name__ == "__main__":
    main()
