#!/usr/bin/env python3
"""Checks the modulo schedule of the Cholesky engine and writes rtl/pucch_chol_schedule.sv."""

import pathlib
import sys

PERIOD = 24
CONTEXTS = 3
LATENCY = {"rsqrt": 3, "scale": 3, "update": 4}
ACCUMULATOR_STAGE = 2
OUTPUT = pathlib.Path(__file__).resolve().parents[3] / "rtl" / "pucch_chol_schedule.sv"

# issue cycle of every operation, counted from the cycle in which a problem is loaded
ISSUE = {
    "R0": 1, "L10": 4, "L20": 6, "DG10": 7, "L30": 7, "U0": 8, "OF210": 9, "DG20": 10,
    "OF320": 11, "R1": 11, "GU10": 12, "OF310": 13, "DG30": 14, "L21": 14, "GU20": 15, "GU30": 16,
    "U1": 16, "L31": 17, "DG21": 17, "GU21": 19, "DG31": 20, "OF321": 21, "R2": 21, "GU31": 22,
    "U2": 24, "L32": 25, "DG32": 28, "GU32": 30, "R3": 32, "U3": 35, "W3": 39, "BU23": 42,
    "W2": 46, "BU13": 47, "BU03": 48, "BU12": 49, "BU02": 50, "W1": 53, "BU01": 56, "W0": 60,
}

# registers of a problem: four real diagonal words, and ten complex words that hold the
# off-diagonal entries (0 to 5) and the right-hand side (6 to 9)
OFF = {(1, 0): 0, (2, 0): 1, (3, 0): 2, (2, 1): 3, (3, 1): 4, (3, 2): 5}
WORDS = 10


def word(name):
    kind, index = name[0], name[1:]
    if kind == "D":
        return int(index)
    if kind == "O":
        return OFF[(int(index[0]), int(index[1]))]
    return 6 + int(index)


def build():
    ops = {}
    writer = {}

    def add(name, unit, operands, accumulator, destination, extra=None):
        ops[name] = dict(unit=unit, operands=operands, accumulator=accumulator,
                         destination=destination, **(extra or {}))
        writer[destination] = name

    def last(register):
        return (writer.get(register, "load"), register)

    for j in range(4):
        add(f"R{j}", "rsqrt", [last(f"D{j}")], None, f"D{j}")
        for i in range(j + 1, 4):
            add(f"L{i}{j}", "scale", [last(f"O{i}{j}"), (f"R{j}", f"D{j}")], None, f"O{i}{j}",
                dict(narrow=1, weight=0))
        add(f"U{j}", "scale", [last(f"G{j}"), (f"R{j}", f"D{j}")], None, f"G{j}", dict(narrow=0, weight=0))
        for k in range(j + 1, 4):
            for i in range(k, 4):
                if i == k:
                    add(f"DG{i}{j}", "update", [(f"L{i}{j}", f"O{i}{j}"), (f"L{i}{j}", f"O{i}{j}")],
                        last(f"D{i}"), f"D{i}", dict(conj=1, real=1))
                else:
                    add(f"OF{i}{k}{j}", "update", [(f"L{k}{j}", f"O{k}{j}"), (f"L{i}{j}", f"O{i}{j}")],
                        last(f"O{i}{k}"), f"O{i}{k}", dict(conj=1, real=0))
        for i in range(j + 1, 4):
            add(f"GU{i}{j}", "update", [(f"L{i}{j}", f"O{i}{j}"), (f"U{j}", f"G{j}")],
                last(f"G{i}"), f"G{i}", dict(conj=0, real=0))
    for j in range(3, -1, -1):
        add(f"W{j}", "scale", [last(f"G{j}"), (f"R{j}", f"D{j}")], None, f"G{j}",
            dict(narrow=0, weight=1))
        for i in range(j):
            add(f"BU{i}{j}", "update", [(f"L{j}{i}", f"O{j}{i}"), (f"W{j}", f"G{j}")],
                last(f"G{i}"), f"G{i}", dict(conj=1, real=0))
    return ops


def check(ops):
    errors = []
    available = {"load": 1}
    for name, op in ops.items():
        available[name] = ISSUE[name] + LATENCY[op["unit"]]

    writes = {}
    for name, op in ops.items():
        writes.setdefault(op["destination"], []).append((available[name], name))
    for register, entries in writes.items():
        entries.append((1, "load"))
        times = [t for t, _ in entries]
        if len(times) != len(set(times)):
            errors.append(f"two writes of {register} in one cycle")

    def visible(register, cycle):
        seen = [(t, n) for t, n in writes[register] if t <= cycle]
        return max(seen)[1] if seen else None

    def source(producer, register, cycle, name):
        """bypass when the value is read in the cycle it appears, else fetched one cycle ahead"""
        if available[producer] == cycle and producer != "load":
            return "bypass"
        if available[producer] > cycle - 1:
            errors.append(f"{name}: {producer} not ready")
            return None
        if visible(register, cycle - 1) != producer:
            errors.append(f"{name}: {register} holds {visible(register, cycle - 1)} instead of {producer}")
        return "fetch"

    for name, op in ops.items():
        issue = ISSUE[name]
        if op["unit"] == "rsqrt":
            producer = op["operands"][0][0]
            if name == "R0":
                if issue != 1:
                    errors.append("R0 must take the staged value in the load cycle")
                op["source"] = "staged"
            elif available[producer] != issue or ops[producer]["unit"] != "update":
                errors.append(f"{name} must take its value from the update unit result")
            else:
                op["source"] = "bypass"
            continue
        op["sources"] = [source(p, r, issue, name) for p, r in op["operands"]]
        if op["unit"] == "scale":
            p, r = op["operands"][0]
            if op["sources"][0] == "bypass" and ops[p]["unit"] != "update":
                errors.append(f"{name}: a bypassed value must come from the update unit")
            if op["sources"][1] == "bypass" and ops[op["operands"][1][0]]["unit"] != "rsqrt":
                errors.append(f"{name}: table value bypass must come from the rsqrt unit")
        if op["unit"] == "update":
            for (p, r), s in zip(op["operands"], op["sources"]):
                if s == "bypass" and ops[p]["unit"] != "scale":
                    errors.append(f"{name}: operand bypass must come from the scale unit")
            if op["sources"][0] == "bypass" and op["sources"][1] == "bypass" and \
                    op["operands"][0][0] != op["operands"][1][0]:
                errors.append(f"{name}: two different bypassed operands")
            p, r = op["accumulator"]
            op["accumulator_source"] = source(p, r, issue + ACCUMULATOR_STAGE, name)
            if op["accumulator_source"] == "bypass" and ops[p]["unit"] != "update":
                errors.append(f"{name}: accumulator bypass must come from the update unit")

    # every unit takes at most one operation a cycle, over all problems in flight
    for unit in LATENCY:
        slots = [ISSUE[n] % PERIOD for n, op in ops.items() if op["unit"] == unit]
        if len(slots) != len(set(slots)):
            errors.append(f"{unit} slots collide")

    # the weight bits of W3 to W0 are gathered in the cycle after each is written, and their
    # exponent is registered once more before the finish reads it, all before the next
    # problem's W3 restarts them
    finish = available["W0"] + 2
    if available["W0"] > finish - 2 or available["W3"] + PERIOD < finish - 1:
        errors.append("weight exponent not held for the finish")
    for j in range(4):
        if visible(f"G{j}", finish) != f"W{j}":
            errors.append(f"finish reads G{j} too early")
    if finish // PERIOD != CONTEXTS - 1:
        errors.append("weights must leave in the last age")
    if available["W0"] != max(available[n] for n in ops):
        errors.append("W0 must be the last result")
    return errors, finish


def emit(ops, finish):
    # every control is decoded from the slot of the cycle it acts in. A register written at the
    # end of cycle t belongs to the age of cycle t + 1, and a bypassed operand is taken from the
    # producing unit in the cycle ahead of its use
    vectors = {
        "scale_fetch": 3 * WORDS, "scale_table_fetch": 3 * 4, "scale_write": 3 * WORDS,
        "update_x_fetch": 3 * 6, "update_y_fetch": 3 * WORDS, "update_acc_fetch_diagonal": 3 * 4,
        "update_acc_fetch_word": 3 * WORDS, "update_write_diagonal": 3 * 4, "update_write_word": 3 * WORDS,
        "rsqrt_write": 3 * 4,
    }
    scalars = ["scale_x_from_update", "scale_t_from_rsqrt", "scale_narrow",
               "weight_gather", "weight_first", "update_x_from_scale", "update_y_from_scale", "update_conj",
               "update_acc_from_update", "rsqrt_staged", "finish", "last_slot"]
    table = {slot: [] for slot in range(PERIOD)}

    def mark(cycle, name, index=None, note=""):
        entry = f"{name}[{index}]" if index is not None else name
        table[cycle % PERIOD].append((entry, note))

    def age(cycle):
        return cycle // PERIOD

    for name, op in ops.items():
        issue = ISSUE[name]
        unit = op["unit"]
        if unit == "rsqrt":
            if op["source"] == "staged":
                mark(issue - 1, "rsqrt_staged", note=name)
            column = int(name[1])
            done = issue + LATENCY["rsqrt"]
            mark(done - 1, "rsqrt_write", 4 * age(done) + column, name)
        elif unit == "scale":
            (_, x_register), (_, t_register) = op["operands"]
            x_word = word(x_register)
            if op["sources"][0] == "fetch":
                mark(issue - 1, "scale_fetch", WORDS * age(issue - 1) + x_word, name)
            else:
                mark(issue - 1, "scale_x_from_update", note=name)
            if op["sources"][1] == "fetch":
                mark(issue - 1, "scale_table_fetch", 4 * age(issue - 1) + word(t_register), name)
            else:
                mark(issue - 1, "scale_t_from_rsqrt", note=name)
            if op["narrow"]:
                mark(issue, "scale_narrow", note=name)
            done = issue + LATENCY["scale"]
            mark(done - 1, "scale_write", WORDS * age(done) + x_word, name)
            if op["weight"]:
                mark(done - 1, "weight_gather", note=name)
                if name == "W3":
                    mark(done - 1, "weight_first", note=name)
        else:
            (_, x_register), (_, y_register) = op["operands"]
            if op["sources"][0] == "fetch":
                mark(issue - 1, "update_x_fetch", 6 * age(issue - 1) + word(x_register), name)
            else:
                mark(issue - 1, "update_x_from_scale", note=name)
            if op["sources"][1] == "fetch":
                mark(issue - 1, "update_y_fetch", WORDS * age(issue - 1) + word(y_register), name)
            else:
                mark(issue - 1, "update_y_from_scale", note=name)
            if op["conj"]:
                mark(issue, "update_conj", note=name)
            acc_register = op["accumulator"][1]
            diagonal = acc_register[0] == "D"
            fetch = issue + ACCUMULATOR_STAGE - 1
            if op["accumulator_source"] == "fetch":
                if diagonal:
                    mark(fetch, "update_acc_fetch_diagonal", 4 * age(fetch) + word(acc_register), name)
                else:
                    mark(fetch, "update_acc_fetch_word", WORDS * age(fetch) + word(acc_register), name)
            else:
                mark(fetch, "update_acc_from_update", note=name)
            done = issue + LATENCY["update"]
            if diagonal:
                mark(done - 1, "update_write_diagonal", 4 * age(done) + word(acc_register), name)
            else:
                mark(done - 1, "update_write_word", WORDS * age(done) + word(acc_register), name)
    mark(finish, "finish", note="weights out")
    mark(PERIOD - 1, "last_slot", note="frame end")

    # one flop for each set of slots in which some control is asserted, so that no control is
    # registered twice and none that is never asserted is registered at all
    slots_of = {}
    notes_of = {}
    for slot in range(PERIOD):
        for entry, note in table[slot]:
            slots_of.setdefault(entry, []).append(slot)
            notes_of.setdefault(entry, []).append(note)
    steps = sorted({tuple(slots) for slots in slots_of.values()})
    step_of = {slots: index for index, slots in enumerate(steps)}

    lines = []
    out = lines.append
    out("// generated by tests/unit/chol/generate_schedule.py, do not edit")
    out("module pucch_chol_schedule (")
    ports = [("input ", "      ", "clk"), ("input ", "[4:0] ", "slot")]
    for name, width in vectors.items():
        ports.append(("output", f"[{width - 1}:0]".ljust(6), name))
    for name in scalars:
        ports.append(("output", "      ", name))
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        out(f"  {direction} logic {width} {name}{comma}".replace("  ,", ","))
    out(");")
    out("")
    out(f"  logic [{len(steps) - 1}:0] step;")
    out("")
    out("  // controls of the coming slot, one flop for each set of slots")
    out("  always_ff @(posedge clk) begin")
    for index, slots in enumerate(steps):
        terms = [f"slot == 5'd{slot}" for slot in slots]
        text = f"    step[{index}] <= "
        line = text
        for position, term in enumerate(terms):
            piece = term + (" ||" if position < len(terms) - 1 else ";")
            if len(line) + len(piece) + 1 > 100 and line.strip() != text.strip():
                out(line.rstrip())
                line = " " * len(text) + piece
            else:
                line = line + ("" if line == text else " ") + piece
        out(line)
    out("  end")
    out("")
    out("  always_comb begin")
    for name in vectors:
        out(f"    {name} = '0;")
    for name in scalars:
        out(f"    {name} = 1'b0;")
    for entry in sorted(slots_of, key=lambda e: (step_of[tuple(slots_of[e])], e)):
        line = f"    {entry} = step[{step_of[tuple(slots_of[entry])]}];".ljust(45) + "//"
        for note in dict.fromkeys(notes_of[entry]):
            if len(line) + len(note) + 1 > 100:
                break
            line = line + " " + note
        out(line)
    out("  end")
    out("")
    out("endmodule")
    return "\n".join(lines) + "\n"


def main():
    ops = build()
    if set(ops) != set(ISSUE):
        sys.exit("schedule and operation list differ")
    errors, finish = check(ops)
    if errors:
        sys.exit("\n".join(errors))
    text = emit(ops, finish)
    if len(sys.argv) > 1 and sys.argv[1] == "--check":
        if OUTPUT.read_text() != text:
            sys.exit(f"{OUTPUT} is out of date")
        return
    OUTPUT.write_text(text)


if __name__ == "__main__":
    main()
