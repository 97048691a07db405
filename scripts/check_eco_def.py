#!/usr/bin/env python3

import argparse
import collections
import sys

from splice_def import Def, DefError, Layers, TECHNOLOGY_LEF, read_list, technology_lef


def outside(definition):
    text = definition.text
    cuts = [(definition.nets["header"][0], definition.nets["end"])]
    if definition.vias:
        cuts.append((definition.vias["header"][0], definition.vias["end"]))
    pieces = []
    offset = 0
    for start, end in sorted(cuts):
        pieces.append(text[offset:start])
        offset = end
    pieces.append(text[offset:])
    return "".join(pieces)


# HELD WIRING
# Every net that is not listed, every special net, the via definitions and
# all text outside the NETS and VIAS sections must equal the edited DEF's.
# A listed net that kept wiring in the edited DEF (a clock leaf) must keep
# all of it.
def held_faults(edited, final, names):
    faults = []
    listed = set(names)
    if edited.nets["order"] != final.nets["order"]:
        faults.append("the NETS section holds other nets or another order")
    changed = [name for name in edited.nets["order"]
               if name not in listed and name in final.nets["entries"]
               and edited.net(name).text != final.net(name).text]
    for name in changed[:20]:
        faults.append(f"unlisted net {name} differs from the edited DEF")
    if len(changed) > 20:
        faults.append(f"and {len(changed) - 20} more unlisted nets differ")
    if edited.special and final.special:
        for name, entry in edited.special["entries"].items():
            other = final.special["entries"].get(name)
            if other is None or other.text != entry.text:
                faults.append(f"special net {name} differs from the edited DEF")
    elif edited.special or final.special:
        faults.append("only one DEF has a SPECIALNETS section")
    if edited.vias:
        for name, entry in edited.vias["entries"].items():
            other = final.vias["entries"].get(name) if final.vias else None
            if other is None or other.text != entry.text:
                faults.append(f"via {name} differs from the edited DEF")
    if outside(edited) != outside(final):
        faults.append("text outside the NETS and VIAS sections differs")
    for name in names:
        old = edited.net(name)
        new = final.net(name)
        if old is None or new is None:
            faults.append(f"listed net {name} is missing")
        elif old.pins != new.pins:
            faults.append(f"listed net {name} has other connections")
        elif sum(new.pins.values()) > 1 and not new.items:
            faults.append(f"listed net {name} has no wiring")
        else:
            lost = collections.Counter(old.items) - collections.Counter(new.items)
            if lost:
                faults.append(f"listed net {name} lost {sum(lost.values())} items of its earlier wiring")
    return faults


# MASKS
# A layer has changed when the wiring items that touch it differ between
# the start and the final DEF, whatever net they belong to. Entries that are
# equal in both files cancel and are not read.
def changed_masks(start, final, layers):
    for name, via in (start.vias or {"entries": {}})["entries"].items():
        other = final.vias["entries"].get(name) if final.vias else None
        if other is not None and other.tokens != via.tokens:
            raise DefError(f"via {name} is defined differently in {start.path} and {final.path}")
    difference = collections.defaultdict(collections.Counter)
    for kind in ("special", "nets"):
        before = getattr(start, kind)["entries"] if getattr(start, kind) else {}
        after = getattr(final, kind)["entries"] if getattr(final, kind) else {}
        for name in set(before) | set(after):
            old = before.get(name)
            new = after.get(name)
            if old is not None and new is not None and old.text == new.text:
                continue
            for entry, sign in ((old, 1), (new, -1)):
                if entry is None:
                    continue
                for item in entry.items:
                    for layer in layers.of_item(item):
                        difference[layer][item] += sign
    return layers.sort(layer for layer, items in difference.items() if any(items.values()))


def main():
    parser = argparse.ArgumentParser(description="check a spliced ECO DEF against its edited and start DEFs")
    parser.add_argument("--start", required=True, help="routed DEF before the ECO")
    parser.add_argument("--edited", required=True, help="edited DEF given to the routing session")
    parser.add_argument("--final", required=True, help="spliced DEF")
    parser.add_argument("--nets", required=True, help="file of the routed nets, one a line")
    parser.add_argument("--lef", help=f"technology LEF; default {TECHNOLOGY_LEF} of PLATFORM_DIR")
    parser.add_argument("--unchanged", nargs="*", default=[], help="layers whose masks must not change")
    args = parser.parse_args()
    try:
        names = read_list(args.nets)
        start = Def(args.start)
        edited = Def(args.edited)
        final = Def(args.final)
        layers = Layers(technology_lef(args.lef), start, final)
        faults = held_faults(edited, final, names)
        changed = changed_masks(start, final, layers)
    except (DefError, OSError) as error:
        print(f"check_eco_def: FAIL {error}", file=sys.stderr)
        return 1
    unchanged = [layer for layer in layers.order if layer not in changed]
    print(f"masks changed: {' '.join(changed) or 'none'}")
    print(f"masks unchanged: {' '.join(unchanged)}")
    for layer in args.unchanged:
        if layer not in layers.order:
            faults.append(f"layer {layer} is not a routing or cut layer")
        elif layer in changed:
            faults.append(f"mask {layer} changed")
    held = len(edited.nets["entries"]) - len(names)
    if faults:
        for fault in faults:
            print(f"check_eco_def: FAIL {fault}", file=sys.stderr)
        return 1
    print(f"check_eco_def: {held} unlisted nets and {len(edited.special['entries']) if edited.special else 0} "
          f"special nets equal to the edited DEF, {len(names)} listed nets connected as edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
