#!/usr/bin/env python3
import os
import sys

# each fault replaces lines that stand exactly once in the stitched case
FAULTS = {
    "broken_link": [
        ("flop_5_1 (.CLK(gated_clk), .D(q[8]), .SE(scan_en), .SI(q[15]), .QN(q[16]));",
         "flop_5_1 (.CLK(gated_clk), .D(q[8]), .SE(scan_en), .SI(q[16]), .QN(q[16]));"),
    ],
    "unequal_lengths": [
        ("flop_2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[7]), .QN(q[8]));",
         "flop_2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[20]), .QN(q[8]));"),
        ("assign scan_out[2] = q[8];", "assign scan_out[2] = q[7];"),
        ("assign scan_out[6] = q[20];", "assign scan_out[6] = q[8];"),
    ],
    "stuck_clock": [
        ("flop_4_1 (.CLK(clk), .D(rst), .SE(scan_en), .SI(q[12]), .QN(q[13]));",
         "flop_4_1 (.CLK(low), .D(rst), .SE(scan_en), .SI(q[12]), .QN(q[13]));"),
    ],
    "double_driver": [
        ("assign scan_out[2] = q[8];",
         "assign scan_out[2] = q[8];\n  BUFx2_ASAP7_75t_L tie_buffer (.A(low), .Y(scan_out[2]));"),
    ],
    "gated_ends": [
        ("assign scan_out[4] = q[14];",
         "AND2x2_ASAP7_75t_L out_gate_4 (.A(q[14]), .B(test_enable), .Y(scan_out[4]));"),
        ("assign scan_out[5] = q[17];",
         "AND2x2_ASAP7_75t_L out_gate_5 (.A(scan_en), .B(q[17]), .Y(scan_out[5]));"),
    ],
    "wrong_gate": [
        ("assign scan_out[6] = q[20];",
         "AND2x2_ASAP7_75t_L out_gate_6 (.A(q[20]), .B(rst), .Y(scan_out[6]));"),
    ],
}


def main():
    source, folder = sys.argv[1], sys.argv[2]
    text = open(source).read()
    os.makedirs(folder, exist_ok=True)
    for name, edits in FAULTS.items():
        variant = text
        for original, faulty in edits:
            if variant.count(original) != 1:
                sys.exit(f"{name}: '{original}' is not found once in {source}")
            variant = variant.replace(original, faulty)
        with open(os.path.join(folder, f"{name}.v"), "w") as handle:
            handle.write(variant)


if __name__ == "__main__":
    main()
