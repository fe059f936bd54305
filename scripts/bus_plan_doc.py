#!/usr/bin/env python3
# Bus plan tables

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/bus_plan_doc.py"
OPENROAD_TIMEOUT = 900

GROUPS = {
    "scatter": "Input scatter",
    "broadcast": "Broadcast",
    "gather": "Output gather",
    "credit": "Credit return",
}


class Failure(Exception):
    pass


def say(message):
    print(f"bus_plan_doc: {message}", flush=True)


# Input files
def check_inputs(odb, timing):
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    if not odb.is_file():
        raise Failure(f"no database {odb}")
    for session in ("func_slow", "shift_slow", "shift_fast"):
        log = timing / session / "sta.log"
        status = timing / session / "status"
        if not log.is_file():
            raise Failure(f"no flat timing log {log}; run make flat-timing")
        if not status.is_file() or status.read_text().strip() != "0":
            raise Failure(f"the flat timing session {session} did not exit cleanly ({status})")
        if not re.search(r"^flat_timing: done$", log.read_text(errors="replace"), re.M):
            raise Failure(f"the flat timing session {session} did not finish ({log})")
    if not (timing / "func_slow" / "segments.tsv").is_file():
        raise Failure(f"no segment timing {timing / 'func_slow' / 'segments.tsv'}")


# Run the bus plan's report with its tables
def run_report(odb, timing, work):
    work.mkdir(parents=True, exist_ok=True)
    for name in ("stations.tsv", "segments.tsv", "distribution.tsv", "bus_plan_repeaters.tsv"):
        (work / name).unlink(missing_ok=True)
    log = work / "bus_plan.log"
    environment = dict(os.environ)
    environment.update({
        "BUS_PLAN_ODB": str(odb),
        "BUS_PLAN_SEGMENTS": str(timing / "func_slow" / "segments.tsv"),
        "BUS_PLAN_REPEATERS": str(work / "bus_plan_repeaters.tsv"),
        "BUS_PLAN_TABLES": str(work),
    })
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(
                ["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts" / "bus_plan.tcl")],
                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=OPENROAD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad took more than {OPENROAD_TIMEOUT} s, see {log}")
    say(f"openroad finished in {time.time() - start:.0f} s, log {log}")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
    if errors:
        raise Failure(f"openroad reported errors, first: {errors[0]}")

    # Budget misses go into the tables, and any other problem stops the run
    misses = []
    for line in re.findall(r"^bus_plan: FAIL: (.*)$", text, re.M):
        if re.search(r"below the [0-9.]+ ps budget$", line):
            misses.append(line)
        else:
            raise Failure(f"bus plan: {line}")
    if result.returncode != 0 and not misses:
        raise Failure(f"openroad exited with {result.returncode}, see {log}")
    if not re.search(r"^bus_plan: tables in ", text, re.M):
        raise Failure(f"the report wrote no tables, see {log}")
    for miss in misses:
        say(f"below the budget: {miss}")
    return misses


# Tables written by scripts/bus_plan.tcl
def read_tsv(path, columns, header=True):
    if not path.is_file():
        raise Failure(f"no table {path}")
    rows = []
    lines = path.read_text().splitlines()
    if header:
        if not lines or lines[0].split("\t") != columns:
            raise Failure(f"unexpected header in {path}")
        lines = lines[1:]
    for line_number, line in enumerate(lines, 2 if header else 1):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"unparsed line {line_number} of {path}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Failure(f"empty table {path}")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Failure(f"{key} '{row[key]}' is not a number in {path}")


def count(row, key, path):
    if not re.fullmatch(r"\d+", row[key]):
        raise Failure(f"{key} '{row[key]}' is not a count in {path}")
    return int(row[key])


def read_tables(work):
    path = work / "stations.tsv"
    stations = read_tsv(path, ["group", "station", "cells", "x_um", "y_um", "place", "paths"])
    for row in stations:
        for key in ("x_um", "y_um"):
            row[key] = number(row, key, path)
        row["cells"] = count(row, "cells", path)

    path = work / "segments.tsv"
    segments = read_tsv(path, ["group", "segment", "from", "to", "paths", "slack_ps", "nets", "span_um",
                               "wire_um", "longest_um", "layers_um", "unrouted", "repeaters", "hold",
                               "places", "start", "end"])
    for row in segments:
        for key in ("slack_ps", "span_um", "wire_um", "longest_um"):
            row[key] = number(row, key, path)
        for key in ("paths", "unrouted", "repeaters", "hold"):
            row[key] = count(row, key, path)
        row["layers"] = lengths(row["layers_um"], path)

    path = work / "distribution.tsv"
    distribution = {"budget": [], "region": [], "point": [], "hop": [], "tree": []}
    shapes = {
        "budget": ["kind", "value"],
        "region": ["kind", "name", "x0", "x1", "y0", "y1"],
        "point": ["kind", "group", "name", "x_um", "y_um", "place"],
        "hop": ["kind", "group", "name", "from", "to", "bits", "span_um", "wire_um", "longest_um",
                "layers_um", "unrouted", "repeaters", "hold", "places"],
        "tree": ["kind", "group", "name", "loads", "pins", "nets", "wire_um", "layers_um", "unrouted",
                 "repeaters", "hold", "places"],
    }
    if not path.is_file():
        raise Failure(f"no table {path}")
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        columns = shapes.get(fields[0])
        if columns is None or len(fields) != len(columns):
            raise Failure(f"unparsed line {line_number} of {path}")
        row = dict(zip(columns, fields))
        for key in ("value", "x0", "x1", "y0", "y1", "x_um", "y_um", "span_um", "wire_um", "longest_um"):
            if key in row:
                row[key] = number(row, key, path)
        for key in ("bits", "unrouted", "repeaters", "hold", "loads", "pins", "nets"):
            if key in row:
                row[key] = count(row, key, path)
        if "layers_um" in row:
            row["layers"] = lengths(row["layers_um"], path)
        distribution[fields[0]].append(row)
    for kind, rows in distribution.items():
        if not rows:
            raise Failure(f"no {kind} rows in {path}")
    if len(distribution["budget"]) != 1:
        raise Failure(f"more than one budget in {path}")

    path = work / "bus_plan_repeaters.tsv"
    repeaters = read_tsv(path, ["group", "segment", "instance", "cell", "x_um", "y_um"])
    return stations, segments, distribution, repeaters


def lengths(text, path):
    result = {}
    if not text:
        return result
    for item in text.split(","):
        match = re.fullmatch(r"(M\d+):([0-9.]+)", item)
        if not match:
            raise Failure(f"unparsed layer lengths '{text}' in {path}")
        result[match.group(1)] = float(match.group(2))
    return result


# Worst crossings between partitions in shift, from the flat timing logs
def read_scan_timing(timing):
    rows = []
    for check, session in (("setup", "shift_slow"), ("setup", "shift_fast"),
                           ("hold", "shift_slow"), ("hold", "shift_fast")):
        log = timing / session / "sta.log"
        pattern = rf"^flat_timing: crossing {check} between (\S+)(?: (\S+) -> (\S+))?$"
        match = re.search(pattern, log.read_text(errors="replace"), re.M)
        if not match:
            raise Failure(f"no {check} crossing between partitions in {log}")
        if match.group(1) == "none" or match.group(2) is None:
            raise Failure(f"{log} found no {check} path between partitions")
        try:
            slack = float(match.group(1))
        except ValueError:
            raise Failure(f"unparsed {check} slack '{match.group(1)}' in {log}")
        rows.append((check, session, slack, match.group(2), match.group(3)))
    return rows


# Cell text
def literal(name):
    return f"``{name}``"


def main_layers(layers):
    total = sum(layers.values())
    if total <= 0:
        return "not routed"
    ranked = sorted(layers.items(), key=lambda item: (-item[1], item[0]))[:3]
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in ranked)


def repeater_text(row):
    if row["repeaters"] == 0:
        return "0"
    if row["hold"] == 0:
        return str(row["repeaters"])
    return f"{row['repeaters']} ({row['hold']} hold)"


def places_text(places):
    if not places:
        return "none"
    return ", ".join(item.replace(":", " ") for item in places.split(","))


def routed(row, name):
    if row["unrouted"]:
        raise Failure(f"{name}: {row['unrouted']} nets without wires; the plan needs a routed top")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title} (generated by {SCRIPT})", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        for cell in cells[1:]:
            lines.append(f"     - {cell}".rstrip())
    return "\n".join(lines)


# Tables
def region_table(distribution):
    rows = [[region["name"], f"{region['x0']:.2f}", f"{region['x1']:.2f}",
             f"{region['y0']:.2f}", f"{region['y1']:.2f}"] for region in distribution["region"]]
    return list_table("Regions of the top",
                      ["Region", "x from (um)", "x to (um)", "y from (um)", "y to (um)"], rows)


def summary_table(stations, segments, repeaters, budget):
    rows = []
    for group, title in GROUPS.items():
        group_segments = [row for row in segments if row["group"] == group]
        if not group_segments:
            raise Failure(f"no segments of group {group}")
        worst = min(group_segments, key=lambda row: row["slack_ps"])
        rows.append([
            title,
            sum(1 for row in stations if row["group"] == group),
            len(group_segments),
            sum(1 for row in repeaters if row["group"] == group),
            worst["segment"],
            f"{worst['slack_ps']:.1f}",
            f"{worst['slack_ps'] - budget:+.1f}",
        ])
    return list_table("Worst segment of each group, func at SS",
                      ["Group", "Stations", "Segments", "Repeaters", "Worst segment", "Slack (ps)",
                       "Over the budget (ps)"], rows)


def station_table(group, stations):
    rows = [[literal(row["station"]), row["place"], f"{row['x_um']:.2f}", f"{row['y_um']:.2f}", row["cells"]]
            for row in stations if row["group"] == group]
    if not rows:
        raise Failure(f"no stations of group {group}")
    return list_table(f"{GROUPS[group]} stations", ["Station", "Place", "x (um)", "y (um)", "Cells"], rows)


def segment_table(group, segments):
    rows = []
    for row in segments:
        if row["group"] != group:
            continue
        routed(row, f"{group} {row['segment']}")
        rows.append([
            row["segment"],
            f"{row['span_um']:.1f}",
            f"{row['wire_um'] / row['paths']:.1f}",
            f"{row['longest_um']:.1f}",
            main_layers(row["layers"]),
            repeater_text(row),
            places_text(row["places"]),
            f"{row['slack_ps']:.1f}",
        ])
    if not rows:
        raise Failure(f"no segments of group {group}")
    return list_table(f"{GROUPS[group]} segments",
                      ["Segment", "Span (um)", "Wire per path (um)", "Longest net (um)", "Main layers",
                       "Repeaters", "Repeater places", "Slack (ps)"], rows)


def hops(distribution, group):
    rows = [row for row in distribution["hop"] if row["group"] == group]
    if not rows:
        raise Failure(f"no {group} hops")
    for row in rows:
        routed(row, f"{group} {row['name']}")
    return rows


def reset_point_table(distribution):
    rows = [[literal(row["name"]), row["place"], f"{row['x_um']:.2f}", f"{row['y_um']:.2f}"]
            for row in distribution["point"] if row["group"] == "reset"]
    if len(rows) != 2:
        raise Failure("the reset synchroniser's two flip-flops are not both in the tables")
    return list_table("Reset synchroniser", ["Flip-flop", "Place", "x (um)", "y (um)"], rows)


def reset_table(distribution, segments):
    slacks = {row["segment"]: row["slack_ps"] for row in segments if row["group"] == "broadcast"}
    rows = []
    for row in hops(distribution, "reset"):
        if row["name"] == "port-sync":
            slack = "asynchronous"
        elif row["name"] in slacks:
            slack = f"{slacks[row['name']]:.1f}"
        else:
            raise Failure(f"reset hop {row['name']} has no broadcast segment")
        rows.append([row["name"], literal(row["from"]), literal(row["to"]), f"{row['span_um']:.1f}",
                     f"{row['wire_um']:.1f}", f"{row['longest_um']:.1f}", main_layers(row["layers"]),
                     repeater_text(row), slack])
    return list_table("Reset hops",
                      ["Hop", "From", "To", "Span (um)", "Wire (um)", "Longest net (um)", "Main layers",
                       "Repeaters", "Segment slack (ps)"], rows)


def credit_port_table(distribution, segments):
    """The hop from out_credit into the credit return. The saturation flags'
    hops into it are credit segments, with their slack in that table."""
    credit_segments = {row["segment"] for row in segments if row["group"] == "credit"}
    rows = []
    for row in hops(distribution, "saturation"):
        if re.fullmatch(r"p\d s3-credit", row["name"]):
            if row["name"] not in credit_segments:
                raise Failure(f"saturation hop {row['name']} is not a credit segment")
            continue
        rows.append([row["name"], literal(row["from"]), row["bits"], f"{row['span_um']:.1f}",
                     f"{row['wire_um'] / row['bits']:.1f}", f"{row['longest_um']:.1f}",
                     main_layers(row["layers"]), repeater_text(row), places_text(row["places"])])
    if [row[0] for row in rows] != ["port-s1"]:
        raise Failure("the credit port's hop into the credit return is not in the tables")
    return list_table("Credit port into the credit return",
                      ["Hop", "From", "Bits", "Span (um)", "Wire per bit (um)", "Longest net (um)",
                       "Main layers", "Repeaters", "Repeater places"], rows)


def tree_table(distribution):
    rows = []
    for row in distribution["tree"]:
        routed(row, f"test {row['name']}")
        rows.append([literal(row["name"]), row["loads"], row["pins"], repeater_text(row), f"{row['wire_um']:.1f}",
                     main_layers(row["layers"]), places_text(row["places"])])
    if len(rows) != 2:
        raise Failure("the scan enable and test mode trees are not both in the tables")
    return list_table("Scan enable and test mode trees",
                      ["Port", "Loads", "Partition pins", "Repeaters", "Wire (um)", "Main layers",
                       "Repeater places"], rows)


def test_pin_table(distribution):
    found = {}
    for row in hops(distribution, "test"):
        match = re.fullmatch(r"(scan_en|test_mode) p(\d)", row["name"])
        if not match:
            raise Failure(f"unexpected test hop {row['name']}")
        found[(match.group(1), int(match.group(2)))] = row
    rows = []
    for part in range(8):
        cells = [literal(f"u_part{part}")]
        for signal in ("scan_en", "test_mode"):
            if (signal, part) not in found:
                raise Failure(f"no {signal} hop to u_part{part}")
            row = found[(signal, part)]
            cells += [f"{row['span_um']:.1f}", row["repeaters"]]
        rows.append(cells)
    return list_table("Test ports to the partitions",
                      ["Partition", "scan_en span (um)", "scan_en repeaters", "test_mode span (um)",
                       "test_mode repeaters"], rows)


def scan_link_table(distribution):
    rows = []
    for row in hops(distribution, "scan"):
        rows.append([row["name"], row["bits"], f"{row['span_um']:.1f}", f"{row['wire_um'] / row['bits']:.1f}",
                     f"{row['longest_um']:.1f}", main_layers(row["layers"]), repeater_text(row),
                     places_text(row["places"])])
    return list_table("Scan links",
                      ["Link", "Chains", "Span (um)", "Wire per chain (um)", "Longest net (um)", "Main layers",
                       "Repeaters", "Repeater places"], rows)


def scan_timing_table(scan_timing):
    corners = {"shift_slow": "shift, SS", "shift_fast": "shift, FF"}
    rows = [[check, corners[session], f"{slack:.1f}", f"{literal(start)} to {literal(end)}"]
            for check, session, slack, start, end in scan_timing]
    return list_table("Scan links between partitions, flat timing",
                      ["Check", "Mode, corner", "Worst slack (ps)", "Path"], rows)


def cell_table(repeaters):
    counts = {}
    for row in repeaters:
        if row["group"] not in GROUPS:
            raise Failure(f"unknown group {row['group']} in the repeater list")
        counts.setdefault(row["cell"], {}).setdefault(row["group"], 0)
        counts[row["cell"]][row["group"]] += 1
    rows = []
    for cell, by_group in sorted(counts.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        rows.append([cell] + [by_group.get(group, 0) for group in GROUPS] + [sum(by_group.values())])
    return list_table("Repeater cells by group", ["Cell"] + list(GROUPS.values()) + ["All"], rows)


def build_tables(stations, segments, distribution, repeaters, scan_timing):
    tables = {
        "regions": region_table(distribution),
        "summary": summary_table(stations, segments, repeaters, distribution["budget"][0]["value"]),
        "cells": cell_table(repeaters),
    }
    for group in GROUPS:
        tables[f"{group}-stations"] = station_table(group, stations)
        tables[f"{group}-segments"] = segment_table(group, segments)
    tables["credit-port"] = credit_port_table(distribution, segments)
    tables["reset-synchroniser"] = reset_point_table(distribution)
    tables["reset"] = reset_table(distribution, segments)
    tables["test-trees"] = tree_table(distribution)
    tables["test-pins"] = test_pin_table(distribution)
    tables["scan-links"] = scan_link_table(distribution)
    tables["scan-timing"] = scan_timing_table(scan_timing)
    return tables


# Generated regions of the document
BEGIN = re.compile(rf"^\.\. generated by {re.escape(SCRIPT)}: begin (\S+)$")
END = re.compile(rf"^\.\. generated by {re.escape(SCRIPT)}: end (\S+)$")


def fill(text, tables, doc):
    lines = text.split("\n")
    output = []
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        begin = BEGIN.match(line)
        if END.match(line):
            raise Failure(f"{doc} line {index + 1}: end marker without a begin")
        if not begin:
            output.append(line)
            index += 1
            continue
        name = begin.group(1)
        if name not in tables:
            raise Failure(f"{doc} line {index + 1}: unknown table {name}")
        if name in seen:
            raise Failure(f"{doc} line {index + 1}: table {name} appears twice")
        seen.add(name)
        end = index + 1
        while end < len(lines) and not END.match(lines[end]):
            if BEGIN.match(lines[end]):
                raise Failure(f"{doc} line {end + 1}: table {name} has no end marker")
            end += 1
        if end == len(lines) or END.match(lines[end]).group(1) != name:
            raise Failure(f"{doc} line {index + 1}: table {name} has no end marker")
        output += [line, "", tables[name], "", lines[end]]
        index = end + 1
    missing = sorted(set(tables) - seen)
    if missing:
        raise Failure(f"{doc} has no place for the tables {', '.join(missing)}")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan's tables into its user guide")
    parser.add_argument("--odb", required=True, type=Path, help="routed top database (6_final.odb)")
    parser.add_argument("--timing", required=True, type=Path, help="output folder of scripts/flat_timing.sh")
    parser.add_argument("--doc", default=ROOT / "doc" / "bus_plan.rst", type=Path)
    parser.add_argument("--work", default=ROOT / "build" / "bus_plan_doc", type=Path)
    parser.add_argument("--check", action="store_true",
                        help="write into a copy under --work and fail on any difference with --doc")
    args = parser.parse_args()

    try:
        if not args.doc.is_file():
            raise Failure(f"no document {args.doc}")
        check_inputs(args.odb, args.timing)
        say(f"reading {args.odb}")
        misses = run_report(args.odb.resolve(), args.timing.resolve(), args.work)
        stations, segments, distribution, repeaters = read_tables(args.work)
        scan_timing = read_scan_timing(args.timing)
        tables = build_tables(stations, segments, distribution, repeaters, scan_timing)
        say(f"{len(tables)} tables from {len(stations)} stations, {len(segments)} segments, "
            f"{len(distribution['hop'])} distribution hops, {len(repeaters)} repeaters")
        committed = args.doc.read_text()
        generated = fill(committed, tables, args.doc)
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1

    if args.check:
        copy = args.work / args.doc.name
        copy.write_text(generated)
        difference = list(difflib.unified_diff(committed.splitlines(), generated.splitlines(),
                                               str(args.doc), str(copy), lineterm=""))
        if difference:
            print("\n".join(difference))
            changed = sum(1 for line in difference[2:] if line.startswith(("+", "-")))
            say(f"FAIL: {args.doc} differs from the tables of {args.odb} in {changed} lines; "
                "run make bus-plan-doc")
            return 1
        say(f"PASS, {args.doc} matches {args.odb}")
    elif generated != committed:
        args.doc.write_text(generated)
        say(f"tables rewritten in {args.doc}")
    else:
        say(f"{args.doc} unchanged")
    if misses:
        say(f"{len(misses)} segments below the budget, on which make bus-plan fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
