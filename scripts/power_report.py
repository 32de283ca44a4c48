#!/usr/bin/env python3
"""Power report of the slice, the top and the flat block from the layout tool's per-instance power."""
import argparse
import json
import math
import os
import re
import sys

GENERATOR = "scripts/power_report.py from the runs of scripts/power_report.tcl"

# Database names
# Hold and design repair name their buffers by these stems (a number
# follows), buffer_ports by input/output, and the flow's own scripts give
# port_buffer, the clock delay chains and the macro clock buffers their
# names. Synthesis names cells _NNN_ or by their module path, and the timing
# repair's restructured logic is named remap.
HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^(input|output)\d+$|port_buffer\d*$")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|max_cap|fanout|clkgate_enable)\d*$")
CLOCK = re.compile(r"^clkbuf_|^clkload|clock_delay\d*$|^macro_clock_buffer_\d+$")
LOGIC = re.compile(r"^_\d+_$|\.|^remap\d*$")
SPARE = re.compile(r"^spare_")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
VT = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT"}

ROLES = [
    ("registers", "Registers"),
    ("clock_tree", "Clock tree buffers, inverters"),
    ("clock_gates", "Clock gates"),
    ("hold", "Hold buffers"),
    ("repair", "Repair buffers"),
    ("ports", "Port buffers"),
    ("logic", "Other logic"),
    ("spares_free", "Spares, free"),
    ("spares_used", "Spares, in use"),
    ("undecided", "Undecided"),
    ("physical", "Physical (tap, fill, decap)"),
    ("macros", "SRAM macros"),
    ("slices", "Slice instances"),
]
COMBINATIONAL = ("hold", "repair", "ports", "logic", "spares_free", "spares_used", "undecided")

GROUPS = [
    ("macros", "SRAM macros"),
    ("clock_tree", "Clock tree and its nets"),
    ("clock_gates", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("registers", "Registers, rest"),
    ("combinational", "Combinational logic"),
    ("slices", "Top nets from slice outputs"),
]
PARTS = ("switching", "internal", "leakage")

COLUMNS = ["instance", "master", "type", "timing_model", "register", "clock_gate", "buffer", "inverter",
           "memory", "clock_output", "drives_function", "tt_internal_w", "tt_switching_w",
           "tt_leakage_w", "ss_internal_w", "ss_switching_w", "ss_leakage_w", "tt_clock_pin_internal_w"]
RUN_KEYS = ["level", "database", "parasitics", "extraction_rules", "parasitics_source", "constraints", "mode",
            "activity", "activity_entries", "activity_unmatched", "activity_ports", "activity_output_ports",
            "activity_pins", "pins", "pins_annotated", "pins_source_other", "leaf_instances",
            "database_instances", "instance_rows", "registers"]

# Half a unit in the last place of the mW tables
TOLERANCE_MW = 0.0005


class ReportError(Exception):
    pass


def read_run(folder):
    """The run's summary, its instances, its physical cells and the tool's totals."""
    path = os.path.join(folder, "run.tsv")
    run = {"libraries": {"TT": [], "SS": []}}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise ReportError(f"{path} line {number} is not KEY<tab>VALUE")
                key, value = fields
                if key.startswith("library_"):
                    run["libraries"].setdefault(key[8:], []).append(value)
                else:
                    run[key] = value
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    missing = [key for key in RUN_KEYS if key not in run]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    for key in RUN_KEYS[8:]:
        if not run[key].isdigit():
            raise ReportError(f"{path}: {key} is {run[key]!r}, not a count")
        run[key] = int(run[key])

    path = os.path.join(folder, "instances.tsv")
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise ReportError(f"{path} does not start with the expected columns")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise ReportError(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
                row = dict(zip(COLUMNS, fields))
                try:
                    for key in COLUMNS[3:11]:
                        row[key] = int(row[key])
                    for key in COLUMNS[11:]:
                        row[key] = float(row[key])
                except ValueError:
                    raise ReportError(f"{path} line {number} holds a field that is not a number")
                # Internal power tables may hold small negative values.
                if not all(math.isfinite(row[key]) for key in COLUMNS[11:]):
                    raise ReportError(f"{path} line {number} holds an undefined power")
                rows.append(row)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if len(rows) != run["instance_rows"]:
        raise ReportError(f"{path} has {len(rows)} instances where the run wrote {run['instance_rows']}")

    path = os.path.join(folder, "physical.tsv")
    physical = []
    try:
        with open(path) as handle:
            if handle.readline().rstrip("\n") != "master\ttype\tcount":
                raise ReportError(f"{path} does not start with the expected columns")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[2].isdigit():
                    raise ReportError(f"{path} line {number} is not MASTER<tab>TYPE<tab>COUNT")
                physical.append((fields[0], fields[1], int(fields[2])))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    tool = {}
    for corner in ("TT", "SS"):
        path = os.path.join(folder, f"tool_{corner}.json")
        try:
            with open(path) as handle:
                content = json.load(handle)
            tool[corner] = {part: float(content["Total"][part]) * 1e3
                            for part in ("internal", "switching", "leakage", "total")}
            tool[corner]["groups"] = {name: float(content[name]["total"]) * 1e3
                                      for name in ("Sequential", "Combinational", "Clock", "Macro")}
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            raise ReportError(f"{path} holds no Total of internal, switching, leakage and total power")

    counted = len(rows) + sum(count for _, _, count in physical)
    if counted != run["leaf_instances"] or run["leaf_instances"] != run["database_instances"]:
        raise ReportError(f"{folder}: {counted} instances read, {run['leaf_instances']} leaf instances in the "
                          f"timer and {run['database_instances']} in the database")
    return run, rows, physical, tool


def vt_of(master):
    for suffix, vt in VT.items():
        if master.endswith(suffix):
            return vt
    return None


def role_of(row, slice_master):
    name = row["instance"]
    if row["type"] in PHYSICAL_TYPES or row["type"].startswith("ENDCAP"):
        return "physical"
    if not row["timing_model"]:
        return "undecided"
    if row["memory"]:
        return "macros"
    if row["type"] == "BLOCK":
        return "slices" if row["master"] == slice_master else "undecided"
    if SPARE.match(name):
        return "spares_used" if row["drives_function"] else "spares_free"
    if row["clock_gate"]:
        return "clock_gates"
    if row["register"]:
        return "registers"
    if row["clock_output"] or CLOCK.search(name):
        return "clock_tree"
    if row["buffer"] or row["inverter"]:
        if HOLD.match(name):
            return "hold"
        if PORT.search(name):
            return "ports"
        if REPAIR.match(name):
            return "repair"
        if LOGIC.search(name):
            return "logic"
        return "undecided"
    return "logic"


def empty_role():
    entry = {"cells": 0, "RVT": 0, "LVT": 0}
    for corner in ("tt", "ss"):
        for vt in ("RVT", "LVT", "all"):
            entry[f"{corner}_leakage_{vt}_uw"] = 0.0
    for part in PARTS + ("total",):
        entry[f"tt_{part}_mw"] = 0.0
    return entry


def summarize(run, rows, physical, slice_master):
    """Roles, groups and findings of one level."""
    roles = {key: empty_role() for key, _ in ROLES}
    groups = {key: {part: 0.0 for part in PARTS} for key, _ in GROUPS}
    undecided = []
    by_name_only = 0
    for row in rows:
        role = role_of(row, slice_master)
        if role == "undecided":
            undecided.append(f"{row['instance']} ({row['master']})")
        if role == "clock_tree" and not row["clock_output"]:
            by_name_only += 1
        vt = vt_of(row["master"])
        if role not in ("macros", "slices", "undecided") and vt is None:
            raise ReportError(f"{run['level']}: {row['instance']} ({row['master']}) is neither RVT nor LVT")
        entry = roles[role]
        entry["cells"] += 1
        tt = {"internal": row["tt_internal_w"] * 1e3, "switching": row["tt_switching_w"] * 1e3,
              "leakage": row["tt_leakage_w"] * 1e3}
        for part in PARTS:
            entry[f"tt_{part}_mw"] += tt[part]
        entry["tt_total_mw"] += sum(tt.values())
        for corner in ("tt", "ss"):
            leakage = row[f"{corner}_leakage_w"] * 1e6
            entry[f"{corner}_leakage_all_uw"] += leakage
            if vt:
                entry[f"{corner}_leakage_{vt}_uw"] += leakage
        if vt:
            entry[vt] += 1

        if role in COMBINATIONAL or role == "physical":
            group = "combinational"
        else:
            group = role
        if role == "registers":
            # A register whose pins never move draws all its internal power
            # through the clock pin, which the second pass gives to the last
            # digits.
            clock_pin = row["tt_clock_pin_internal_w"] * 1e3
            if clock_pin > tt["internal"] + 1e-3 * abs(tt["internal"]) + 1e-9:
                raise ReportError(f"{run['level']}: clock pin of {row['instance']} draws more than the register")
            clock_pin = min(clock_pin, tt["internal"])
            groups["register_clock"]["internal"] += clock_pin
            tt = dict(tt, internal=tt["internal"] - clock_pin)
        for part in PARTS:
            groups[group][part] += tt[part]
    for master, _, count in physical:
        entry = roles["physical"]
        entry["cells"] += count
        vt = vt_of(master)
        if vt:
            entry[vt] += count
    for key in groups:
        groups[key]["total"] = sum(groups[key][part] for part in PARTS)
    return roles, groups, undecided, by_name_only


def check_level(level, run, roles, groups, tool, expected_macros, expected_slices, min_annotated, max_unmatched):
    """Failures of one level's figures, each a sentence."""
    failures = []
    pins = run["pins"]
    annotated = run["pins_annotated"] - run["pins_source_other"]
    share = 100.0 * annotated / pins if pins else 0.0
    if share < min_annotated:
        overruled = (f", and on {run['pins_source_other']} more the tool keeps an activity of its own"
                     if run["pins_source_other"] else "")
        failures.append(f"activity annotated on {annotated} of {pins} pins ({share:.1f}%){overruled}, below the "
                        f"bound of {min_annotated:g}%: the activity file {run['activity']} does not belong to this "
                        "database or is cut short")
    entries = run["activity_entries"]
    unmatched = 100.0 * run["activity_unmatched"] / entries if entries else 100.0
    if unmatched > max_unmatched:
        failures.append(f"{run['activity_unmatched']} of {entries} activity entries ({unmatched:.1f}%) name no pin "
                        f"or port of the database, above the bound of {max_unmatched:g}%")
    for role, label in (("registers", "registers"), ("clock_gates", "clock gates"),
                        ("clock_tree", "clock tree buffers or inverters")):
        if roles[role]["cells"] == 0:
            failures.append(f"no {label} found")
    if roles["macros"]["cells"] != expected_macros:
        failures.append(f"{roles['macros']['cells']} SRAM macros found where {expected_macros} are expected")
    if expected_slices is not None and roles["slices"]["cells"] != expected_slices:
        failures.append(f"{roles['slices']['cells']} slice instances found where {expected_slices} are expected")
    if groups["register_clock"]["internal"] <= 0:
        failures.append("the registers' clock pins draw no power: the clock pin pass found nothing")
    for part in ("internal", "switching", "leakage", "total"):
        ours = sum(group[part] for group in groups.values())
        if abs(ours - tool["TT"][part]) > TOLERANCE_MW + 1e-6 * abs(tool["TT"][part]):
            failures.append(f"TT {part} power of the groups adds to {ours:.6f} mW, the tool's total is "
                            f"{tool['TT'][part]:.6f} mW")
    ours = sum(role["ss_leakage_all_uw"] for role in roles.values()) / 1e3
    if abs(ours - tool["SS"]["leakage"]) > TOLERANCE_MW + 1e-6 * tool["SS"]["leakage"]:
        failures.append(f"SS leakage of the roles adds to {ours:.6f} mW, the tool's total is "
                        f"{tool['SS']['leakage']:.6f} mW")
    if sum(role["cells"] for role in roles.values()) != run["leaf_instances"]:
        failures.append("the roles' cell counts do not add to the instance count")
    return [f"{level}: {text}" for text in failures]


def flatten(top, slice_level, copies):
    """The top's own cells plus the slice's figures for each copy."""
    roles = {}
    for key, _ in ROLES:
        roles[key] = {field: top["roles"][key][field] + copies * slice_level["roles"][key][field]
                      for field in top["roles"][key]}
    roles["slices"] = empty_role()
    groups = {}
    for key, _ in GROUPS:
        groups[key] = {part: top["groups"][key][part] + copies * slice_level["groups"][key][part]
                       for part in PARTS + ("total",)}
    # The slice's own run loads each output with the constraints' pin load
    # only, so the top's nets behind the slice outputs stay in. Anything else
    # that the slice views carry would count the slices twice.
    switching = top["groups"]["slices"]["switching"]
    groups["slices"] = {"switching": switching, "internal": 0.0, "leakage": 0.0, "total": switching}
    return roles, groups


# Tables
def table(header, rows, widths):
    lines = []
    def line(cells):
        text = f"{cells[0]:<{widths[0]}}"
        for cell, width in zip(cells[1:], widths[1:]):
            text += f" {cell:>{width}}"
        lines.append(text.rstrip())
    for cells in header:
        line(cells)
    lines.append("-" * (sum(widths) + len(widths) - 1))
    for cells in rows:
        if cells is None:
            lines.append("-" * (sum(widths) + len(widths) - 1))
        else:
            line(cells)
    return lines


def group_table(groups, counts, tool_total, sram_count, allowance):
    total = {part: sum(group[part] for group in groups.values()) for part in PARTS + ("total",)}
    rows = []
    for key, label in GROUPS:
        if counts.get(key) is None:
            continue
        group = groups[key]
        share = 100.0 * group["total"] / total["total"] if total["total"] else 0.0
        rows.append([label, f"{counts[key]}", f"{group['switching']:.3f}", f"{group['internal']:.3f}",
                     f"{group['leakage']:.3f}", f"{group['total']:.3f}", f"{share:.1f}"])
    rows.append(None)
    rows.append(["Total", "", f"{total['switching']:.3f}", f"{total['internal']:.3f}", f"{total['leakage']:.3f}",
                 f"{total['total']:.3f}", "100.0"])
    if tool_total is not None:
        rows.append(["Tool's total (report_power)", "", f"{tool_total['switching']:.3f}",
                     f"{tool_total['internal']:.3f}", f"{tool_total['leakage']:.3f}", f"{tool_total['total']:.3f}", ""])
    rows.append([f"With {allowance:g} mW for each of {sram_count} SRAMs", "", "", "", "",
                 f"{total['total'] + allowance * sram_count:.3f}", ""])
    header = [["Group (TT, workload, mW)", "cells", "switching", "internal", "leakage", "total", "share %"]]
    return table(header, rows, [34, 7, 10, 10, 10, 10, 8])


def role_table(roles, with_slices):
    rows = []
    for key, label in ROLES:
        if key == "slices" and not with_slices:
            continue
        entry = roles[key]
        if key in ("macros", "slices"):
            rvt = lvt = "-"
        else:
            rvt, lvt = f"{entry['RVT']}", f"{entry['LVT']}"
        cells = [label, f"{entry['cells']}", rvt, lvt]
        for corner in ("tt", "ss"):
            if key in ("macros", "slices"):
                cells += ["-", "-", f"{entry[f'{corner}_leakage_all_uw']:.3f}"]
            else:
                cells += [f"{entry[f'{corner}_leakage_{vt}_uw']:.3f}" for vt in ("RVT", "LVT", "all")]
        rows.append(cells)
    rows.append(None)
    total = ["Total", f"{sum(roles[key]['cells'] for key in roles)}", f"{sum(roles[key]['RVT'] for key in roles)}",
             f"{sum(roles[key]['LVT'] for key in roles)}"]
    for corner in ("tt", "ss"):
        total += [f"{sum(roles[key][f'{corner}_leakage_{vt}_uw'] for key in roles):.3f}" for vt in ("RVT", "LVT", "all")]
    rows.append(total)
    header = [["Role (leakage in uW)", "cells", "RVT", "LVT", "TT RVT", "TT LVT", "TT all", "SS RVT", "SS LVT",
               "SS all"]]
    return table(header, rows, [34, 8, 7, 7, 9, 9, 9, 10, 10, 10])


def group_counts(roles, slices):
    counts = {
        "macros": roles["macros"]["cells"],
        "clock_tree": roles["clock_tree"]["cells"],
        "clock_gates": roles["clock_gates"]["cells"],
        "register_clock": roles["registers"]["cells"],
        "registers": roles["registers"]["cells"],
        "combinational": sum(roles[key]["cells"] for key in COMBINATIONAL),
    }
    if slices:
        counts["slices"] = slices
    return counts


def rules_models(path):
    """Number of models in the extraction rules (its DensityRate line)."""
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("DensityRate"):
                    return int(line.split()[1])
    except (OSError, ValueError, IndexError):
        pass
    return None


def make_report(args):
    levels = {}
    failures = []
    for level, folder, macros, slices in (("atu_slice", args.slice_dir, args.slice_macros, None),
                                          ("whelk_atu", args.top_dir, args.top_macros, args.slices)):
        run, rows, physical, tool = read_run(folder)
        if run["level"] != level:
            raise ReportError(f"{folder} holds a run of {run['level']}, not {level}")
        roles, groups, undecided, by_name_only = summarize(run, rows, physical, args.slice_master)
        failures += check_level(level, run, roles, groups, tool, macros, slices, args.min_annotated,
                                args.max_unmatched)
        levels[level] = {"run": run, "roles": roles, "groups": groups, "tool": tool, "undecided": undecided,
                         "clock_by_name_only": by_name_only}
    copies = levels["whelk_atu"]["roles"]["slices"]["cells"]
    flat_roles, flat_groups = flatten(levels["whelk_atu"], levels["atu_slice"], copies)
    top_slice_view = (levels["whelk_atu"]["groups"]["slices"]["internal"]
                      + levels["whelk_atu"]["groups"]["slices"]["leakage"])

    slice_run = levels["atu_slice"]["run"]
    top_run = levels["whelk_atu"]["run"]
    models = rules_models(slice_run["extraction_rules"])
    lines = [f"# Generated by {GENERATOR}; do not edit", "", "WHELK-ATU power on the sign-off workload", ""]
    def field(label, text):
        lines.append(f"{label:<14}{text}")
    field("Corners", "TT (0.70 V, 25 C) for the workload, SS (0.63 V, 100 C) for leakage")
    field("Mode", f"func, constraints {slice_run['constraints']} and {top_run['constraints']}")
    for label, run in (("Slice", slice_run), ("Top", top_run)):
        field(label, f"database {run['database']}")
        field("", f"parasitics {run['parasitics']} ({run['parasitics_source']})")
        field("", f"activity {run['activity']}")
    for corner in ("TT", "SS"):
        libraries = sorted(set(slice_run["libraries"][corner]) | set(top_run["libraries"][corner]))
        label = f"Liberty {corner}"
        for folder in sorted({os.path.dirname(path) for path in libraries}):
            names = " ".join(os.path.basename(path) for path in libraries if os.path.dirname(path) == folder)
            for number, text in enumerate(wrap(f"{folder}: {names}", 86)):
                field(label if number == 0 else "", text if number == 0 else f"  {text}")
                label = ""
    lines.append("")
    notes = []
    if models == 1:
        notes.append(f"The extraction rules ({slice_run['extraction_rules']}) hold one model and no corner, so the "
                     "parasitics serve TT and SS alike.")
    else:
        notes.append(f"The extraction rules ({slice_run['extraction_rules']}) hold {models} models; the parasitics "
                     "are the flow's own, whatever model it chose.")
    notes.append(f"The flat block is the top's own cells on the top's workload plus {copies} times the slice's "
                 "figures on the slice's workload, as sign-off composes its block figure from the slice's own run. "
                 "At the top the slice instances carry the switching of the top's nets that their outputs drive "
                 f"({levels['whelk_atu']['groups']['slices']['switching']:.3f} mW), which the flat block keeps, "
                 f"and {top_slice_view:.3f} mW of their views' own power, which it leaves out.")
    notes.append("Register clock pins: a second pass holds every other pin of the registers still (no "
                 "transitions, the same duty), and the registers' internal power left is what the clock pins draw. "
                 "The clock tree group is the buffers and inverters on clock nets with the switching of the nets "
                 "they drive, the clock gates' group their own power and that of the gated nets.")
    notes.append(f"The sign-off power figure adds {args.sram_allowance:g} mW for each SRAM to the tool's total "
                 "(macro_mw in the limits), as the line 'With ... SRAMs' does. What remains between the two comes "
                 "from sign-off's own extraction and port settings.")
    notes.append(f"Activity must cover at least {args.min_annotated:g}% of the pins of cells with a timing model, "
                 f"and at most {args.max_unmatched:g}% of the activity entries may name nothing in the database. "
                 "Glitches are not in the workload's activity.")
    if all(levels[level]["roles"]["physical"]["tt_leakage_all_uw"] == 0 for level in levels):
        notes.append("Tap and fill cells have no timing model in the kit, so they carry no leakage.")
    notes.append("The SRAM model has typical power only, so its SS leakage is the TT figure and every SRAM "
                 "figure is an estimate.")
    for note in notes:
        lines += wrap(note, 100)
    lines.append("")
    for level, label in (("atu_slice", "Slice atu_slice"), ("whelk_atu", "Top whelk_atu, own cells")):
        entry = levels[level]
        run = entry["run"]
        annotated = run["pins_annotated"] - run["pins_source_other"]
        share = 100.0 * annotated / run["pins"] if run["pins"] else 0.0
        lines.append(f"{label}: {run['leaf_instances']} instances, activity on {annotated} of "
                     f"{run['pins']} pins ({share:.2f}%), {run['activity_unmatched']} of {run['activity_entries']} "
                     "entries unmatched")
        lines.append("")
        with_slices = level == "whelk_atu"
        slices = entry["roles"]["slices"]["cells"] if with_slices else None
        lines += group_table(entry["groups"], group_counts(entry["roles"], slices), entry["tool"]["TT"],
                             entry["roles"]["macros"]["cells"], args.sram_allowance)
        tool_groups = ", ".join(f"{name.lower()} {entry['tool']['TT']['groups'][name]:.3f}"
                                for name in ("Sequential", "Clock", "Combinational", "Macro"))
        lines.append(f"The tool's own grouping, TT in mW: {tool_groups}")
        lines.append("")
        lines += role_table(entry["roles"], with_slices)
        if entry["undecided"]:
            lines.append(f"Undecided: {', '.join(entry['undecided'][:10])}"
                         + (" and more" if len(entry["undecided"]) > 10 else ""))
        if entry["clock_by_name_only"]:
            lines.append(f"{entry['clock_by_name_only']} clock tree cells are counted by their name alone, "
                         "since no clock reaches their output in this mode.")
        lines.append("")
    lines.append(f"Flat block: the top's own cells and {copies} slices")
    lines.append("")
    flat_srams = flat_roles["macros"]["cells"]
    lines += group_table(flat_groups, group_counts(flat_roles, copies), None, flat_srams, args.sram_allowance)
    lines.append("")
    lines += role_table(flat_roles, False)
    lines.append("")
    if failures:
        lines.append("Failures")
        for failure in failures:
            lines += wrap(failure, 100)
    else:
        lines.append("Every check passed: activity, groups, totals and counts.")

    figures = {"generator": GENERATOR, "levels": {}}
    for level, entry in levels.items():
        run = dict(entry["run"])
        figures["levels"][level] = {"run": run, "groups": entry["groups"], "roles": entry["roles"],
                                    "tool_mw": entry["tool"], "undecided": entry["undecided"]}
    figures["levels"]["block"] = {"slices": copies, "groups": flat_groups, "roles": flat_roles}
    figures["sram_allowance_mw"] = args.sram_allowance
    figures["failures"] = failures
    return lines, figures, failures


def wrap(text, width):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


def write_tsv(path, figures):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {GENERATOR}; do not edit\n")
        handle.write("level\ttable\trow\tcolumn\tvalue\n")
        for level, entry in figures["levels"].items():
            for table_name in ("groups", "roles"):
                for row, values in entry[table_name].items():
                    for column, value in values.items():
                        handle.write(f"{level}\t{table_name}\t{row}\t{column}\t{value:.6g}\n")


def report_command(args):
    try:
        lines, figures, failures = make_report(args)
    except ReportError as error:
        print(f"power-report: FAIL {error}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=True)
        handle.write("\n")
    write_tsv(os.path.join(args.out, "figures.tsv"), figures)
    print("\n".join(lines))
    if failures:
        more = f" (and {len(failures) - 1} more in the report)" if len(failures) > 1 else ""
        print(f"power-report: FAIL {failures[0]}{more}")
        return 1
    slice_total = sum(group["total"] for group in figures["levels"]["atu_slice"]["groups"].values())
    block_total = sum(group["total"] for group in figures["levels"]["block"]["groups"].values())
    print(f"power-report: PASS slice {slice_total:.3f} mW, block {block_total:.3f} mW at TT on the workload "
          f"({args.out}/report.txt)")
    return 0


# Two runs side by side
def load_figures(path):
    if os.path.isdir(path):
        path = os.path.join(path, "figures.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)
        figures["levels"]["block"]["groups"]
        return figures
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise ReportError(f"{path} is not a figures file of this report")


def change(base, new):
    if base == 0:
        return "-" if new == 0 else "new"
    percent = 100.0 * (new - base) / base
    return "0.0" if abs(percent) < 0.05 else f"{percent:+.1f}"


def compare_command(args):
    try:
        base = load_figures(args.base)
        new = load_figures(args.new)
    except ReportError as error:
        print(f"power-report: FAIL {error}")
        return 1
    lines = [f"# Generated by {GENERATOR}; do not edit", "", f"Base {args.base}", f"New  {args.new}", ""]
    for level, label in (("atu_slice", "Slice atu_slice"), ("whelk_atu", "Top whelk_atu, own cells"),
                         ("block", "Flat block")):
        if level not in base["levels"] or level not in new["levels"]:
            continue
        lines.append(label)
        lines.append("")
        rows = []
        for key, name in GROUPS:
            old_group = base["levels"][level]["groups"].get(key)
            new_group = new["levels"][level]["groups"].get(key)
            if old_group is None or new_group is None:
                continue
            rows.append([name, f"{old_group['total']:.3f}", f"{new_group['total']:.3f}",
                         change(old_group["total"], new_group["total"]), f"{old_group['leakage']:.3f}",
                         f"{new_group['leakage']:.3f}", change(old_group["leakage"], new_group["leakage"])])
        old_total = sum(group["total"] for group in base["levels"][level]["groups"].values())
        new_total = sum(group["total"] for group in new["levels"][level]["groups"].values())
        old_leakage = sum(group["leakage"] for group in base["levels"][level]["groups"].values())
        new_leakage = sum(group["leakage"] for group in new["levels"][level]["groups"].values())
        rows.append(None)
        rows.append(["Total", f"{old_total:.3f}", f"{new_total:.3f}", change(old_total, new_total),
                     f"{old_leakage:.3f}", f"{new_leakage:.3f}", change(old_leakage, new_leakage)])
        header = [["", "TT total", "mW", "", "TT leakage", "mW", ""],
                  ["Group", "base", "new", "change %", "base", "new", "change %"]]
        lines += table(header, rows, [30, 10, 10, 9, 10, 10, 9])
        lines.append("")
        rows = []
        for key, name in ROLES:
            old_role = base["levels"][level]["roles"].get(key)
            new_role = new["levels"][level]["roles"].get(key)
            if old_role is None or new_role is None or (old_role["cells"] == 0 and new_role["cells"] == 0):
                continue
            rows.append([name, f"{old_role['cells']}", f"{new_role['cells']}", change(old_role["cells"], new_role["cells"]),
                         f"{old_role['ss_leakage_all_uw']:.3f}", f"{new_role['ss_leakage_all_uw']:.3f}",
                         change(old_role["ss_leakage_all_uw"], new_role["ss_leakage_all_uw"])])
        totals = [sum(figures["levels"][level]["roles"][key][field] for key in figures["levels"][level]["roles"])
                  for figures in (base, new) for field in ("cells", "ss_leakage_all_uw")]
        rows.append(None)
        rows.append(["Total", f"{totals[0]}", f"{totals[2]}", change(totals[0], totals[2]), f"{totals[1]:.3f}",
                     f"{totals[3]:.3f}", change(totals[1], totals[3])])
        header = [["", "cells", "", "", "SS leakage", "uW", ""],
                  ["Role", "base", "new", "change %", "base", "new", "change %"]]
        lines += table(header, rows, [30, 10, 10, 9, 10, 10, 9])
        lines.append("")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="tables and checks of one slice run and one top run")
    report.add_argument("slice_dir", help="folder of the slice's run")
    report.add_argument("top_dir", help="folder of the top's run")
    report.add_argument("--out", required=True, help="folder for report.txt, figures.json and figures.tsv")
    report.add_argument("--slice-master", default="atu_slice")
    report.add_argument("--slices", type=int, default=4, help="slice instances expected in the top")
    report.add_argument("--slice-macros", type=int, default=4, help="SRAM macros expected in the slice")
    report.add_argument("--top-macros", type=int, default=4, help="SRAM macros expected in the top's own cells")
    report.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins with activity, %%")
    report.add_argument("--max-unmatched", type=float, default=5.0,
                        help="largest share of activity entries that name nothing, %%")
    report.add_argument("--sram-allowance", type=float, default=2.5, help="mW added for each SRAM, as sign-off does")
    compare = commands.add_parser("compare", help="two reports side by side, base against new")
    compare.add_argument("base", help="figures.json of the base run, or its folder")
    compare.add_argument("new", help="figures.json of the new run, or its folder")
    args = parser.parse_args()
    if args.command == "report":
        return report_command(args)
    return compare_command(args)


if __name__ == "__main__":
    sys.exit(main())
