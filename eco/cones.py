#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the synthesized 1.1 netlist, as Tcl for the ECO script.

Every gate between a listed register's D pin and the nearest register outputs, ports or macro pins is written out
with its connections. A connection names either a net that the ECO creates (eco:NET), the output of a register that
the routed database already has or that the ECO adds (reg:INSTANCE/PIN), a port (port:NAME) or a macro pin
(pin:INSTANCE/PIN), and the register whose cone took it first, near which the ECO places it. Registers keep their
names through the flow, so they tie the two netlists together, while gate and net names do not.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def parse(path):
    text = open(path).read()
    match = re.search(r"^module elorn_cal\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"cones: no module elorn_cal in {path}")
    body = match.group(1)
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "reg", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = net.strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    return cells, ports


def net_name(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", default=[], help="register whose D cone is copied")
    parser.add_argument("--reads", action="append", default=[],
                        help="also copy the cone of every register whose D cone reads this register")
    parser.add_argument("--macro", action="append", default=["elorn_lane", "fakeram_256x64", "fakeregfile_64x64"])
    arguments = parser.parse_args()

    cells, ports = parse(arguments.netlist)
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b") or net.startswith("{"):
                continue
            key = net_name(net)
            if pin in OUTPUT_PINS or (master in arguments.macro and pin not in ("CLK", "clk")):
                driver.setdefault(key, (name, pin))
            else:
                loads.setdefault(key, []).append((name, pin))

    def is_register(name):
        master = cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master in arguments.macro

    def reference(net):
        key = net_name(net)
        if net.startswith("1'b"):
            return f"const:{net[-1]}"
        if key in ports and key not in driver:
            return f"port:{key}"
        if key not in driver:
            sys.exit(f"cones: net {key} has no driver")
        name, pin = driver[key]
        if is_register(name):
            kind = "reg" if SEQUENTIAL.match(cells[name][0]) else "pin"
            return f"{kind}:{name}/{pin}"
        return f"eco:{key}"

    def cone(net, gates):
        key = net_name(net)
        if net.startswith("1'b") or key not in driver:
            return
        name, pin = driver[key]
        if is_register(name) or name in gates:
            return
        gates[name] = cells[name]
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                cone(input_net, gates)

    def reads(register, start_net, seen):
        key = net_name(start_net)
        for name, pin in loads.get(key, []):
            if name in seen:
                continue
            seen.add(name)
            if SEQUENTIAL.match(cells[name][0]):
                if pin == "D":
                    yield name
                continue
            if cells[name][0] in arguments.macro:
                continue
            for output_pin, output_net in cells[name][1].items():
                if output_pin in OUTPUT_PINS:
                    yield from reads(register, output_net, seen)

    registers = list(arguments.register)
    for source in arguments.reads:
        if source not in cells:
            sys.exit(f"cones: no register {source}")
        for pin, net in cells[source][1].items():
            if pin in OUTPUT_PINS:
                for name in reads(source, net, set()):
                    if name not in registers:
                        registers.append(name)

    gates = {}
    anchors = {}
    for register in registers:
        if register not in cells:
            sys.exit(f"cones: no register {register}")
        cone(cells[register][1]["D"], gates)
        for name in gates:
            anchors.setdefault(name, register)

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by eco/cones.py from {arguments.netlist}. Do not edit.\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {reference(net) if pin not in OUTPUT_PINS else 'eco:' + net_name(net)}"
                                   for pin, net in sorted(pins.items()))
            stream.write(f"eco_gate {{{name}}} {master} {{{connections}}} {{{anchors[name]}}}\n")
        for register in registers:
            master, pins = cells[register]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if pin == "D")
            stream.write(f"eco_register {{{register}}} {master} {{{connections}}}\n")
    print(f"cones: {len(registers)} registers, {len(gates)} gates into {arguments.output}")


if __name__ == "__main__":
    main()
