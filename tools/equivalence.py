#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL, or with a golden netlist, by eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


def slow_libraries(platform, vts, macros):
    library_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in vts:
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz")))
            if not found:
                sys.exit(f"ERROR: no {group} {vt} library in {library_dir}")
            files.append(found[0])
        files.append(os.path.join(library_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    files += [os.path.join(library_dir, f"{macro}.lib") for macro in macros]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no library {path}")
    return files


def without_outputs(text, top, ports):
    """The netlist with the named outputs of the top turned into wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"ERROR: no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    for port in ports:
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire \1{port};", body)
        if count != 1:
            sys.exit(f"ERROR: no output {port} declared in {top}")
        header_end = body.index(";")
        header = re.sub(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", body[:header_end], count=1)
        body = header + body[header_end:]
    return text[:start.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--reset", default="")
    parser.add_argument("--reset-cycles", default="3")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--golden-netlist", default="",
                        help="prove against this netlist (an ECO round's start) in place of the RTL")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.stages] + arguments.sources + ([arguments.golden_netlist] if arguments.golden_netlist else []):
        if not os.path.exists(path):
            sys.exit(f"ERROR: missing input {path}")
    for tool in ("gatesyn", "eqcheck"):
        if shutil.which(tool) is None:
            sys.exit(f"ERROR: {tool} is not on PATH")
    libraries = slow_libraries(arguments.platform, arguments.vt, arguments.macros)

    # eqcheck takes no path through a link and no input in its own folder
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(arguments.stages), stages)

    print("writing the reference")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.found"), "--threads", arguments.threads]
    for library in libraries:
        command += ["--lib", library]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in arguments.sources]
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(work, "ref.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit(f"ERROR: the reference failed ({result.returncode})")

    print("removing the scan outputs from a copy of the netlist")
    text = open(arguments.netlist).read()
    open(os.path.join(inputs, "net.v"), "w").write(without_outputs(text, arguments.top, arguments.remove_port))

    # Let an x of the RTL take any value where the reference names one, such as
    # a read past the end of an array, since synthesis may pick any value there
    found = open(os.path.join(inputs, "ref.found")).read().split("\n")
    golden_x = "dont_care" if any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case") for line in found) else "free"
    golden = "in/ref.v"
    if arguments.golden_netlist:
        # A netlist holds no x of the RTL: the two netlists agree bit for bit.
        # The reference still gives the black boxes' ports.
        print("removing the scan outputs from a copy of the golden netlist")
        text = open(arguments.golden_netlist).read()
        open(os.path.join(inputs, "golden.v"), "w").write(without_outputs(text, arguments.top, arguments.remove_port))
        golden = "in/golden.v"
        golden_x = "free"
    print(f"x in the reference: golden_x {golden_x}")

    holds = dict(item.split("=") for item in arguments.hold)
    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(arguments.clock) + "]",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if not arguments.golden_netlist:
        job.append("hints: ['in/stages']")
    if holds:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    if arguments.reset:
        name, value = arguments.reset.split("=")
        job.append(f"reset: {{{name}: {value}}}")
        job.append(f"reset_cycles: {arguments.reset_cycles}")
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    print(f"proving {arguments.netlist} against {arguments.golden_netlist or 'the RTL'} in {work}")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"eqcheck: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
