#!/usr/bin/env python3

import argparse
import collections
import re
import sys


# The reference holds word-level registers ($dff, $sdff and the like) named
# by their Q net. Each bit is counted under that name and its index.
def reference_bits(path):
    text = open(path).read()
    bits = set()
    cells = re.finditer(r"\\\$\w*dff\w*\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", text, re.S)
    for cell in cells:
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", cell.group(1)).group(1))
        output = re.search(r"\.Q\(\s*(.*?)\s*\)\s*(,|$)", cell.group(2), re.S)
        match = re.match(r"^\\?(\S+?)\s*(\[(\d+):(\d+)\])?$", output.group(1).strip()) if output else None
        if not match:
            sys.exit(f"{path}: register output not read: {cell.group(2)[:80]}")
        name = match.group(1)
        if match.group(2):
            low, high = sorted((int(match.group(3)), int(match.group(4))))
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
        elif width == 1:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(width))
    return bits


# A flop of the netlist keeps the RTL name with a suffix from synthesis.
def netlist_flops(path):
    text = open(path).read()
    return set(match.group(1) for match in re.finditer(r"^\s*\w+\s+\\(\S+?)\$_\S*\s*\(", text, re.M))


# Names are grouped with lane and accumulator numbers folded, and bits
# 40 and above apart.
def group(name):
    match = re.match(r"(.*?)(\[(\d+)\])?$", name)
    base = re.sub(r"\[\d+\]", "[*]", match.group(1))
    high = match.group(3) is not None and int(match.group(3)) >= 40
    return base + ("[47:40]" if high else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    args = parser.parse_args()

    reference = reference_bits(args.reference)
    flops = netlist_flops(args.netlist)
    missing = reference - flops
    extra = flops - reference
    print(f"reference register bits {len(reference)}, netlist flops {len(flops)}, "
          f"reference bits without a flop of their name {len(missing)}, flops not in the reference {len(extra)}")
    for name, count in sorted(collections.Counter(group(name) for name in missing).items()):
        print(f"  {count:5d}  {name}")
    for name in sorted(extra)[:20]:
        print(f"  extra  {name}")


if __name__ == "__main__":
    main()
