#!/usr/bin/env python3
"""Endpoints that miss under the 'tool:' rows of the pending list, each a pclk port path or not.

The rows on the command's timing items stand for the budgets that the command counts from the
ideal pclk edge alone (review P15): those of the top's ports that it constrains against a pclk
clock without a reference pin, since the top has no pclk register of its own. They are the
PIPE ports and the scan ports of the pclk chains in the functional mode. An endpoint there
whose path neither starts nor ends at such a port is a miss of the design that the row would
hide. The ports are read from the constraints that the run itself records in each table.
"""
import argparse
import fnmatch
import json
import os
import re
import sys

PCLK_CLOCKS = "clocks:pclk*"


class NotMeasured(Exception):
    pass


def tool_rows(pending_file):
    rows = []
    with open(pending_file) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise NotMeasured("%s line %d not understood: %s" % (pending_file, number, line.strip()))
            key, reason = fields
            if reason.startswith("tool:"):
                rows.append(key)
    return rows


def read_table(path):
    """Top ports and every endpoint's slack, by check role, from one mode and corner."""
    if not os.path.isfile(path):
        raise NotMeasured("missing %s" % path)
    ports = set()
    slacks = {}
    budgets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    raise NotMeasured("%s line %d not understood: %s" % (path, number, line.strip()))
                ports.add(fields[1])
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                clocks = [fields[i + 1] for i in range(len(fields) - 1) if fields[i] == "-clock"]
                targets = [field for field in fields if field.startswith("ports:")]
                if len(clocks) != 1 or len(targets) != 1:
                    raise NotMeasured("%s line %d not understood: %s" % (path, number, line.strip()))
                ideal = fnmatch.fnmatchcase(clocks[0], PCLK_CLOCKS) and "-reference_pin" not in fields
                port = targets[0][len("ports:"):]
                budgets[port] = budgets.get(port, True) and ideal
            elif fields[0] == "slack":
                try:
                    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                        raise ValueError
                    slack = float(fields[4])
                except ValueError:
                    raise NotMeasured("%s line %d not understood: %s" % (path, number, line.strip()))
                slacks.setdefault(fields[2], []).append((slack, fields[6], fields[5]))
    if not ports or not slacks or not budgets:
        raise NotMeasured("%s has no %s" % (path, "ports" if not ports else "slacks" if not slacks else "port budgets"))
    # the ports whose every budget the command counts from the ideal pclk edge
    ideal_ports = set(port for port, ideal in budgets.items() if ideal and port in ports)
    return ideal_ports, slacks


def item_count(item):
    """The item's bar and its count of missing endpoints, from its text."""
    text = item.get("text", "")
    bar = re.match(r"-?[0-9.e+-]+ ns \(at least (-?[0-9.]+)\)", text)
    count = re.search(r"; (\d+) of (\d+) endpoints miss", text)
    if not bar or (item["status"] == "fail") != bool(count):
        raise NotMeasured("item %s not understood: %s" % (item["name"], text))
    missing = int(count.group(1)) if count else 0
    total = int(count.group(2)) if count else None
    return float(bar.group(1)), missing, total


def list_row(key, runs):
    parts = key.split(":")
    if len(parts) not in (2, 3) or "*" in parts[0]:
        raise NotMeasured("row %s does not name one level and check" % key)
    level, check = parts[0], parts[1]
    pattern = parts[2] if len(parts) == 3 else "*"
    if check != "slack":
        raise NotMeasured("row %s: no endpoint listing for the check %s" % (key, check))

    report_file = os.path.join(runs, level, "report.json")
    if not os.path.isfile(report_file):
        raise NotMeasured("missing %s" % report_file)
    with open(report_file) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get(check, {}).get("items", [])
    items = [item for item in items if fnmatch.fnmatchcase(item["name"], pattern)]
    if not items:
        raise NotMeasured("row %s: %s has no such item" % (key, report_file))

    results = []
    for item in items:
        name = item["name"]
        fields = name.split("/")
        if len(fields) != 3:
            raise NotMeasured("item %s not understood" % name)
        kind, mode, corner = fields
        bar, missing, total = item_count(item)
        ideal_ports, slacks = read_table(os.path.join(runs, level, "timing", mode, corner, "sta.tsv"))
        ends = slacks.get(kind.replace("_", " "), [])
        misses = sorted(end for end in ends if end[0] < bar)

        # the listing must hold every endpoint that the item counts
        if len(misses) != missing or (total is not None and len(ends) != total):
            raise NotMeasured("item %s counts %d of %s endpoints missing, the table %d of %d"
                              % (name, missing, total, len(misses), len(ends)))

        listed = []
        for slack, start, end in misses:
            pipe = any(point in ideal_ports for point in (start, end))
            listed.append((slack, start, end, pipe))
        results.append((name, len(ends), listed))
    return level, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--runs", default="build/signoff", help="folder of each level's full sign-off run")
    parser.add_argument("--out", default="build/checks/tool_rows.txt")
    options = parser.parse_args()

    lines = []
    misses = []
    try:
        rows = tool_rows(options.pending)
    except (OSError, NotMeasured) as error:
        rows = []
        lines.append("not measured: %s" % error)
        misses.append("pending list not read")
    if not rows and not misses:
        lines.append("no 'tool:' rows in %s" % options.pending)

    for key in rows:
        lines.append(key)
        try:
            level, results = list_row(key, options.runs)
        except (OSError, ValueError, KeyError, NotMeasured) as error:
            lines.append("  not measured: %s" % error)
            misses.append("%s not measured (%s)" % (key, error))
            continue
        for name, total, listed in results:
            others = [entry for entry in listed if not entry[3]]
            lines.append("  %s %s: %d of %d endpoints miss, %d on pclk port paths, %d elsewhere"
                         % (level, name, len(listed), total, len(listed) - len(others), len(others)))
            for slack, start, end, pipe in listed:
                lines.append("    %8.1f ps  %s  %s to %s" % (slack * 1000, "pclk " if pipe else "other", start, end))
            if others:
                slack, start, end, _ = others[0]
                misses.append("%s %s: %d off the pclk ports, worst %.1f ps at %s from %s"
                              % (level, name, len(others), slack * 1000, end, start))

    if misses:
        lines.append("FAIL tool_rows: " + ", ".join(misses))
    else:
        lines.append("PASS tool_rows")

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the full list stays in the file, the summary and other endpoints go to the console
    for line in lines:
        if not line.startswith("    ") or "  other  " in line:
            print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
