#!/usr/bin/env python3
"""Clock gate candidates"""

import argparse
import collections
import csv
import re
import statistics
import sys


LANE = re.compile(r"(g|gen)_lane\[(\d+)\]")


def fail(text):
    sys.exit(f"gate_candidates: {text}")


# Read the workload's pin activity as transitions a second and duty
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if not match:
                if line.startswith("set "):
                    fail(f"{path}: unparsed line {line.strip()[:80]}")
                continue
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# Share of cycles in which a register changes
def change_rate(activity, name, frequency):
    toggles = [activity[key][0] for key in (f"{name}.Q", f"{name}.Q_N") if key in activity]
    if not toggles:
        fail(f"no activity on the outputs of {name}")
    return max(toggles) / frequency


def instance_power(row):
    return sum(float(row[key] or 0.0) for key in ("internal_w", "switching_w", "leakage_w"))


def mean_power(rows, pattern):
    values = [instance_power(row) for name, row in rows.items() if re.match(pattern, name)]
    if not values:
        fail(f"no instance matches {pattern}")
    return statistics.mean(values), len(values)


# Name a register's group, with the lane and bit indices taken out
def group_of(name):
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"(g|gen)_lane\[\d+\]", r"\1_lane[*]", name)


def lane_of(name):
    match = LANE.search(name)
    return match.group(2) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the budget's instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--clocks", required=True, help="register_clocks.tsv of the same layout")
    parser.add_argument("--minimum", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"gate_candidates: reading {args.activity}", flush=True)
    activity = read_activity(args.activity)
    if "clk_core" not in activity:
        fail("no activity on clk_core")
    frequency = activity["clk_core"][0] / 2.0

    rows = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["instance"]] = row
    clocks = {}
    with open(args.clocks) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            clocks[row["instance"]] = (row["clock_port"], row["gate"].replace("\\", ""))
    print(f"gate_candidates: {len(rows)} instances, {len(clocks)} registers, "
          f"clk_core at {frequency / 1e6:.2f} MHz", flush=True)

    # Cost parts measured on the layout
    gate, gates = mean_power(rows, r"g_lane\[\d+\]\.u_lane\.u_core_clock_gate\.u_gate$")
    driver, _ = mean_power(rows, r"clkbuf_gate_drive_g_lane_")
    trunk, trunks = mean_power(rows, r"clkinv_core_trunk_1_")
    leaf, leaves = mean_power(rows, r"clkbuf_core_leaf_")
    core_registers = sum(1 for port, gate_name in clocks.values() if port == "clk_core" and not gate_name)
    if not core_registers:
        fail("no register on the ungated core clock")
    branch = trunk / 3.0
    leaf_share = leaf * leaves / core_registers

    # SRAM ports
    lines = []
    total_net = 0.0
    macros = sorted(name for name, row in rows.items() if row["role"] == "macro" or name.endswith(".u_macro"))
    if not macros:
        fail("no SRAM in the instance table")
    sram_rows = []
    for macro in macros:
        pin_power = instance_power(rows[macro]) / 2.0
        for port, select in (("clk0", "csb0"), ("clk1", "csb1")):
            key = f"{macro}.{select}"
            if key not in activity:
                fail(f"no activity on {key}")
            rate = 1.0 - activity[key][1]
            saving = pin_power * (1.0 - rate)
            cost = gate + driver * rate + branch
            sram_rows.append((f"{macro} {port}", 1, rate, saving, cost))

    # Register groups on the core clock
    groups = collections.defaultdict(list)
    for name, (port, gate_name) in clocks.items():
        if port != "clk_core" or name not in rows:
            continue
        groups[(group_of(name), bool(gate_name))].append(name)
    register_rows = []
    for (group, lane_gate), names in groups.items():
        lane_names = collections.defaultdict(list)
        for name, change in zip(names, (change_rate(activity, name, frequency) for name in names)):
            lane_names[lane_of(name)].append(change)
        lanes = len(lane_names)
        per_gate = len(names) / lanes
        if per_gate < args.minimum:
            continue
        rate = min(1.0, statistics.mean(max(changes) for changes in lane_names.values()))
        pin_power = sum(float(rows[name]["clock_pin_internal_w"] or 0.0) for name in names)
        saving = (pin_power + leaf_share * len(names)) * (1.0 - rate)
        cost = lanes * (gate + driver * rate + branch)
        where = "behind a lane core gate" if lane_gate else "ungated core clock"
        register_rows.append((group, len(names), lanes, rate, saving, cost, where))

    # Write the table
    out = []
    out.append("Clock gate candidates on the workload, from the power and activity of one layout")
    out.append(f"Activity: {args.activity}")
    out.append(f"Power: {args.instances}")
    out.append(f"Cost parts: gate {gate * 1e6:.1f} uW (mean of {gates} lane core gates), driver "
               f"{driver * 1e6:.1f} uW at full rate, branch {branch * 1e6:.1f} uW (an upper trunk "
               f"inverter over three nodes), leaf share {leaf_share * 1e6:.2f} uW a register")
    out.append("Rates of register groups are the largest bit change rate, a lower bound of the load rate,")
    out.append("so their savings are upper bounds.")
    out.append("")
    out.append(f"{'candidate':58s} {'sinks':>6s} {'gates':>5s} {'rate':>6s} {'saving mW':>9s} {'cost mW':>8s} {'net mW':>8s}  where")
    for name, sinks, rate, saving, cost in sram_rows:
        total_net += saving - cost
        out.append(f"{name:58s} {sinks:6d} {1:5d} {rate:6.3f} {saving * 1e3:9.3f} {cost * 1e3:8.3f} "
                   f"{(saving - cost) * 1e3:8.3f}  SRAM port")
    out.append(f"{'SRAM ports, all twelve':58s} {'':6s} {'':5s} {'':6s} {'':9s} {'':8s} {total_net * 1e3:8.3f}")
    for group, sinks, lanes, rate, saving, cost, where in sorted(register_rows, key=lambda row: -(row[4] - row[5])):
        out.append(f"{group:58s} {sinks:6d} {lanes:5d} {rate:6.3f} {saving * 1e3:9.3f} {cost * 1e3:8.3f} "
                   f"{(saving - cost) * 1e3:8.3f}  {where}")
    with open(args.out, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
