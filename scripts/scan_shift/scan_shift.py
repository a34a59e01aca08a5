#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells
import netlist as verilog

CHAINS = 8
SPREAD = 0.05
MARGIN_CYCLES = 64


class Failure(Exception):
    pass


def connectivity(design, library):
    loads = {}
    drivers = {}
    conflicts = []
    for instance in design.instances:
        cell = library.get(instance.cell)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                continue
            net = design.find(bits[0])
            direction = cell["pins"].get(pin, {}).get("direction")
            if direction == "input":
                loads.setdefault(net, []).append((instance, pin))
            elif direction == "output":
                if net in drivers or net.startswith("1'b"):
                    conflicts.append(net)
                drivers[net] = (instance, pin)
    return loads, drivers, conflicts


def single_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def indexed_bits(design, port):
    if port not in design.ports:
        return []
    bits = design.bits(port)
    return sorted(bits, key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0)


def endpoints(design, library, loads, drivers, start, port_nets):
    # scan inputs and chain ends reached from a net through buffers and inverters, and through the
    # AND gates that hold each scan_out low unless scan_en is high
    scan_enable = design.find("scan_en")
    found = []
    pending = [(design.find(start), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_nets:
            found.append(("port", port_nets[net], inversions))
        for instance, pin in loads.get(net, []):
            kind = library[instance.cell]["kind"]
            if kind == "flop" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif kind in ("buffer", "inverter"):
                output = single_bit(instance, library[instance.cell]["outputs"][0])
                if output is not None:
                    pending.append((design.find(output), inversions + (kind == "inverter")))
            elif kind == "and":
                other = [single_bit(instance, name) for name in library[instance.cell]["inputs"] if name != pin]
                output = single_bit(instance, library[instance.cell]["outputs"][0])
                if other[0] is not None and output is not None:
                    origin, inverted = source(design, library, drivers, other[0])
                    if origin == scan_enable and inverted % 2 == 0:
                        pending.append((design.find(output), inversions))
    return found


def source(design, library, drivers, net):
    # the net behind buffers and inverters, and the inversion count on the way
    inversions = 0
    net = design.find(net)
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None:
            break
        instance, _pin = driver
        kind = library[instance.cell]["kind"]
        if kind not in ("buffer", "inverter"):
            break
        inversions += kind == "inverter"
        net = design.find(single_bit(instance, library[instance.cell]["inputs"][0]))
    return net, inversions


def trace(design, library):
    loads, drivers, conflicts = connectivity(design, library)
    scan_in = [design.find(bit) for bit in indexed_bits(design, "scan_in")]
    scan_out_bits = indexed_bits(design, "scan_out")
    port_nets = {design.find(bit): index for index, bit in enumerate(scan_out_bits)}
    problems = []
    if conflicts:
        plural = "s" if len(conflicts) > 1 else ""
        problems.append(f"more than one driver on {len(conflicts)} net{plural} (first {conflicts[0]})")
    if len(scan_in) != CHAINS or len(scan_out_bits) != CHAINS:
        problems.append(f"scan_in has {len(scan_in)} and scan_out {len(scan_out_bits)} bits, not {CHAINS}")

    scan_flops = [instance for instance in design.instances
                  if library.get(instance.cell, {}).get("kind") == "flop" and "SI" in library[instance.cell]["pins"]]
    scan_names = {instance.name for instance in scan_flops}
    other_flops = [instance for instance in design.instances
                   if library.get(instance.cell, {}).get("kind") == "flop" and instance.name not in scan_names]

    # the reset synchronizer is the only register allowed outside the chains
    reset_net = design.find("rst_n")
    synchronizer = set()
    for instance in other_flops:
        data = single_bit(instance, "D")
        if data is None:
            continue
        origin, _ = source(design, library, drivers, data)
        if origin == reset_net:
            synchronizer.add(instance.name)
    for instance in other_flops:
        data = single_bit(instance, "D")
        if data is None:
            continue
        origin, _ = source(design, library, drivers, data)
        driver = drivers.get(origin)
        if driver is not None and driver[0].name in synchronizer:
            synchronizer.add(instance.name)
    unscanned = [instance.name for instance in other_flops if instance.name not in synchronizer]
    if unscanned:
        problems.append(f"{len(unscanned)} flops outside the reset synchronizer have no scan input "
                        f"(first {unscanned[0]})")

    # test enable
    scan_enable = design.find("scan_en")
    wrong_enable = []
    for instance in scan_flops:
        enable = single_bit(instance, "SE")
        origin, inversions = source(design, library, drivers, enable) if enable else (None, 0)
        if origin != scan_enable or inversions % 2:
            wrong_enable.append(instance.name)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops have SE not driven by scan_en (first {wrong_enable[0]})")
    wrong_gates = []
    for instance in design.instances:
        if library.get(instance.cell, {}).get("kind") != "clock_gate":
            continue
        enable = single_bit(instance, "SE")
        origin, inversions = source(design, library, drivers, enable) if enable else (None, 0)
        if origin != scan_enable or inversions % 2:
            wrong_gates.append(instance.name)
    if wrong_gates:
        problems.append(f"{len(wrong_gates)} clock gates have SE not driven by scan_en (first {wrong_gates[0]})")

    # chains
    chains = []
    owner = {}
    for index, start in enumerate(scan_in):
        members = []
        inversions = 0
        net = start
        status = None
        while status is None:
            found = endpoints(design, library, loads, drivers, net, port_nets)
            if not found:
                where = f"after {members[-1].name}" if members else "at scan_in"
                status = f"broken {where}"
                break
            if len(found) > 1:
                names = ", ".join(item[1].name if item[0] == "flop" else f"scan_out[{item[1]}]"
                                  for item in found[:3])
                where = members[-1].name if members else f"scan_in[{index}]"
                status = f"forks at {where} into {names}"
                break
            kind, item, count = found[0]
            inversions += count
            if kind == "port":
                status = "ok" if item == index else f"ends at scan_out[{item}]"
                break
            if item.name in owner:
                status = f"reaches {item.name} of chain {owner[item.name]}"
                break
            owner[item.name] = index
            members.append(item)
            inversions += 1
            net = single_bit(item, "QN")
            if net is None:
                status = f"broken after {item.name} (QN open)"
        chains.append({"index": index, "length": len(members), "inversions": inversions,
                       "status": status, "first": members[0].name if members else "",
                       "last": members[-1].name if members else ""})
        if status == "ok" and not members:
            chains[-1]["status"] = "holds no flop"

    # chains that fail alike are reported together
    statuses = {}
    for chain in chains:
        if chain["status"] != "ok":
            statuses.setdefault(chain["status"], []).append(str(chain["index"]))
    for status, indices in statuses.items():
        problems.append(f"chain{'s' if len(indices) > 1 else ''} {', '.join(indices)} {status}")

    outside = [instance.name for instance in scan_flops if instance.name not in owner]
    if outside:
        problems.append(f"{len(outside)} of {len(scan_flops)} scan flops are in no chain (first {outside[0]})")
    lengths = [chain["length"] for chain in chains if chain["status"] == "ok"]
    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        if spread > SPREAD:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, "
                            f"over {100 * SPREAD:.0f}%")
    if not scan_flops:
        problems.insert(0, "the netlist has no scan flops")
    summary = {"scan_flops": len(scan_flops), "synchronizer": sorted(synchronizer),
               "other_flops": len(other_flops), "cells": len(design.instances)}
    return chains, problems, summary


def simulate(design, chains, arguments, log):
    build = arguments.build
    used = {}
    for instance in design.instances:
        used.setdefault(instance.cell, set()).update(pin for pin, bits in instance.pins.items() if bits)
    models = os.path.join(build, "cell_models.v")
    sources, empty = cells.write_models(used, arguments.cache, models, os.path.join(arguments.cache, "liberty.log"))
    if empty:
        log(f"empty models: {', '.join(empty)}")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN_CYCLES
    with open(os.path.join(build, "chains.svh"), "w") as handle:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverts = ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains)
        handle.write(f"localparam int LENGTH [8] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [8] = '{{{inverts}}};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam logic [31:0] SEED = 32'd{arguments.seed};\n")

    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-o", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
               "-I" + build, "--Mdir", objects, *sources, arguments.netlist, testbench]
    start = time.time()
    with open(os.path.join(build, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        if cells.run(command, handle, arguments.timeout):
            raise Failure(f"verilator failed, see {build}/build.log")
        verilated = time.time()
        make = ["make", "-s", "-C", objects, "-f", "Vscan_shift_tb.mk", f"-j{arguments.jobs}",
                "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OPT_SLOW=-O0"]
        if cells.run(make, handle, arguments.timeout):
            raise Failure(f"C++ build failed, see {build}/build.log")
    log(f"verilator {verilated - start:.0f} s, C++ build {time.time() - verilated:.0f} s")

    start = time.time()
    with open(os.path.join(build, "run.log"), "w") as handle:
        code = cells.run([os.path.join(objects, "scan_shift_tb"), f"+verilator+seed+{arguments.seed}",
                          "+verilator+rand+reset+2"], handle, arguments.timeout)
    log(f"run {time.time() - start:.0f} s, {cycles} shift cycles")
    with open(os.path.join(build, "run.log")) as handle:
        output = handle.read()
    if "SHIFT DONE" not in output:
        raise Failure(f"simulation ended without a result (exit {code}), see {build}/run.log")
    results = {}
    for match in re.finditer(r"SHIFT chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", output):
        results[int(match.group(1))] = tuple(int(match.group(index)) for index in (2, 3, 4))
    return results


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation of a pucch_rx netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/6_final.v")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--build", default="build/own/scan/run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cache", default="build/own/scan/kit")
    arguments = parser.parse_args()

    def log(text):
        print(text, flush=True)

    try:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist {arguments.netlist}")
        for tool in ("yosys", "verilator", "make"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        os.makedirs(arguments.build, exist_ok=True)
        arguments.build = os.path.abspath(arguments.build)
        os.makedirs(arguments.cache, exist_ok=True)

        start = time.time()
        design = verilog.parse(arguments.netlist, arguments.top)
        library = cells.library(arguments.cache)
        chains, problems, summary = trace(design, library)
        log(f"netlist {arguments.netlist}: {summary['cells']} cells, {summary['scan_flops']} scan flops, "
            f"{summary['other_flops']} other flops, synchronizer {', '.join(summary['synchronizer']) or 'not found'}")
        for chain in chains:
            log(f"chain {chain['index']}: length {chain['length']}, "
                f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'}, {chain['status']}"
                + (f", {chain['first']} to {chain['last']}" if chain["length"] else ""))
        log(f"trace {time.time() - start:.0f} s")
        if problems:
            raise Failure("; ".join(problems))

        results = simulate(design, chains, arguments, log)
        failed = []
        for chain in chains:
            compared, mismatches, first = results.get(chain["index"], (0, -1, -1))
            log(f"chain {chain['index']}: shifted {compared} bits through {chain['length']} flops, "
                f"{mismatches} mismatches" + (f" from cycle {first}" if mismatches > 0 else ""))
            if mismatches != 0 or compared < chain["length"] + MARGIN_CYCLES:
                failed.append(chain["index"])
        if failed:
            if len(failed) == 1:
                raise Failure(f"chain {failed[0]} does not return scan_in delayed by its length")
            raise Failure(f"chains {', '.join(map(str, failed))} do not return scan_in delayed by their length")
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1
    except subprocess.TimeoutExpired as timeout:
        print(f"SCAN SHIFT FAIL: time-out after {timeout.timeout} s in {os.path.basename(timeout.cmd[0])}")
        return 1
    except Exception as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__}: {error}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
