#!/usr/bin/env python3
"""Delay of an AND-OR cell whose inputs on one net switch alone or together, in ngspice on the kit's cell netlists.

usage: joint_inputs_spice.py [--corner SS] [--jobs 4] [OUTPUT_DIR]   (default build/diagnostics/joint_inputs)
"""

import argparse
import concurrent.futures
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
OSDI = os.path.join(PDK, "models", "osdi", "bsimcmg.osdi")
NETLISTS = os.path.join(PDK, "netlist", "asap7sc7p5t_28_{flavour}.sp")
MODELS = os.path.join(PDK, "models", "ngspice", "7nm_{corner}.pm")
LIBERTY = os.path.join(FLOW, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

SUPPLY = 0.63
TEMPERATURE = 100.0

# Cells, tied pins and the path's slew (10-90) and load
CELLS = [
    {"cell": "AO32x2_ASAP7_75t_L", "flavour": "L", "tied": ["A3", "B1"], "slew": 114.0, "load": 5.4},
    {"cell": "AO332x1_ASAP7_75t_R", "flavour": "R", "tied": ["A1", "B1", "C1"], "slew": 46.0, "load": 0.8},
]

START = 100.0
SETTLE = 1500.0


def read_cell_netlist(path, cell):
    with open(path) as handle:
        text = handle.read()
    begin = text.find("* Design:\t%s\n" % cell)
    if begin < 0:
        sys.exit("error: %s not in %s" % (cell, path))
    end = text.find("* Design:", begin + 10)
    return text[begin:end if end > 0 else len(text)]


def spice_netlist(block, cell):
    # ngspice passes only instances named N* to an OSDI model, and BSIM-CMG takes nfin but no W
    lines = []
    for line in block.splitlines():
        line = re.sub(r"\s\$\S*", "", line).rstrip()
        if line.strip() == "+":
            continue
        if re.match(r"^M\w+\s", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        lines.append(line)
    text = "\n".join(lines) + "\n"
    header = re.search(r"^\.subckt\s+%s\s+(.*)$" % re.escape(cell), text, re.M | re.I)
    if not header:
        sys.exit("error: no .subckt line for %s" % cell)
    return text, header.group(1).split()


def liberty_cell(path, cell):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    match = re.search(r"\bcell\s*\(\s*%s\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        sys.exit("error: %s not in %s" % (cell, path))
    return braced(text, match.end() - 1)


def braced(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    sys.exit("error: unbalanced braces in Liberty text")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", ""))]


def liberty_arcs(cell_text, output):
    match = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % output, cell_text)
    pin_text = braced(cell_text, match.end() - 1)
    function = re.search(r'function\s*:\s*"([^"]+)"', pin_text).group(1)
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
        body = braced(pin_text, timing.end() - 1)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', body).group(1)
        when = re.search(r'\bwhen\s*:\s*"([^"]+)"', body)
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = re.search(r"\b%s\s*\(\s*\w+\s*\)\s*\{" % kind, body)
            if not found:
                continue
            table = braced(body, found.end() - 1)
            slews = numbers(re.search(r'index_1\s*\("([^"]+)"\)', table).group(1))
            loads = numbers(re.search(r'index_2\s*\("([^"]+)"\)', table).group(1))
            values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
            if len(values) != len(slews) * len(loads):
                sys.exit("error: table %s of %s has %d values" % (kind, related, len(values)))
            tables[kind] = (slews, loads, values)
        arcs.append({"related": related, "when": when.group(1) if when else None, "tables": tables})
    return function, arcs


def library_thresholds(path):
    with gzip.open(path, "rt") as handle:
        head = handle.read(20000)
    found = {}
    for name in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                 "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                 "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                 "output_threshold_pct_fall", "slew_derate_from_library"):
        match = re.search(r"\b%s\s*:\s*([0-9.]+)" % name, head)
        if not match:
            sys.exit("error: %s not found in %s" % (name, path))
        found[name] = float(match.group(1))
    return found


def interpolate(table, slew, load):
    # Bilinear between the neighbouring points, extrapolated from the last two at an edge
    slews, loads, values = table

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, u = bracket(slews, slew)
    column, v = bracket(loads, load)
    width = len(loads)

    def at(i, j):
        return values[i * width + j]

    return ((1 - u) * (1 - v) * at(row, column) + u * (1 - v) * at(row + 1, column)
            + (1 - u) * v * at(row, column + 1) + u * v * at(row + 1, column + 1))


def evaluate(expression, state):
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, {pin: bool(value) for pin, value in state.items()}))


def product_terms(function):
    return [re.findall(r"\w+", term) for term in function.split("+")]


def single_states(terms, tied, switching):
    # The other tied pins stay at 1, and every other term is held off by one of its own pins at 0
    fixed = {pin: 1 for term in terms for pin in term}
    choices = []
    for term in terms:
        if switching in term:
            continue
        free = [pin for pin in term if pin not in tied]
        if not free:
            return []
        choices.append(free)
    states = []
    for lows in itertools.product(*choices):
        state = dict(fixed)
        for pin in lows:
            state[pin] = 0
        del state[switching]
        states.append(state)
    return states


def deck(title, netlist_file, models, ports, state, inputs, edge, slew_ps, load_ff, measure):
    ramp = slew_ps / (measure["upper"] - measure["lower"])
    low, high = (0.0, SUPPLY) if edge == "rise" else (SUPPLY, 0.0)
    stop = START + ramp + SETTLE
    lines = [
        title,
        ".include %s" % models,
        ".include %s" % netlist_file,
        ".temp %g" % TEMPERATURE,
        ".options reltol=1e-4",
        "vdd vdd 0 %g" % SUPPLY,
        "vin in 0 pwl(0 %g %gp %g %gp %g)" % (low, START, low, START + ramp, high),
    ]
    for pin, value in sorted(state.items()):
        lines.append("v%s %s 0 %g" % (pin.lower(), "tie_" + pin.lower(), SUPPLY * value))
    nodes = []
    for port in ports:
        if port.upper() == "VSS":
            nodes.append("0")
        elif port.upper() == "VDD":
            nodes.append("vdd")
        elif port in inputs:
            nodes.append("in")
        elif port in state:
            nodes.append("tie_" + port.lower())
        else:
            nodes.append("y")
    lines.append("xdut %s %s" % (" ".join(nodes), title.split()[0]))
    lines.append("cload y 0 %gf" % load_ff)
    lines.append(".tran 0.05p %gp 0 0.2p" % stop)
    middle = SUPPLY * measure["middle"]
    output = "rise" if measure["rising"] else "fall"
    lines.append(".meas tran delay trig v(in) val=%g %s=1 targ v(y) val=%g %s=1" % (middle, edge, middle, output))
    lower, upper = SUPPLY * measure["lower"], SUPPLY * measure["upper"]
    first, last = (lower, upper) if measure["rising"] else (upper, lower)
    lines.append(".meas tran transition trig v(y) val=%g %s=1 targ v(y) val=%g %s=1" % (first, output, last, output))
    lines.append(".end")
    return "\n".join(lines) + "\n"


def run_deck(folder, name):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    log = os.path.join(folder, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT, env=environment, timeout=600)
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for key in ("delay", "transition"):
        match = re.search(r"^%s\s*=\s*([-+0-9.eE]+)" % key, text, re.M)
        figures[key] = float(match.group(1)) * 1e12 if match else None
    failed = result.returncode != 0 or None in figures.values() or re.search(r"^Error", text, re.M)
    return figures, bool(failed), log


def state_text(state):
    return " ".join("%s=%d" % (pin, state[pin]) for pin in sorted(state))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", nargs="?", default=os.path.join("build", "diagnostics", "joint_inputs"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    folder = os.path.abspath(options.output)
    os.makedirs(folder, exist_ok=True)
    models = MODELS.format(corner=options.corner)
    for needed in (OSDI, models):
        if not os.path.exists(needed):
            sys.exit("error: %s not found" % needed)
    # ngspice starts two threads a run unless told otherwise
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write("osdi %s\nset num_threads=1\n" % OSDI)

    runs = []
    for entry in CELLS:
        cell = entry["cell"]
        liberty = LIBERTY.format(vt=VT[entry["flavour"]], corner=options.corner)
        thresholds = library_thresholds(liberty)
        if thresholds["slew_derate_from_library"] != 1.0:
            sys.exit("error: %s derates its slews" % liberty)
        text, ports = spice_netlist(read_cell_netlist(NETLISTS.format(flavour=entry["flavour"]), cell), cell)
        netlist_file = os.path.join(folder, cell + ".sp")
        with open(netlist_file, "w") as handle:
            handle.write("* %s from the kit's netlist, device names and parameters for ngspice's OSDI\n" % cell)
            handle.write(text)
        function, arcs = liberty_arcs(liberty_cell(liberty, cell), "Y")
        terms = product_terms(function)
        # One set of thresholds serves both edges
        if len({thresholds[name + "rise"] for name in ("input_threshold_pct_", "output_threshold_pct_")}
               | {thresholds[name + "fall"] for name in ("input_threshold_pct_", "output_threshold_pct_")}) != 1:
            sys.exit("error: %s has different delay thresholds by edge or pin" % liberty)
        if (thresholds["slew_lower_threshold_pct_rise"] != thresholds["slew_lower_threshold_pct_fall"]
                or thresholds["slew_upper_threshold_pct_rise"] != thresholds["slew_upper_threshold_pct_fall"]):
            sys.exit("error: %s has different slew thresholds by edge" % liberty)
        measure = {
            "lower": thresholds["slew_lower_threshold_pct_rise"] / 100.0,
            "upper": thresholds["slew_upper_threshold_pct_rise"] / 100.0,
            "middle": thresholds["input_threshold_pct_rise"] / 100.0,
        }

        cases = []
        for pin in entry["tied"]:
            for state in single_states(terms, entry["tied"], pin):
                cases.append(("single", pin, [pin], state))
        joint = {pin: 1 for term in terms for pin in term if pin not in entry["tied"]}
        cases.append(("joint", "+".join(entry["tied"]), list(entry["tied"]), joint))

        for kind, arc, inputs, state in cases:
            for value in (0, 1):
                probe = dict(state, **{pin: value for pin in inputs})
                if evaluate(function, probe) != bool(value):
                    sys.exit("error: %s %s does not pass the edge with %s" % (cell, arc, state_text(state)))
            for edge in ("fall", "rise"):
                name = "%s_%s_%s_%s" % (cell, kind, arc.replace("+", "_"), edge)
                if kind == "single":
                    name += "_" + "".join(pin for pin in sorted(state) if state[pin] == 0)
                title = "%s %s %s %s" % (cell, kind, arc, edge)
                with open(os.path.join(folder, name + ".sp"), "w") as handle:
                    handle.write(deck(title, netlist_file, models, ports, state, inputs, edge,
                                      entry["slew"], entry["load"], dict(measure, rising=edge == "rise")))
                runs.append({"entry": entry, "kind": kind, "arc": arc, "inputs": inputs, "state": state,
                             "edge": edge, "name": name, "arcs": arcs})

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        results = list(pool.map(lambda run: run_deck(folder, run["name"]), runs))
    elapsed = time.time() - started

    failures = 0
    joint_figures = {}
    for run, (figures, failed, log) in zip(runs, results):
        run["figures"] = figures
        if failed:
            failures += 1
            print("FAILED %s (%s)" % (run["name"], log))
        if run["kind"] == "joint":
            joint_figures[(run["entry"]["cell"], run["edge"])] = figures

    rows = []
    for run in runs:
        entry, figures = run["entry"], run["figures"]
        joint = joint_figures.get((entry["cell"], run["edge"]), {})
        delay_kind = "cell_" + run["edge"]
        slew_kind = run["edge"] + "_transition"
        matched, worst = None, None
        for arc in run["arcs"]:
            if arc["related"] not in run["inputs"] or delay_kind not in arc["tables"]:
                continue
            delay = interpolate(arc["tables"][delay_kind], entry["slew"], entry["load"])
            slew = interpolate(arc["tables"][slew_kind], entry["slew"], entry["load"])
            if worst is None or delay > worst[0]:
                worst = (delay, slew)
            if run["kind"] == "single" and arc["when"] and evaluate(arc["when"], run["state"]):
                matched = (delay, slew)
        ratio = None
        if run["kind"] == "single" and figures["delay"] and joint.get("delay"):
            ratio = joint["delay"] / figures["delay"]
        alone = figures if run["kind"] == "single" else {}
        rows.append((entry["cell"], run["arc"], run["edge"], state_text(run["state"]), alone, joint, ratio,
                     matched, worst))

    def show(value, digits=1):
        return "-" if value is None else "%.*f" % (digits, value)

    print("ngspice, models %s (%s), %g V, %g C, input ramp 10-90 as given, %d decks in %.1f s, decks in %s"
          % (os.path.basename(models), options.corner, SUPPLY, TEMPERATURE, len(runs), elapsed, folder))
    print("Liberty at the same slew and load: the arc whose condition holds, and the largest of the pin's arcs")
    layout = "%-20s %-9s %-5s %-34s %12s %12s %6s %14s %14s"
    print(layout % ("cell", "arc", "edge", "held inputs", "alone ps", "joint ps", "ratio", "Liberty when",
                    "Liberty worst"))
    print(layout % ("", "", "", "", "delay/slew", "delay/slew", "", "delay/slew", "delay/slew"))
    for cell, arc, edge, state, alone, joint, ratio, matched, worst in rows:
        print(layout % (
            cell, arc, edge, state,
            "%s/%s" % (show(alone.get("delay")), show(alone.get("transition"))),
            "%s/%s" % (show(joint.get("delay")), show(joint.get("transition"))),
            show(ratio, 3),
            "%s/%s" % (show(matched[0]), show(matched[1])) if matched else "-",
            "%s/%s" % (show(worst[0]), show(worst[1])) if worst else "-"))
    if failures:
        print("%d of %d decks failed" % (failures, len(runs)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
