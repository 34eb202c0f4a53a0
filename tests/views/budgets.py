#!/usr/bin/env python3
"""Capelin-RPE wrapper and port budgets for the timing models"""

import re
import sys

DESIGN = "rpe"


def fail(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


def commands(path):
    """The SDC's commands, each joined onto one line, without comments."""
    joined = []
    pending = ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line.strip() and not line.lstrip().startswith("#"):
                joined.append(" ".join(line.split()))
    if pending:
        fail(f"{path} ends inside a command")
    if not joined:
        fail(f"{path} holds no command")
    return joined


def objects(command, kind):
    return re.findall(r"\[get_%s \{([^}]*)\}\]" % kind, command)


def only_ports(command):
    """True if the command names no pin or cell inside the block."""
    return not objects(command, "pins") and not objects(command, "cells")


def set_aside(command):
    """True for a command that the timing model leaves out: a derate, which write_timing_model sets
    aside, or a driving cell, which flow/views.tcl removes."""
    return command.startswith("set_timing_derate") or command.startswith("set_driving_cell")


# Write a one-instance wrapper with the block's own ports, and the ports' names one a line
def wrapper(netlist, out, names_out):
    with open(netlist) as stream:
        text = stream.read()
    module = re.search(r"^module %s \((.*?)\);(.*?)^endmodule" % DESIGN, text, re.S | re.M)
    if not module:
        fail(f"no module {DESIGN} in {netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(2), re.M):
        declarations[match.group(3)] = f"{match.group(1)} {match.group(2) or ''}{match.group(3)};"
    missing = [name for name in names if name not in declarations]
    if missing or not names:
        fail(f"ports without a declaration in {netlist}: {' '.join(missing[:5])}")
    with open(out, "w") as stream:
        stream.write(f"module {DESIGN}_wrapper ({', '.join(names)});\n")
        for name in names:
            stream.write(f"  {declarations[name]}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        stream.write(f"  {DESIGN} block (\n    {connections});\nendmodule\n")
    bits = expand(names, declarations)
    with open(names_out, "w") as stream:
        stream.write("".join(f"{name}\n" for name in bits))
    print(f"views: wrapper of {len(names)} ports ({len(bits)} bits) written")


def expand(names, declarations):
    """Every bit of the ports, as name[bit] for a bus."""
    bits = []
    for name in names:
        match = re.search(r"\[(\d+):(\d+)\]", declarations[name])
        if not match:
            bits.append(name)
            continue
        high, low = int(match.group(1)), int(match.group(2))
        bits.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return bits


# Split the functional SDC into the conditions that the model was written under and the rest, so
# that the block is timed first as the model was written and then as signed off
def split(sdc, block_out, extra_out):
    block, extra = [], []
    for command in commands(sdc):
        (extra if set_aside(command) else block).append(command)
    for word in ("set_timing_derate", "set_driving_cell"):
        if not any(command.startswith(word) for command in extra):
            fail(f"no {word} in {sdc}")
    with open(block_out, "w") as stream:
        stream.write("\n".join(block) + "\n")
    with open(extra_out, "w") as stream:
        stream.write("\n".join(extra) + "\n")
    print(f"views: block constraints without {len(extra)} derate and driving cell commands")


# List the registers that the budgets count from, for the block's own run
def registers(sdc, out):
    references = set()
    from_ports = set()
    to_ports = set()
    for command in commands(sdc):
        references.update(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", command))
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command and only_ports(command):
            if "-from" in command:
                from_ports.update(objects(command, "ports"))
            else:
                to_ports.update(objects(command, "ports"))
    with open(out, "w") as stream:
        for pin in sorted(references):
            stream.write(f"reference {{{pin}}}\n")
        for port in sorted(from_ports):
            stream.write(f"from {{{port}}}\n")
        for port in sorted(to_ports):
            stream.write(f"to {{{port}}}\n")
    print(f"views: {len(references)} reference registers, {len(from_ports) + len(to_ports)} ports with latency-free bounds")


def block_figures(path):
    figures = {"port": {}, "signoff": {}, "arrival": {}, "reference": {}, "register": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("port", "signoff") and len(words) == 4:
                figures[words[0]][words[1]] = (words[2], words[3])
            elif words[0] == "arrival" and len(words) == 6:
                figures["arrival"][words[1]] = [float(word) for word in words[2:]]
            elif words[0] == "reference" and len(words) == 4:
                figures["reference"][words[1]] = {"-max": float(words[2]), "-min": float(words[3])}
            elif words[0] == "register" and len(words) == 4:
                figures["register"][words[1]] = float(words[3])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not figures["port"] or set(figures["port"]) != set(figures["signoff"]):
        fail(f"{path} lacks the port slack of the model's conditions or of sign-off")
    return figures


# Write the port budgets of the block's constraints for the wrapper. The model has no register
# inside, so a budget that counts from a register's clock pin (a reference pin, or a path delay that
# ignores clock latency) gets that register's clock arrival from the block's own run at this corner,
# and then counts from the wrapper's clock port.
def constraints(sdc, figures_file, out):
    figures = block_figures(figures_file)
    references, clock_pins = figures["reference"], figures["register"]
    kept = converted = dropped = 0
    lines = [f"current_design {DESIGN}_wrapper"]
    for command in commands(sdc):
        word = command.split()[0]
        if word == "current_design":
            continue
        if word in ("create_clock", "set_clock_uncertainty", "set_propagated_clock"):
            lines.append(command)
            kept += 1
        elif set_aside(command):
            fail(f"{sdc} still holds a command that the model leaves out: {command[:80]}")
        elif word in ("set_case_analysis", "set_load"):
            if not only_ports(command):
                fail(f"{word} on an inner object: {command[:80]}")
            lines.append(command)
            kept += 1
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(\S+) (\S+) (-clock \[get_clocks \{[^}]*\}\]) (-min|-max) -add_delay"
                                 r"(?: -reference_pin \[get_pins \{([^}]*)\}\])? (\[get_ports \{[^}]*\}\])", command)
            if not match:
                fail(f"unparsed port delay: {command[:100]}")
            value = float(match.group(2))
            if match.group(5):
                if match.group(5) not in references:
                    fail(f"no clock arrival for reference pin {match.group(5)}")
                arrival = references[match.group(5)][match.group(4)]
                value = value + arrival if word == "set_input_delay" else value - arrival
                converted += 1
            else:
                kept += 1
            lines.append(f"{word} {value:.4f} {match.group(3)} {match.group(4)} -add_delay {match.group(6)}")
        elif word in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            if not only_ports(command):
                dropped += 1
            elif word == "set_max_delay" and "-ignore_clock_latency" in command:
                match = re.fullmatch(r"set_max_delay -ignore_clock_latency (-from|-to) (.*) (\S+)", command)
                if not match:
                    fail(f"unparsed path delay: {command[:100]}")
                value = float(match.group(3))
                for port in objects(match.group(2), "ports"):
                    if port not in clock_pins:
                        fail(f"no register clock arrival for port {port}")
                    # The model's setup arc holds the capture latency with its sign reversed, and its
                    # clock-to-output arc holds the launch latency, which the block's bound ignores
                    shift = -clock_pins[port] if match.group(1) == "-from" else clock_pins[port]
                    lines.append(f"set_max_delay -ignore_clock_latency {value + shift:.4f} {match.group(1)} [get_ports {{{port}}}]")
                    converted += 1
            else:
                lines.append(command)
                kept += 1
        else:
            fail(f"unparsed command in {sdc}: {command[:100]}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views: wrapper constraints: {kept} kept, {converted} counted from the wrapper's clock port, {dropped} left inside the block")


def model_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == "port":
                slacks[words[1]] = (words[2], words[3])
            elif words:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not slacks:
        fail(f"no port slack in {path}")
    return slacks


def difference(block, model):
    """The model's slack less the block's, in ps; None if exactly one of them is unconstrained."""
    if block == "INF" and model == "INF":
        return 0.0
    if "INF" in (block, model):
        return None
    return float(model) - float(block)


def latest_hold(hold, arrivals):
    """The hold slack of an output launched at its latest arrival, as the model's one arc does."""
    if hold == "INF":
        return hold
    max_rise, max_fall, min_rise, min_fall = arrivals
    return str(float(hold) + min(max_rise, max_fall) - min(min_rise, min_fall))


def worst(found, key):
    delta, port = found.get(key, (0.0, "-"))
    return f"{delta:+.2f} ps at {port}"


# Compare every port's worst setup and hold slack in the model with the block's own at the same
# corner and under the same conditions. The model has a single clock-to-output arc, the latest, so an
# output's hold is compared with the block's hold at that latest arrival.
def compare(block_file, model_file, sdc, corner, tolerance):
    figures = block_figures(block_file)
    block, signoff, arrivals = figures["port"], figures["signoff"], figures["arrival"]
    model = model_slacks(model_file)
    constant = set()
    for command in commands(sdc):
        if command.startswith("set_case_analysis"):
            constant.update(objects(command, "ports"))
    failures = []
    if set(block) != set(model):
        odd = sorted(set(block) ^ set(model))
        failures.append(f"ports differ between the block and the model: {' '.join(odd[:5])}")
    largest, optimism = {}, {}
    compared = 0
    timed = {"setup": 0, "hold": 0}
    for port in sorted(set(block) & set(model)):
        if port in constant:
            continue
        compared += 1
        for index, check in enumerate(("setup", "hold")):
            expected = block[port][index]
            if check == "hold" and port in arrivals:
                expected = latest_hold(expected, arrivals[port])
            delta = difference(expected, model[port][index])
            if delta is None:
                failures.append(f"{check} of {port}: block {expected}, model {model[port][index]}")
                continue
            if expected != "INF":
                timed[check] += 1
            if abs(delta) > tolerance:
                failures.append(f"{check} of {port}: block {float(expected):.2f} ps, model {float(model[port][index]):.2f} ps")
            if abs(delta) > abs(largest.get(check, (0.0, ""))[0]):
                largest[check] = (delta, port)
            gap = difference(signoff[port][index], model[port][index])
            if gap is not None and gap > optimism.get(check, (0.0, ""))[0]:
                optimism[check] = (gap, port)
            if check == "hold" and port in arrivals and expected != "INF":
                gap = float(expected) - float(block[port][index])
                if gap > optimism.get("output hold", (0.0, ""))[0]:
                    optimism["output hold"] = (gap, port)
    # Every input but the few unread bits reaches a register, so a run in which most ports are
    # untimed has lost its constraints or its netlist
    if timed["setup"] < 0.9 * compared:
        failures.append(f"only {timed['setup']} of {compared} ports have a setup slack in the block")
    for text in failures[:10]:
        print(f"views: FAIL {corner} {text}")
    if len(failures) > 10:
        print(f"views: FAIL {corner}: {len(failures) - 10} more port figures out of tolerance")
    for check in ("setup", "hold"):
        verdict = "PASS" if abs(largest.get(check, (0.0, ""))[0]) <= tolerance else "FAIL"
        print(f"views: {verdict} {corner} {check}: largest model-minus-block difference {worst(largest, check)}, "
              f"tolerance {tolerance:.1f} ps, {timed[check]} of {compared} ports timed")
    print(f"views: note {corner}: the model's slack exceeds the block's sign-off slack (derates and drivers) by up to "
          f"{worst(optimism, 'setup')} in setup and {worst(optimism, 'hold')} in hold")
    print(f"views: note {corner}: the single clock-to-output arc overstates output hold by up to {worst(optimism, 'output hold')}")
    print(f"views: {corner}: {len(constant)} ports held constant by set_case_analysis, not compared: {' '.join(sorted(constant))}")
    return not failures


def main():
    if len(sys.argv) < 2:
        fail("usage: budgets.py wrapper|split|registers|constraints|compare ...")
    step, arguments = sys.argv[1], sys.argv[2:]
    if step == "wrapper" and len(arguments) == 3:
        wrapper(*arguments)
    elif step == "split" and len(arguments) == 3:
        split(*arguments)
    elif step == "registers" and len(arguments) == 2:
        registers(*arguments)
    elif step == "constraints" and len(arguments) == 3:
        constraints(*arguments)
    elif step == "compare" and len(arguments) == 5:
        if not compare(arguments[0], arguments[1], arguments[2], arguments[3], float(arguments[4])):
            sys.exit(1)
    else:
        fail(f"bad arguments: {' '.join(sys.argv[1:])}")


if __name__ == "__main__":
    main()
