#!/usr/bin/env python3
"""Netlists and SDF of elorn_cal or elorn_lane prepared for back-annotation in Icarus."""
import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
STATEMENT = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\((\\\S+ |[^()]*)\)")
UNESCAPED_DIVIDER = re.compile(r"(?<!\\)/")
PLAIN_PIN = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?")
VALUE = re.compile(r"\(([-\d.]*)::([-\d.]*)\)|\(\)")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# LVT and SLVT cells are simulated through a wrapper module around the RVT model (scripts/xcheck/vt_aliases.py), so
# their paths are annotated on the instance called model inside the wrapper.
WRAPPED = re.compile(r"(.*_ASAP7_75t_)(L|SL)$")


def plain(name):
    text = re.sub(r"[^A-Za-z0-9_$]", "_", name)
    if not re.match(r"[A-Za-z_]", text):
        text = "n_" + text
    return text


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


class Netlist:
    """Modules of the netlists, with plain instance names and the cell of each instance."""

    def __init__(self):
        self.text = {}
        self.names = {}
        self.cells = {}

    def read(self, path):
        module = None
        for line in open(path):
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                self.text[module] = []
                self.names[module] = {}
                self.cells[module] = {}
                used = set()
            if module is None:
                continue
            self.text[module].append(line)
            found = STATEMENT.match(line)
            if found and found.group(2) not in KEYWORDS:
                original = unescape(found.group(4)) if found.group(4).startswith("\\") else found.group(4)
                new = plain(original)
                suffix = 0
                while new in used:
                    suffix += 1
                    new = f"{plain(original)}_{suffix}"
                used.add(new)
                self.names[module][original] = new
                self.cells[module][original] = found.group(2)

    def resolve(self, parts, top):
        """Plain names of an instance path given as original names."""
        return self.walk(parts, top)[0]

    def cell(self, parts, top):
        """Cell of the last instance of a path given as original names."""
        return self.walk(parts, top)[1]

    def walk(self, parts, top):
        module = top
        mapped = []
        for part in parts:
            if module not in self.names or part not in self.names[module]:
                raise KeyError(f"no instance {part} in module {module}")
            mapped.append(self.names[module][part])
            module = self.cells[module][part]
        return mapped, module

    def write(self, top, target, wire_delays):
        """The top and every module below it, each hierarchical instance with a copy of its own module, so that
        each copy carries the wire delays of its place."""
        counts = {"wire delays": 0}
        with open(target, "w") as out:
            out.write("`timescale 1ns/1ps\n")
            self._write_module(top, top, (), out, wire_delays, counts)
        return counts

    def _write_module(self, module, name, path, out, wire_delays, counts):
        below = []
        lines = []
        declarations = []
        first_instance = None
        instance = None
        for line in self.text[module]:
            found = MODULE.match(line)
            if found:
                line = line[:found.start(1)] + name + line[found.end(1):]
            found = STATEMENT.match(line)
            if found and found.group(2) not in KEYWORDS:
                instance = unescape(found.group(4)) if found.group(4).startswith("\\") else found.group(4)
                cell = found.group(2)
                if first_instance is None:
                    first_instance = len(lines)
                if cell in self.text:
                    copy = f"{cell}_{self.names[module][instance]}"
                    below.append((cell, copy, path + (instance,)))
                    cell = copy
                line = found.group(1) + cell + found.group(3) + self.names[module][instance] + " " + \
                    line[found.end(4):].lstrip()
            if instance is not None and wire_delays:
                def delayed(connection):
                    key = (path, instance, connection.group(1))
                    if key not in wire_delays:
                        return connection.group(0)
                    wire = f"wire_delay_{counts['wire delays']}"
                    counts["wire delays"] += 1
                    declarations.append(f" wire {wire};\n assign #({wire_delays[key]}) {wire} = {connection.group(2)};\n")
                    return f".{connection.group(1)}({wire})"
                line = CONNECTION.sub(delayed, line)
            if line.rstrip().endswith(";"):
                instance = None
            lines.append(line)
        if first_instance is None:
            first_instance = len(lines) - 1
        out.writelines(lines[:first_instance])
        out.writelines(declarations)
        out.writelines(lines[first_instance:])
        for cell, copy, below_path in below:
            self._write_module(cell, copy, below_path, out, wire_delays, counts)


def scale_values(text, scale):
    """Delay values of an SDF entry in ns."""
    def scaled(found):
        if found.group(0) == "()":
            return "()"
        low, high = (f"{float(value) * scale:.7f}" if value else "" for value in found.groups())
        return f"({low}::{high})"
    return VALUE.sub(scaled, text)


def merged_path(source, load, entries):
    """One unconditional path from the conditional ones of a pin pair, with the smallest minimum and the largest
    maximum of each value."""
    values = []
    for entry in entries:
        for index, found in enumerate(VALUE.finditer(entry)):
            if found.group(0) == "()":
                low, high = None, None
            else:
                low, high = float(found.group(1)), float(found.group(2))
            if index == len(values):
                values.append([low, high])
            elif low is not None:
                old_low, old_high = values[index]
                values[index] = [low if old_low is None else min(low, old_low),
                                 high if old_high is None else max(high, old_high)]
    text = " ".join("()" if low is None else f"({low:.4f}::{high:.4f})" for low, high in values)
    return f"    (IOPATH {source} {load} {text})\n"


# The simulation resolves 1 ps, so a wire whose every delay is below half of it would only add a net to its scope.
SHORTEST_WIRE_NS = 0.0005


def wire_delay(values, scale):
    """Rise and fall delay of a wire as a Verilog min:typ:max pair in ns, or None when every value rounds to 0."""
    pairs = []
    longest = 0.0
    for found in VALUE.finditer(values):
        if found.group(0) != "()":
            low, high = float(found.group(1)) * scale, float(found.group(2)) * scale
            longest = max(longest, low, high)
            pairs.append(f"{low:.6f}:{(low + high) / 2:.6f}:{high:.6f}")
    if not pairs:
        raise ValueError(f"no delay in {values}")
    if longest < SHORTEST_WIRE_NS:
        return None
    if len(pairs) == 1:
        pairs.append(pairs[0])
    return ", ".join(pairs)


def rewrite_block(block, top, netlist, drop_cells, scale, wire_delays, counts, split):
    """One CELL block of the SDF with plain names, or None when nothing in it is kept, as the hierarchical instance
    that it goes to (None for the top) and its text. Wires go to wire_delays."""
    text = "".join(block)
    found = re.search(r'\(CELLTYPE "([^"]+)"\)', text)
    cell_type = found.group(1) if found else ""
    if cell_type in drop_cells:
        counts["cells dropped"] += 1
        return None
    wrapped = WRAPPED.match(cell_type)

    scope = None
    kept = []
    entries = 0
    skip_depth = 0
    in_cond = False
    plain_pairs = set()
    cond_paths = {}
    for line in block:
        stripped = line.strip()
        if skip_depth:
            skip_depth += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            counts["timing checks dropped"] += 1
            skip_depth = line.count("(") - line.count(")")
            continue

        # Icarus ignores conditional paths. Most pin pairs also have an unconditional path, and the others get one
        # merged from their conditions below.
        if stripped.startswith("(COND"):
            in_cond = True
            continue
        found = re.match(r"\s*\(IOPATH (\S+) (\S+) ", line)
        if found and in_cond:
            in_cond = False
            cond_paths.setdefault((found.group(1), found.group(2)), []).append(line)
            counts["conditional paths dropped"] += 1
            continue
        if found:
            plain_pairs.add((found.group(1), found.group(2)))
            line = scale_values(line, scale)
            entries += 1
            counts["paths"] += 1

        if line.startswith("   )") and not line.startswith("    "):
            for (source, load), paths in cond_paths.items():
                if (source, load) not in plain_pairs:
                    kept.append(scale_values(merged_path(source, load, paths), scale))
                    entries += 1
                    counts["paths merged from conditions"] += 1
            cond_paths = {}

        found = re.match(r'(\s*)\(CELLTYPE "([^"]+)"\)', line)
        if found and wrapped:
            line = f'{found.group(1)}(CELLTYPE "{wrapped.group(1)}R")\n'
        found = re.match(r"(\s*)\(INSTANCE\s*([^)]*)\)", line)
        if found:
            path = found.group(2).strip()
            parts = [unescape(part) for part in UNESCAPED_DIVIDER.split(path)] if path else []
            mapped = netlist.resolve(parts, top)
            if split and len(parts) > 1 and netlist.cells[top][parts[0]] in netlist.text:
                scope = mapped.pop(0)
            if wrapped:
                mapped.append("model")
            line = f"{found.group(1)}(INSTANCE {'.'.join(mapped)})\n"

        # Icarus looks every wire of an INTERCONNECT up through the whole design, which takes hours here, so the
        # wire delays go into the netlist as delayed assignments on the load pins instead.
        found = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)$", line)
        if found:
            parts = UNESCAPED_DIVIDER.split(found.group(2))
            if len(parts) < 2:
                counts["wires into an output port left out"] += 1
                continue
            pin = parts[-1] if PLAIN_PIN.fullmatch(parts[-1]) else unescape(parts[-1])
            originals = [unescape(part) for part in parts[:-1]]
            if netlist.cell(originals, top) in drop_cells:
                counts["wires into a memory left out"] += 1
                continue
            delay = wire_delay(found.group(3), scale)
            if delay is None:
                counts["wires under half a picosecond left out"] += 1
                continue
            wire_delays[(tuple(originals[:-1]), originals[-1], pin)] = delay
            counts["wires"] += 1
            continue
        kept.append(line)

    if entries == 0:
        counts["cells without paths"] += 1
        return None
    return scope, "".join(kept)


def rewrite_sdf(source, target, netlist, drop_cells, wire_delays, split):
    """The SDF with plain names in target. With split, the cells of each hierarchical instance of the top go to an
    SDF of their own beside it, with paths from that instance, and the instances are returned with their files."""
    counts = {key: 0 for key in ("cells", "cells dropped", "cells without paths", "paths", "conditional paths dropped",
                                 "paths merged from conditions", "timing checks dropped", "wires",
                                 "wires under half a picosecond left out", "wires into an output port left out",
                                 "wires into a memory left out")}
    top = None
    scale = None
    block = []
    header = []
    scopes = {}
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if block:
                block.append(line)
                if line.rstrip() == " )":
                    counts["cells"] += 1
                    if scale is None:
                        raise ValueError("no TIMESCALE ahead of the first CELL")
                    result = rewrite_block(block, top, netlist, drop_cells, scale, wire_delays, counts, split)
                    if result and result[0] is None:
                        out.write(result[1])
                    elif result:
                        if result[0] not in scopes:
                            path = re.sub(r"\.sdf$", "", target) + f"_{result[0]}.sdf"
                            scopes[result[0]] = (path, open(path, "w"))
                            scopes[result[0]][1].writelines(header)
                        scopes[result[0]][1].write(result[1])
                    block = []
                continue
            if line.rstrip() == " (CELL":
                block = [line]
                continue
            found = re.match(r'\s*\(DESIGN "([^"]+)"\)', line)
            if found:
                top = found.group(1)
            if line.strip() == "(DIVIDER /)":
                line = line.replace("/", ".")

            # Icarus takes SDF values in the time unit of the annotated module and ignores TIMESCALE, so every
            # value is written in ns, the unit of the kit's cell models.
            found = re.match(r"(\s*)\(TIMESCALE\s*([\d.]+)\s*([a-z]+)\)", line)
            if found:
                if found.group(3) not in TIME_UNITS:
                    raise ValueError(f"unknown time unit in {line.strip()}")
                scale = float(found.group(2)) * TIME_UNITS[found.group(3)]
                line = f"{found.group(1)}(TIMESCALE 1ns)\n"
            out.write(line)
            if not scale or found:
                header.append(line)
    for path, handle in scopes.values():
        handle.write(")\n")
        handle.close()
    if block:
        raise ValueError("the SDF ends inside a CELL")
    return top, counts, {scope: path for scope, (path, handle) in scopes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the design, all levels")
    parser.add_argument("--sdf", nargs=2, metavar=("SOURCE", "TARGET"), required=True)
    parser.add_argument("--output", required=True, help="netlist to write, with plain names and the wire delays")
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="cell type whose simulation model has no specify block (the memories)")
    parser.add_argument("--calls", nargs=2, metavar=("FILE", "SCOPE"),
                        help="split the SDF by hierarchical instance and write the $sdf_annotate calls that load it "
                             "onto the design at SCOPE into FILE")
    arguments = parser.parse_args()

    netlist = Netlist()
    for path in arguments.netlist:
        netlist.read(path)
    wire_delays = {}
    try:
        top, counts, scopes = rewrite_sdf(arguments.sdf[0], arguments.sdf[1], netlist, set(arguments.drop_cell),
                                          wire_delays, arguments.calls is not None)
        if top not in netlist.text:
            raise KeyError(f"the SDF is for {top}, which no netlist defines")
        written = netlist.write(top, arguments.output, wire_delays)
    except (KeyError, ValueError) as error:
        sys.exit(f"plain_names: {error}")

    # Icarus finds each SDF cell by a linear search of its scope's members, so a lane cell annotated from the top
    # costs a pass over the top's 50,000 cells as well. One call per lane keeps each search inside the lane.
    if arguments.calls:
        file, scope = arguments.calls
        with open(file, "w") as out:
            out.write(f'$sdf_annotate("{arguments.sdf[1]}", {scope});\n')
            for instance, path in scopes.items():
                out.write(f'$sdf_annotate("{path}", {scope}.{instance});\n')
        print(f"{len(scopes)} instances annotated from SDF files of their own")
    print(", ".join(f"{value} {key}" for key, value in counts.items()))
    print(f"{written['wire delays']} wire delays written into the netlist")
    if written["wire delays"] != counts["wires"]:
        sys.exit(f"plain_names: {counts['wires']} wires in the SDF, but {written['wire delays']} load pins found")


if __name__ == "__main__":
    main()
