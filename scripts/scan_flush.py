#!/usr/bin/env python3
"""Scan flush through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_FILES = (
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
TIMEOUT = 1800


def fail(message):
    print(f"FAIL scan flush: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    print("Scan flush: running " + " ".join(command[:3]) + " ...", flush=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} took over {TIMEOUT} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def write_cell_models(work, flavours):
    """Cell models from the kit's Liberty, at run time; the clock gate has no function there."""
    libraries = []
    for vt in flavours:
        for pattern in LIBRARY_FILES:
            path = os.path.join(PLATFORM, "lib", "NLDM", pattern.format(vt=vt))
            if not os.path.exists(path):
                fail(f"missing Liberty {path}")
            libraries.append(path)
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
        os.path.join(work, "yosys.log"))
    return models


def port_directions(model_files):
    """Output pins of each cell module."""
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
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(\w+)\s*[;,]", line)
                if found and module:
                    outputs[module].add(found.group(1))
    return outputs


def parse_netlist(path, top):
    """Instances, nets and ports of a flat netlist from write_verilog."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)

    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        size = 1
        if width:
            high, low = re.findall(r"\d+", width)
            size = abs(int(high) - int(low)) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)

    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", body):
        aliases[left] = right

    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
    for text_part in body.split(";"):
        found = statement.match(text_part)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(found.group(3))}
        instances.append((found.group(1), found.group(2), pins))
    return ports, aliases, instances


def trace_chains(ports, aliases, instances, outputs, chains):
    """Follow each chain from scan_in[k] through SI pins and pass-through cells."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in outputs.get(cell, set()):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for left, right in aliases.items():
        loads.setdefault(right, []).append(("assign", left, "", {}))

    found_chains = []
    used = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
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
                for cell, name, pin, pins in loads.get(current, []):
                    if cell == "assign":
                        frontier.append((name, parity))
                    elif pin == "SI" and cell.startswith("SDF"):
                        targets.append(("flop", (name, pins), parity))
                    elif PASS_THROUGH.match(cell):
                        out_pin = next(iter(outputs[cell]))
                        frontier.append((pins[out_pin],
                                         parity + (1 if INVERTING.match(cell) else 0)))
            if len(targets) != 1:
                fail(f"chain {chain} after {len(flops)} flops reaches {len(targets)} "
                     f"next elements from net {net}")
            kind, element, parity = targets[0]
            inversions += parity
            if kind == "end":
                break
            name, pins = element
            if name in used:
                fail(f"chain {chain} loops back to {name}")
            used.add(name)
            flops.append(name)
            inversions += 1
            net = pins["QN"]
        found_chains.append((len(flops), inversions % 2))
        print(f"Scan flush: chain {chain} has {len(flops)} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)

    scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDF"))
    if len(used) != scan_flops:
        fail(f"the chains hold {len(used)} flops, the netlist has {scan_flops} scan flops")
    return found_chains


def write_bench(work, top, ports, chains, cycles):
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
        "  always #500 clk = ~clk;",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    samples = $fopen("samples.txt", "w");',
        "    rst_n = 1'b1;",
        "    scan_en = 1'b1;",
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      @(negedge clk);",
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
    parser.add_argument("--clock-gate-model", default="tb/models/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--work", default="build/sts_tile/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (options.netlist, options.clock_gate_model):
        if not os.path.exists(path):
            fail(f"missing {path}")
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Trace the chains in the netlist
    models = write_cell_models(work, options.flavours.split())
    outputs = port_directions([models, options.clock_gate_model])
    ports, aliases, instances = parse_netlist(options.netlist, options.top)
    print(f"Scan flush: {len(instances)} instances in {options.netlist}", flush=True)
    for name in ("clk", "scan_en", "scan_in", "scan_out", "rst_n"):
        if name not in ports:
            fail(f"{options.top} has no port {name}")
    chains = trace_chains(ports, aliases, instances, outputs, options.chains)

    # Shift a random pattern through all chains at once
    cycles = max(length for length, _ in chains) + 256
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(options.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as out:
        for bits in pattern:
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = write_bench(work, options.top, ports, options.chains, cycles)

    # Give taps and fill, which have no pins, an empty module
    physical = sorted({cell for cell, _, pins in instances if not pins and cell not in outputs})
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as out:
        for cell in physical:
            out.write(f"module {cell};\nendmodule\n")

    jobs = str(options.jobs)
    run(["verilator", "--binary", "--timing", "-j", jobs, "--build-jobs", jobs,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_flush_tb", "-o", "scan_flush",
         bench, os.path.abspath(options.netlist), models, stubs,
         os.path.abspath(options.clock_gate_model)],
        os.path.join(work, "verilator.log"), cwd=work)
    run([os.path.join(work, "obj_dir", "scan_flush")], os.path.join(work, "run.log"), cwd=work)

    # Compare each chain's output with its input, delayed by its length
    with open(os.path.join(work, "samples.txt")) as source:
        samples = [line.strip() for line in source if line.strip()]
    if len(samples) != cycles:
        fail(f"the bench wrote {len(samples)} samples, {cycles} expected")
    failed = False
    for chain, (length, inverting) in enumerate(chains):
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
          f"{sum(length for length, _ in chains)} flops")


if __name__ == "__main__":
    main()
