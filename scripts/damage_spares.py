"""Copy of a DEF with one fault in its spare cells, which the floorplan
check must fail on:

    group   the group nearest to the most other cells taken out, its
            cells and its tie net (largest distance to a group)
    move    spare_0_inv0, or the cell named after the mode, one site east
            (against the place stage's list)
    untie   spare_0_nand0/A taken off its tie net
    load    spare_0_inv0/Y put on its group's tie net
    clock   spare_0_flop0/CLK moved from its tie net to cfg_clk

    python3 scripts/damage_spares.py IN.def OUT.def [MODE [CELL]]
"""
import re
import sys


def strip_section(lines, section, drop):
    """Drop the entries of a DEF section whose first line drop() accepts,
    and correct the section's count."""
    out = []
    inside = False
    skipping = False
    removed = 0
    head_at = None
    for line in lines:
        if re.match(rf"^{section} \d+ ;", line):
            inside = True
            head_at = len(out)
            out.append(line)
            continue
        if inside and line.startswith(f"END {section}"):
            inside = False
        if inside:
            stripped = line.strip()
            if stripped.startswith("- "):
                skipping = drop(stripped)
                if skipping:
                    removed += 1
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
        out.append(line)
    if head_at is None:
        sys.exit(f"no {section} section")
    count = int(out[head_at].split()[1])
    out[head_at] = f"{section} {count - removed} ;\n"
    return out, removed


def busiest_group(lines):
    """The spare group that is nearest to the most non-spare cells."""
    places = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", "".join(lines), re.M)
    groups = {}
    for name, master, x, y in places:
        found = re.match(r"spare_(\d+)_", name)
        if found:
            groups.setdefault(found.group(1), []).append((int(x), int(y)))
    if not groups:
        sys.exit("no spare groups in the DEF")
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in groups.items()}
    served = dict.fromkeys(centres, 0)
    for name, master, x, y in places:
        if name.startswith("spare_") or re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master):
            continue
        x, y = int(x), int(y)
        nearest = min(centres, key=lambda group: (centres[group][0] - x) ** 2 + (centres[group][1] - y) ** 2)
        served[nearest] += 1
    return max(served, key=lambda group: (served[group], -int(group)))


def rewire(lines, net, remove, add):
    """Take one connection off a net's first line and put one on, in the
    NETS section."""
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    for index in range(start, len(lines)):
        if lines[index].strip().startswith(f"- {net} "):
            break
    else:
        sys.exit(f"no net {net}")
    if remove:
        if remove not in lines[index]:
            sys.exit(f"{net} has no {remove} on its first line")
        lines[index] = lines[index].replace(" " + remove, "", 1)
    if add:
        lines[index] = lines[index].replace(f"- {net} ", f"- {net} {add} ", 1)


def damage(lines, mode, cell="spare_0_inv0"):
    if mode == "move":
        for index, line in enumerate(lines):
            found = re.match(rf"(\s*- {cell} \S+ \+ \S+ \( )(-?\d+)( -?\d+ \).*)", line)
            if found:
                lines[index] = f"{found.group(1)}{int(found.group(2)) + 54}{found.group(3)}\n"
                return f"{cell} moved one site east"
        sys.exit(f"no {cell}")
    if mode == "untie":
        rewire(lines, "spare_0_low", "( spare_0_nand0 A )", None)
        return "spare_0_nand0/A taken off its tie net"
    if mode == "load":
        rewire(lines, "spare_0_low", None, "( spare_0_inv0 Y )")
        return "spare_0_inv0/Y put on its tie net"
    if mode == "clock":
        rewire(lines, "spare_0_low", "( spare_0_flop0 CLK )", None)
        rewire(lines, "cfg_clk", None, "( spare_0_flop0 CLK )")
        return "spare_0_flop0/CLK moved to cfg_clk"
    sys.exit(f"unknown mode {mode}")


def main():
    source, target = sys.argv[1], sys.argv[2]
    mode = sys.argv[3] if len(sys.argv) > 3 else "group"
    lines = open(source).readlines()
    if mode != "group":
        text = damage(lines, mode, *sys.argv[4:5])
        open(target, "w").writelines(lines)
        print(text)
        return
    group = busiest_group(lines)
    prefix = f"- spare_{group}_"
    lines, cells = strip_section(lines, "COMPONENTS", lambda entry: entry.startswith(prefix))
    lines, nets = strip_section(lines, "NETS", lambda entry: entry.split()[1] == f"spare_{group}_low")
    if cells != 13 or nets != 1:
        sys.exit(f"group {group}: {cells} cells and {nets} tie nets found, not 13 and 1")
    open(target, "w").writelines(lines)
    print(f"spare group {group} taken out: {cells} cells and its tie net")


main()
