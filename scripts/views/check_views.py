#!/usr/bin/env python3
# run with $PYTHON_EXE, whose interpreter has the klayout module
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

import pya

MESSAGE = re.compile(r"^(\[(ERROR|WARNING) [A-Z]+-\d+\]|Error|Warning)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}
SUPPLIES = {"POWER": "power", "GROUND": "ground", "primary_power": "power", "primary_ground": "ground"}
INPUT_COMMANDS = {"set_input_delay", "set_driving_cell", "set_drive", "set_input_transition", "create_clock"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}
END = "END OF SESSION"


class Ports:
    def __init__(self):
        self.signals = {}
        self.supplies = {}
        self.notes = []

    def add(self, name, direction, kind="SIGNAL"):
        if kind in SUPPLIES:
            self.supplies[name] = SUPPLIES[kind]
        else:
            self.signals[name] = DIRECTIONS.get(direction.lower(), direction.lower())


def session(tool, script, work, name, timeout):
    path = os.path.join(work, re.sub(r"\W", "_", name) + ".tcl")
    with open(path, "w") as file:
        file.write(script + f'\nputs "{END}"\n')
    if tool == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", path]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", path]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [], [f"{name}: {tool} timed out after {timeout} s"]
    except FileNotFoundError:
        return [], [f"{name}: {tool} is not installed"]
    lines = (run.stdout + run.stderr).splitlines()
    problems = []
    reading = name
    for line in lines:
        if line.startswith("READING "):
            reading = line.split(None, 1)[1]
        elif MESSAGE.match(line):
            problems.append(f"{reading}: {line}")
    if run.returncode != 0 or END not in lines:
        problems.append(f"{name}: {tool} stopped with exit {run.returncode} before the end of its script")
    return lines, problems


def port_lines(lines, ports):
    for line in lines:
        fields = line.split()
        if fields[:1] == ["PORT"] and len(fields) in (3, 4):
            ports.add(*fields[1:])


def read_database(path, top, work, timeout):
    lines, problems = session("openroad", f"""
read_db {{{path}}}
set block [ord::get_db_block]
puts "BLOCK [$block getName]"
foreach bterm [$block getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
""", work, os.path.basename(path), timeout)
    ports = Ports()
    port_lines(lines, ports)
    blocks = [line.split()[1] for line in lines if line.startswith("BLOCK ")]
    if blocks != [top]:
        problems.append(f"{os.path.basename(path)}: the block is {' '.join(blocks) or 'missing'}, not {top}")
    ports.notes.append("OpenROAD")
    return ports, problems


def read_lef(path, top, tech_lef, work, timeout):
    lines, problems = session("openroad", f"""
read_lef {{{tech_lef}}}
read_lef {{{path}}}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "NO MACRO"
}} else {{
  puts [format "SIZE %.3f %.3f" [expr {{[$master getWidth] / 1000.0}}] [expr {{[$master getHeight] / 1000.0}}]]
  foreach mterm [$master getMTerms] {{
    puts "PORT [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }}
}}
""", work, os.path.basename(path), timeout)
    ports = Ports()
    port_lines(lines, ports)
    if "NO MACRO" in lines:
        problems.append(f"{os.path.basename(path)}: no macro {top}")
    for line in lines:
        if line.startswith("SIZE "):
            ports.notes.append("OpenROAD, size %s x %s um" % tuple(line.split()[1:]))
    return ports, problems


def read_liberty(path, top, work, timeout):
    lines, problems = session("sta", f"""
read_liberty {{{path}}}
puts "CELLS [llength [get_lib_cells -quiet */{top}]]"
foreach pin [get_lib_pins -quiet */{top}/*] {{
  if {{![$pin is_bus] && ![$pin is_bundle]}} {{
    puts "PORT [get_name $pin] [get_property $pin direction]"
  }}
}}
""", work, os.path.basename(path), timeout)
    ports = Ports()
    port_lines(lines, ports)
    if "CELLS 1" not in lines:
        problems.append(f"{os.path.basename(path)}: no single cell {top}")
    # OpenSTA keeps pg_pins apart from the ports, so they are taken from the text
    with open(path, errors="replace") as file:
        text = file.read()
    for name, body in re.findall(r'pg_pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{([^}]*)\}', text):
        kind = re.search(r"pg_type\s*:\s*(\w+)", body)
        ports.add(name, "inout", kind.group(1) if kind else "unknown")
    ports.notes.append("OpenSTA")
    return ports, problems


def link_script(netlist, top, libraries):
    reads = "\n".join(f"read_liberty {{{library}}}" for library in libraries)
    return f"""
suppress_msg 1212
{reads}
read_verilog {{{netlist}}}
link_design {top}
"""


def read_netlist(path, spef, top, libraries, work, timeout):
    lines, problems = session("sta", f'puts "READING {os.path.basename(path)}"\n' + link_script(path, top, libraries) + f"""
foreach port [get_ports *] {{
  puts "PORT [get_full_name $port] [get_property $port direction]"
}}
puts "READING {os.path.basename(spef)}"
read_spef {{{spef}}}
""", work, os.path.basename(path), timeout)
    ports = Ports()
    port_lines(lines, ports)
    ports.notes.append("OpenSTA")
    with open(spef, errors="replace") as file:
        header = file.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    if not design or design.group(1) != top:
        problems.append(f"{os.path.basename(spef)}: the design is {design.group(1) if design else 'not named'}, not {top}")
    return ports, problems


def read_sdc(path, netlist, top, libraries, work, timeout):
    lines, problems = session("sta", f'puts "READING {os.path.basename(netlist)}"\n' + link_script(netlist, top, libraries)
                              + f'puts "READING {os.path.basename(path)}"\nread_sdc {{{path}}}\n',
                              work, os.path.basename(path), timeout)
    references = []
    with open(path, errors="replace") as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for group in re.findall(r"\[get_ports\s+(?:-\w+\s+)*(\{[^}]*\}|[^\]\s]+)\s*\]", line):
            for pattern in group.strip("{}").split():
                references.append((words[0], pattern))
    return references, problems


def read_gds(path, top):
    ports = Ports()
    problems = []
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return ports, [f"{os.path.basename(path)}: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"{os.path.basename(path)}: top cells {' '.join(tops) or 'none'}, not {top} alone")
        return ports, problems
    cell = layout.top_cells()[0]
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(pya.Shapes.STexts):
            ports.signals[shape.text.string] = None
    empty = []
    for each in layout.each_cell():
        if each.is_empty():
            empty.append(f"{each.name} ({sum(1 for _ in each.each_parent_inst())} placed)")
    count = layout.cells()
    ports.notes.append(f"KLayout, {count} cell{'s' if count != 1 else ''}" + (f", without layout: {', '.join(empty)}" if empty else ""))
    return ports, problems


def groups(names):
    found = {}
    for name in names:
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        found.setdefault(base, set()).add(index)
    return found


def bits(indices):
    if indices == {None}:
        return "1 bit"
    numbers = sorted(index for index in indices if index is not None)
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"[{numbers[-1]}:{numbers[0]}]"
    return "bits " + " ".join(str(number) for number in numbers)


def summary(ports):
    directions = list(ports.signals.values())
    counts = ", ".join(f"{directions.count(kind)} {kind}s" for kind in ("input", "output", "inout") if kind in directions)
    buses = " ".join(f"{base}{bits(indices)}" for base, indices in sorted(groups(ports.signals).items()) if indices != {None})
    supplies = " ".join(f"{name} ({kind})" for name, kind in sorted(ports.supplies.items()))
    parts = [counts or f"{len(directions)} names", f"buses {buses}" if buses else "", f"supplies {supplies}" if supplies else ""]
    return "; ".join(part for part in parts if part)


def compare(label, ports, reference, directions=True):
    problems = []
    mine = groups(ports.signals)
    theirs = groups(reference.signals)
    for base in sorted(set(mine) | set(theirs)):
        if base not in mine:
            problems.append(f"{label}: no port {base} ({bits(theirs[base])} in the netlist)")
        elif base not in theirs:
            problems.append(f"{label}: port {base} ({bits(mine[base])}) is not in the netlist")
        elif mine[base] != theirs[base]:
            problems.append(f"{label}: port {base} is {bits(mine[base])}, in the netlist {bits(theirs[base])}")
        elif directions:
            names = [name for name in reference.signals if name == base or name.startswith(base + "[")]
            wrong = sorted({(ports.signals[name], reference.signals[name]) for name in names
                            if ports.signals[name] != reference.signals[name]})
            for own, netlist in wrong:
                problems.append(f"{label}: port {base} is {own}, in the netlist {netlist}")
    return problems


def compare_supplies(label, ports, reference, types=True):
    problems = []
    for name in sorted(set(ports.supplies) | set(reference.supplies)):
        if name not in ports.supplies:
            problems.append(f"{label}: no supply {name}")
        elif name not in reference.supplies:
            problems.append(f"{label}: supply {name} is not in the LEF")
        elif types and ports.supplies[name] != reference.supplies[name]:
            problems.append(f"{label}: supply {name} is {ports.supplies[name]}, in the LEF {reference.supplies[name]}")
    return problems


def check_references(label, references, reference):
    problems = []
    for command, pattern in references:
        # brackets in a port pattern are bus indices, never character classes
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        matched = [name for name in reference.signals if expression.match(name)]
        if not matched:
            problems.append(f"{label}: {command} names port {pattern}, which the netlist lacks")
            continue
        wanted = "input" if command in INPUT_COMMANDS else "output" if command in OUTPUT_COMMANDS else None
        wrong = [name for name in matched if wanted and reference.signals[name] not in (wanted, "inout")]
        if wrong:
            problems.append(f"{label}: {command} names {wrong[0]}, which is an {reference.signals[wrong[0]]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="reads the hand-off views back and compares their ports")
    parser.add_argument("views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="cell and macro libraries that the netlist links to")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    top = arguments.top

    def view(suffix):
        return os.path.join(arguments.views, top + suffix)

    database, netlist, lef, spef, gds = (view(suffix) for suffix in (".odb", ".v", ".lef", ".spef", ".gds"))
    sdcs = [view(f"_{mode}.sdc") for mode in arguments.modes]
    libraries = [view(f"_{mode}_{corner}.lib") for mode in arguments.modes for corner in arguments.corners]
    problems = []
    for path in [database, netlist, lef] + libraries + [spef] + sdcs + [gds] + [arguments.tech_lef] + arguments.liberty:
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"VIEWS FAIL: {len(problems)} problems")
        return 1

    scratch = tempfile.TemporaryDirectory(prefix="check_views.")
    work = scratch.name
    with scratch, concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = {netlist: pool.submit(read_netlist, netlist, spef, top, arguments.liberty, work, arguments.timeout)}
        for sdc in sdcs:
            jobs[sdc] = pool.submit(read_sdc, sdc, netlist, top, arguments.liberty, work, arguments.timeout)
        jobs[database] = pool.submit(read_database, database, top, work, arguments.timeout)
        jobs[lef] = pool.submit(read_lef, lef, top, arguments.tech_lef, work, arguments.timeout)
        for library in libraries:
            jobs[library] = pool.submit(read_liberty, library, top, work, arguments.timeout)
        jobs[gds] = pool.submit(read_gds, gds, top)
        results = {path: job.result() for path, job in jobs.items()}
    for _, found in results.values():
        problems.extend(found)

    reference, _ = results[netlist]
    supplies, _ = results[lef]
    print(f"{os.path.basename(netlist)}: {summary(reference)} ({', '.join(reference.notes)})")
    print(f"{os.path.basename(spef)}: read against the netlist (OpenSTA)")
    for path in [database, lef] + libraries:
        ports = results[path][0]
        label = os.path.basename(path)
        print(f"{label}: {summary(ports)} ({', '.join(ports.notes)})")
        problems.extend(compare(label, ports, reference))
        problems.extend(compare_supplies(label, ports, supplies))
    for sdc in sdcs:
        references, _ = results[sdc]
        label = os.path.basename(sdc)
        print(f"{label}: {len(references)} port references, read against the netlist (OpenSTA)")
        problems.extend(check_references(label, references, reference))
    layout = results[gds][0]
    label = os.path.basename(gds)
    labels = Ports()
    for name in layout.signals:
        if name in supplies.supplies:
            labels.supplies[name] = supplies.supplies[name]
        else:
            labels.signals[name] = None
    print(f"{label}: {len(labels.signals)} signal and {len(labels.supplies)} supply pin labels ({', '.join(layout.notes)})")
    if layout.notes:
        problems.extend(compare(label, labels, reference, directions=False))
        problems.extend(compare_supplies(label, labels, supplies, types=False))

    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"FAIL {problem}")
    views = 5 + len(libraries) + len(sdcs)
    if problems:
        print(f"VIEWS FAIL: {len(problems)} problems in {views} views")
        return 1
    print(f"VIEWS PASS: {views} views read, and their ports agree with the netlist's {len(reference.signals)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
