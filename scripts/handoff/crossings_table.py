"""Judge the crossing sessions of crossings.tcl and write their tables as reStructuredText."""

import argparse
import os
import sys

CORNERS = [("slow", "SS"), ("fast", "FF")]
EDGES = ["selected", "coincident"]
CROSSINGS = [
    ("handoff", "Hand-off, clk_smp to clk_qtr"),
    ("readout", "Read-out, clk_qtr to clk_half"),
]
ORDER = {crossing: index for index, (crossing, _) in enumerate(CROSSINGS)}
CHECKS = ["setup", "hold"]
LANES = range(8)
KEPT_SECTION = "Seen to fail on a bad input"


def read_session(path):
    session = {"meta": None, "multicycles": [], "left_out": [], "paths": {}, "complete": False}
    if not os.path.exists(path):
        return session
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "session":
                session["meta"] = fields[1:]
            elif kind == "multicycle":
                crossing, file, line_number, command, reason, guard = fields[1:7]
                session["multicycles"].append(
                    {"crossing": crossing, "file": file, "line": line_number, "command": command,
                     "reason": reason, "guard": guard})
            elif kind == "left_out":
                session["left_out"].append(fields[1:3])
            elif kind == "path":
                crossing, lane, check, endpoints = fields[1:5]
                slack, launch, capture, start, end = fields[5:10] if len(fields) >= 10 else ["-"] * 5
                session["paths"][(crossing, int(lane), check)] = {
                    "endpoints": int(endpoints),
                    "slack": None if slack == "-" else float(slack),
                    "launch": launch, "capture": capture, "start": start, "end": end}
            elif kind == "end":
                session["complete"] = True
    return session


def edge_time(edge):
    return float(edge.split()[-1])


def judge(sessions):
    failures = []
    for corner, corner_name in CORNERS:
        for edges in EDGES:
            session = sessions[(corner, edges)]
            name = f"{corner_name} {edges}"
            if not session["complete"]:
                failures.append(f"the {name} session did not finish")
                continue
            for crossing, title in CROSSINGS:
                for lane in LANES:
                    for check in CHECKS:
                        row = session["paths"].get((crossing, lane, check))
                        if row is None or row["endpoints"] == 0:
                            failures.append(f"{name}: lane {lane} has no {check} path in the {crossing}")
                            continue
                        if edges == "selected" and row["slack"] < 0:
                            failures.append(
                                f"{name}: lane {lane} {crossing} {check} slack {row['slack']:+.2f} ps")
                        if edges == "coincident" and check == "hold" and \
                                edge_time(row["launch"]) != edge_time(row["capture"]):
                            failures.append(
                                f"{name}: lane {lane} {crossing} hold is timed from {row['launch']} "
                                f"to {row['capture']}, not at coincident edges")
                applied = [item for item in session["multicycles"] if item["crossing"] == crossing]
                if edges == "selected":
                    if not applied:
                        failures.append(f"{name}: no multicycle path serves the {crossing}")
                    for item in applied:
                        if not item["guard"]:
                            failures.append(
                                f"{name}: the multicycle at {item['file']}:{item['line']} names no labelled "
                                f"assertion in rtl/")
                elif applied:
                    failures.append(f"{name}: the session kept a multicycle path on the {crossing}")
    return failures


def relative(path):
    if not path:
        return path
    here = os.getcwd()
    return os.path.relpath(path, here) if path.startswith(here + os.sep) else path


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) or " "))
    return lines


def guard_text(guard):
    if not guard:
        return "none found"
    texts = []
    for found in guard.split(", "):
        label, place = found.split(" ", 1)
        source, line = place.rsplit(":", 1)
        texts.append(f"{label}, ``{source}`` line {line}")
    return "; ".join(texts)


def slack_cell(row, judged):
    if row is None or row["endpoints"] == 0:
        return "none"
    text = f"{row['slack']:+.1f}"
    return text + " fails" if judged and row["slack"] < 0 else text


def lane_table(sessions, crossing, edges):
    header = ["Lane", "Endpoints"] + [f"{name} {check}" for _, name in CORNERS for check in CHECKS]
    rows = []
    for lane in LANES:
        counts = []
        cells = []
        for corner, _ in CORNERS:
            paths = sessions[(corner, edges)]["paths"]
            for check in CHECKS:
                row = paths.get((crossing, lane, check))
                counts.append(row["endpoints"] if row else 0)
                cells.append(slack_cell(row, edges == "selected"))
        endpoints = str(counts[0]) if len(set(counts)) == 1 else "/".join(str(count) for count in counts)
        rows.append([str(lane), endpoints] + cells)
    return simple_table(header, rows)


def edge_pairs(sessions, crossing, edges, check):
    pairs = []
    for corner, _ in CORNERS:
        for lane in LANES:
            row = sessions[(corner, edges)]["paths"].get((crossing, lane, check))
            if row and row["endpoints"]:
                relation = edge_time(row["capture"]) - edge_time(row["launch"])
                pair = f"{row['launch']} to {row['capture']} ({relation:+.0f})"
                if pair not in pairs:
                    pairs.append(pair)
    return "; ".join(pairs) or "none"


def worst_rows(sessions):
    rows = []
    for crossing, title in CROSSINGS:
        for edges in EDGES:
            for check in CHECKS:
                worst = None
                for corner, corner_name in CORNERS:
                    for lane in LANES:
                        row = sessions[(corner, edges)]["paths"].get((crossing, lane, check))
                        if row and row["endpoints"] and (worst is None or row["slack"] < worst[0]["slack"]):
                            worst = (row, corner_name, lane)
                if worst:
                    row, corner_name, lane = worst
                    rows.append([title.split(",")[0], edges, check, corner_name, str(lane), f"{row['slack']:+.1f}",
                                 f"``{row['start']}``", f"``{row['end']}``"])
    return rows


def kept_section(path):
    if not os.path.exists(path):
        return []
    with open(path) as stream:
        lines = stream.read().split("\n")
    for index, line in enumerate(lines[:-1]):
        if line.strip() == KEPT_SECTION and set(lines[index + 1].strip()) == {"-"}:
            return lines[index:]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--checkout", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sessions = {}
    for corner, _ in CORNERS:
        for edges in EDGES:
            path = os.path.join(arguments.sessions, f"crossings_{corner}_{edges}.tsv")
            sessions[(corner, edges)] = read_session(path)
    failures = judge(sessions)
    verdict = "PASS" if not failures else "FAIL"

    meta = next((session["meta"] for session in sessions.values() if session["meta"]), None)
    out = ["Crossings at the lanes", "======================", ""]
    out += [
        "This record is written by ``scripts/handoff/crossings.sh``. It times the routed top flat, with the lane",
        "netlist and its SPEF in every lane instance, in the functional mode, one corner per sta session. The",
        "hand-off runs from clk_smp into each lane's clk_qtr registers, and the read-out from those registers to",
        "clk_half in the top's bank reader. Each crossing is timed at the edges that the multicycle paths of the",
        "constraints select, and again at the coincident edges, in sessions that leave every multicycle path out.",
        "Only the selected edges are judged: every lane must have paths in both crossings, and every path must",
        "meet setup and hold at SS and FF. The coincident figures show what the multicycle, and the assertion",
        "behind it, protect against.",
        "",
    ]
    if arguments.note:
        out += [arguments.note, ""]
    out += [f"Result: **{verdict}**.", ""]
    if failures:
        out += [f"* {failure}" for failure in failures] + [""]

    out += ["Inputs", "------", ""]
    if meta:
        corner, edges, top_netlist, top_spef, lane_netlist, lane_spef, top_sdc, lane_sdc = meta
        rows = [
            ["Top netlist", f"``{relative(top_netlist)}``"],
            ["Top parasitics", f"``{relative(top_spef)}``"],
            ["Lane netlist", f"``{relative(lane_netlist)}``"],
            ["Lane parasitics", f"``{relative(lane_spef)}``, read in each lane instance"],
            ["Top constraints", f"``{relative(top_sdc)}``"],
            ["Lane constraints", f"``{relative(lane_sdc)}``, its multicycle paths given in each lane instance"],
            ["Checkout", arguments.checkout],
        ]
        out += simple_table(["Input", "Source"], rows) + [""]
    else:
        out += ["No session wrote its inputs.", ""]

    out += ["Edges", "-----", ""]
    out += ["Times in ps, as OpenSTA reports the launch and capture edges of each lane's worst path, with the",
            "relation in parentheses. A multicycle path may move a reported edge by whole periods of the clock it",
            "counts in, so the relation is the figure to read.", ""]
    rows = []
    for crossing, title in CROSSINGS:
        for check in CHECKS:
            rows.append([title.split(",")[0], check, edge_pairs(sessions, crossing, "selected", check),
                         edge_pairs(sessions, crossing, "coincident", check)])
    out += simple_table(["Crossing", "Check", "Selected edges", "Coincident edges"], rows) + [""]

    out += ["Multicycle paths", "----------------", ""]
    merged = {}
    for item in sessions[("slow", "selected")]["multicycles"]:
        if item["crossing"] == "other":
            continue
        key = (item["crossing"], item["file"], item["reason"], item["guard"])
        merged.setdefault(key, []).append(item)
    rows = []
    for (crossing, file, reason, guard), items in sorted(merged.items(), key=lambda entry: ORDER[entry[0][0]]):
        title = dict(CROSSINGS)[crossing].split(",")[0]
        lines = ", ".join(item["line"] for item in items)
        commands = " and ".join(f"``{item['command']}``" for item in items)
        rows.append([title, f"``{relative(file)}``, line{'s' if len(items) > 1 else ''} {lines}", commands,
                     reason, guard_text(guard)])
    if rows:
        out += list_table(["Crossing", "Constraint", "Command", "Reason, as written in the constraints",
                           "Assertion"], rows, [10, 14, 24, 38, 14]) + [""]
    else:
        out += ["The SS session with the selected edges recorded no multicycle path on the crossings.", ""]

    for edges, sentence in [
            ("selected", "The selected sessions left out the copy of the hand-off multicycle in {}, since the lane's "
                         "own SDC gives it."),
            ("coincident", "The coincident sessions left out every multicycle path, at {}.")]:
        places = {}
        for file, line in sessions[("slow", edges)]["left_out"]:
            places.setdefault(relative(file), []).append(line)
        if places:
            text = sentence.format("; ".join(
                f"``{file}`` line{'s' if len(lines) > 1 else ''} {', '.join(sorted(lines, key=int))}"
                for file, lines in places.items()))
            out += [text, ""]

    for crossing, title in CROSSINGS:
        out += [title, "-" * len(title), ""]
        out += ["Slack in ps at the selected edges, judged.", ""]
        out += lane_table(sessions, crossing, "selected") + [""]
        out += ["Slack in ps at the coincident edges, not judged.", ""]
        out += lane_table(sessions, crossing, "coincident") + [""]

    out += ["Worst paths", "-----------", ""]
    out += ["The worst path of each crossing, edges and check over both corners and all lanes.", ""]
    out += list_table(["Crossing", "Edges", "Check", "Corner", "Lane", "Slack (ps)", "Startpoint", "Endpoint"],
                      worst_rows(sessions), [9, 9, 6, 6, 5, 7, 29, 29]) + [""]

    kept = kept_section(arguments.output)
    if kept:
        out += kept
    text = "\n".join(out).rstrip("\n") + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(text)

    print(f"CROSSINGS {verdict}: {arguments.output}")
    for failure in failures:
        print(f"  {failure}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
