#!/usr/bin/env python3
# ==================================================================
# activity_saif.py
# Workload VCD to SAIF under netlist names
# ==================================================================

import argparse
import re
import sys

FLOP_CELL = re.compile(r"^sg13g2_s?df")
INSTANCE_HEAD = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<rest>.*)$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(?P<msb>\d+):(?P<lsb>\d+)\]\s+)?(?P<name>\w+)\s*;")
PIN = re.compile(r"\.(\w+)\s*\(")
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+|[\w$.\[\]]+)\s*\)")
DRIVER_PINS = ("X", "Y")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_netlist(path):
    """Ports, flops with their register bits, other leaf instances with their
    pins, and the nets that logic cells drive, under their own names."""
    ports = []
    flops = []
    others = {}
    driven = []
    cell = name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if name is None:
                port = PORT_DECLARATION.match(line)
                if port:
                    if port.group("msb") is None:
                        ports.append(port.group("name"))
                    else:
                        msb, lsb = int(port.group("msb")), int(port.group("lsb"))
                        step = 1 if msb >= lsb else -1
                        ports.extend(f"{port.group('name')}[{bit}]" for bit in range(lsb, msb + step, step))
                    continue
                head = INSTANCE_HEAD.match(line)
                if not head or head.group("cell") in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                cell, name = head.group("cell"), head.group("name").removeprefix("\\")
                text = [head.group("rest")]
            else:
                text.append(line)
            if not line.rstrip().endswith(");"):
                continue

            body = " ".join(text)
            if FLOP_CELL.match(cell):
                flops.append((name, name.split("$_")[0]))
            else:
                others[name] = set(PIN.findall(body))
                for connection in CONNECTION.finditer(body):
                    if connection.group("pin") in DRIVER_PINS and cell.startswith("sg13g2_"):
                        driven.append((name, connection.group("pin"), connection.group("net").removeprefix("\\")))
            name = None
    return ports, flops, others, driven


# ------------------------------------------------------------------
# VCD
# ------------------------------------------------------------------

def read_header(stream):
    """Variables as (scope path, name, msb, lsb) under their codes."""
    scope = []
    variables = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            if len(words) == 7:
                msb, lsb = (int(value) for value in words[5].strip("[]").split(":"))
                if abs(msb - lsb) + 1 != width:
                    sys.exit(f"activity_saif: width of {name} does not match its range")
            else:
                msb = lsb = None
            variables.setdefault(code, []).append((".".join(scope), name, msb, lsb))
        elif words[0] == "$timescale":
            unit = " ".join(words[1:]).replace("$end", "").strip() or next(stream).strip()
            if unit != "1ps":
                sys.exit(f"activity_saif: timescale {unit}, only 1ps is read")
        elif words[0] == "$enddefinitions":
            return variables
    sys.exit("activity_saif: no end of definitions in the VCD")


def count_activity(stream, codes):
    """Toggles and time high of every bit of the codes, from the first time stamp to the last."""
    value = {}
    toggles = {}
    high = {}
    rise = {}
    start = None
    now = None
    for line in stream:
        first = line[0]
        if first == "#":
            now = int(line[1:])
            if start is None:
                start = now
            continue
        if first == "b":
            bits, code = line[1:].split()
            new = int(bits.replace("x", "0").replace("z", "0"), 2)
        elif first in "01xz":
            code = line[1:].strip()
            new = 1 if first == "1" else 0
        elif first in "$rs\n":
            continue
        else:
            sys.exit(f"activity_saif: unread VCD line {line.strip()[:60]}")
        if code not in codes:
            continue
        old = value.get(code)
        if old is None:
            value[code] = new
            toggles[code] = {}
            high[code] = {}
            rise[code] = {}
            changed = new
            while changed:
                bit = (changed & -changed).bit_length() - 1
                rise[code][bit] = now
                changed &= changed - 1
            continue
        changed = old ^ new
        if not changed:
            continue
        value[code] = new
        code_toggles, code_high, code_rise = toggles[code], high[code], rise[code]
        while changed:
            bit = (changed & -changed).bit_length() - 1
            code_toggles[bit] = code_toggles.get(bit, 0) + 1
            if (new >> bit) & 1:
                code_rise[bit] = now
            else:
                code_high[bit] = code_high.get(bit, 0) + now - code_rise.pop(bit)
            changed &= changed - 1
    if start is None or now is None or now <= start:
        sys.exit("activity_saif: the VCD holds no time window")
    for code, code_rise in rise.items():
        for bit, time in code_rise.items():
            high[code][bit] = high[code].get(bit, 0) + now - time
    return start, now, toggles, high


# ------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------

def saif_name(name):
    # The timer matches names with escaped brackets and plain dots
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted VCD scope of the top netlist")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instance names in the top")
    parser.add_argument("--output", required=True)
    parser.add_argument("--least-mapped", type=float, default=0.85)
    arguments = parser.parse_args()

    with open(arguments.vcd) as stream:
        variables = read_header(stream)
        bit_code = {}
        scope_pins = {}
        for code, entries in variables.items():
            for scope, name, msb, lsb in entries:
                if msb is None:
                    bit_code[f"{scope}.{name}"] = (code, 0)
                    scope_pins.setdefault(scope, []).append((name, name, code, 0))
                    continue
                step = 1 if msb >= lsb else -1
                for index in range(lsb, msb + step, step):
                    offset = abs(index - lsb)
                    bit_code[f"{scope}.{name}[{index}]"] = (code, offset)
                    scope_pins.setdefault(scope, []).append((name, f"{name}[{index}]", code, offset))

        # Pins of each level, as (SAIF instance or None for a port, pin, code, bit)
        levels = [(arguments.scope, arguments.top_netlist, "top")]
        levels += [(f"{arguments.scope}.{lane}", arguments.lane_netlist, lane) for lane in arguments.lanes]
        annotation = {}
        needed = set()
        failed = False
        for scope, netlist, label in levels:
            ports, flops, others, driven = read_netlist(netlist)
            pins = []
            missing = {"port": 0, "flop": 0}
            for port in ports:
                if f"{scope}.{port}" in bit_code:
                    pins.append((None, port, *bit_code[f"{scope}.{port}"]))
                else:
                    missing["port"] += 1
            for instance, register in flops:
                # A one-bit register may be declared as a vector of one
                for key in (register, f"{register}[0]", register.removesuffix("[0]")):
                    if f"{scope}.{key}" in bit_code:
                        pins.append((instance, "Q", *bit_code[f"{scope}.{key}"]))
                        break
                else:
                    missing["flop"] += 1
            cells = 0
            for instance, instance_pins in others.items():
                # A lane's pins are written once, in the lane's own block
                if label == "top" and instance in arguments.lanes:
                    continue
                found = [entry for entry in scope_pins.get(f"{scope}.{instance}", []) if entry[0] in instance_pins]
                if found:
                    cells += 1
                    pins.extend((instance, pin, code, bit) for _, pin, code, bit in found)
            # Logic outputs on nets that keep an RTL name
            named = 0
            for instance, pin, net in driven:
                if f"{scope}.{net}" in bit_code:
                    named += 1
                    pins.append((instance, pin, *bit_code[f"{scope}.{net}"]))
            mapped = {"port": len(ports) - missing["port"], "flop": len(flops) - missing["flop"]}
            print(f"ACTIVITY map {label:<7} ports {mapped['port']}/{len(ports)}  flops {mapped['flop']}/{len(flops)}"
                  f"  gate and macro cells {cells}  named nets {named}  pins {len(pins)}")
            for kind, total in (("port", len(ports)), ("flop", len(flops))):
                if total == 0 or mapped[kind] < arguments.least_mapped * total:
                    print(f"ACTIVITY map {label}: only {mapped[kind]} of {total} {kind}s found in the VCD")
                    failed = True
            annotation[label] = pins
            needed.update(code for _, _, code, _ in pins)
        if failed:
            sys.exit(1)

        start, end, toggles, high = count_activity(stream, needed)

    duration = end - start
    print(f"ACTIVITY window {start / 1000:.3f} ns to {end / 1000:.3f} ns ({duration / 1000:.3f} ns)")

    def net_lines(pins, indent):
        lines = [f"{indent}(NET"]
        for _, pin, code, bit in pins:
            count = toggles.get(code, {}).get(bit, 0)
            time_high = high.get(code, {}).get(bit, 0)
            lines.append(f"{indent} ({saif_name(pin)} (T0 {duration - time_high}) (T1 {time_high}) (TC {count}))")
        lines.append(f"{indent})")
        return lines

    def level_lines(pins, indent):
        lines = net_lines([entry for entry in pins if entry[0] is None], indent)
        by_instance = {}
        for entry in pins:
            if entry[0] is not None:
                by_instance.setdefault(entry[0], []).append(entry)
        for instance in sorted(by_instance):
            lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
            lines.extend(net_lines(by_instance[instance], indent + " "))
            lines.append(f"{indent})")
        return lines

    scope_names = arguments.scope.split(".")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1ps)", f"(DURATION {duration})"]
    for depth, name in enumerate(scope_names):
        lines.append(" " * (depth + 1) + f"(INSTANCE {saif_name(name)}")
    indent = " " * (len(scope_names) + 1)
    lines.extend(level_lines(annotation["top"], indent))
    for lane in arguments.lanes:
        lines.append(f"{indent}(INSTANCE {saif_name(lane)}")
        lines.extend(level_lines(annotation[lane], indent + " "))
        lines.append(f"{indent})")
    for depth in reversed(range(len(scope_names))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
