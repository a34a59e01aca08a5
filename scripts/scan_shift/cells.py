import glob
import gzip
import hashlib
import json
import os
import re
import signal
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv")
MACRO_MODELS = os.path.join(ROOT, "tb", "models")


def run(command, handle, timeout, environment=None):
    # the command runs in its own process group, so a time-out also stops the compilers that make started
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                               start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise


def liberty_files():
    files = sorted(glob.glob(os.path.join(LIBERTY_DIR, "*_TT_nldm_*.lib")) +
                   glob.glob(os.path.join(LIBERTY_DIR, "*_TT_nldm_*.lib.gz")))
    if not files:
        raise RuntimeError(f"no TT Liberty files in {LIBERTY_DIR}")
    return files


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def scan_liberty(path, cells):
    cell = None
    pin = None
    for line in open_text(path):
        line = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = {"pins": {}, "sequential": False, "clock_gate": False}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
            continue
        if re.match(r"(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
            continue
        if line.startswith("clock_gating_integrated_cell"):
            cell["clock_gate"] = True
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)", line)
        if match and pin is not None:
            pin["direction"] = match.group(1)
            continue
        match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
        if match and pin is not None:
            pin["function"] = match.group(1).replace(" ", "")


def library(build):
    # pin directions, functions and kinds of every cell, cached by the list of files and this
    # file's own content, since the kinds it derives may change
    files = liberty_files()
    key = files + [hashlib.sha256(open(__file__, "rb").read()).hexdigest()]
    cache = os.path.join(build, "liberty_cells.json")
    if os.path.exists(cache):
        with open(cache) as handle:
            data = json.load(handle)
        if data.get("files") == key:
            return data["cells"]
    cells = {}
    for path in files:
        scan_liberty(path, cells)
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        cell["kind"] = "logic"
        if cell["clock_gate"]:
            cell["kind"] = "clock_gate"
        elif cell["sequential"]:
            cell["kind"] = "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"] or ""
            function = function.strip("()")
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                cell["kind"] = "inverter"
        elif len(inputs) == 2 and len(outputs) == 1:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function in (f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}",
                            f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
                cell["kind"] = "and"
        cell["inputs"] = inputs
        cell["outputs"] = outputs
    os.makedirs(build, exist_ok=True)
    with open(cache + ".new", "w") as handle:
        json.dump({"files": key, "cells": cells}, handle)
    os.replace(cache + ".new", cache)
    return cells


def liberty_verilog(build, log):
    # functional models of every kit cell, regenerated when the file list changes
    files = liberty_files()
    target = os.path.join(build, "liberty_cells.v")
    stamp = os.path.join(build, "liberty_cells.files")
    if os.path.exists(target) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().split() == files:
                return target
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {target}.new\n"
    script_path = os.path.join(build, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        if run(["yosys", "-q", "-s", script_path], handle, 600, environment):
            raise RuntimeError(f"yosys could not read the Liberty files, see {log}")
    os.replace(target + ".new", target)
    with open(stamp, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return target


def split_modules(path):
    modules = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module\s+([\w$]+)", line)
            if match:
                name = match.group(1)
                lines = []
            if name is not None:
                lines.append(line)
            if line.startswith("endmodule") and name is not None:
                modules[name] = "".join(lines)
                name = None
    return modules


def write_models(used, build, target, log):
    # used maps every cell of the netlist to its connected pins
    liberty = split_modules(liberty_verilog(build, log))
    cells = library(build)
    with open(CLOCK_GATE_MODEL) as handle:
        clock_gate = handle.read()
    sources = [target]
    empty = []
    parts = ["// generated by scripts/scan_shift/cells.py from the kit Liberty and tb/cells\n"]
    for cell in sorted(used):
        if cells.get(cell, {}).get("kind") == "clock_gate":
            parts.append(clock_gate.replace("ICGx2_ASAP7_75t_L", cell))
        elif cell in liberty:
            parts.append(liberty[cell])
        elif os.path.exists(os.path.join(MACRO_MODELS, f"{cell}.sv")):
            sources.append(os.path.join(MACRO_MODELS, f"{cell}.sv"))
        elif not used[cell]:
            # physical-only cells (taps, fillers, decaps) have no Liberty
            parts.append(f"module {cell};\nendmodule\n")
            empty.append(cell)
        else:
            raise RuntimeError(f"no model for cell {cell} (pins {', '.join(sorted(used[cell]))})")
    with open(target, "w") as handle:
        handle.write("".join(parts))
    return sources, empty
