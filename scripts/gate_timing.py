#!/usr/bin/env python3
"""Clock gate and SRAM pin timing"""

import argparse
import pathlib
import re
import sys

GROUPS = [
    ("SRAM port gate enables", re.compile(r"^g_sram\[\d+\]\.u_sram\.u_(write|read)_clock_gate\.u_gate/GATE$"), None),
    ("lane gate enables", re.compile(r"^g_lane\[\d+\]\.u_lane\.u_(core|rx)_clock_gate\.u_gate/GATE$"), None),
    ("SRAM input pins", re.compile(r"^g_sram\[\d+\]\.u_sram\.u_macro/"), None),
    ("SRAM read data, from dout1", re.compile(r"^g_sram\[\d+\]\.u_sram\.read_data\[\d+\]/D$"),
     re.compile(r"^g_sram\[\d+\]\.u_sram\.u_macro/dout1")),
]


def fail(text):
    sys.exit(f"gate_timing: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/elc_top/timing", help="sign-off's timing folder")
    parser.add_argument("--out", default="build/reports/gate_timing.rpt")
    args = parser.parse_args()

    tables = sorted(pathlib.Path(args.timing).glob("*/*/sta.tsv"))
    if not tables:
        fail(f"no sta.tsv under {args.timing}")
    lines = [f"Worst slack of the clock gate enables and the SRAM pins, read from {args.timing}",
             "Setup counts setup and recovery checks, hold counts hold and removal checks, in ns.", "",
             f"{'mode':6s} {'corner':14s} {'group':30s} {'setup':>8s} {'endpoints':>9s} {'hold':>8s} {'endpoints':>9s}"]
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        print(f"gate_timing: reading {table}", flush=True)
        worst = {name: {"max": [None, 0], "min": [None, 0]} for name, _, _ in GROUPS}
        with open(table) as rows:
            for row in rows:
                fields = row.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    fail(f"{table}: unparsed slack line {row.strip()[:80]}")
                kind, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
                for name, pattern, start in GROUPS:
                    if not pattern.match(endpoint) or (start and not start.match(startpoint)):
                        continue
                    entry = worst[name][kind]
                    entry[0] = value if entry[0] is None else min(entry[0], value)
                    entry[1] += 1
        for name, _, _ in GROUPS:
            setup, hold = worst[name]["max"], worst[name]["min"]
            if setup[0] is None and hold[0] is None:
                fail(f"{table}: no endpoint of {name}")
            show = lambda entry: (f"{entry[0]:8.3f} {entry[1]:9d}" if entry[0] is not None else f"{'none':>8s} {0:9d}")
            lines.append(f"{mode:6s} {corner:14s} {name:30s} {show(setup)} {show(hold)}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
