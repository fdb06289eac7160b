#!/usr/bin/env python3
"""Top-level testbench runs on the final gate-level netlists."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time

import gate_models

LABEL = "Netlist sim"
BUILD_TIMEOUT = 7200


def fail(message):
    print(f"FAIL netlist simulation: {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None, timeout=BUILD_TIMEOUT):
    try:
        gate_models.run(command, log, LABEL, cwd, timeout)
    except gate_models.ToolError as error:
        fail(str(error))


def strip_physical(source, target):
    """Copy a netlist without the fill, tap and decap instances, which have no pins."""
    pinless = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$")
    dropped = 0
    with open(source) as netlist, open(target, "w") as out:
        for line in netlist:
            if pinless.match(line):
                dropped += 1
                continue
            out.write(line)
    print(f"{LABEL}: {source}: {dropped} instances without pins left out", flush=True)
    return dropped


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hex_words(path):
    with open(path) as source:
        return [word for line in source for word in line.split("//")[0].split()]


def expected_words(vectors, case):
    """Result words of a case, from its info.hex and results.hex."""
    folder = os.path.join(vectors, case)
    for name in ("info.hex", "results.hex", "seg.hex", "samples.hex", "pols.hex", "templates.hex"):
        if not os.path.exists(os.path.join(folder, name)):
            fail(f"case {case} has no {name} in {vectors}")
    info = [int(word, 16) for word in hex_words(os.path.join(folder, "info.hex"))]
    lines = hex_words(os.path.join(folder, "results.hex"))
    if len(info) != 4 or info[3] != len(lines):
        fail(f"case {case}: info.hex names {info[3] if len(info) == 4 else '?'} result words, "
             f"results.hex holds {len(lines)}")
    return len(lines)


def judge(case, log, expected):
    """Verdict, cycles and words compared of one run, from its log."""
    with open(log, errors="replace") as source:
        text = source.read()
    problems = []
    checked = re.search(r"^bench: (\d+) of (\d+) result words checked, (\d+) differ", text, re.M)
    finished = re.search(r"^bench: (\d+) errors in run (\S+) after (\d+) cycles", text, re.M)
    if not finished:
        problems.append("no verdict line")
    elif finished.group(2) != case:
        problems.append(f"the bench ran {finished.group(2)}")
    elif int(finished.group(1)) != 0:
        problems.append(f"{finished.group(1)} bench errors")
    if not checked:
        problems.append("no count of result words")
    else:
        taken, wanted, differ = (int(checked.group(index)) for index in (1, 2, 3))
        if wanted != expected or taken != expected:
            problems.append(f"{taken} of {wanted} result words checked, the vectors hold {expected}")
        if differ:
            problems.append(f"{differ} result words differ")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    if re.search(r"%Error|Assertion failed|\$error", text):
        problems.append("an error from the simulator")
    for line in re.findall(r"^ERROR: .*$", text, re.M)[:3]:
        print(f"{LABEL}: {case}: {line}", flush=True)
    cycles = int(finished.group(3)) if finished else 0
    words = int(checked.group(1)) if checked else 0
    return problems, cycles, words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--design", default="designs/grasmere_sts.json")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block that the netlist instantiates")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro, such as an SRAM")
    parser.add_argument("--clock-gate-model", default="tb/models/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--flavours", default="LVT RVT SLVT")
    parser.add_argument("--cases", nargs="+", default=["workload"])
    parser.add_argument("--vectors", default="tests/cases")
    parser.add_argument("--work", default="build/grasmere_sts/netlist_sim")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the random start of every flop and memory word")
    parser.add_argument("--run-timeout", type=int, default=7200)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    # Inputs and tools
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.exists(options.design):
        fail(f"missing {options.design}")
    with open(options.design) as source:
        design = json.load(source)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    blocks = []
    for argument in options.block:
        if "=" not in argument:
            fail(f"--block takes NAME=NETLIST, not {argument}")
        blocks.append(argument.split("=", 1))
    netlists = [(design["top"], options.netlist)] + blocks
    for path in ([path for _, path in netlists] + bench["files"] + options.model
                 + [options.clock_gate_model]):
        if not os.path.exists(path):
            fail(f"missing {path}")
    vectors = os.path.abspath(options.vectors)
    expected = {case: expected_words(vectors, case) for case in options.cases}
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Random start of every flop, memory word and bench variable, chosen at run time
    models = os.path.join(work, "cells.v")
    sources = [os.path.join(work, f"{name}.v") for name, _ in netlists]
    sources += [models, os.path.abspath(options.clock_gate_model)]
    sources += [os.path.abspath(path) for path in options.model + bench["files"]]
    jobs = str(options.jobs)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", jobs,
               "--build-jobs", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", bench["top"], "-o", "netlist_sim"] + sources

    # Build again only when an input, the kit or the command changed
    binary = os.path.join(work, "obj_dir", "netlist_sim")
    inputs = [path for _, path in netlists] + bench["files"] + options.model + [options.clock_gate_model]
    stamp_text = "\n".join([" ".join(command), gate_models.PLATFORM, options.flavours]
                           + [f"{file_digest(path)} {path}" for path in inputs]) + "\n"
    stamp = os.path.join(work, "build.stamp")
    built = (os.path.exists(binary) and os.path.exists(stamp)
             and open(stamp).read() == stamp_text)
    if built:
        print(f"{LABEL}: inputs unchanged, reusing {binary}", flush=True)
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        shutil.rmtree(os.path.join(work, "obj_dir"), ignore_errors=True)
        try:
            gate_models.write_cell_models(work, options.flavours.split(), LABEL)
        except gate_models.ToolError as error:
            fail(str(error))

        # Leave out the pinless cells, millions of fill instances at the top
        for name, path in netlists:
            target = os.path.join(work, f"{name}.v")
            strip_physical(path, target)
            with open(target) as source:
                if not re.search(r"^\s*module\s+" + re.escape(name) + r"\b", source.read(), re.M):
                    fail(f"{path} defines no module {name}")

        started = time.time()
        run(command, os.path.join(work, "verilator.log"), cwd=work)
        print(f"{LABEL}: built in {time.time() - started:.0f} s", flush=True)
        with open(stamp, "w") as out:
            out.write(stamp_text)

    # The bench reads its vectors from tests/cases below the folder it runs in
    root = os.path.join(work, "run")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(os.path.join(root, "tests"))
    os.symlink(vectors, os.path.join(root, "tests", "cases"))

    # One run a case
    failed = []
    total_cycles = 0
    total_words = 0
    for case in options.cases:
        log = os.path.join(work, f"{case}.log")
        started = time.time()
        try:
            gate_models.run([binary, f"+test={case}", f"+period_ns={period_ns}",
                             f"+verilator+seed+{options.seed}", "+verilator+rand+reset+2"],
                            log, LABEL, root, options.run_timeout)
            problems, cycles, words = judge(case, log, expected[case])
        except gate_models.ToolError as error:
            problems, cycles, words = [str(error)], 0, 0
            if os.path.exists(log):
                problems += judge(case, log, expected[case])[0]
        seconds = time.time() - started
        total_cycles += cycles
        total_words += words
        verdict = "passed" if not problems else "failed: " + "; ".join(problems)
        print(f"{LABEL}: {case} {verdict}, {cycles} cycles, {words} of {expected[case]} result "
              f"words compared, {seconds:.0f} s", flush=True)
        if problems:
            failed.append(case)

    summary = (f"{len(options.cases)} runs, {total_cycles} cycles, {total_words} result words "
               f"compared with the model")
    if failed:
        fail(f"{summary}; failed: {' '.join(failed)}")
    print(f"PASS netlist simulation: {summary}", flush=True)


if __name__ == "__main__":
    main()
