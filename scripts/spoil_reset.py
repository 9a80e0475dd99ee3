#!/usr/bin/env python3
# Netlist with one reset cut
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the reset pin of one flop of a netlist inactive.")
    parser.add_argument("netlist")
    parser.add_argument("spoiled")
    parser.add_argument("register", help="part of the flop's instance name, such as u_merger.read_active")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the flop's instance and its reset connection
    instance = re.compile(r"(sky130_fd_sc_hd__\w+\s+\\?\S*" + re.escape(args.register)
                          + r"\S*\s*\()(.*?)(\);)", re.S)
    found = None
    for candidate in instance.finditer(text):
        if ".RESET_B(" in candidate.group(2):
            found = candidate
            break
    if not found:
        sys.exit("spoil_reset: no flop with a reset matches %s in %s" % (args.register, args.netlist))
    pins, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", found.group(2))
    if count != 1:
        sys.exit("spoil_reset: %s has %d reset pins" % (args.register, count))

    # Write the netlist with that reset tied high
    name = found.group(1).split()[1]
    print("spoil_reset: %s loses its reset in %s" % (name, args.spoiled))
    with open(args.spoiled, "w") as target:
        target.write(text[:found.start(2)] + pins + text[found.end(2):])


if __name__ == "__main__":
    main()
