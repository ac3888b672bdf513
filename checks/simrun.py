"""Common steps of the simulation checks: inputs, the simulator run and the verdict."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(check, reason):
    print(f"{check}: FAIL {reason}")
    sys.exit(1)


def netlist_path(check, argv, default):
    path = argv[1] if len(argv) > 1 else os.environ.get("PIC_NETLIST", default)
    path = os.path.join(ROOT, path) if not os.path.isabs(path) else path
    if not os.path.isfile(path):
        fail(check, f"netlist {path} not found")
    return path


def work_dir(check):
    base = os.environ.get("PIC_CHECKS_DIR", os.path.join(ROOT, "build", "checks"))
    path = os.path.join(base, check)
    os.makedirs(path, exist_ok=True)
    return path


def simulate(check, work, top, words, timeout_s, allow_exit_code=False):
    """Run the simulator through the command line in tools/ and return the bench's output.
    With allow_exit_code, a run that ends with an error exit (such as failed assertions in
    a damaged copy of the RTL) still returns its output, for a bench that must fail."""
    command = os.environ.get("CHECK_SIM", os.path.join(ROOT, "tools", "sim_checks.sh"))
    log = os.path.join(work, "sim.log")
    try:
        result = subprocess.run([command, log, top] + words, cwd=ROOT, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(check, f"simulation passed its {timeout_s} s time limit, see {log}")
    except OSError as error:
        fail(check, f"simulator command {command} could not start: {error}")
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    if result.returncode != 0 and not allow_exit_code:
        fail(check, f"simulation ended with exit code {result.returncode}, see {log}")
    return text, log


def bench_verdict(check, text, log):
    """The bench's own last verdict line, which must be present."""
    lines = re.findall(rf"^{check}: (PASS|FAIL)(.*)$", text, re.M)
    if not lines:
        fail(check, f"the bench printed no verdict, see {log}")
    return lines[-1]


def hierarchical_name(netlist_text, path):
    """Reference to instance PATH (for example u_raw0/u_mem) below the bench's dut,
    in a flat netlist (escaped name) or a hierarchical one (one scope a level)."""
    escaped = "\\" + path + " "
    if re.search(r"\\" + re.escape(path) + r"\s", netlist_text):
        return "dut." + escaped
    return "dut." + path.replace("/", ".")
