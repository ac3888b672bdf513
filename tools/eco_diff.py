#!/usr/bin/env python3
"""Where an ECO's synthesis differs from its start's.

Usage: tools/eco_diff.py START_SYNTH_DIR ECO_SYNTH_DIR RUN_DIR

Registers that only the ECO's netlist has are cut out of it, and their outputs
become new top-level inputs, which the start's netlist gets too, unread. eqcheck
then compares the two register by register. Every compare point that differs
rests on a cut register or on changed logic, and the points that agree are
proved equal. The result goes to RUN_DIR/eco_diff.txt.
"""

import json
import os
import re
import shutil
import subprocess
import sys

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBERTY = [os.path.join(CELLS, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")] + [
    os.path.join(CELLS, f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib")
    for size in ("256x32", "512x32", "512x64")
]


def registers(synth_dir):
    """Register name -> (instance path, output pin) from the synthesis record."""
    found = {}
    with open(os.path.join(synth_dir, "registers.tsv")) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[1] == "kept":
                found[fields[0]] = (fields[2], fields[3])
    return found


def modules(text):
    """Module name -> (start, end) offsets of its text."""
    spans = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        spans[match.group(1)] = (match.start(), match.end())
    return spans


def instance_module(text, parent, instance):
    """Module of INSTANCE inside module PARENT."""
    start, end = modules(text)[parent]
    body = text[start:end]
    match = re.search(r"^\s*(\S+)\s+\\?" + re.escape(instance) + r"\s*\(", body, re.M)
    if not match:
        sys.exit(f"eco_diff: no instance {instance} in {parent}")
    return match.group(1)


def add_input(text, module, port):
    """Adds input PORT to MODULE's port list and declarations."""
    start, end = modules(text)[module]
    body = text[start:end]
    header = re.match(r"module\s+\S+?\s*\((.*?)\);", body, re.S)
    new_header = header.group(0)[:-2] + f", {port});\n  input {port};"
    body = new_header + body[header.end():]
    return text[:start] + body + text[end:]


def cut_register(text, path, pin):
    """Takes the flop at PATH out and feeds its output net from a new top input."""
    *parents, flop = path.split("/")
    port = "eco_cut_" + re.sub(r"\W", "_", path)
    module = "pic"
    chain = []
    for instance in parents:
        child = instance_module(text, module, instance)
        chain.append((module, instance, child))
        module = child
    start, end = modules(text)[module]
    body = text[start:end]
    flop_text = re.search(r"^\s*\S+\s+\\?" + re.escape(flop) + r"\s*\((.*?)\);\n", body, re.S | re.M)
    if not flop_text:
        sys.exit(f"eco_diff: no register {path}")
    output = re.search(r"\." + pin + r"\((.*?)\)", flop_text.group(1), re.S).group(1).strip()
    body = body[:flop_text.start()] + f"\n  assign {output} = {port};\n" + body[flop_text.end():]
    text = text[:start] + body + text[end:]
    text = add_input(text, module, port)
    for parent, instance, child in reversed(chain):
        start, end = modules(text)[parent]
        body = text[start:end]
        call = re.search(r"^\s*" + re.escape(child) + r"\s+\\?" + re.escape(instance) + r"\s*\(", body, re.M)
        body = body[:call.end()] + f"\n    .{port}({port})," + body[call.end():]
        text = text[:start] + body + text[end:]
        if parent != "pic":
            text = add_input(text, parent, port)
    if chain:
        text = add_input(text, "pic", port)
    return text, port


def main():
    start_dir, eco_dir, run = sys.argv[1:4]
    start_registers = registers(start_dir)
    eco_registers = registers(eco_dir)
    new = sorted(set(eco_registers) - set(start_registers))
    gone = sorted(set(start_registers) - set(eco_registers))
    if gone:
        sys.exit(f"eco_diff: the ECO's synthesis lost registers {gone}")

    os.makedirs(run, exist_ok=True)
    run = os.path.realpath(run)
    inputs = os.path.join(run, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    start_text = open(os.path.join(start_dir, "pic.v")).read()
    eco_text = open(os.path.join(eco_dir, "pic.v")).read()
    ports = []
    for name in new:
        path, pin = eco_registers[name]
        eco_text, port = cut_register(eco_text, path, pin)
        start_text = add_input(start_text, "pic", port)
        ports.append(port)
    open(os.path.join(inputs, "start.v"), "w").write(start_text)
    open(os.path.join(inputs, "eco.v"), "w").write(eco_text)

    command = ["eqcheck", "in/start.v", "in/eco.v", "--top", "pic", "--paired", "--clock", "clk", "--clock", "cfg_clk",
               "--const", "scan_en=0", "--threads", "4", "--wall", "1200", "--report", "report.json", "--log", "eqcheck.log"]
    for lib in LIBERTY:
        command += ["--lib", lib]
    result = subprocess.run(command, cwd=run, capture_output=True, text=True)
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"eco_diff: eqcheck wrote no report (exit {result.returncode})\n{result.stdout[-2000:]}")
    report = json.load(open(report_path))
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    lines = [f"# {os.path.basename(__file__)}: {start_dir}/pic.v against {eco_dir}/pic.v",
             f"equivalence verdict\t{report.get('verdict')}\texit {result.returncode}",
             f"compare points compared\t{comparison.get('compare_points_compared')}"]
    lines += [f"new register\t{name}\tcut as {port}" for name, port in zip(new, ports)]
    for difference in differences:
        lines.append(f"differs\t{difference.get('golden')}\t{difference.get('candidate')}\tframes {difference.get('frames')}")
    if comparison.get("differences_truncated"):
        lines.append("differences truncated")
    open(os.path.join(run, "eco_diff.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # Exit 1 with listed differences is the expected answer; no answer is a failure
    if result.returncode not in (0, 1) or (result.returncode == 1 and not differences):
        sys.exit(f"eco_diff: eqcheck gave no usable answer (exit {result.returncode}), see {run}/eqcheck.log")


if __name__ == "__main__":
    main()
