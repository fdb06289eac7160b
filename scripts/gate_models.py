"""Kit cell models for gate-level simulation."""

import os
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_FILES = (
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
)


class ToolError(Exception):
    pass


def run(command, log, label, cwd=None, timeout=1800):
    print(f"{label}: running " + " ".join(command[:3]) + " ...", flush=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise ToolError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ToolError(f"{command[0]} took over {timeout} s, see {log}")
    if result.returncode != 0:
        raise ToolError(f"{command[0]} stopped with code {result.returncode}, see {log}")


def write_cell_models(work, flavours, label):
    """Cell models from the kit's Liberty, at run time; the clock gate has no function there."""
    libraries = []
    for vt in flavours:
        for pattern in LIBRARY_FILES:
            path = os.path.join(PLATFORM, "lib", "NLDM", pattern.format(vt=vt))
            if not os.path.exists(path):
                raise ToolError(f"missing Liberty {path}")
            libraries.append(path)
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
        os.path.join(work, "yosys.log"), label)
    return models
