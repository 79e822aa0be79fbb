#!/usr/bin/env python3
"""Bad copies of the RTL for the SRAM clock gate checks"""
import shutil
import sys
from pathlib import Path

# case: (file, line as written, line in the bad copy, bench run, assertion that must fail)
CASES = {
    "open_ibuf_a0_rclk": ("rtl/imc.sv", "    .en      (en_ibuf_a0_rclk),", "    .en      (1'b1),",
                          "workload", "a_ibuf_a0_rclk_idle"),
    "open_obuf1_rclk": ("rtl/imc.sv", "    .en      (en_obuf1_rclk),", "    .en      (1'b1),",
                        "workload", "a_obuf1_rclk_idle"),
    "open_coef0_after_reset": ("rtl/imc_scheduler.sv", "      en_coef0_clk <= (tok_valid[7] && !rst) || tok_commit[7];",
                               "      en_coef0_clk <= 1'b1;", "workload", "a_coef0_clk_idle"),
    "mutant_1": ("rtl/imc_in_writer.sv", "      en_ibuf_a0_wclk <= accept & ~cap_car[2];",
                 "      en_ibuf_a0_wclk <= accept & 1'b1;", "workload", "a_ibuf_a0_wclk_idle"),
    "mutant_106": ("rtl/imc_scheduler.sv", "      en_ibuf_a0_rclk <= picked && !pick_x1[2];",
                   "      en_ibuf_a0_rclk <= 1'b1;", "workload", "a_ibuf_a0_rclk_idle"),
    "mutant_96": ("rtl/imc_scheduler.sv", "      en_coef0_clk <= (tok_valid[7] && !rst) || tok_commit[7];",
                  "      en_coef0_clk <= (1'b1 && !rst) || tok_commit[7];", "workload", "a_coef0_clk_idle"),
    "drop_coef2_write": ("rtl/imc_scheduler.sv", "      en_coef2_clk <= picked || commit_go;",
                         "      en_coef2_clk <= picked;", "coef", "a_coef2_clk_stopped"),
    "drop_obuf0_load1": ("rtl/imc_scheduler.sv", "        en_obuf0_wclk <= retire_load0 || retire_load1;",
                         "        en_obuf0_wclk <= retire_load0;", "workload", "a_obuf0_wclk_stopped"),
    "drop_ibuf_b1_write": ("rtl/imc_in_writer.sv", "      en_ibuf_b1_wclk <= accept & cap_car[2];",
                           "      en_ibuf_b1_wclk <= accept & cap_car[2] & cap_car[0];", "workload",
                           "a_ibuf_b1_wclk_stopped"),
}


def main(argv):
    if argv[1:] == ["--list"]:
        for case, (_, _, _, run, assertion) in CASES.items():
            print(case, run, assertion)
        return 0
    if len(argv) != 4 or argv[1] not in CASES:
        sys.stderr.write("usage: bad_gate_copy.py --list | CASE SRC DEST\n")
        return 2
    case, src, dest = argv[1], Path(argv[2]), Path(argv[3])
    name, old, new, _, _ = CASES[case]
    if dest.exists():
        shutil.rmtree(dest)
    for tree in ("rtl", "macros", "sim"):
        shutil.copytree(src / tree, dest / tree)
    path = dest / name
    lines = path.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line == old]
    if len(hits) != 1:
        sys.stderr.write(f"bad_gate_copy: {case}: the line to change is in {name} {len(hits)} times, not once\n")
        return 1
    lines[hits[0]] = new
    path.write_text("\n".join(lines))
    print(f"bad_gate_copy: {case}: {name} line {hits[0] + 1} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
