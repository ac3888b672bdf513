#!/usr/bin/env python3
# Every Liberty view of the hand-off timed against the layout it was written from

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

CHECK = "views-layout"
ROOT = views.ROOT
SESSION = os.path.join(ROOT, "checks", "views_timing.tcl")
CORNERS = ("slow", "fast")
MODES = {"func": ("pic_{corner}.lib", "pic_func.sdc"), "test": ("pic_test_{corner}.lib", "pic_test.sdc")}
EARLY = "_min.lib"
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLOCKS = ("clk", "cfg_clk")
DERATE = 0.05
# Largest difference between the flat and the view timing of one port, clock
# and check; doc/plan.rst derives it
TOLERANCE = 0.010
GROUPS = (("scan_in[6:0]", r"scan_in\[[0-6]\]"), ("scan_in[7]", r"scan_in\[7\]"), ("scan_out[6:0]", r"scan_out\[[0-6]\]"),
          ("scan_out[7]", r"scan_out\[7\]"), ("scan_en", r"scan_en"), ("resets", r"(cfg_)?rst_n"),
          ("samples", r"smp_\w+(\[\d+\])?"), ("estimates", r"est_\w+(\[\d+\])?"), ("results", r"acc_\w+(\[\d+\])?"),
          ("register port", r"reg_\w+(\[\d+\])?"), ("test_mode", r"test_mode"))


class CheckError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CheckError(f"port {port} is in no port group")


# Wrapper and its timing copies of the block

def port_declarations(text):
    header = text[:text.find(");") + 2] if ");" in text else ""
    module = re.match(r"\s*module\s+pic\s*\(", header)
    if not module:
        raise CheckError("pic.v does not begin with module pic")
    declarations = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", text[:200000], re.M)
    if not declarations:
        raise CheckError("pic.v declares no ports")
    bits = {}
    for direction, high, low, name in declarations:
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return declarations, bits


def write_wrapper(declarations, path):
    names = [name for _, _, _, name in declarations]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"module pic_wrap ({', '.join(names)});\n")
        for direction, high, low, name in declarations:
            width = f" [{high}:{low}]" if high else ""
            handle.write(f"  {direction}{width} {name};\n")
        handle.write("  pic u_pic (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")


def timing_netlist(text, path):
    """The block netlist with its port assigns folded into the port nets, so
    that the wrapper's SPEF can name each port net once"""
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$", text, re.M)
    joined = {}
    for port, net in assigns:
        text, removed = re.subn(r"^\s*assign\s+" + re.escape(port) + r"\s*=\s*" + re.escape(net) + r"\s*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\s*\n", "", text, flags=re.M)
        text, count = re.subn(r"\(\s*" + re.escape(net) + r"\s*\)", "(" + port + ")", text)
        if removed != 1 or count < 1:
            raise CheckError(f"pic.v: assign {port} = {net} could not be folded ({count} connections)")
        joined[net] = port
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
    return joined


def wrapper_spef(source, path, ports, joined):
    """The block's SPEF named from the wrapper: every instance and net under
    u_pic, a port net under its port's name"""
    state = "head"
    renamed = 0
    with open(source, encoding="utf-8") as handle, open(path + ".part", "w", encoding="utf-8") as out:
        for line in handle:
            if state == "head":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                elif line.startswith("*DESIGN "):
                    line = '*DESIGN "pic_wrap"\n'
            elif state == "map":
                if line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                    state = "body"
                elif line.startswith("*"):
                    key, name = line.split(None, 1)
                    name = name.strip()
                    if name in joined:
                        line = f"{key} {joined[name]}\n"
                    elif name not in ports:
                        line = f"{key} u_pic/" + re.sub(r"(?<!\\)/", r"\\/", name) + "\n"
                    renamed += 1
            out.write(line)
    if state != "body" or renamed == 0:
        raise CheckError(f"{source}: no name map read")
    os.replace(path + ".part", path)


# Wrapper constraints: the hand-off SDC's budgets as plain delays against the
# clock ports, shifted by the mean register clock arrival

def mean_arrivals(clock_tree, corner):
    path = os.path.join(clock_tree, f"clock_tree_{corner}.txt")
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found (make check-clock-tree)")
    arrivals = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^(\S+) registers: \d+ clock pins, arrival min [-0-9.]+ max [-0-9.]+ mean ([-0-9.]+) ns", line)
            if match:
                arrivals[match.group(1)] = float(match.group(2))
    if set(arrivals) != set(CLOCKS):
        raise CheckError(f"{path} gives mean register arrivals for {sorted(arrivals)}, expected {list(CLOCKS)}")
    return arrivals


def wrapper_sdc(sdc, arrivals, path):
    if set(sdc["clocks"]) != set(CLOCKS):
        raise CheckError(f"{sdc['path']} defines the clocks {sorted(sdc['clocks'])}")
    if sdc["problems"]:
        raise CheckError(f"{sdc['path']}: {'; '.join(sdc['problems'][:3])}")
    lines = ["# Wrapper constraints, generated by checks/views_layout.py from " + os.path.basename(sdc["path"])]
    for clock in CLOCKS:
        data = sdc["clocks"][clock]
        lines.append(f"create_clock -name {clock} -period {data['period']:.4f} [get_ports {clock}]")
        for edge, value in sorted(sdc["uncertainty"].get(clock, {}).items()):
            lines.append(f"set_clock_uncertainty -{edge} {value:.4f} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_groups -asynchronous -group clk -group cfg_clk")
    for port, value in sorted(sdc["case"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for port, load in sorted(sdc["loads"].items()):
        lines.append(f"set_load {load:.4f} [get_ports {{{port}}}]")
    seen = set()
    budgets = {}
    for delay in sdc["delays"]:
        port, clock, kind = delay["port"], delay["clock"], delay["kind"]
        for limit in delay["limits"]:
            shift = arrivals[clock] if kind == "input" else -arrivals[clock]
            add = " -add_delay" if (port, limit) in seen else ""
            seen.add((port, limit))
            budgets[(port, clock, limit)] = delay["value"]
            lines.append(f"set_{kind}_delay -clock {clock} -{limit} {delay['value'] + shift:.4f}{add} [get_ports {{{port}}}]")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return budgets


def signoff_sdc(sdc, path):
    """The hand-off SDC's port delays as it gives them, from its reference
    pins inside the block, for the flat run's pass as sign-off times"""
    lines = ["# Port delays of " + os.path.basename(sdc["path"]) + " from its reference pins, generated by checks/views_layout.py"]
    seen = set()
    for delay in sdc["delays"]:
        port, clock, kind = delay["port"], delay["clock"], delay["kind"]
        reference = f" -reference_pin [get_pins {{u_pic/{delay['reference']}}}]" if delay["reference"] else ""
        for limit in delay["limits"]:
            add = " -add_delay" if (port, limit) in seen else ""
            seen.add((port, limit))
            lines.append(f"set_{kind}_delay -clock {clock}{reference} -{limit} {delay['value']:.4f}{add} [get_ports {{{port}}}]")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def timed_ports(sdc, bits):
    entries = set()
    for delay in sdc["delays"]:
        if delay["port"] in sdc["case"]:
            continue
        direction = bits.get(delay["port"])
        if direction is None:
            raise CheckError(f"{sdc['path']} delays {delay['port']}, which pic.v lacks")
        entries.add((delay["port"], delay["clock"], direction))
    return sorted(entries)


# Sessions

def run_session(command, environment, log):
    started = time.monotonic()
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        with open(log, encoding="utf-8", errors="replace") as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"{os.path.basename(log)} failed (exit {result.returncode}): {' | '.join(tail)}")
    return time.monotonic() - started


def read_slacks(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not written")
    table = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise CheckError(f"{path}:{number}: unparsed line")
            label, port, clock, direction, check, slack, arrival, required = fields
            value = None if slack == "none" else float(slack)
            table[(label, port, clock, check)] = (value, float(arrival), float(required), direction)
    if not table:
        raise CheckError(f"{path} is empty")
    return table


def signoff_figures(folder, corner):
    """Least slack by port and check in sign-off's path table of the func mode"""
    path = os.path.join(folder, "timing", "func", SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found (make signoff)")
    kinds = {("max", "setup"): "setup", ("max", "output setup"): "setup", ("min", "hold"): "hold",
             ("min", "output hold"): "hold", ("max", "recovery"): "setup", ("min", "removal"): "hold"}
    figures = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = kinds.get((fields[1], fields[2]))
            if check is None:
                continue
            slack = float(fields[4])
            for pin in (fields[5], fields[6]):
                if "/" not in pin:
                    key = (pin, check)
                    if key not in figures or slack < figures[key]:
                        figures[key] = slack
    if not figures:
        raise CheckError(f"{path} gives no port slack")
    return figures


def derate_share(row, check, direction, budget, period, uncertainty):
    """The derates' share of a flat path: 5% of each side's delay"""
    _, arrival, required, _ = row
    if direction == "input":
        launch = arrival - budget
        capture = required - period + uncertainty if check == "setup" else required - uncertainty
    else:
        launch = arrival
        capture = required - period + uncertainty + budget if check == "setup" else required - uncertainty + budget
    return DERATE * (abs(launch) + abs(capture))


# Damage for the fault runs: one timing group of one pin moved by a delay

def damaged_view(source, path, pin, clock, timing_type, shift):
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"{source} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    moved = 0

    def move(match):
        nonlocal moved
        group = match.group(0)
        if f'related_pin : "{clock}"' not in group or f"timing_type : {timing_type};" not in group:
            return group
        moved += 1
        return re.sub(r'values\("([^"]*)"\)',
                      lambda values: 'values("' + ",".join(f"{float(value) + shift:.5f}" for value in values.group(1).split(",")) + '")',
                      group)

    block = re.sub(r"timing\(\) \{.*?\n      \}", move, block, flags=re.S)
    if moved != 1:
        raise CheckError(f"{source}: {moved} {timing_type} groups of {pin} on {clock}, expected one")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text[:start] + block + text[end:])


# The check

def main(argv=None):
    parser = argparse.ArgumentParser(description="Time each Liberty view of the hand-off against the flat block in a wrapper.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--clock-tree", required=True, help="folder of the clock-tree check's reports")
    parser.add_argument("--signoff", help="sign-off's output folder of this configuration, for its port figures")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--report", help="per-port table")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit", help="timer command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--damage", help="PIN,CLOCK,TIMING_TYPE,SHIFT,MODE,CORNER: time a view with one arc moved, reusing the flat run")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the damaged view fails at the damaged arc")
    options = parser.parse_args(argv)

    started = time.monotonic()
    try:
        status = check(options)
    except CheckError as error:
        print(f"{CHECK}: FAIL {error}")
        status = 1
    print(f"{CHECK}: {'PASS' if status == 0 else 'FAIL'} {options.config} ({time.monotonic() - started:.0f} s)")
    return status


def check(options):
    os.makedirs(options.work, exist_ok=True)
    handoff = os.path.abspath(options.dir)
    netlist = os.path.join(handoff, "pic.v")
    if not os.path.isfile(netlist):
        raise CheckError(f"{netlist} not found")
    with open(netlist, encoding="utf-8") as handle:
        text = handle.read()
    declarations, bits = port_declarations(text)
    verilog = views.read_verilog(netlist)
    damage = None
    if options.damage:
        fields = options.damage.split(",")
        if len(fields) != 6:
            raise CheckError("--damage takes PIN,CLOCK,TIMING_TYPE,SHIFT,MODE,CORNER")
        damage = {"pin": fields[0], "clock": fields[1], "type": fields[2], "shift": float(fields[3]),
                  "mode": fields[4], "corner": fields[5]}
    elif options.expect_fail:
        raise CheckError("--expect-fail needs --damage")

    # Wrapper, timing netlist and SPEF, once for every run
    wrapper = os.path.join(options.work, "pic_wrap.v")
    if damage is None:
        write_wrapper(declarations, wrapper)
        joined = timing_netlist(text, os.path.join(options.work, "pic_timing.v"))
        for corner in CORNERS:
            wrapper_spef(os.path.join(handoff, f"pic_{corner}.spef"), os.path.join(options.work, f"pic_wrap_{corner}.spef"),
                         set(bits), joined)
    elif not os.path.isfile(wrapper):
        raise CheckError(f"{wrapper} not found: a fault run reuses the flat timing of a full run")

    # Constraints and sessions
    jobs = []
    budgets = {}
    sdcs = {}
    for mode, (view_name, sdc_name) in MODES.items():
        sdc = views.read_sdc(os.path.join(handoff, sdc_name), verilog, mode)
        sdcs[mode] = sdc
        ports = timed_ports(sdc, bits)
        ports_file = os.path.join(options.work, f"ports_{mode}.txt")
        with open(ports_file, "w", encoding="utf-8") as handle:
            handle.write("".join(f"{port} {clock} {direction}\n" for port, clock, direction in ports))
        for corner in CORNERS:
            arrivals = mean_arrivals(options.clock_tree, corner)
            sdc_file = os.path.join(options.work, f"wrap_{mode}_{corner}.sdc")
            budgets[(mode, corner)] = wrapper_sdc(sdc, arrivals, sdc_file)
            reference_file = os.path.join(options.work, f"wrap_{mode}_{corner}_signoff.sdc")
            signoff_sdc(sdc, reference_file)
            view = os.path.join(handoff, view_name.format(corner=corner))
            early = view[:-len(".lib")] + EARLY
            for name in (view, early):
                if not os.path.isfile(name):
                    raise CheckError(f"{name} not found")
            kinds = ["flat", "view"] if damage is None else []
            if damage and damage["mode"] == mode and damage["corner"] == corner:
                damaged = os.path.join(options.work, "damaged_" + os.path.basename(view))
                damaged_view(view, damaged, damage["pin"], damage["clock"], damage["type"], damage["shift"])
                damaged_early = os.path.join(options.work, "damaged_" + os.path.basename(early))
                damaged_view(early, damaged_early, damage["pin"], damage["clock"], damage["type"], damage["shift"])
                view, early = damaged, damaged_early
                kinds = ["view"]
            for kind in kinds:
                environment = dict(os.environ, PIC_TIMING_KIND=kind, PIC_TIMING_CORNER=corner, PIC_TIMING_DIR=options.work,
                                   PIC_TIMING_VIEW=view, PIC_TIMING_VIEW_MIN=early, PIC_TIMING_SDC=sdc_file,
                                   PIC_TIMING_SIGNOFF_SDC=reference_file, PIC_TIMING_PORTS=ports_file,
                                   PIC_TIMING_OUT=os.path.join(options.work, f"{kind}_{mode}_{corner}.tsv"))
                log = os.path.join(options.work, f"{kind}_{mode}_{corner}.log")
                jobs.append((f"{kind} {mode} {corner}", shlex.split(options.sta) + [SESSION], environment, log))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {name: pool.submit(run_session, command, environment, log) for name, command, environment, log in jobs}
        errors = []
        for name, future in futures.items():
            try:
                print(f"{CHECK}:   {name} timed in {future.result():.0f} s", flush=True)
            except (CheckError, subprocess.TimeoutExpired) as error:
                errors.append(f"{name}: {error}")
        if errors:
            raise CheckError("; ".join(errors))

    # Flat against view, port by port
    problems = []
    rows = []
    largest = {}
    for mode in MODES:
        for corner in CORNERS:
            if damage and (damage["mode"], damage["corner"]) != (mode, corner):
                continue
            flat = read_slacks(os.path.join(options.work, f"flat_{mode}_{corner}.tsv"))
            view = read_slacks(os.path.join(options.work, f"view_{mode}_{corner}.tsv"))
            keys = sorted(key for key in flat if key[0] == "base")
            if sorted(key for key in view if key[0] == "base") != keys:
                raise CheckError(f"{mode} {corner}: the flat and the view run timed different ports")
            worst = None
            compared = 0
            for key in keys:
                _, port, clock, check = key
                flat_slack, view_slack = flat[key][0], view[key][0]
                driven = flat[("driven",) + key[1:]][0]
                if flat_slack is None and view_slack is None:
                    rows.append((mode, corner, port, clock, check, None, None, None, None))
                    continue
                if flat_slack is None or view_slack is None:
                    problems.append(f"{mode} {corner} {port} {clock} {check}: timed only "
                                    f"{'in the view' if flat_slack is None else 'flat'}")
                    continue
                difference = view_slack - flat_slack
                compared += 1
                rows.append((mode, corner, port, clock, check, flat_slack, view_slack, difference, driven))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, port, clock, check)
                if abs(difference) > TOLERANCE:
                    problems.append(f"{mode} {corner} {port} {clock} {check}: view {view_slack:+.4f} against flat "
                                    f"{flat_slack:+.4f} ns ({difference * 1000:+.1f} ps)")
            if compared == 0:
                raise CheckError(f"{mode} {corner}: no port timed in both runs")
            largest[(mode, corner)] = (worst, compared)
            print(f"{CHECK}:   {mode:4s} {corner}: {compared} port checks, largest difference "
                  f"{worst[0] * 1000:+.1f} ps at {worst[1]} {worst[2]} {worst[3]}")

    if damage:
        hits = [problem for problem in problems if problem.startswith(f"{damage['mode']} {damage['corner']} {damage['pin']} "
                                                                     f"{damage['clock']} {'hold' if 'hold' in damage['type'] else 'setup'}:")]
        for problem in problems[:6]:
            print(f"{CHECK}:   {problem}")
        if options.expect_fail:
            if hits and len(hits) == len(problems):
                print(f"{CHECK}:   the damaged view fails at the damaged arc alone, as expected")
                return 0
            print(f"{CHECK}:   expected a failure at the damaged arc alone, got {len(problems)} problems ({len(hits)} at the arc)")
            return 1
        return 1 if problems else 0

    # Drivers: what a real input driver costs, flat, by port group
    costs = {}
    for mode, corner, port, clock, check, flat_slack, _, _, driven in rows:
        if flat_slack is None or bits[port] != "input":
            continue
        cost = flat_slack - driven
        entry = costs.setdefault((mode, corner, group_of(port), check), [cost, cost, port])
        if cost > entry[1]:
            entry[1], entry[2] = cost, port
        entry[0] = min(entry[0], cost)

    # Sign-off's port figures against the flat run's
    reproduction = []
    if options.signoff:
        for corner in CORNERS:
            figures = signoff_figures(options.signoff, corner)
            flat = read_slacks(os.path.join(options.work, f"flat_func_{corner}.tsv"))
            sdc = sdcs["func"]
            for (port, check), figure in sorted(figures.items()):
                if port not in bits:
                    continue
                candidates = [key for key in flat if key[0] == "base" and key[1] == port and key[3] == check and flat[key][0] is not None]
                if not candidates:
                    continue
                key = min(candidates, key=lambda key: flat[key][0])
                clock = key[2]
                limit = "max" if check == "setup" else "min"
                budget = budgets[("func", corner)].get((port, clock, limit))
                period = sdc["clocks"][clock]["period"]
                uncertainty = sdc["uncertainty"].get(clock, {}).get(check, 0.0)
                share = derate_share(flat[key], check, bits[port], budget, period, uncertainty)
                driver = flat[key][0] - flat[("driven",) + key[1:]][0]
                as_signoff = flat[("signoff",) + key[1:]][0]
                if as_signoff is None:
                    problems.append(f"func {corner} {port} {check}: not timed in the pass as sign-off times")
                    continue
                within = abs(as_signoff - figure) <= share
                reproduction.append((corner, port, clock, check, flat[key][0], driver, share, as_signoff, figure, within))
                if not within:
                    problems.append(f"func {corner} {port} {check}: the flat pass as sign-off times gives {as_signoff:+.4f}, "
                                    f"sign-off {figure:+.4f} ns, further apart than the derates' share {share:.4f} ns")
        if not reproduction:
            problems.append("no port figure of sign-off's found in the flat run")

    # Report
    lines = [f"# {options.config}: flat and view slack by port, clock and check (ns), generated by checks/views_layout.py",
             "mode\tcorner\tport\tclock\tcheck\tflat\tview\tdifference\tflat_with_buf_2"]
    for mode, corner, port, clock, check, flat_slack, view_slack, difference, driven in rows:
        if flat_slack is None:
            lines.append(f"{mode}\t{corner}\t{port}\t{clock}\t{check}\tnone\tnone\t\t")
        else:
            lines.append(f"{mode}\t{corner}\t{port}\t{clock}\t{check}\t{flat_slack:.4f}\t{view_slack:.4f}\t{difference:+.4f}\t{driven:.4f}")
    lines.append("")
    lines.append("# Cost of an sg13g2_buf_2 at each input, flat (ns of slack lost; negative is gained), by port group")
    lines.append("mode\tcorner\tgroup\tcheck\tleast\tmost\tat")
    for (mode, corner, group, check), (least, most, port) in sorted(costs.items()):
        lines.append(f"{mode}\t{corner}\t{group}\t{check}\t{least:+.4f}\t{most:+.4f}\t{port}")
    if reproduction:
        lines.append("")
        lines.append("# Sign-off's port figures (func mode) against the flat run: the wrapper's figure, a buf_2's cost, "
                     "the derates' share of the path, the flat pass with sign-off's drivers, derates and reference pins, sign-off's figure")
        lines.append("corner\tport\tclock\tcheck\tflat\tdriver\tshare\tas_signoff\tsignoff\tagrees")
        for corner, port, clock, check, flat_slack, driver, share, as_signoff, figure, within in reproduction:
            lines.append(f"{corner}\t{port}\t{clock}\t{check}\t{flat_slack:.4f}\t{driver:+.4f}\t{share:.4f}\t{as_signoff:.4f}\t{figure:.4f}\t{'yes' if within else 'no'}")
    if options.report:
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")

    for (mode, corner, group, check), (least, most, port) in sorted(costs.items()):
        if mode == "func" and corner == "slow":
            print(f"{CHECK}:   buf_2 at the inputs, func slow, {group:13s} {check:5s} costs {least * 1000:+6.1f} to {most * 1000:+6.1f} ps")
    if reproduction:
        least = min(reproduction, key=lambda entry: entry[8])
        print(f"{CHECK}:   sign-off's least port figure {least[8]:+.4f} ns ({least[1]} {least[3]}, {least[0]}): flat {least[4]:+.4f}, "
              f"derates' share {least[6]:.4f}, as sign-off times {least[7]:+.4f}; "
              f"{sum(1 for entry in reproduction if entry[9])} of {len(reproduction)} port figures within the derates' share, "
              f"the closest to it {max(abs(entry[7] - entry[8]) / entry[6] for entry in reproduction):.0%} of it")
    for problem in problems[:12]:
        print(f"{CHECK}:   {problem}")
    if len(problems) > 12:
        print(f"{CHECK}:   ... {len(problems)} problems in all")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
