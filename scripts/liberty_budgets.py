#!/usr/bin/env python3
# ==============================================================================
# liberty_budgets.py : port budgets of the block's timing models
# ==============================================================================

import argparse
import bisect
import fnmatch
import os
import re
import sys
import traceback

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
RULE = "=" * 100


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing Liberty {path}")
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        found = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while True:
            if position >= len(words):
                raise CheckError(f"{path}: group {kind} ({', '.join(arguments)}) has no closing brace")
            word = words[position]
            if word == "}":
                position += 1
                return found
            name = word
            position += 1
            following = words[position] if position < len(words) else ""
            if following == ":":
                value = words[position + 1]
                position += 2
                if position < len(words) and words[position] == ";":
                    position += 1
                found["attrs"][name] = value.strip('"')
            elif following == "(":
                end = words.index(")", position)
                values = [word.strip('"') for word in words[position + 1:end] if word != ","]
                position = end + 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    found["groups"].append(group(name, values))
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    found["attrs"].setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: '{name}' is followed by '{following}', which this check does not read")

    if len(words) < 4 or words[0] != "library" or words[1] != "(":
        raise CheckError(f"{path}: no library group")
    end = words.index(")")
    position = end + 2
    library = group("library", [word.strip('"') for word in words[2:end]])
    if position != len(words):
        raise CheckError(f"{path}: text after the library group")
    return library


def cell_pins(library, path):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["args"][0]] = child
            elif child["kind"] == "bus":
                collect(child)
    collect(cells[0])
    return pins


def numbers(values, where):
    try:
        return [float(word) for value in values for word in value.replace('"', "").split(",") if word.strip()]
    except ValueError:
        raise CheckError(f"{where}: values that are not numbers") from None


def table_value(table, templates, load, where):
    values = numbers(table["attrs"].get("values", [[]])[0], where)
    if table["args"] == ["scalar"]:
        if len(values) != 1:
            raise CheckError(f"{where}: a scalar table with {len(values)} values")
        return values[0]
    template = templates.get(table["args"][0])
    if template is None or template["attrs"].get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template["attrs"]:
        raise CheckError(f"{where}: table {table['args'][0]} is not indexed by output load alone")
    index = numbers(table["attrs"].get("index_1", template["attrs"].get("index_1", [[]]))[0], where)
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"{where}: {len(index)} index values for {len(values)} table values")
    # Linear between the two nearest points, and along the end pair outside
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arcs(pin, clock, kind, templates, load, where, pick=max):
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing" or timing["attrs"].get("related_pin") != clock \
                or timing["attrs"].get("timing_type") != kind:
            continue
        tables = [group for group in timing["groups"]
                  if group["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if not tables:
            raise CheckError(f"{where}: a {kind} arc from {clock} without a table")
        found += [table_value(table, templates, load, where) for table in tables]
    return pick(found) if found else None


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
def netlist_ports(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as stream:
        for line in stream:
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no port declaration")
    return ports


def read_arrivals(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing clock arrival file {path}")
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if number == 1 and words[:2] == ["Mode", "Corner"]:
                continue
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: '{line.strip()}' is not mode, corner, clock and arrival")
            try:
                arrivals[tuple(words[:3])] = float(words[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: '{words[3]}' is not a number") from None
    return arrivals


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
PORTS = r"\[get_ports\s+(\{[^}]*\}|\S+?)\]"
NUMBER = r"(-?[0-9.]+)"
IGNORED = re.compile(r"(set_driving_cell|set_max_delay|set_false_path|set_timing_derate|set_max_fanout|set_max_transition)\s")


def read_constraints(path):
    """Clocks, uncertainties, loads, held ports and port delays of one mode's SDC."""
    if not os.path.isfile(path):
        raise CheckError(f"missing constraints {path}")
    found = {"clocks": {}, "setup": {}, "hold": {}, "held": [], "loads": [], "delays": []}
    references = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if match := re.fullmatch(r"create_clock\s+-name\s+(\S+)\s+-period\s+" + NUMBER + r"\s+" + PORTS, line):
            found["clocks"][match[1]] = (float(match[2]), match[3].strip("{}").split())
        elif match := re.fullmatch(r"set_clock_uncertainty\s+-(setup|hold)\s+" + NUMBER
                                   + r"\s+\[get_clocks\s+(\{[^}]*\}|\S+?)\]", line):
            for clock in match[3].strip("{}").split():
                found[match[1]][clock] = float(match[2])
        elif match := re.fullmatch(r"set_case_analysis\s+[01]\s+" + PORTS, line):
            found["held"] += match[1].strip("{}").split()
        elif match := re.fullmatch(r"set_load\s+" + NUMBER + r"\s+\[all_outputs\]", line):
            found["loads"].append((["*"], float(match[1])))
        elif match := re.fullmatch(r"set_load\s+" + NUMBER + r"\s+" + PORTS, line):
            found["loads"].append((match[2].strip("{}").split(), float(match[1])))
        elif match := re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line):
            references[match[1]] = match[2]
        elif match := re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+" + NUMBER
                                   + r"\s+" + PORTS, line):
            if match[2] not in references:
                raise CheckError(f"{where}: ${match[2]} is not set from at_mean_arrival above")
            found["delays"].append((match[1], references[match[2]], match[3], float(match[4]),
                                    match[5].strip("{}").split(), where))
        elif re.fullmatch(r"set\s+\w+\s+" + PORTS, line) or line == "source /opt/signoff/sdc.tcl" or IGNORED.match(line):
            continue
        else:
            raise CheckError(f"{where}: '{line}' is not read by this check")
    if not found["clocks"] or not found["delays"] or not found["loads"]:
        raise CheckError(f"{path}: no clock, port delay or set_load")
    for clock in found["clocks"]:
        if clock not in found["setup"] or clock not in found["hold"]:
            raise CheckError(f"{path}: no setup or hold uncertainty on {clock}")

    # One group for each port list, with its clock and both delays
    groups = {}
    for direction, clock, side, value, patterns, where in found["delays"]:
        if clock not in found["clocks"]:
            raise CheckError(f"{where}: {clock} is not a clock of {path}")
        key = (direction, tuple(patterns))
        group = groups.setdefault(key, {"direction": direction, "patterns": patterns, "clock": clock})
        if group["clock"] != clock or side in group:
            raise CheckError(f"{where}: a second {side} delay or another clock on {' '.join(patterns)}")
        group[side] = value
    for group in groups.values():
        if "max" not in group or "min" not in group:
            raise CheckError(f"{path}: {' '.join(group['patterns'])} lacks a -max or a -min delay")
    found["groups"] = list(groups.values())
    return found


# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------
def entries(values, option):
    found = {}
    for entry in values or []:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(":")
        if not path or not corner:
            raise CheckError(f"{option} {entry} is not MODE:CORNER=FILE")
        found[(mode, corner)] = path
    return found


def matching(ports, patterns):
    return sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))


def port_load(sdc, port):
    """The last set_load that names the port, as the timer takes it."""
    load = None
    for patterns, value in sdc["loads"]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            load = value
    return load


def check(options, lines):
    errors = []
    ports = netlist_ports(options.netlist)
    arrivals = read_arrivals(options.arrival)
    constraints = {}
    for entry in options.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            raise CheckError(f"--sdc {entry} is not MODE=FILE")
        constraints[mode] = read_constraints(path)
    late = entries(options.lib, "--lib")
    early = entries(options.min_lib, "--min-lib")

    corners = sorted({corner for _, corner in list(late) + list(early)}, key=["slow", "typ", "fast"].index)
    for mode, corner in sorted(set(late) | set(early)):
        if mode not in constraints:
            errors.append(f"a model of {mode} mode, which has no --sdc")
    for mode in constraints:
        for corner in corners:
            if (mode, corner) not in late:
                errors.append(f"no late model of {mode} mode at {corner}")
            if (mode, corner) not in early:
                errors.append(f"no early model of {mode} mode at {corner}")

    header = (f"{'Mode':<5} {'Ports':<30} {'Corner':<6} {'Count':>5} {'Budget':>6} {'Arrival':>7}  "
              f"{'Setup/delay':>11} {'Allowed':>7} {'Margin':>7}  {'Hold':>6} {'Allowed':>7} {'Margin':>7}  Worst setup, hold")
    lines += [header, "-" * len(header)]
    for mode, sdc in constraints.items():
        for corner in corners:
            if (mode, corner) not in late or (mode, corner) not in early:
                continue
            models = {}
            for side, path in (("late", late[(mode, corner)]), ("early", early[(mode, corner)])):
                library = parse_liberty(path)
                templates = {group["args"][0]: group for group in library["groups"]
                             if group["kind"] == "lu_table_template"}
                models[side] = (templates, cell_pins(library, path), os.path.basename(path))
            errors += check_mode(mode, corner, sdc, models, ports, arrivals, lines)
    return errors


def check_mode(mode, corner, sdc, models, ports, arrivals, lines):
    errors = []
    for group in sdc["groups"]:
        clock, direction, budget = group["clock"], group["direction"], group["max"]
        label = " ".join(group["patterns"])
        period, clock_ports = sdc["clocks"][clock]
        setup_uncertainty, hold_uncertainty = sdc["setup"][clock], sdc["hold"][clock]
        members = matching(ports, group["patterns"])
        if not members:
            errors.append(f"{mode}: no port of the netlist matches {label}")
            continue
        if (mode, corner, clock) not in arrivals:
            errors.append(f"{mode} {corner}: no mean arrival of {clock}")
            continue
        arrival = arrivals[(mode, corner, clock)]
        held = [port for port in members if port in sdc["held"]]
        worst, worst_port, worst_hold, hold_port = None, None, None, None
        for port in members:
            if ports[port] != direction:
                errors.append(f"{port} is an {ports[port]} of the netlist, not an {direction}")
                continue
            timed = {}
            for side, (templates, pins, name) in models.items():
                pin = pins.get(port)
                if pin is None:
                    errors.append(f"{mode} {corner}: {port} is missing from {name}")
                    continue
                where = f"{name} pin {port}"
                if direction == "input":
                    timed[side] = (arcs(pin, clock_ports[0], "setup_rising", templates, 0.0, where),
                                   arcs(pin, clock_ports[0], "hold_rising", templates, 0.0, where))
                else:
                    # A chip's timer adds the pin's own capacitance to the load
                    load = port_load(sdc, port)
                    if load is None:
                        errors.append(f"{mode}: no set_load covers {port}")
                        continue
                    load += float(pin["attrs"].get("capacitance", 0.0))
                    pick = max if side == "late" else min
                    timed[side] = arcs(pin, clock_ports[0], "rising_edge", templates, load, where, pick)
            if len(timed) != 2:
                continue
            if port in held:
                continue
            if direction == "input":
                setup, hold = timed["late"]
                if setup is None or hold is None:
                    errors.append(f"{mode} {corner}: {port} has no setup or no hold arc from {clock}")
                    continue
                if worst_hold is None or hold > worst_hold:
                    worst_hold, hold_port = hold, port
                value = setup
            else:
                value, early_value = timed["late"], timed["early"]
                if value is None or early_value is None:
                    errors.append(f"{mode} {corner}: {port} has no late or no early rising_edge arc from {clock}")
                    continue
                if worst_hold is None or early_value < worst_hold:
                    worst_hold, hold_port = early_value, port
            if worst is None or value > worst:
                worst, worst_port = value, port

        if worst is None:
            if len(held) == len(members):
                lines.append(f"{mode:<5} {label[:30]:<30} {corner:<6} {len(members):>5} {budget:>6.2f} "
                             f"{arrival:>7.3f}  held by case analysis")
            continue

        # Inputs: the outside delay counts from the mean register arrival, so
        # setup plus arrival plus budget must fit in the period, and the hold
        # check must end before the arrival plus the minimum outside delay.
        # Outputs: the late clock-to-output delay plus the budget must fit in
        # the period plus the arrival of the capturing registers outside, and
        # the early one must come after that arrival plus the hold uncertainty,
        # less the minimum outside delay.
        if direction == "input":
            allowed = period - setup_uncertainty - budget - arrival
            hold_allowed = arrival + group["min"] - hold_uncertainty
            hold_margin = hold_allowed - worst_hold
        else:
            allowed = period + arrival - setup_uncertainty - budget
            hold_allowed = arrival + hold_uncertainty - group["min"]
            hold_margin = worst_hold - hold_allowed
        margin = allowed - worst
        if margin < 0:
            errors.append(f"{mode} {label} at {corner}: {worst_port} {worst:.3f} ns over {allowed:.3f} ns")
        if hold_margin < 0:
            errors.append(f"{mode} {label} at {corner}: hold of {hold_port} {worst_hold:.3f} ns "
                          f"{'over' if direction == 'input' else 'under'} {hold_allowed:.3f} ns")
        lines.append(f"{mode:<5} {label[:30]:<30} {corner:<6} {len(members):>5} {budget:>6.2f} {arrival:>7.3f}  "
                     f"{worst:>11.3f} {allowed:>7.3f} {margin:>7.3f}  {worst_hold:>6.3f} {hold_allowed:>7.3f} "
                     f"{hold_margin:>7.3f}  {worst_port}, {hold_port}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the block's timing models.")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the constraints of each mode")
    parser.add_argument("--lib", action="append", required=True, help="MODE:CORNER=FILE, late model")
    parser.add_argument("--min-lib", action="append", required=True, help="MODE:CORNER=FILE, early model")
    parser.add_argument("--arrival", required=True, help="mean clock arrival of each mode and corner, from views.sh")
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    options = parser.parse_args()

    lines = [RULE, "Port budgets of the timing models (ns)", RULE]
    try:
        errors = check(options, lines)
    except Exception as error:
        if not isinstance(error, CheckError):
            traceback.print_exc()
            error = f"internal error, {type(error).__name__}: {error}"
        errors = [str(error)]
    lines.append("")
    lines.append("Setup, hold and the late output delay are the worst of rise and fall, the early output delay")
    lines.append("the least. Output delays are read at the pin's own capacitance plus the SDC's set_load.")
    lines += [f"ERROR {error}" for error in errors[:30]]
    if len(errors) > 30:
        lines.append(f"ERROR and {len(errors) - 30} more")
    lines.append(f"FAIL budgets: {len(errors)} errors" if errors else "PASS budgets")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
