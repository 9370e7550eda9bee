#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove_mutants.py
# Equivalence proofs of mutants that change no output
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each proof names one change in one RTL module. A copy of the module
# with the change is proved equal to the module as written, at its ports
# or signal by signal, which also ties the flops of the two copies. Where
# the module is equal only for the inputs that the rest of the block can
# give it, those are assumptions on its inputs, added to both copies.

# Interface datasheet, section 2.1: levels 0 to 5, inside the triangle
LEGAL_HIT = [
    "always @* assume(level <= 3'd5 && ({2'b00, i} + {2'b00, j} + {6'd0, down}) < (7'd1 << level));",
]

# The lane's schedule in functional mode: a hit holds the input
# registers from phase 0 to phase 11, its phases advance one a cycle
# there, and the lane never holds while a hit is in its input registers.
LANE_SCHEDULE = [
    "always @* assume(!scan_en);",
    "reg [10:0] schedule_phase_q;",
    "reg [269:0] schedule_hit_q;",
    "always @(posedge clk) schedule_phase_q <= phase[10:0];",
    "always @(posedge clk) schedule_hit_q <= {level, i, j, down, decimate, patch};",
    "always @* assume(~|phase[11:0] | advance);",
    "always @* assume((phase[11:1] & ~schedule_phase_q) == 11'd0);",
    "always @* if (|phase[11:1]) assume({level, i, j, down, decimate, patch} == schedule_hit_q);",
]

PROOFS = {
    "window_range": {
        "file":     "rtl/mvr_window_extract.v",
        "module":   "mvr_window_extract",
        "others":   [],
        "original": "shift <= 6'd13",
        "mutant":   "shift <= 6'd15",
        "assume":   [],
        "compare":  "ports",
        "depth":    1,
    },
    "diagonal_entry_7": {
        "file":     "rtl/mvr_entry_select.v",
        "module":   "mvr_entry_select",
        "others":   ["rtl/mvr_geometry.v", "rtl/mvr_entry_word.v", "rtl/mvr_slot_encode.v"],
        "original": "assign diagonal_line[6*r+c] = ({2'b00, i} + {2'b00, j} + r + c) == (size + 7'd4);",
        "mutant":   "assign diagonal_line[6*r+c] = ((({2'b00, i} + {2'b00, j} + r + c) & "
                    "~((6*r+c == 7) ? 7'h20 : 7'h00)) == (size + 7'd4));",
        "assume":   LEGAL_HIT,
        "compare":  "signals",
        "depth":    2,
    },
    "shift_ref_load": {
        "file":     "rtl/mvr_entry_select.v",
        "module":   "mvr_entry_select",
        "others":   ["rtl/mvr_geometry.v", "rtl/mvr_entry_word.v", "rtl/mvr_slot_encode.v"],
        "original": "        if (phase[0]) begin\n            shift_ref <=",
        "mutant":   "        if (1'b1) begin\n            shift_ref <=",
        "assume":   LANE_SCHEDULE,
        "compare":  "signals",
        "depth":    13,
    },
}

# A flop behind the clock gate cell loads when the gate's enable or
# test enable was high at the clock edge, so each gated block becomes a
# flop on the gate's clock with that enable. A gated clock left over
# fails the proof.
GATE = re.compile(r"mvr_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\)\s*,\s*\.enable\s*\((.*?)\)\s*,"
                  r"\s*\.test_enable\s*\((\w+)\)\s*,\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)


def ungate(text):
    for clock, enable, test, gated in GATE.findall(text):
        pattern = re.compile(r"always\s*@\(\s*posedge\s+" + re.escape(gated) + r"\s*\)\s*begin")
        text, count = pattern.subn(f"always @(posedge {clock}) if (({enable}) | {test}) begin", text)
        if count == 0:
            raise RuntimeError(f"no block clocked by {gated}")
    text = GATE.sub("", text)
    if "mvr_clock_gate" in text:
        raise RuntimeError("a clock gate instance was not recognized")
    return text


def module_copy(proof, name, change):
    path = os.path.join(ROOT, proof["file"])
    with open(path) as stream:
        text = stream.read()
    found = text.count(proof["original"])
    if found != 1:
        raise RuntimeError(f"{proof['file']}: '{proof['original']}' found {found} times, expected once")
    if change is not None:
        text = text.replace(proof["original"], change)
    header = re.compile(r"\bmodule\s+" + re.escape(proof["module"]) + r"\b")
    if len(header.findall(text)) != 1 or text.count("endmodule") != 1:
        raise RuntimeError(f"{proof['file']}: module {proof['module']} not found alone")
    text = ungate(text)
    if proof["assume"]:
        text = text.replace("endmodule", "".join(f"    {line}\n" for line in proof["assume"]) + "\nendmodule")
    return header.sub(f"module {name}", text)


def prove(name, proof, change, scratch):
    folder = os.path.join(scratch, name)
    os.makedirs(folder, exist_ok=True)
    copies = {"gold": module_copy(proof, "gold", None), "gate": module_copy(proof, "gate", change)}
    for label, text in copies.items():
        with open(os.path.join(folder, f"{label}.v"), "w") as stream:
            stream.write(text)

    script = os.path.join(folder, "proof.ys")
    with open(script, "w") as stream:
        for other in proof["others"]:
            stream.write(f"read_verilog {os.path.join(ROOT, other)}\n")
        stream.write(f"read_verilog -formal {os.path.join(folder, 'gold.v')}\n")
        stream.write(f"read_verilog -formal {os.path.join(folder, 'gate.v')}\n")
        stream.write("hierarchy -check\n")
        stream.write("proc\n")
        stream.write("chformal -lower\n")
        stream.write("flatten gold gate\n")
        stream.write("opt_clean\n")
        if proof["compare"] == "ports":
            stream.write("rename -hide gate/w:* gate/x:* %d\n")
        stream.write("equiv_make gold gate proof\n")
        stream.write("hierarchy -top proof\n")
        stream.write(f"equiv_simple -set-assumes -seq {proof['depth']}\n")
        stream.write(f"equiv_induct -set-assumes -seq {proof['depth']}\n")
        stream.write("equiv_status -assert\n")

    log = os.path.join(folder, "proof.log")
    run = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True, timeout=1800)
    text = open(log).read() if os.path.exists(log) else ""
    proven = re.search(r"Found (\d+) \$equiv cells in proof:", text)
    unproven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if run.returncode == 0 and proven and unproven and unproven.group(2) == "0":
        return True, f"{proven.group(1)} signals proved equal"
    if unproven:
        return False, f"{unproven.group(2)} of {proven.group(1)} signals not proved equal"
    return False, f"undecided (yosys exit {run.returncode})"


def main():
    parser = argparse.ArgumentParser(description="prove that listed mutants change no output")
    parser.add_argument("--only", help="one proof by name")
    parser.add_argument("--mutant", help="replacement text to prove instead of the listed mutant")
    parser.add_argument("--keep", help="folder for the copies and logs, kept after the run")
    arguments = parser.parse_args()

    if shutil.which("yosys") is None:
        print("FAIL  yosys not found")
        return 1
    names = [arguments.only] if arguments.only else list(PROOFS)
    if any(name not in PROOFS for name in names):
        print(f"FAIL  unknown proof {arguments.only}")
        return 1
    if arguments.mutant and not arguments.only:
        print("FAIL  --mutant needs --only")
        return 1

    scratch = arguments.keep or tempfile.mkdtemp(prefix="mvr-proofs-")
    failures = 0
    try:
        for name in names:
            proof = PROOFS[name]
            change = arguments.mutant or proof["mutant"]
            try:
                passed, detail = prove(name, proof, change, scratch)
            except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                passed, detail = False, str(error)
            if not passed and arguments.keep:
                detail += f", see {os.path.join(scratch, name, 'proof.log')}"
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {proof['module']}: {detail}")
            failures += not passed
    finally:
        if not arguments.keep:
            shutil.rmtree(scratch, ignore_errors=True)

    if failures:
        print(f"FAIL  {failures} of {len(names)} proofs")
        return 1
    print(f"PASS  {len(names)} proofs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
