#!/usr/bin/env python3

import argparse
import re
import sys


# A register instance keeps its RTL name with a suffix from synthesis, as
# in "\u_lane.value_q[3]$_DFF_P_". Statements end at the first semicolon.
def find_register(statements, name):
    pattern = re.compile(r"^\s*\S+\s+\\" + re.escape(name) + r"\$\S*\s*\(")
    found = [index for index, text in enumerate(statements) if pattern.match(text)]
    if len(found) != 1:
        sys.exit(f"register {name}: {len(found)} instances in the netlist")
    return found[0]


def data_pin(text, name):
    match = re.search(r"\.D\(([^()]*)\)", text)
    if not match:
        sys.exit(f"register {name}: no D pin")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("first", help="RTL name of a register, as u_array.g_lane4.u_lane.aligned_im_q[10]")
    parser.add_argument("second")
    args = parser.parse_args()

    statements = open(args.netlist).read().split(";")
    first = find_register(statements, args.first)
    second = find_register(statements, args.second)
    first_pin = data_pin(statements[first], args.first)
    second_pin = data_pin(statements[second], args.second)
    if first_pin.group(1).strip() == second_pin.group(1).strip():
        sys.exit("both registers take the same net, so a swap changes nothing")

    # DATA INPUTS SWAPPED
    first_text = statements[first]
    second_text = statements[second]
    statements[first] = first_text[:first_pin.start(1)] + second_pin.group(1) + first_text[first_pin.end(1):]
    statements[second] = second_text[:second_pin.start(1)] + first_pin.group(1) + second_text[second_pin.end(1):]
    open(args.damaged, "w").write(";".join(statements))
    print(f"damaged: D of {args.first} ({first_pin.group(1).strip()}) and "
          f"{args.second} ({second_pin.group(1).strip()}) swapped")


if __name__ == "__main__":
    main()
