#!/usr/bin/env python3
"""Writes and runs an eqcheck job: a layout netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    """Turns the named output ports of the netlist copy into plain wires."""
    header_end = text.index(";")
    header = text[:header_end]
    for port in ports:
        header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", header)
    header = re.sub(r",(\s*\))$", r"\1", header)
    body = text[header_end:]
    for port in ports:
        body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                      lambda m: "wire%s %s;" % (m.group(1) or "", port), body)
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--hold", default="")
    parser.add_argument("--remove", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    removed = args.remove.split()

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for port in removed:
        command += ["--remove-port", port]
    command += args.rtl.split()
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)

    # the layout's netlist without tap cells and the removed outputs
    with open(args.netlist) as source:
        text = source.read()
    text = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(strip_ports(text, removed))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    unknown = kinds & {"x", "undriven", "full_case", "parallel_case"}

    held = dict(item.split("=") for item in args.hold.split())
    clocks = args.clocks.split()
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if unknown else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "constants: {%s}" % ", ".join("%s: %s" % item for item in held.items()),
        "hints: ['in/stages']",
    ]
    if len(clocks) > 1:
        # crossings and glitches are left to sign-off
        lines.append("control_rule: off")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print("eqcheck exit %d (%s)" % (result.returncode, "pass" if result.returncode == 0 else "fail"))
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
