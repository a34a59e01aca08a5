#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import cells
import netlist as verilog


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a pucch_rx netlist in Icarus")
    parser.add_argument("netlist", nargs="?", default="build/flow/1_synth.v")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--build", default="build/own/xprop/run")
    parser.add_argument("--cache", default="build/own/xprop/kit")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    def log(text):
        print(text, flush=True)

    try:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist {arguments.netlist}")
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        os.makedirs(arguments.cache, exist_ok=True)

        design = verilog.parse(arguments.netlist, arguments.top)
        used = {}
        for instance in design.instances:
            used.setdefault(instance.cell, set()).update(pin for pin, bits in instance.pins.items() if bits)
        models = os.path.join(build, "cell_models.v")
        sources, empty = cells.write_models(used, arguments.cache, models,
                                            os.path.join(arguments.cache, "liberty.log"))
        log(f"netlist {arguments.netlist}: {len(design.instances)} cells of {len(used)} kinds")
        if empty:
            log(f"empty models: {', '.join(empty)}")

        start = time.time()
        program = os.path.join(build, "xprop.vvp")
        command = ["iverilog", "-g2012", "-s", "xprop_tb", "-o", program, *sources, arguments.netlist,
                   os.path.join(HERE, "xprop_tb.sv")]
        with open(os.path.join(build, "build.log"), "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            code = cells.run(command, handle, arguments.timeout)
        if code:
            raise Failure(f"iverilog failed, see {build}/build.log")
        log(f"compile {time.time() - start:.0f} s")

        start = time.time()
        with open(os.path.join(build, "run.log"), "w") as handle:
            code = cells.run(["vvp", "-n", program], handle, arguments.timeout)
        log(f"run {time.time() - start:.0f} s")
        with open(os.path.join(build, "run.log")) as handle:
            output = handle.read()
        for line in output.splitlines():
            if line.startswith("XPROP") and line != "XPROP DONE":
                log(line)
        if "XPROP DONE" not in output:
            raise Failure(f"simulation ended without a result (exit {code}), see {build}/run.log")

        problems = []
        summary = re.search(r"XPROP checked (\d+) cycles, (\d+) unknown samples, (\d+) open-port samples", output)
        if summary is None or int(summary.group(1)) == 0:
            problems.append("no cycle was checked")
        else:
            if int(summary.group(2)):
                names = sorted(set(re.findall(r"XPROP unknown (\w+)", output)))
                problems.append(f"{summary.group(2)} unknown samples of control outputs ({', '.join(names)})")
            if int(summary.group(3)):
                problems.append(f"{summary.group(3)} samples of s_axis_tready or m_axis_tvalid high or unknown "
                                f"while the reset was in effect")
        for phase in re.findall(r"XPROP sanity failed in phase (\d+)", output):
            problems.append(f"no single RESET status packet or no s_axis_tready after reset {phase}")
        if problems:
            raise Failure("; ".join(problems))
    except Failure as failure:
        print(f"XPROP FAIL: {failure}")
        return 1
    except subprocess.TimeoutExpired as timeout:
        print(f"XPROP FAIL: time-out after {timeout.timeout} s in {os.path.basename(timeout.cmd[0])}")
        return 1
    except Exception as error:
        print(f"XPROP FAIL: {type(error).__name__}: {error}")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
