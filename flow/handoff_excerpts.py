#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import pathlib
import re
import shutil
import sys
import tempfile
import tomllib
import xml.etree.ElementTree as ElementTree

GENERATOR = "flow/handoff_excerpts.py"
SETUP_ROLES = {"setup", "recovery", "output setup"}
HOLD_ROLES = {"hold", "removal", "output hold"}
PIN_LINE = re.compile(r"\s[v^] \S+ \([^)]*\)$")
POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
    "workload_energy_nj",
]


class SectionError(Exception):
    pass


def check_result(report, check, section):
    result = report["checks"].get(check)
    if result is None:
        raise SectionError(f"{section}: report.json holds no result of the check '{check}'")
    return result


def check_lines(result):
    lines = [f"Check status: {result['status']}"]
    for item in result.get("items", []):
        lines.append(f"  {item['status']:<5} {item['name']}: {item.get('text', '')}")
        if "pending" in item:
            lines.append(f"        pending: {item['pending']}")
    for note in result.get("notes", []):
        lines.append(f"  note: {note}")
    return lines


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return text


def require(path, section):
    if not path.is_file():
        raise SectionError(f"{section}: {path} is missing")
    return path


# TIMING SUMMARY
def endpoint_slacks(path, section):
    worst = {}
    reported = {}
    for number, line in enumerate(path.open(), 1):
        if line.startswith("slack\t"):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SectionError(f"{section}: {path} line {number} has {len(fields)} fields, not 7")
            _, side, role, _, value, endpoint, _ = fields
            if role in SETUP_ROLES and side == "max":
                kind = "setup"
            elif role in HOLD_ROLES and side == "min":
                kind = "hold"
            else:
                raise SectionError(f"{section}: {path} line {number} has the unknown check '{side} {role}'")
            try:
                slack = float(value)
            except ValueError:
                raise SectionError(f"{section}: {path} line {number} has the slack '{value}'") from None
            key = (kind, endpoint)
            worst[key] = min(slack, worst.get(key, slack))
        elif line.startswith("worst\t"):
            fields = line.rstrip("\n").split("\t")
            try:
                reported[{"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2])
            except (KeyError, IndexError, ValueError):
                raise SectionError(f"{section}: {path} line {number} is not a worst slack") from None
    return worst, reported


def timing_summary(folder, report, modes, corners):
    section = "timing summary"
    result = check_result(report, "slack", section)
    rows = []
    for mode in modes:
        for corner in corners:
            place = f"{section} {mode}/{corner}"
            path = require(folder / "timing" / mode / corner / "sta.tsv", place)
            worst, reported = endpoint_slacks(path, place)
            for kind in ("setup", "hold"):
                slacks = [slack for (side, _), slack in worst.items() if side == kind]
                if not slacks or kind not in reported:
                    raise SectionError(f"{place}: {path} has no {kind} endpoints or no worst {kind} slack")
                if abs(min(slacks) - reported[kind]) > 1e-6:
                    raise SectionError(f"{place}: the worst {kind} endpoint reads {min(slacks)} ns, "
                                       f"the worst slack line {reported[kind]} ns")
                failing = [slack for slack in slacks if slack < 0]
                rows.append([mode, corner, kind, f"{min(slacks):.4f}", f"{sum(failing):.4f}", len(failing),
                             len(slacks)])
    lines = [
        "Timing summary", "",
        f"Check status of slack: {result['status']}", "",
        "Setup counts the setup, recovery and output setup checks, hold counts the hold, removal and output",
        "hold checks. An endpoint counts once, at its worst slack. Slack and TNS in ns, from each mode's and",
        "corner's timing/MODE/CORNER/sta.tsv.",
        "",
    ]
    lines += table(["Mode", "Corner", "Check", "Worst", "TNS", "Violating", "Endpoints"], rows)
    return {"timing_summary.txt": lines}


# WORST PATHS
def split_paths(path, section):
    paths = []
    current = None
    for line in path.open():
        line = line.rstrip("\n")
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    if not paths:
        raise SectionError(f"{section}: {path} holds no path")
    return paths


def trimmed(path_lines, section, source):
    start = path_lines[0].split()[1]
    ends = [line for line in path_lines if line.startswith("Endpoint:")]
    kinds = [i for i, line in enumerate(path_lines) if line.startswith("Path Type:")]
    slack = [line for line in path_lines if line.strip().endswith(("(MET)", "(VIOLATED)"))]
    arrival = [i for i, line in enumerate(path_lines) if line.strip().endswith("data arrival time")]
    required = [i for i, line in enumerate(path_lines) if line.strip().endswith("data required time")]
    if len(ends) != 1 or len(kinds) != 1 or len(slack) != 1 or not arrival or not required:
        raise SectionError(f"{section}: a path from {start} in {source} cannot be read")
    endpoint = ends[0].split()[1]
    lines = [line for line in path_lines[:kinds[0] + 1] if line.strip()] + [""]

    # Clock tree pins are left out: the launch side keeps its pins from the start point on, the capture
    # side only the capture pin, and both keep the edge and every adjustment.
    launched = False
    for line in path_lines[kinds[0] + 1:arrival[0] + 1]:
        if PIN_LINE.search(line):
            launched = launched or f" {start}/" in line or f" {start} (" in line
            if launched:
                lines.append(line)
        elif line.strip() and not line.startswith("Fanout") and not line.startswith("---"):
            lines.append(line)
    if not launched:
        raise SectionError(f"{section}: the start point {start} is not on its path in {source}")
    lines.append("")
    for line in path_lines[arrival[0] + 1:required[0] + 1]:
        if not line.strip() or (PIN_LINE.search(line) and f" {endpoint}" not in line):
            continue
        lines.append(line)
    return lines + [slack[0], ""]


def worst_paths(folder, modes, corners):
    texts = {}
    for mode in modes:
        for corner in corners:
            section = f"worst paths {mode}/{corner}"
            lines = [f"Worst paths, mode {mode}, corner {corner}", "",
                     "First path of each path group, with the clock trees trimmed.", ""]
            for check in ("setup", "hold"):
                source = require(folder / "timing" / mode / corner / f"{check}.rpt", section)
                groups = collections.OrderedDict()
                for path_lines in split_paths(source, section):
                    group = next((line.split(":", 1)[1].strip() for line in path_lines
                                  if line.startswith("Path Group:")), None)
                    if group is None:
                        raise SectionError(f"{section}: a path in {source} has no path group")
                    groups.setdefault(group, path_lines)
                lines += [f"{check.upper()} ({len(groups)} groups: {', '.join(groups)})", ""]
                for group, path_lines in groups.items():
                    lines += trimmed(path_lines, section, source)
            texts[f"paths_{mode}_{corner}.txt"] = lines
    return texts


# POWER
def power(folder, report):
    section = "power"
    result = check_result(report, "power", section)
    figures = result.get("figures", {})
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        raise SectionError(f"{section}: report.json lacks the figures {', '.join(missing)}")
    lines = ["Power", ""] + check_lines(result) + [""]
    lines += table(["Figure", "Value"], [[name, f"{figures[name]['value']:.4f}"] for name in POWER_FIGURES])

    source = require(folder / "power" / "instances.tsv", section)
    with source.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SectionError(f"{section}: {source} has the columns {reader.fieldnames}")
        try:
            instances = [(float(row["total_w"]), row["instance"], row["cell"]) for row in reader]
        except (TypeError, ValueError) as error:
            raise SectionError(f"{section}: {source} has a row that is not a number: {error}") from None
    if not instances:
        raise SectionError(f"{section}: {source} lists no instance")
    instances.sort(reverse=True)
    lines += ["", f"Ten largest of {len(instances)} instances in power/instances.tsv:", ""]
    lines += table(["Instance", "Cell", "Total (mW)"],
                   [[name, cell, f"{watts * 1e3:.4f}"] for watts, name, cell in instances[:10]])
    return {"power.txt": lines}


# IR DROP
def ir_drop(folder, report):
    section = "IR drop"
    result = check_result(report, "ir", section)
    items = result.get("items", [])
    nets = [item["name"].split("/", 1)[1] for item in items if item["name"].startswith("drop/")]
    if not nets:
        raise SectionError(f"{section}: report.json names no net with a drop")
    fields = {
        "Supply voltage": "supply_v", "Worstcase voltage": "worst_v", "Average IR drop": "average_v",
        "Worstcase IR drop": "worst_drop_v", "Percentage drop": "percent", "Total power": "power_w",
    }
    rows = []
    for net in nets:
        source = require(folder / "ir" / f"{net}.log", section)
        values = {}
        for line in source.open():
            name, _, value = line.partition(":")
            if name.strip() in fields:
                try:
                    values[fields[name.strip()]] = float(value.split()[0])
                except (IndexError, ValueError):
                    raise SectionError(f"{section}: {source} has the line '{line.strip()}'") from None
        if len(values) != len(fields):
            absent = sorted(set(fields) - {key for key, field in fields.items() if field in values})
            raise SectionError(f"{section}: {source} lacks {', '.join(absent)}")
        rows.append([net, f"{values['supply_v']:.3f}", f"{values['power_w'] * 1e3:.2f}",
                     f"{values['average_v'] * 1e3:.2f}", f"{values['worst_drop_v'] * 1e3:.2f}",
                     f"{values['percent']:.2f}"])
    lines = ["IR drop", ""] + check_lines(result) + [""]
    lines += table(["Net", "Supply (V)", "Power (mW)", "Average drop (mV)", "Worst drop (mV)", "Worst (%)"], rows)
    return {"ir_drop.txt": lines}


# DRC
def drc(folder, report):
    section = "DRC"
    result = check_result(report, "drc", section)
    databases = sorted((folder / "drc").glob("*.lyrdb"))
    if not databases:
        raise SectionError(f"{section}: {folder / 'drc'} holds no marker database (*.lyrdb)")
    rows = []
    for database in databases:
        try:
            root = ElementTree.parse(database).getroot()
        except ElementTree.ParseError as error:
            raise SectionError(f"{section}: {database} cannot be read: {error}") from None
        counts = collections.Counter()
        for item in root.iter("item"):
            category = item.findtext("category")
            if category is None:
                raise SectionError(f"{section}: a marker in {database} has no rule")
            counts[category.strip("'")] += int(item.findtext("multiplicity") or 1)
        if not counts:
            rows.append([database.name, "-", 0])
        for rule, count in sorted(counts.items()):
            rows.append([database.name, rule, count])
    lines = ["DRC", ""] + check_lines(result)
    lines += ["", "Markers in drc/*.lyrdb, including those that the check notes and does not count:", ""]
    return {"drc.txt": lines + table(["Database", "Rule", "Markers"], rows)}


# LVS
def lvs(folder, report):
    section = "LVS"
    result = check_result(report, "lvs", section)
    if not (folder / "lvs").is_dir():
        raise SectionError(f"{section}: {folder / 'lvs'} is missing")
    if not result.get("items"):
        raise SectionError(f"{section}: report.json lists no item of the check")
    return {"lvs.txt": ["LVS", ""] + check_lines(result)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=pathlib.Path)
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/trc_chip.toml"))
    arguments = parser.parse_args()
    folder = arguments.signoff_out

    with arguments.config.open("rb") as handle:
        config = tomllib.load(handle)
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in config.get("corner", [])]
    if not modes or not corners:
        sys.exit(f"{arguments.config} names no mode or no corner")

    report_path = folder / "report.json"
    if not report_path.is_file():
        sys.exit(f"{report_path} is missing")
    report_bytes = report_path.read_bytes()
    try:
        report = json.loads(report_bytes)
        not_run = set(report["not_run"])
        if not isinstance(report["checks"], dict):
            raise ValueError("its checks are not a table")
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"{report_path} cannot be read: {error}")

    # Each section stands on one check of the run; a check that the run left out is written as not run.
    sections = [
        ("Timing summary", "slack", "timing_summary.txt", lambda: timing_summary(folder, report, modes, corners)),
        ("Worst paths", "slack", "paths.txt", lambda: worst_paths(folder, modes, corners)),
        ("Power", "power", "power.txt", lambda: power(folder, report)),
        ("IR drop", "ir", "ir_drop.txt", lambda: ir_drop(folder, report)),
        ("DRC", "drc", "drc.txt", lambda: drc(folder, report)),
        ("LVS", "lvs", "lvs.txt", lambda: lvs(folder, report)),
    ]
    stamp = (f"Generated by {GENERATOR} from {folder.resolve()} (signoff {report.get('version')}, "
             f"verdict {report.get('verdict')}); do not edit.")
    texts = {}
    index = []
    errors = []
    for title, check, not_run_file, build in sections:
        if check in not_run:
            texts[not_run_file] = [title, "", f"not run: the sign-off run left out the check '{check}'"]
            index.append([title, check, "not run", not_run_file])
            continue
        try:
            built = build()
        except SectionError as error:
            errors.append(str(error))
            continue
        except OSError as error:
            errors.append(f"{title}: {error}")
            continue
        texts.update(built)
        index.append([title, check, "written", ", ".join(built)])
    # Excerpts of an earlier run are removed too, so that none is handed off beside a failed one.
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        if arguments.reports.exists():
            shutil.rmtree(arguments.reports)
        sys.exit(f"{len(errors)} sections failed; {arguments.reports} is not written")

    # The folder is written beside its place and swapped in whole, so that it never mixes two runs.
    arguments.reports.parent.mkdir(parents=True, exist_ok=True)
    staging = pathlib.Path(tempfile.mkdtemp(dir=arguments.reports.parent, prefix=".reports."))
    staging.chmod(0o755)
    for name, lines in texts.items():
        (staging / name).write_text("\n".join([stamp, "", *lines]).rstrip() + "\n")
    summary = [
        stamp, "",
        f"Design {report.get('name')}, sign-off verdict {report.get('verdict')}.",
        f"report.json sha256 {hashlib.sha256(report_bytes).hexdigest()}",
        "",
    ]
    summary += table(["Section", "Check", "Result", "Files"], index)
    (staging / "index.txt").write_text("\n".join(summary) + "\n")
    if arguments.reports.exists():
        shutil.rmtree(arguments.reports)
    staging.rename(arguments.reports)
    for title, check, result, files in index:
        print(f"{title:<16} {result:<8} {files}")


if __name__ == "__main__":
    main()
