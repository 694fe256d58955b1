#!/usr/bin/env python3
"""Proofs that mutant survivors change no output, each with a bad input that must fail."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"
RTL = ROOT / "rtl"
DIVIDE = [RTL / "common/clock_gate.sv"] + sorted((RTL / "tile").glob("divsqrt_*.sv")) + [RTL / "tile/fp32_divsqrt.sv"]
SEQUENCER = [RTL / "tile/tile_sequencer.sv"]

# Mutations as the mutant check applies them, written as source edits:
# (file, text, replacement), each text found exactly once.
FORCE_INFINITY = [("rtl/tile/fp32_divsqrt.sv", "      force_infinity <= start_infinity;\n", ""),
                  ("rtl/tile/fp32_divsqrt.sv", "  // recurrence\n",
                   "  always_ff @(posedge work_clk)\n    if (!phase[0])\n      force_infinity <= start_infinity;\n\n  // recurrence\n")]
FORCE_ZERO = [("rtl/tile/fp32_divsqrt.sv", "      force_zero     <= start_zero;\n", ""),
              ("rtl/tile/fp32_divsqrt.sv", "  // recurrence\n",
               "  always_ff @(posedge work_clk)\n    if (!phase[0])\n      force_zero <= start_zero;\n\n  // recurrence\n")]
BELOW_BIT_3 = [("rtl/tile/divsqrt_round.sv", "sqrt ? |quotient[6:0]", "sqrt ? |{quotient[6:4], quotient[2:0]}")]
TIE_ALWAYS = [("rtl/tile/divsqrt_round.sv", "round & (least | below | nonzero)", "round & (1'b1 | nonzero)")]

# Bad inputs
ISSUE_ONE_EARLY = [("tests/proofs/divide_env.sv", "remaining <= 4'd8;", "remaining <= 4'd7;")]
FORCE_INFINITY_LATE = [("rtl/tile/fp32_divsqrt.sv", "      force_infinity <= start_infinity;\n", ""),
                       ("rtl/tile/fp32_divsqrt.sv", "  // recurrence\n",
                        "  always_ff @(posedge work_clk)\n    if (phase[8])\n      force_infinity <= start_infinity;\n\n  // recurrence\n")]
ROUND_WITHOUT_REMAINDER = [("rtl/tile/divsqrt_round.sv", "round & (least | below | nonzero)", "round & (least | below)")]
SPACING_SHORT = [("rtl/tile/tile_sequencer.sv", "8'd62:  read_row = {6'd0,  6'd0,  6'd0,  6'd7,  6'd13, 6'd0,  4'b0000, 4'b0000, 2'b10};",
                  "8'd60:  read_row = {6'd0,  6'd0,  6'd0,  6'd7,  6'd13, 6'd0,  4'b0000, 4'b0000, 2'b10};")]

PROOFS = [
    # name, kind, top, files, mutation, expected outcome
    ("divide_spacing", "property", "divide_spacing_check", [HERE / "divide_spacing_check.sv"] + SEQUENCER, [], "holds"),
    ("divide_spacing_bad", "property", "divide_spacing_check", [HERE / "divide_spacing_check.sv"] + SEQUENCER, SPACING_SHORT, "fails"),
    ("force_infinity", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY, "holds"),
    ("force_infinity_bad_issue", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY + ISSUE_ONE_EARLY, "fails"),
    ("force_infinity_bad_load", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY_LATE, "fails"),
    ("force_zero", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_ZERO, "holds"),
    ("force_zero_bad_issue", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_ZERO + ISSUE_ONE_EARLY, "fails"),
    ("root_below_bit_3", "sweep", "sqrt_sweep_tb", DIVIDE, BELOW_BIT_3, "holds"),
    ("root_tie_always", "sweep", "sqrt_sweep_tb", DIVIDE, TIE_ALWAYS, "holds"),
    ("root_bad_remainder", "sweep", "sqrt_sweep_tb", DIVIDE, ROUND_WITHOUT_REMAINDER, "fails"),
]

WALL = 600


def mutate(files, mutation, folder):
    """Copy the files that a mutation touches into folder and edit them there."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for name, text, replacement in mutation:
        path = ROOT / name
        source = copies.get(path, path.read_text())
        if source.count(text) != 1:
            raise SystemExit(f"{name}: {text!r} found {source.count(text)} times")
        copies[path] = source.replace(text, replacement)
    result = []
    for path in files:
        if path in copies:
            copy = folder / path.name
            copy.write_text(copies.pop(path))
            result.append(copy)
        else:
            result.append(path)
    if copies:
        raise SystemExit(f"mutation of a file outside the proof: {list(copies)}")
    return result


def run(command, log, cwd):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=WALL).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {WALL} s\n")
            return None


def elaborate(top, files, folder, name):
    """Read the RTL and give every gated flop its gate's enable."""
    sources = " ".join(str(f) for f in files)
    script = (f"read_verilog -lib {HERE / 'icg_box.v'}; read_slang --top {top} {sources}; "
              f"proc; flatten; opt_clean; write_json {name}.json")
    if run(["yosys", "-q", "-p", script], folder / f"{name}_read.log", folder) != 0:
        return False
    return run([sys.executable, str(HERE / "ungate.py"), f"{name}.json", f"{name}_enabled.json",
                "--top", top], folder / f"{name}_ungate.log", folder) == 0


def to_aiger(folder, script):
    script += ("memory; opt -fast; async2sync; techmap; opt -fast; dffunmap; aigmap; "
               "setundef -zero; setundef -init -zero; write_aiger check.aig")
    return run(["yosys", "-q", "-p", script], folder / "aiger.log", folder) == 0


def abc_verdict(folder):
    """dprove from a start of zeros: equivalent, different, or no answer."""
    code = run(["yosys-abc", "-c", "read_aiger check.aig; strash; dprove"], folder / "dprove.log", folder)
    text = (folder / "dprove.log").read_text()
    if code == 0 and re.search(r"^Networks are not equivalent|^Networks are NOT EQUIVALENT", text, re.M):
        return "fails"
    if code == 0 and re.search(r"^Networks are equivalent", text, re.M):
        return "holds"
    return "undecided"


def prove_miter(top, files, mutation, folder):
    gate = mutate(files, mutation, folder / "mutant")
    if not (elaborate(top, files, folder, "gold") and elaborate(top, gate, folder, "gate")):
        return "error"
    script = (f"read_json gold_enabled.json; rename {top} gold; read_json gate_enabled.json; rename {top} gate; "
              "miter -equiv -flatten gold gate miter; hierarchy -top miter; ")
    if not to_aiger(folder, script):
        return "error"
    return abc_verdict(folder)


def prove_property(top, files, mutation, folder):
    design = mutate(files, mutation, folder / "mutant")
    if not elaborate(top, design, folder, "design"):
        return "error"
    script = f"read_json design_enabled.json; hierarchy -top {top}; "
    if not to_aiger(folder, script):
        return "error"
    return abc_verdict(folder)


def prove_sweep(top, files, mutation, folder):
    """Gold and mutant divide units side by side over every root significand."""
    gate = mutate(files, mutation, folder / "mutant")
    renamed = []
    for path in gate:
        if path.name in ("fp32_divsqrt.sv", "divsqrt_round.sv"):
            text = path.read_text()
            text = re.sub(r"\bfp32_divsqrt\b", "fp32_divsqrt_mutant", text)
            text = re.sub(r"\bdivsqrt_round\b", "divsqrt_round_mutant", text)
            copy = folder / path.name.replace(".sv", "_mutant.sv")
            copy.write_text(text)
            renamed.append(copy)
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O3", "-Wno-fatal", "--top-module", top,
               "-Mdir", str(build), "-o", "sim", str(ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv")]
    command += [str(f) for f in files] + [str(f) for f in renamed] + [str(HERE / f"{top}.sv")]
    if run(command, folder / "build.log", folder) != 0:
        return "error"

    # two halves at once, within the thread budget
    halves = [(0, 1 << 23), (1 << 23, 1 << 24)]
    logs = [folder / f"sweep{k}.log" for k in range(2)]
    processes = [subprocess.Popen([str(build / "sim"), f"+first={first}", f"+last={last}"],
                                  cwd=ROOT, stdout=open(log, "w"), stderr=subprocess.STDOUT)
                 for (first, last), log in zip(halves, logs)]
    verdicts = []
    for process, log in zip(processes, logs):
        try:
            process.wait(timeout=WALL)
        except subprocess.TimeoutExpired:
            process.kill()
            return "undecided"
        text = log.read_text()
        if "SWEEP EQUAL" in text:
            verdicts.append("holds")
        elif "SWEEP DIFFERENT" in text:
            verdicts.append("fails")
        else:
            return "error"
    return "fails" if "fails" in verdicts else "holds"


ENGINES = {"miter": prove_miter, "property": prove_property, "sweep": prove_sweep}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/proofs")
    parser.add_argument("--only", help="comma-separated proof names")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    chosen = args.only.split(",") if args.only else None
    failures = 0
    print(f"{'proof':28} {'engine':9} {'expected':9} {'outcome':10} seconds")
    for name, kind, top, files, mutation, expected in PROOFS:
        if chosen and name not in chosen:
            continue
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        started = time.time()
        outcome = ENGINES[kind](top, files, mutation, folder)
        seconds = time.time() - started
        verdict = "" if outcome == expected else "  MISS"
        failures += outcome != expected
        print(f"{name:28} {kind:9} {expected:9} {outcome:10} {seconds:7.1f}{verdict}", flush=True)
    if failures:
        print(f"PROOFS FAIL: {failures} not as expected")
        return 1
    print("PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
