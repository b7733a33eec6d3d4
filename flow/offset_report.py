import argparse
import sys
import textwrap

CHECKS = ("read_setup", "read_hold", "control_setup", "control_hold", "data_setup", "data_hold")
CHECK_TITLES = {
    "read_setup": "read setup",
    "read_hold": "read hold",
    "control_setup": "control setup",
    "control_hold": "control hold",
    "data_setup": "data setup",
    "data_hold": "data hold",
}
GROUP_TITLES = {
    "dict_read": "A_CLK of the four dictionary ways",
    "dict_write": "B_CLK of the four dictionary ways",
    "store": "A_CLK of the four trace banks and the signature RAM",
}
INTERFACES = {
    "readout": "rd_data, rd_valid",
    "probe": "probe_data, probe_valid, probe_cfg",
    "ready": "rd_rdy",
}
STEPS = [round(step / 100.0, 2) for step in range(-45, 16, 5)]
TOLERANCE = 0.150


def fail(message):
    sys.exit(f"offset_report: {message}")


def read_records(path, corner, sweep):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path} does not end with its end line, so its session did not finish")
    run = {"pins": {}, "paths": {}, "ports": {}, "path": path}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("database", "spef", "corner") and len(fields) == 2:
            run[kind] = fields[1]
        elif kind == "mean" and len(fields) == 2:
            run["mean"] = float(fields[1])
        elif kind == "pin" and len(fields) == 7:
            group, role, pin_name, name, plan, offset = fields[1:]
            run["pins"].setdefault(group, {})[role] = {
                "pin": pin_name, "name": name, "plan": float(plan), "offset": float(offset)}
        elif kind == "path" and len(fields) == 8:
            group, step, role, check, slack, start, end = fields[1:]
            step = step if step == "achieved" else round(float(step), 2)
            slack = None if slack == "open" else float(slack)
            run["paths"][(group, step, role, check)] = (slack, start, end)
        elif kind == "port" and len(fields) == 6 and not sweep:
            interface, check, slack, start, end = fields[1:]
            run["ports"][(interface, check)] = (float(slack), start, end)
        else:
            fail(f"{path} line {number} did not parse: {line}")
    for key in ("database", "spef", "corner", "mean"):
        if key not in run:
            fail(f"{path} has no {key} line")
    if run["corner"] != corner:
        fail(f"{path} holds the {run['corner']} corner, not {corner}")
    if sorted(run["pins"]) != sorted(GROUP_TITLES):
        fail(f"{path} holds the groups {sorted(run['pins'])}, not {sorted(GROUP_TITLES)}")
    steps = ["achieved"] + (STEPS if sweep else [])
    for group, pins in run["pins"].items():
        for role in pins:
            for step in steps:
                for check in CHECKS:
                    if (group, step, role, check) not in run["paths"]:
                        fail(f"{path} has no {check} of {group} {role} at step {step}")
    if not sweep:
        for interface in INTERFACES:
            for check in ("setup", "hold"):
                if (interface, check) not in run["ports"]:
                    fail(f"{path} has no {check} record of the {interface} interface")
        if len(run["ports"]) != 2 * len(INTERFACES):
            fail(f"{path} holds {len(run['ports'])} interface records, not {2 * len(INTERFACES)}")
    expected = sum(len(pins) for pins in run["pins"].values()) * len(steps) * len(CHECKS)
    if len(run["paths"]) != expected:
        fail(f"{path} holds {len(run['paths'])} path records, not {expected}")
    return run


def read_corners(slow_path, fast_path, sweep):
    runs = {"slow": read_records(slow_path, "slow", sweep), "fast": read_records(fast_path, "fast", sweep)}
    if runs["slow"]["database"] != runs["fast"]["database"]:
        fail(f"the corners come from {runs['slow']['database']} and {runs['fast']['database']}")
    for group in GROUP_TITLES:
        if sorted(runs["slow"]["pins"][group]) != sorted(runs["fast"]["pins"][group]):
            fail(f"the corners hold different pins of {group}")
    return runs


# Paths are shown from the build folder on, so that a run on another checkout's build reads the same.
def shown(path):
    index = path.rfind("build/")
    return path[index:] if index >= 0 else path


def number(value, digits=3):
    return "open" if value is None else f"{value:+.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text)]


# SWEEP

def worst(run, group, step, roles, check):
    found = None
    for role in roles:
        slack, start, end = run["paths"][(group, step, role, check)]
        if slack is not None and (found is None or slack < found[0]):
            found = (slack, role, start, end)
    return found


def limit(run, group, step, roles):
    found = None
    for check in CHECKS:
        path = worst(run, group, step, roles, check)
        if path is not None and (found is None or path[0] < found[0]):
            found = (path[0], check, path[1])
    return found


# The feasible offsets, where every check of the pins has zero or more slack. Each slack is linear in the
# offset and their minimum is concave, so the feasible offsets form one range, whose edges are
# interpolated between steps. An edge beyond the sweep is given as None with the sweep's end.
def window(run, group, roles):
    slacks = [limit(run, group, step, roles)[0] for step in STEPS]
    feasible = [index for index, slack in enumerate(slacks) if slack >= 0]
    if not feasible:
        return None
    first, last = feasible[0], feasible[-1]
    if feasible != list(range(first, last + 1)):
        fail(f"{group} {roles} is feasible at separate ranges of the sweep")
    edges = []
    for inside, outside in ((first, first - 1), (last, last + 1)):
        if outside < 0 or outside >= len(STEPS):
            edges.append((None, None))
            continue
        fraction = slacks[inside] / (slacks[inside] - slacks[outside])
        edge = STEPS[inside] + fraction * (STEPS[outside] - STEPS[inside])
        edges.append((edge, limit(run, group, STEPS[outside], roles)[1]))
    return edges


def edge_text(edge, side):
    value, check = edge
    if value is None:
        return f"below {STEPS[0]:+.2f}" if side == "early" else f"above {STEPS[-1]:+.2f}"
    return f"{value:+.3f} ({CHECK_TITLES[check]})"


# Distance from an offset to each edge of a window, positive inside. Where the edge lies beyond the sweep
# the distance to the sweep's end is a lower bound, marked as such.
def margins(edges, offset):
    (low, _), (high, _) = edges
    early = (offset - STEPS[0], True) if low is None else (offset - low, False)
    late = (STEPS[-1] - offset, True) if high is None else (high - offset, False)
    return early, late


def margin_text(margin):
    value, bound = margin
    return f"over {value:.2f}" if bound else f"{value:+.3f}"


# The routed slack of each pin must lie on its swept line, which holds the method to the routed timing.
def check_routed(run, group):
    for role, pin in run["pins"][group].items():
        offset = pin["offset"]
        if not STEPS[0] <= offset <= STEPS[-1]:
            continue
        below = max(step for step in STEPS if step <= offset)
        above = min(step for step in STEPS if step >= offset)
        for check in CHECKS:
            routed = run["paths"][(group, "achieved", role, check)][0]
            low = run["paths"][(group, below, role, check)][0]
            high = run["paths"][(group, above, role, check)][0]
            if routed is None:
                continue
            swept = low if above == below else low + (high - low) * (offset - below) / (above - below)
            if abs(swept - routed) > 0.010:
                fail(f"{group} {role} {check}: routed slack {routed:.4f} ns, "
                     f"swept {swept:.4f} ns at {offset:.4f}")


def sweep_report(runs, output):
    slow, fast = runs["slow"], runs["fast"]
    lines = [
        ".. Generated by make offset-sweep (flow/offsets.tcl and flow/offset_report.py). Do not edit.",
        "",
        "=========================",
        "Macro clock offset sweep",
        "=========================",
        "",
    ]
    lines += paragraph(
        f"Generated by ``make offset-sweep`` from ``{shown(slow['database'])}`` "
        f"with ``{shown(slow['spef'])}`` "
        f"and ``{shown(fast['spef'])}``, one corner a session, mode func. Offsets are in ns against the mean "
        f"arrival at the core_clk registers ({slow['mean']:.3f} ns slow, {fast['mean']:.3f} ns fast), "
        "negative meaning earlier, and slacks are in ns. A step places every pin of one group at the step's "
        "offset and leaves the other groups as routed. The row marked routed is the database as it is, with "
        "the group's pins at their own offsets.")
    lines += paragraph(
        "Read setup and hold run from the macro outputs to the registers. Control setup and hold run from "
        "the registers to the address and enable pins of the same port, data setup and hold to its data and "
        "bit-mask pins. The read checks of dict_write are open, because port B of the ways only writes, and "
        "the data checks of dict_read, because the data inputs of port A are tied. The window is the range "
        "of offsets at which every check has zero or more slack, interpolated between steps, with the check that closes it "
        "on each side. Margins are measured from the plan, and for the routed pins from each pin to its own "
        "window, the smallest of the group shown. A margin given as over a figure reaches past the end of "
        "the sweep.")
    for group in GROUP_TITLES:
        for corner in ("slow", "fast"):
            check_routed(runs[corner], group)
        pins = slow["pins"][group]
        plan = next(iter(pins.values()))["plan"]
        roles = list(pins)
        lines += heading(group, "=")
        lines += ["", f"{GROUP_TITLES[group]}, planned at {plan:+.2f} ns.", ""]
        for corner in ("slow", "fast"):
            run = runs[corner]
            offsets = [pin["offset"] for pin in run["pins"][group].values()]
            rows = []
            for step in STEPS + ["achieved"]:
                label = "routed" if step == "achieved" else f"{step:+.2f}"
                if step != "achieved" and abs(step - plan) < 1e-9:
                    label += " plan"
                cells = [label]
                for check in CHECKS:
                    path = worst(run, group, step, roles, check)
                    cells.append("open" if path is None else number(path[0]))
                slack, check, role = limit(run, group, step, roles)
                cells.append(f"{CHECK_TITLES[check]}, {role}")
                rows.append(cells)
            lines += heading(f"{group}, {corner} corner", "-")
            lines += [""]
            lines += table(["Offset", "Read setup", "Read hold", "Control setup", "Control hold",
                            "Data setup", "Data hold", "Worst"], rows)
            lines += ["", f"Routed pins: {min(offsets):+.3f} to {max(offsets):+.3f} ns.", ""]
        rows = []
        for corner in ("slow", "fast"):
            run = runs[corner]
            edges = window(run, group, roles)
            offsets = [pin["offset"] for pin in run["pins"][group].values()]
            routed = f"{min(offsets):+.3f} to {max(offsets):+.3f}"
            pin_edges = [window(run, group, [role]) for role in roles]
            if edges is None or None in pin_edges:
                rows.append([corner, "none", "none", "none", "none", routed, "none", "none"])
                continue
            plan_early, plan_late = margins(edges, plan)
            pin_margins = [margins(pin_window, offset) for pin_window, offset in zip(pin_edges, offsets)]
            routed_early = min(margin[0] for margin in pin_margins)
            routed_late = min(margin[1] for margin in pin_margins)
            rows.append([corner, edge_text(edges[0], "early"), edge_text(edges[1], "late"),
                         margin_text(plan_early), margin_text(plan_late), routed,
                         margin_text(routed_early), margin_text(routed_late)])
        lines += heading(f"{group}, window", "-")
        lines += [""]
        lines += table(["Corner", "Window from", "Window to", "Plan, early side", "Plan, late side",
                        "Routed pins", "Routed, early side", "Routed, late side"], rows)
        lines += [""]
        rows = []
        for role, pin in pins.items():
            for corner in ("slow", "fast"):
                run = runs[corner]
                offset = run["pins"][group][role]["offset"]
                edges = window(run, group, [role])
                cells = [f"{role} {pin['pin']}", corner, f"{offset:+.3f}"]
                if edges is None:
                    rows.append(cells + ["none", "none", "none", "none"])
                    continue
                early, late = margins(edges, offset)
                rows.append(cells + [edge_text(edges[0], "early"), edge_text(edges[1], "late"),
                                     margin_text(early), margin_text(late)])
        lines += heading(f"{group}, pins", "-")
        lines += ["", "Each pin's own window, and the margin from its routed offset to it on each side.", ""]
        lines += table(["Pin", "Corner", "Routed", "Window from", "Window to", "Early side", "Late side"],
                       rows)
        lines += [""]
        lines += heading(f"{group}, worst paths at the plan", "-")
        lines += [""]
        for corner in ("slow", "fast"):
            for check in CHECKS:
                path = worst(runs[corner], group, plan, roles, check)
                if path is None:
                    continue
                slack, role, start, end = path
                lines.append(f"- {corner}, {CHECK_TITLES[check]}, {slack:+.3f} ns: ``{start}`` to ``{end}``")
        lines += [""]
    write(output, lines)


# TABLE

def verdict(offset, plan):
    return abs(offset - plan) <= TOLERANCE + 5e-5


def verdict_text(slow_met, fast_met):
    if slow_met and fast_met:
        return "met"
    if not slow_met and not fast_met:
        return "missed at both"
    return "missed at slow" if not slow_met else "missed at fast"


def table_rows(runs):
    groups, pins = [], []
    for group in GROUP_TITLES:
        roles = list(runs["slow"]["pins"][group])
        plan = runs["slow"]["pins"][group][roles[0]]["plan"]
        ranges = {}
        met = {}
        for corner in ("slow", "fast"):
            offsets = [runs[corner]["pins"][group][role]["offset"] for role in roles]
            ranges[corner] = f"{min(offsets):+.3f} to {max(offsets):+.3f}"
            met[corner] = all(verdict(offset, plan) for offset in offsets)
        window = f"{plan - TOLERANCE:+.2f} to {plan + TOLERANCE:+.2f}"
        groups.append([group, f"{plan:+.2f}", ranges["slow"], ranges["fast"], window,
                       verdict_text(met["slow"], met["fast"])])
        for role in roles:
            slow_pin = runs["slow"]["pins"][group][role]
            fast_pin = runs["fast"]["pins"][group][role]
            pins.append([group, f"{role} {slow_pin['pin']}", slow_pin["name"], f"{plan:+.2f}",
                         f"{slow_pin['offset']:+.3f}", f"{fast_pin['offset']:+.3f}", window,
                         verdict_text(verdict(slow_pin["offset"], plan), verdict(fast_pin["offset"], plan))])
    return groups, pins


def interface_report(runs, output):
    slow, fast = runs["slow"], runs["fast"]
    rows = []
    for interface, ports in INTERFACES.items():
        cells = [ports]
        for check in ("setup", "hold"):
            cells.append(" / ".join(f"{runs[corner]['ports'][(interface, check)][0]:+.3f}"
                                    for corner in ("slow", "fast")))
        ends = {runs[corner]["ports"][(interface, "hold")][2 if interface == "readout" else 1]
                for corner in ("slow", "fast")}
        cells.append(", ".join(f"``{end}``" for end in sorted(ends)))
        rows.append(cells)
    lines = [
        ".. Generated by make offset-table (flow/offsets.tcl and flow/offset_report.py). Do not edit.",
        "",
    ]
    lines += paragraph(
        f"Worst slack in ns against each interface window, mode func, slow / fast, from "
        f"``{shown(slow['database'])}`` with ``{shown(slow['spef'])}`` and ``{shown(fast['spef'])}``, "
        "one corner a session. The last column names the port of the worst hold path.")
    lines += table(["Ports", "Setup, slow / fast", "Hold, slow / fast", "Worst hold at"], rows)
    write(output, lines)


def table_report(runs, rst_output, markdown_output):
    slow, fast = runs["slow"], runs["fast"]
    source = (f"``{shown(slow['database'])}`` with ``{shown(slow['spef'])}`` and ``{shown(fast['spef'])}``")
    groups, pins = table_rows(runs)
    lines = [
        ".. Generated by make offset-table (flow/offsets.tcl and flow/offset_report.py). Do not edit.",
        "",
        "======================================",
        "Planned against achieved clock offsets",
        "======================================",
        "",
    ]
    lines += paragraph(
        f"Generated by ``make offset-table`` from {source}, one corner a session, mode func. "
        "An offset is the pin's midway core_clk arrival minus the mean arrival at the core_clk registers "
        f"({slow['mean']:.3f} ns slow, {fast['mean']:.3f} ns fast), negative meaning earlier. Each planned "
        "offset must be met within 150 ps at both corners.")
    lines += heading("Groups", "=")
    lines += [""]
    lines += table(["Group", "Plan", "Slow", "Fast", "150 ps window", "Verdict"], groups)
    lines += [""]
    lines += heading("Macro clock pins", "=")
    lines += [""]
    lines += table(["Group", "Macro pin", "Plan", "Slow", "Fast", "150 ps window", "Verdict"],
                   [row[:2] + row[3:] for row in pins])
    lines += ["", "The macros by role:", ""]
    for row in pins:
        lines.append(f"- {row[1]}: ``{row[2]}``")
    lines += [""]
    write(rst_output, lines)

    source = f"`{shown(slow['database'])}` with `{shown(slow['spef'])}` and `.fast`"
    lines = [
        "<!-- Generated by make offset-table (flow/offsets.tcl and flow/offset_report.py). Do not edit. -->",
        "",
        f"Planned against achieved offsets (ns), from {source}, generated by `make offset-table`:",
        "",
        "| Group | Pin | Plan | Slow | Fast | 150 ps window | Verdict |",
        "|---|---|---|---|---|---|---|",
    ]
    for row in groups:
        lines.append(f"| {row[0]} | all | {row[1]} | {row[2]} | {row[3]} | {row[4]} | {row[5]} |")
    for row in pins:
        lines.append(f"| {row[0]} | {row[1]} | {row[3]} | {row[4]} | {row[5]} | {row[6]} | {row[7]} |")
    write(markdown_output, lines)


def write(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sweep = commands.add_parser("sweep")
    sweep.add_argument("slow")
    sweep.add_argument("fast")
    sweep.add_argument("rst")
    offsets = commands.add_parser("table")
    offsets.add_argument("slow")
    offsets.add_argument("fast")
    offsets.add_argument("rst")
    offsets.add_argument("markdown")
    offsets.add_argument("interfaces")
    arguments = parser.parse_args()
    if arguments.command == "sweep":
        sweep_report(read_corners(arguments.slow, arguments.fast, True), arguments.rst)
    else:
        runs = read_corners(arguments.slow, arguments.fast, False)
        table_report(runs, arguments.rst, arguments.markdown)
        interface_report(runs, arguments.interfaces)


if __name__ == "__main__":
    main()
