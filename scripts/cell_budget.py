#!/usr/bin/env python3
# Cell and power budget of a layout

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Hold repair modes, as the power groups name them
HOLD_MODE_NAMES = ("functional", "shift")
SUMMARY_FORMAT = 1

# Causes of added cells, by instance name and master
# The first rule that matches decides. A cell that no rule matches stops the
# script, so a new kind of cell is never counted under another's name.
# The global route stage's repair can swap a port or repair buffer for a
# clock or delay buffer (clkbuf_4, clkdlybuf4s25_1, dlymetal6s2s_1), and such
# a cell keeps its cause.
BUFFERS = r"__((clk)?buf_\d+|clkdlybuf\w+|dly\w+)$"
RULES = [
    ("fill", r"", r"__fill_\d+$"),
    ("tap", r"^TAP_", r"__tapvpwrvgnd_1$"),
    ("antenna", r"^ANTENNA_", r"__diode_2$"),
    ("tie", r"", r"__conb_1$"),
    ("lockup", r"^scan_lockup_\d+_\d+$", r"__dlxtn_\d+$"),
    ("port", r"^(input\d+|output\d+|scan_out_buffer_\d+)$", BUFFERS),
    ("clock_delay", r"^clkbuf_pad_", r"__clkbuf_\d+$"),
    ("clock_delay_builder", r"^delaybuf_\d+_", r"__clkbuf_\d+$"),
    ("clock_tree", r"^(clkbuf_core_|clkinv_core_|clk(buf|inv)_gated_|clk(buf|inv)_gate_drive_|clk(buf|inv)_sram_|clkbuf_regs_|clkbuf_\d+_)",
     r"__clk(buf|inv)_\d+$"),
    ("hold", r"^hold\d+$", BUFFERS),
    ("sram_input", r"^sram_input_buffer\d*$", r"__buf_\d+$"),
    ("repair", r"^(place|wire|split|max_length|max_cap|rebuffer|load_slew|gain|fanout|macro_output_buffer)\d*$", BUFFERS),
]
CAUSES = {
    "lockup": "scan lockup latches",
    "port": "port buffers",
    "tie": "tie cells",
    "clock_tree": "clock tree buffers and inverters",
    "clock_delay": "clock delay buffers, leaf balance",
    "clock_delay_builder": "clock delay buffers, lane tree builder",
    "hold": "hold delay cells",
    "repair": "repair buffers",
    "sram_input": "SRAM input buffers",
    "antenna": "antenna diodes",
    "tap": "tap cells",
    "fill": "fill cells",
}
PLACED_CAUSES = ["lockup", "port", "tie", "clock_tree", "clock_delay", "clock_delay_builder",
                 "hold", "repair", "sram_input", "antenna"]

# Sign-off's placement figures count these LEF classes
SIGNOFF_CLASSES = {"CORE", "CORE_ANTENNACELL"}

# Power groups in the order of the table
CLOCK_GROUPS = ["clock tree buffers and inverters", "clock delay buffers", "clock muxes and clock gates",
                "register clock pins"]
OTHER_GROUPS = ["registers, without their clock pins", "combinational logic", "repair buffers",
                "hold delay cells, functional mode", "hold delay cells, shift mode", "SRAM input buffers",
                "port buffers, tie cells and antenna diodes", "SRAMs, Liberty", "SRAMs, macro_mw setting"]
POWER_TOLERANCE = 0.005

STAGE_HEADER = "instance\tmaster\tclass\twidth_um\theight_um"
SIGNOFF_POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
OWN_POWER_HEADER = "instance\tcell\trole\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"


def fail(message):
    print(f"budget: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"budget: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def count(value):
    return f"{value:,}"


def area(value, sign=False):
    return f"{value:+,.2f}" if sign else f"{value:,.2f}"


def milliwatts(value):
    return f"{value:.3f}"


# Read a table with a known header, field by field
def read_table(path, header):
    if not path.exists():
        fail(f"{path} does not exist")
    columns = header.split("\t")
    rows = []
    with path.open() as lines:
        first = lines.readline().rstrip("\n")
        if first != header:
            fail(f"{path}:1: header {first!r}, expected {header!r}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            rows.append((number, dict(zip(columns, fields))))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number_of(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: {text!r} is not a number")


# Read one stage's instances
def read_stage(path):
    cells = {}
    for line, row in read_table(path, STAGE_HEADER):
        size = number_of(path, line, row["width_um"]) * number_of(path, line, row["height_um"])
        cells[row["instance"]] = (row["master"], row["class"], size)
    return cells


# Read a power table in watts
def read_power(path, header):
    powers = {}
    for line, row in read_table(path, header):
        for key in ("internal_w", "switching_w", "leakage_w"):
            row[key] = number_of(path, line, row[key])
        if row.get("clock_pin_internal_w"):
            row["clock_pin_internal_w"] = number_of(path, line, row["clock_pin_internal_w"])
        powers[plain(row["instance"])] = row
    return powers


# Find the cause of an added cell
def cause_of(name, master):
    for cause, name_pattern, master_pattern in RULES:
        if re.search(name_pattern, name) and re.search(master_pattern, master):
            return cause
    fail(f"no cause for the added cell {name} ({master})")


# Write a list-table, and print it in plain columns
def write_table(lines, title, header, rows):
    lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(flush=True)


# Read the totals of an earlier budget
def read_summary(folder):
    path = folder / "summary.json"
    if not path.exists():
        fail(f"{path} does not exist, so {folder} holds no budget to compare with")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if not isinstance(summary, dict) or summary.get("format") != SUMMARY_FORMAT \
            or not all(isinstance(summary.get(key), list) for key in ("cells", "power")):
        fail(f"{path} holds no budget totals of format {SUMMARY_FORMAT}")
    say(f"comparing with {folder}, stages {' '.join(summary.get('stages', []))}")
    return summary


# Give a difference in a fixed number of decimals, without a negative zero
def difference(value, decimals):
    value = round(value, decimals) + 0.0
    return f"{value:+,.{decimals}f}"


# Write the before-and-after tables of cells, area and power
# Rows are matched by their labels. A row that one budget lacks counts as
# zero there, and a row without cells on either side leaves them blank.
def write_comparison(lines, before, after):
    for part, key, unit, decimals, title, first in (
            ("cells", "area_um2", "um2", 2, "Standard cells by cause, before and after", "cause"),
            ("power", "power_mw", "mW", 3, "Power on the workload by group, before and after", "group")):
        earlier = {row["row"]: row for row in before[part]}
        later = {row["row"]: row for row in after[part]}
        rows = []
        for label in list(later) + [label for label in earlier if label not in later]:
            sides = [earlier.get(label, {}), later.get(label, {})]
            resized = any(side.get("resized") for side in sides)
            signed = resized or any(side.get("signed") for side in sides)
            row = [label]
            has_cells = any(side.get("cells") is not None for side in sides)
            for side in sides:
                number = side.get("cells") or 0
                if not has_cells:
                    row.append("")
                else:
                    row.append(f"({count(number)})" if resized else count(number))
            values = [side.get(key, 0.0) for side in sides]
            row += [f"{value:+,.{decimals}f}" if signed else f"{value:,.{decimals}f}" for value in values]
            row.append(difference(values[1] - values[0], decimals))
            row.append(difference(100 * (values[1] - values[0]) / values[0], 1) if values[0] else "")
            rows.append(row)
        quantity = "area" if part == "cells" else "power"
        write_table(lines, title, [first, "cells before", "cells after", f"{quantity} before ({unit})",
                                   f"{quantity} after ({unit})", f"change ({unit})", "change (%)"], rows)


# Name the table of a stage database as the make target does
def table_name(database):
    if "." in database:
        database = database[:database.rindex(".")]
    return database.replace("/", "_")


# Check the stage list and the hold mode of each hold repair
# The list runs in flow order from synth.v and 2_scan.odb, whose change of
# masters is the scan replacement, to final.odb. Each hold repair is given
# as DATABASE=MODE.
def stage_list(stage_databases, hold_settings):
    if stage_databases[:2] != ["synth.v", "2_scan.odb"] or stage_databases[-1] != "final.odb":
        fail(f"the stage list must run from synth.v and 2_scan.odb to final.odb: {' '.join(stage_databases)}")
    tables = [table_name(database) for database in stage_databases]
    if len(set(tables)) != len(tables):
        fail(f"the stage list names a stage twice: {' '.join(stage_databases)}")
    databases = dict(zip(tables, stage_databases))
    hold_modes = {}
    for setting in hold_settings:
        database, _, mode = setting.partition("=")
        if mode not in HOLD_MODE_NAMES:
            fail(f"hold repair {setting!r} needs a mode of {' or '.join(HOLD_MODE_NAMES)} after '='")
        if database not in stage_databases[1:]:
            fail(f"hold repair {setting!r} names no stage database of the list")
        hold_modes[table_name(database)] = mode
    say(f"{len(tables)} stages, hold repairs " + ", ".join(f"{databases[table]} {mode}" for table, mode in hold_modes.items()))
    return tables, databases, hold_modes


def main():
    parser = argparse.ArgumentParser(description="cells, area and power of a layout by cause")
    parser.add_argument("--stages", required=True, type=Path, help="folder of the stage tables")
    parser.add_argument("--databases", required=True, nargs="+", metavar="DATABASE",
                        help="stage databases in flow order, from synth.v to final.odb")
    parser.add_argument("--hold", default=[], nargs="*", metavar="DATABASE=MODE",
                        help="mode of each stage's hold repair, functional or shift")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--power", required=True, type=Path, help="power table of scripts/power_groups.tcl")
    parser.add_argument("--limits", required=True, type=Path, help="sign-off limits with the [power] settings")
    parser.add_argument("--before", type=Path, help="output folder of an earlier budget to compare with")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    arguments = parser.parse_args()
    tables, databases, hold_modes = stage_list(arguments.databases, arguments.hold)
    before = read_summary(arguments.before) if arguments.before else None

    # Read every stage
    stages = {}
    for table in tables:
        stages[table] = read_stage(arguments.stages / f"{table}.tsv")
        say(f"{databases[table]}: {len(stages[table]):,} instances")
    final = stages["final"]

    # Find the stage since which each final instance is present
    # A name that left and came back counts from its return, so a name that
    # a later repair reuses is not taken for the earlier cell.
    records = {}
    for name, (master, kind, size) in final.items():
        start = len(tables) - 1
        while start > 0 and name in stages[tables[start - 1]]:
            start -= 1
        stage = tables[start]
        if kind == "BLOCK":
            cause = "sram"
        elif stage == "synth":
            cause = "synthesized"
        else:
            cause = cause_of(name, master)
            if cause == "hold" and stage not in hold_modes:
                fail(f"hold cell {name} appears at {stage}, which repairs no hold")
        records[name] = {"master": master, "kind": kind, "area": size, "stage": stage, "cause": cause}
    say(f"{len(records):,} final instances classified")

    # Follow each synthesized cell through the stages
    # A change of master at 2_scan is the scan replacement, and each later
    # change is booked on the stage that made it.
    synthesized = {name: cell for name, cell in stages["synth"].items() if cell[1] != "BLOCK"}
    resized = {table: [set(), 0.0] for table in tables[1:]}
    removed = {table: [0, 0.0] for table in tables[1:]}
    for name, cell in synthesized.items():
        previous = cell
        for table in tables[1:]:
            current = stages[table].get(name)
            if current is None:
                removed[table][0] += 1
                removed[table][1] += previous[2]
                break
            if current[0] != previous[0]:
                resized[table][0].add(name)
                resized[table][1] += current[2] - previous[2]
            previous = current
    synthesized_area = sum(cell[2] for cell in synthesized.values())
    say(f"{len(synthesized):,} synthesized standard cells of {area(synthesized_area)} um2")

    # Count the added cells by cause and stage
    added = {}
    for record in records.values():
        if record["cause"] not in ("synthesized", "sram"):
            key = (record["cause"], record["stage"])
            cells, size = added.get(key, (0, 0.0))
            added[key] = (cells + 1, size + record["area"])

    # Build the cell table
    # Rows of resized cells give the number of cells in parentheses, since
    # they add area and no cells.
    rows = [["synthesized cells", "synth.v", count(len(synthesized)), area(synthesized_area)]]
    placed_cells = len(synthesized)
    placed_area = synthesized_area
    for table in tables[1:]:
        cells, change = resized[table]
        if cells:
            label = "scan replacement" if table == "2_scan" else "synthesized cells resized"
            rows.append([label, databases[table], f"({count(len(cells))})", area(change, sign=True)])
            placed_area += change
    for table in tables[1:]:
        cells, size = removed[table]
        if cells:
            rows.append(["synthesized cells removed", databases[table], count(-cells), area(-size, sign=True)])
            placed_cells -= cells
            placed_area -= size
    cause_totals = {cause: [0, 0.0] for cause in PLACED_CAUSES}
    for cause in PLACED_CAUSES:
        for table in tables[1:]:
            label = CAUSES[cause]
            if cause == "hold" and table in hold_modes:
                label = f"hold delay cells, {hold_modes[table]} mode"
            elif (cause, table) not in added:
                continue
            cells, size = added.get((cause, table), (0, 0.0))
            rows.append([label, databases[table], count(cells), area(size)])
            placed_cells += cells
            placed_area += size
            cause_totals[cause][0] += cells
            cause_totals[cause][1] += size
    rows.append(["placed standard cells without fill and tap cells", "final.odb", count(placed_cells), area(placed_area)])
    for cause in ("tap", "fill"):
        for table in tables[1:]:
            if (cause, table) in added:
                cells, size = added[(cause, table)]
                rows.append([CAUSES[cause], databases[table], count(cells), area(size)])

    # Check the sum against the final database
    placed = [record for record in records.values() if record["cause"] not in ("sram", "tap", "fill")]
    final_area = sum(record["area"] for record in placed)
    if len(placed) != placed_cells or abs(final_area - placed_area) > 0.01:
        fail(f"the causes add up to {placed_cells} cells of {placed_area:.2f} um2, "
             f"the final database holds {len(placed)} cells of {final_area:.2f} um2")

    # Compare with sign-off's placement figures
    report = arguments.signoff / "report.json"
    if not report.exists():
        fail(f"{report} does not exist")
    figures = json.loads(report.read_text())["figures"]
    for key in ("placed_cells", "cell_area_um2", "power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report} has no figure {key}")
    counted = [record for record in records.values() if record["kind"] in SIGNOFF_CLASSES]
    counted_area = sum(record["area"] for record in counted)
    say(f"sign-off gives {figures['placed_cells']:,} cells of {area(figures['cell_area_um2'])} um2, "
        f"LEF classes {', '.join(sorted(SIGNOFF_CLASSES))} give {len(counted):,} cells of {area(counted_area)} um2")
    if len(counted) != figures["placed_cells"] or abs(counted_area - figures["cell_area_um2"]) > 0.01:
        fail("the LEF classes do not give sign-off's placement figures")
    if len(counted) != placed_cells or abs(counted_area - placed_area) > 0.01:
        fail("sign-off's placement figures are not the causes' sum")

    lines = []
    write_table(lines, "Standard cells of the final layout by cause",
                ["cause", "database", "cells", "area (um2)"], rows)
    resized_area = sum(change for table, (cells, change) in resized.items() if table != "2_scan")
    resized_cells = set().union(*(cells for table, (cells, change) in resized.items() if table != "2_scan"))
    summary = [[CAUSES[cause], count(cells), area(size), f"{100 * size / placed_area:.1f}"]
               for cause, (cells, size) in cause_totals.items()]
    summary.append(["synthesized cells resized after scan replacement", f"({count(len(resized_cells))})",
                    area(resized_area, sign=True), f"{100 * resized_area / placed_area:.1f}"])
    write_table(lines, "Cells added after synthesis, every stage",
                ["cause", "cells", "area (um2)", "share of placed area (%)"], summary)

    # Keep the totals by cause for a later comparison
    # The hold delay cells are split by mode, and the scan replacement and
    # resized rows count cells that add area only.
    scan_cells, scan_area = resized["2_scan"]
    removed_cells = sum(cells for cells, _ in removed.values())
    removed_area = sum(size for _, size in removed.values())
    cause_summary = [
        {"row": "synthesized cells", "cells": len(synthesized), "area_um2": synthesized_area},
        {"row": "scan replacement", "cells": len(scan_cells), "area_um2": scan_area, "resized": True},
        {"row": "synthesized cells resized after scan replacement", "cells": len(resized_cells),
         "area_um2": resized_area, "resized": True},
        {"row": "synthesized cells removed", "cells": -removed_cells, "area_um2": -removed_area, "signed": True},
    ]
    for cause in PLACED_CAUSES:
        parts = [(CAUSES[cause], tables[1:])]
        if cause == "hold":
            parts = [(f"hold delay cells, {mode} mode", [table for table in tables if hold_modes.get(table) == mode])
                     for mode in HOLD_MODE_NAMES]
        for label, cause_tables in parts:
            cause_summary.append({"row": label,
                                  "cells": sum(added.get((cause, table), (0, 0.0))[0] for table in cause_tables),
                                  "area_um2": sum(added.get((cause, table), (0, 0.0))[1] for table in cause_tables)})
    cause_summary.append({"row": "placed standard cells without fill and tap cells", "cells": placed_cells,
                          "area_um2": placed_area})

    # Check the own power session against sign-off's instance table
    signoff_power = read_power(arguments.signoff / "power" / "instances.tsv", SIGNOFF_POWER_HEADER)
    own_power = read_power(arguments.power, OWN_POWER_HEADER)
    say(f"power of {len(signoff_power):,} instances from sign-off and {len(own_power):,} from the own session")
    if set(signoff_power) != set(own_power):
        fail(f"{len(set(signoff_power) ^ set(own_power))} instances are in one power table only")
    names = {plain(name): name for name in final}
    if set(names) != set(own_power):
        fail("the power table and the final database hold different instances")
    check_rows = []
    signoff_totals = {}
    for kind in ("internal", "switching", "leakage", "total"):
        keys = ["internal_w", "switching_w", "leakage_w"] if kind == "total" else [f"{kind}_w"]
        theirs = 1e3 * sum(row[key] for row in signoff_power.values() for key in keys)
        ours = 1e3 * sum(row[key] for row in own_power.values() for key in keys)
        signoff_totals[kind] = theirs
        deviation = (ours - theirs) / theirs
        check_rows.append([kind, milliwatts(theirs), milliwatts(ours), f"{100 * deviation:+.3f}"])
        if abs(deviation) > POWER_TOLERANCE:
            fail(f"{kind} power of the own session is {ours:.3f} mW, sign-off's table {theirs:.3f} mW")
    table_total = signoff_totals["total"]

    # Find the power that sign-off adds to its table
    # The limits give each SRAM a fixed power on top of its Liberty.
    if not arguments.limits.exists():
        fail(f"{arguments.limits} does not exist")
    macro_settings = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})
    srams = [record for record in records.values() if record["cause"] == "sram"]
    macro_power = sum(macro_settings.get(record["master"], 0.0) for record in srams)
    say(f"sign-off's power is {figures['power_mw']:.3f} mW, its table sums to {table_total:.3f} mW, "
        f"and [power] macro_mw gives {macro_power:.3f} mW for {len(srams)} SRAMs")
    if abs(figures["power_mw"] - table_total - macro_power) > 0.01:
        fail(f"sign-off adds {figures['power_mw'] - table_total:.3f} mW to its table, macro_mw {macro_power:.3f} mW")

    # Group the power
    # Switching power is booked on the driver of each net, so the clock nets'
    # wires and pins lie with the clock network cells. A register's clock pin
    # is the internal power that it keeps with every other pin held still.
    groups = {group: [0, 0.0, 0.0, 0.0] for group in CLOCK_GROUPS + OTHER_GROUPS}
    for name, row in own_power.items():
        record = records[names[name]]
        cause = record["cause"]
        internal = row["internal_w"]
        if row["role"] == "register":
            if row["clock_pin_internal_w"] == "":
                fail(f"register {name} has no clock pin power")
            groups["register clock pins"][1] += row["clock_pin_internal_w"]
            internal -= row["clock_pin_internal_w"]
            group = "registers, without their clock pins"
        elif row["role"] == "clock" and cause == "clock_tree":
            group = "clock tree buffers and inverters"
        elif row["role"] == "clock" and cause in ("clock_delay", "clock_delay_builder"):
            group = "clock delay buffers"
        elif row["role"] == "clock" and cause == "synthesized":
            group = "clock muxes and clock gates"
        elif cause == "sram":
            group = "SRAMs, Liberty"
        elif cause == "hold":
            group = f"hold delay cells, {hold_modes[record['stage']]} mode"
        elif cause == "sram_input":
            group = "SRAM input buffers"
        elif cause == "repair":
            group = "repair buffers"
        elif cause == "synthesized":
            group = "combinational logic"
        elif cause in ("port", "tie", "antenna"):
            group = "port buffers, tie cells and antenna diodes"
        elif cause in ("fill", "tap"):
            if row["internal_w"] or row["switching_w"] or row["leakage_w"]:
                fail(f"{name} ({record['master']}) has power")
            continue
        else:
            fail(f"no power group for {name} ({cause}, {row['role']})")
        groups[group][0] += 1
        groups[group][1] += internal
        groups[group][2] += row["switching_w"]
        groups[group][3] += row["leakage_w"]
    groups["SRAMs, macro_mw setting"][1] = macro_power / 1e3

    # Build the power table
    # Leakage stands in a row of its own.
    def dynamic(group):
        return 1e3 * (groups[group][1] + groups[group][2])

    def whole(group):
        return 1e3 * sum(groups[group][1:])

    total = sum(whole(group) for group in groups)
    power_rows = []
    power_summary = []
    for group in CLOCK_GROUPS + OTHER_GROUPS:
        cells, internal, switching, _ = groups[group]
        power_rows.append([group, count(cells) if cells else "", milliwatts(1e3 * internal),
                           milliwatts(1e3 * switching), milliwatts(dynamic(group)), f"{100 * dynamic(group) / total:.1f}"])
        power_summary.append({"row": group, "cells": cells or None, "power_mw": dynamic(group)})
        if group == CLOCK_GROUPS[-1]:
            clock = sum(dynamic(group) for group in CLOCK_GROUPS)
            power_rows.append(["clock network", "", "", "", milliwatts(clock), f"{100 * clock / total:.1f}"])
            power_summary.append({"row": "clock network", "cells": None, "power_mw": clock})
    leakage = 1e3 * sum(values[3] for values in groups.values())
    power_rows.append(["leakage, every cell and SRAM", "", "", "", milliwatts(leakage), f"{100 * leakage / total:.1f}"])
    power_rows.append(["total", "", "", "", milliwatts(total), "100.0"])
    power_summary.append({"row": "leakage, every cell and SRAM", "cells": None, "power_mw": leakage})
    power_summary.append({"row": "total", "cells": None, "power_mw": total})

    # Compare with sign-off's own groups
    # Sign-off books a register's clock pin with the register, as sequential,
    # and the cells that drive clock nets as clock.
    clock_cells = sum(whole(group) for group in CLOCK_GROUPS[:3])
    registers = whole("register clock pins") + whole("registers, without their clock pins")
    macros = whole("SRAMs, Liberty") + whole("SRAMs, macro_mw setting")
    compare_rows = [
        ["clock_power_mw", milliwatts(figures["clock_power_mw"]), milliwatts(clock_cells), "clock network cells"],
        ["sequential_power_mw", milliwatts(figures["sequential_power_mw"]), milliwatts(registers),
         "registers with their clock pins"],
        ["combinational_power_mw", milliwatts(figures["combinational_power_mw"]),
         milliwatts(total - clock_cells - registers - macros), "every other standard cell"],
        ["macro_power_mw", milliwatts(figures["macro_power_mw"]), milliwatts(macros), "SRAMs, Liberty and macro_mw"],
        ["power_mw", milliwatts(figures["power_mw"]), milliwatts(total), "all"],
    ]
    write_table(lines, "Power on the workload at tt_025C_1v80 in functional mode",
                ["group", "cells", "internal (mW)", "switching (mW)", "total (mW)", "share (%)"], power_rows)
    # Split the repair buffers by the prefix that names them
    repairs = {}
    for name, record in records.items():
        if record["cause"] == "repair":
            row = own_power[plain(name)]
            key = (re.sub(r"\d+$", "", name), record["stage"])
            values = repairs.setdefault(key, [0, 0.0, 0.0])
            values[0] += 1
            values[1] += record["area"]
            values[2] += 1e3 * (row["internal_w"] + row["switching_w"] + row["leakage_w"])
    repair_rows = [[f"``{prefix}``", databases[table], count(cells), area(size), milliwatts(power)]
                   for (prefix, table), (cells, size, power) in sorted(repairs.items(), key=lambda item: -item[1][1])]
    write_table(lines, "Repair buffers by name",
                ["name", "database", "cells", "area (um2)", "power (mW)"], repair_rows)
    write_table(lines, "Own power session against sign-off's instance table",
                ["power", "sign-off (mW)", "own session (mW)", "difference (%)"], check_rows)
    write_table(lines, "Groups against sign-off's power figures",
                ["figure", "sign-off (mW)", "these groups (mW)", "groups"], compare_rows)

    # Write the tables and the instances
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "budget.rst").write_text("\n".join(lines))
    with (arguments.out / "instances.tsv").open("w") as output:
        output.write("instance\tmaster\tstage\tcause\tarea_um2\trole\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w\n")
        for name, record in records.items():
            row = own_power[plain(name)]
            output.write("\t".join([plain(name), record["master"], record["stage"], record["cause"],
                                    f"{record['area']:.4f}", row["role"], repr(row["internal_w"]),
                                    repr(row["switching_w"]), repr(row["leakage_w"]),
                                    str(row["clock_pin_internal_w"])]) + "\n")
    say(f"wrote {arguments.out / 'budget.rst'} and {arguments.out / 'instances.tsv'}")

    # Write the totals, and compare them with the earlier budget
    summary = {"format": SUMMARY_FORMAT, "stages": [databases[table] for table in tables],
               "hold": {databases[table]: mode for table, mode in hold_modes.items()},
               "cells": cause_summary, "power": power_summary}
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"wrote {arguments.out / 'summary.json'}")
    if before:
        lines = []
        write_comparison(lines, before, summary)
        (arguments.out / "before_after.rst").write_text("\n".join(lines))
        say(f"wrote {arguments.out / 'before_after.rst'} against {arguments.before}")


if __name__ == "__main__":
    main()
