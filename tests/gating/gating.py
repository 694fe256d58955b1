#!/usr/bin/env python3
"""Clock-gating check: the top-level bench with a probe on every clock gate, in Verilator."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ["tb/models/fakeram_256x64.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv",
         "tests/gating/gating_probe.sv", "tests/gating/gating_check.sv", "tb/garfish_bpi_tb.sv"]
TOP = "garfish_bpi_tb"
BUILD_WALL = 1800
RUN_WALL = 900


def bench_runs(names):
    """Plusargs of each bench run as the design file lists them, at the core clock's period."""
    design = json.loads((ROOT / "designs/garfish_bpi.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split("=", 1)[1].split()[0]
        if not names or name in names:
            runs.append((name, plusargs.split() + [f"+period_ns={period}"]))
    return runs


def build(rtl, folder, threads, bench_root=ROOT):
    """Verilate the bench with the checker on the RTL in rtl. Returns an error text or None."""
    sources = []
    for part in ("common", "tile", "top"):
        sources += sorted(str(path) for path in (rtl / part).glob("*.sv"))
    if not sources:
        return f"no RTL in {rtl}"
    # The probe and the checker are this check's own, the bench and its models come from bench_root.
    sources += [str((ROOT if name.startswith("tests/") else bench_root) / name) for name in BENCH]
    missing = [name for name in sources if not pathlib.Path(name).is_file()]
    if missing:
        return f"missing {missing[0]}"
    (folder / "files.f").write_text("\n".join(sources) + "\n")

    # The bench's variable delays draw ZERODLY warnings, which must not stop the build
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--top-module", TOP,
               "-Mdir", str(folder / "obj"), "-f", str(folder / "files.f")]
    log = folder / "build.log"
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_WALL)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return f"build ran past {BUILD_WALL} s"
    if done.returncode != 0 or not (folder / "obj" / f"V{TOP}").is_file():
        return f"build failed, see {log}"
    return None


def judge(text):
    """Verdict of one run from its log: (passed, gating failure seen, message)."""
    lines = text.splitlines()
    gating = [line for line in lines if line.startswith("GATING FAIL")]
    bench = [line for line in lines if line.startswith("BENCH FAIL")]
    if gating:
        return False, True, gating[0]
    if bench:
        return False, False, bench[0]
    if "BENCH PASS" not in lines:
        return False, False, "no bench verdict"
    if "GATING PASS" not in lines:
        return False, False, "no gating verdict"
    return True, False, "pass"


def run(folder, name, plusargs):
    log = folder / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as output:
            done = subprocess.run([str(folder / "obj" / f"V{TOP}")] + plusargs, cwd=ROOT,
                                  stdout=output, stderr=subprocess.STDOUT, timeout=RUN_WALL)
        text = log.read_text(errors="replace")
        passed, gating, message = judge(text)
        if done.returncode != 0 and passed:
            passed, message = False, f"exit code {done.returncode}"
    except subprocess.TimeoutExpired:
        text = ""
        passed, gating, message = False, False, f"ran past {RUN_WALL} s"
    counts = next((line for line in text.splitlines() if line.startswith("clock gates:")), "clock gates: no summary")
    return {"name": name, "passed": passed, "gating": gating, "message": message,
            "counts": counts, "seconds": time.time() - start}


def check(rtl, folder, threads, runs, bench_root=ROOT):
    """Build and run every run. Returns (build error or None, results, build seconds)."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.time()
    error = build(rtl, folder, threads, bench_root)
    seconds = time.time() - start
    if error:
        return error, [], seconds
    return None, [run(folder, name, plusargs) for name, plusargs in runs], seconds


def show(results):
    for result in results:
        verdict = "pass" if result["passed"] else "FAIL"
        print(f"  {result['name']:<13} {verdict:<5} {result['seconds']:6.1f} s  {result['counts']}")
        if not result["passed"]:
            print(f"  {'':<13} {result['message']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs (default: all of the design file)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the Verilator build")
    parser.add_argument("--mutants", type=pathlib.Path, help="folder of patches, each of which must fail the check")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT, help="folder whose tb/ holds the bench (default: the project's)")
    args = parser.parse_args()

    runs = bench_runs(args.runs)
    if not runs:
        print("GATING FAIL no bench run selected")
        return 1
    start = time.time()

    # Unpatched RTL
    if not args.mutants:
        error, results, build_seconds = check(args.rtl.resolve(), args.build.resolve(), args.threads, runs, args.bench.resolve())
        print(f"clock-gating check on {args.rtl}: build {build_seconds:.0f} s")
        if error:
            print(f"GATING FAIL {error}")
            return 1
        show(results)
        failed = [result["name"] for result in results if not result["passed"]]
        print(f"wall time {time.time() - start:.0f} s")
        if failed:
            print(f"GATING FAIL in {len(failed)} of {len(results)} runs: {' '.join(failed)}")
            return 1
        print(f"GATING PASS {len(results)} runs")
        return 0

    # Mutants: each patch on its own copy of the RTL
    patches = sorted(args.mutants.glob("*.patch"))
    if not patches:
        print(f"GATING FAIL no patch in {args.mutants}")
        return 1
    survivors = []
    for patch in patches:
        folder = args.build.resolve() / patch.stem
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copytree(args.rtl, folder / "rtl")
        description = patch.read_text().splitlines()[0]
        with open(patch) as source:
            applied = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder)],
                                     stdin=source, capture_output=True, text=True)
        print(f"{patch.stem}: {description}")
        if applied.returncode != 0:
            print(f"  patch does not apply: {applied.stdout.strip()}")
            survivors.append(patch.stem)
            continue
        error, results, build_seconds = check(folder / "rtl", folder / "check", args.threads, runs)
        if error:
            print(f"  {error}")
            survivors.append(patch.stem)
            continue
        show(results)
        caught = [result["name"] for result in results if result["gating"]]
        print(f"  build {build_seconds:.0f} s, caught by the gating check in {len(caught)} of {len(results)} runs: "
              f"{' '.join(caught) if caught else 'none'}")
        if not caught:
            survivors.append(patch.stem)
    print(f"wall time {time.time() - start:.0f} s")
    if survivors:
        print(f"GATING FAIL {len(survivors)} of {len(patches)} mutants not caught: {' '.join(survivors)}")
        return 1
    print(f"GATING PASS all {len(patches)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
