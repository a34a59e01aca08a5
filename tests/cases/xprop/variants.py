#!/usr/bin/env python3
import os
import sys

# each fault replaces a line that stands exactly once in the reset case
FAULTS = {
    "no_reset": ("NAND2xp5_ASAP7_75t_L item_reset (.A(item_next), .B(run), .Y(item_next_n));",
                 "INVx1_ASAP7_75t_L item_inverter (.A(item_next), .Y(item_next_n));"),
    "open_port": ("AND2x2_ASAP7_75t_L ready_gate (.A(ready), .B(run), .Y(s_axis_tready));",
                  "BUFx2_ASAP7_75t_L ready_buffer (.A(ready), .Y(s_axis_tready));"),
}


def main():
    source, folder = sys.argv[1], sys.argv[2]
    text = open(source).read()
    os.makedirs(folder, exist_ok=True)
    for name, (original, faulty) in FAULTS.items():
        if text.count(original) != 1:
            sys.exit(f"{name}: '{original}' is not found once in {source}")
        with open(os.path.join(folder, f"{name}.v"), "w") as handle:
            handle.write(text.replace(original, faulty))


if __name__ == "__main__":
    main()
