#!/usr/bin/env python3
"""Proofs of what mutant survivors change, each with a bad input or a control that must end otherwise."""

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
TILE = [RTL / "common/clock_gate.sv"] + sorted((RTL / "tile").glob("*.sv"))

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
# Yosys reads the read table as a table of steps 0 to 127 and one row for
# steps 128 and up, and only that row is mutated.
READ_DEFAULT_ADDEND = [("rtl/tile/tile_sequencer.sv", "      default: read_row = '0;", "      default: read_row = step[7] ? 46'h80 : '0;")]
ISSUE_IN_RESET = [("rtl/tile/tile_sequencer.sv", "      fma0_issue <= 1'b0;\n", "      fma0_issue <= 1'b1;\n")]

# Bad inputs
ISSUE_TWO_EARLY = [("tests/proofs/divide_env.sv", "remaining <= 4'd8;", "remaining <= 4'd6;")]
FORCE_INFINITY_LATE = [("rtl/tile/fp32_divsqrt.sv", "      force_infinity <= start_infinity;\n", ""),
                       ("rtl/tile/fp32_divsqrt.sv", "  // recurrence\n",
                        "  always_ff @(posedge work_clk)\n    if (phase[8])\n      force_infinity <= start_infinity;\n\n  // recurrence\n")]
DIVIDE_ROUND_ALWAYS = [("rtl/tile/divsqrt_round.sv", "round & (least | below | nonzero)", "1'b1 & (least | below | nonzero)")]
ROUND_WITHOUT_REMAINDER = [("rtl/tile/divsqrt_round.sv", "round & (least | below | nonzero)", "round & (least | below)")]
ADDEND_IN_RESET = [("tests/proofs/sequencer_addend_env.sv", "fma0_issue && fma0_negate_addend",
                    "(fma0_issue || rst) && fma0_negate_addend")]
ISSUE_SEEN_AFTER_RESET = [("tests/proofs/sequencer_issue_env.sv", "fma0_issue && !after_reset", "fma0_issue && !rst")]
FIRST_ROW_ADDEND = [("rtl/tile/tile_sequencer.sv", "8'd0:   read_row = {6'd25, 6'd42, 6'd18, 6'd28, 6'd42, 6'd18, 4'b1010,",
                     "8'd0:   read_row = {6'd25, 6'd42, 6'd18, 6'd28, 6'd42, 6'd18, 4'b1000,")]
SPACING_SHORT = [("rtl/tile/tile_sequencer.sv", "8'd62:  read_row = {6'd0,  6'd0,  6'd0,  6'd7,  6'd13, 6'd0,  4'b0000, 4'b0000, 2'b10};",
                  "8'd60:  read_row = {6'd0,  6'd0,  6'd0,  6'd7,  6'd13, 6'd0,  4'b0000, 4'b0000, 2'b10};")]

PROOFS = [
    # name, kind, top, files, mutation, expected outcome
    ("divide_spacing", "property", "divide_spacing_check", [HERE / "divide_spacing_check.sv"] + SEQUENCER, [], "holds"),
    ("divide_spacing_bad", "property", "divide_spacing_check", [HERE / "divide_spacing_check.sv"] + SEQUENCER, SPACING_SHORT, "fails"),
    ("force_infinity", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY, "holds"),
    ("force_infinity_bad_issue", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY + ISSUE_TWO_EARLY, "fails"),
    ("force_infinity_bad_load", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_INFINITY_LATE, "fails"),
    ("force_zero", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_ZERO, "holds"),
    ("force_zero_bad_issue", "miter", "divide_env", [HERE / "divide_env.sv"] + DIVIDE, FORCE_ZERO + ISSUE_TWO_EARLY, "fails"),
    ("root_below_bit_3", "sweep", "sqrt_sweep_tb", DIVIDE, BELOW_BIT_3, "holds"),
    ("root_tie_always", "sweep", "sqrt_sweep_tb", DIVIDE, TIE_ALWAYS, "holds"),
    ("root_bad_remainder", "sweep", "sqrt_sweep_tb", DIVIDE, ROUND_WITHOUT_REMAINDER, "fails"),
    ("quotient_tie_always", "sweep", "divide_sweep_tb", DIVIDE, TIE_ALWAYS, "holds"),
    ("quotient_bad_round", "sweep", "divide_sweep_tb", DIVIDE, DIVIDE_ROUND_ALWAYS, "fails"),
    ("default_addend_at_issue", "miter", "sequencer_addend_env", [HERE / "sequencer_addend_env.sv"] + SEQUENCER,
     READ_DEFAULT_ADDEND, "holds"),
    ("default_addend_in_reset", "miter", "sequencer_addend_env", [HERE / "sequencer_addend_env.sv"] + SEQUENCER,
     READ_DEFAULT_ADDEND + ADDEND_IN_RESET, "fails"),
    ("default_addend_fields", "twin", "tile_twin_tb", TILE, READ_DEFAULT_ADDEND, "fields"),
    ("twin_unchanged", "twin", "tile_twin_tb", TILE, [], "holds"),
    ("twin_bad_row", "twin", "tile_twin_tb", TILE, FIRST_ROW_ADDEND, "fails"),
    ("issue_after_reset", "miter", "sequencer_issue_env", [HERE / "sequencer_issue_env.sv"] + SEQUENCER,
     ISSUE_IN_RESET, "holds"),
    ("issue_after_reset_seen", "miter", "sequencer_issue_env", [HERE / "sequencer_issue_env.sv"] + SEQUENCER,
     ISSUE_IN_RESET + ISSUE_SEEN_AFTER_RESET, "fails"),
    ("issue_in_reset_fields", "twin", "tile_twin_tb", TILE, ISSUE_IN_RESET, "fields"),
]

WALL = 600

# operands of each sweep and the runs that share them
SWEEPS = {"sqrt_sweep_tb": (1 << 24, 2), "divide_sweep_tb": (76_236_820, 4)}

# modules that the mutant's copy renames in each bench
TWINS = {"sqrt_sweep_tb": ["fp32_divsqrt", "divsqrt_round"], "divide_sweep_tb": ["fp32_divsqrt", "divsqrt_round"],
         "tile_twin_tb": ["bpi_tile", "tile_sequencer"]}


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
    script += ("memory -nordff; opt -fast; async2sync; techmap; opt -fast; dffunmap; aigmap; "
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
    # An edit of the environment applies to both sides, an edit of the RTL
    # to the mutant alone.
    environment = [edit for edit in mutation if edit[0].startswith("tests/")]
    gold = mutate(files, environment, folder / "environment")
    gate = mutate(files, mutation, folder / "mutant")
    if not (elaborate(top, gold, folder, "gold") and elaborate(top, gate, folder, "gate")):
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


def build_twins(top, files, mutation, folder):
    """Build a bench that holds the gold design and the mutant, renamed."""
    gate = mutate(files, mutation, folder / "mutant")
    modules = TWINS[top]
    renamed = []
    for path in gate:
        if path.stem in modules:
            text = path.read_text()
            for module in modules:
                text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
            copy = folder / f"{path.stem}_mutant.sv"
            copy.write_text(text)
            renamed.append(copy)
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O3", "-Wno-fatal", "--top-module", top,
               "-Mdir", str(build), "-o", "sim", str(ROOT / "tb/cells/ICGx2_ASAP7_75t_L.sv")]
    command += [str(f) for f in files] + [str(f) for f in renamed] + [str(HERE / f"{top}.sv")]
    if run(command, folder / "build.log", folder) != 0:
        return None
    return build


def prove_sweep(top, files, mutation, folder):
    """Gold and mutant divide units side by side over a set of operands."""
    build = build_twins(top, files, mutation, folder)
    if build is None:
        return "error"

    # parts at once, within the thread budget
    count, parts = SWEEPS[top]
    bounds = [count * k // parts for k in range(parts + 1)]
    logs = [folder / f"sweep{k}.log" for k in range(parts)]
    processes = [subprocess.Popen([str(build / "sim"), f"+first={first}", f"+last={last}"],
                                  cwd=ROOT, stdout=open(log, "w"), stderr=subprocess.STDOUT)
                 for first, last, log in zip(bounds, bounds[1:], logs)]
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


def prove_twin(top, files, mutation, folder):
    """Gold and mutant tiles side by side through resets at chosen steps."""
    build = build_twins(top, files, mutation, folder)
    if build is None:
        return "error"
    if run([str(build / "sim")], folder / "twin.log", ROOT) != 0:
        return "error"
    found = re.findall(r"^TWIN (EQUAL|FIELDS|DIFFERENT)$", (folder / "twin.log").read_text(), re.M)
    if len(found) != 1:
        return "error"
    return {"EQUAL": "holds", "FIELDS": "fields", "DIFFERENT": "fails"}[found[0]]


ENGINES = {"miter": prove_miter, "property": prove_property, "sweep": prove_sweep, "twin": prove_twin}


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
