#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
SPECIAL_ITEM_STARTS = ("RECT", "POLYGON", "VIA")
ITEM_OPTIONS = ("SHAPE", "MASK", "STYLE")
UNSUPPORTED = ("SUBNET", "VPIN")
TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"


class DefError(Exception):
    pass


# DEF TEXT
# A section is kept as text with the offsets of each entry, so that a
# spliced file differs from its source only where an entry is replaced.
class Entry:
    def __init__(self, text, start, end):
        self.text = text
        self.start = start
        self.end = end
        head = text.split(None, 2)
        if len(head) < 3 or head[0] != "-" or not text.rstrip().endswith(";"):
            raise DefError(f"unparsed entry: {text[:120]!r}")
        self.name = head[1]

    @property
    def tokens(self):
        return self.text.split()[2:-1]


# Connections and wiring items are read only for the nets that are looked
# at, since a full DEF holds over a million wiring items.
class Net(Entry):
    def parse(self):
        self._pins = collections.Counter()
        self._items = []
        tokens = self.tokens
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            if ")" not in tokens[index:]:
                raise DefError(f"net {self.name}: unclosed connection")
            close = tokens.index(")", index)
            self._pins[(tokens[index + 1], tokens[index + 2])] += 1
            index = close + 1
        item = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in UNSUPPORTED:
                    raise DefError(f"net {self.name}: {keyword} is not supported")
                if item is not None and keyword in ITEM_OPTIONS:
                    item.extend(tokens[index:index + 3])
                    index += 3
                    continue
                item = None
                if keyword in WIRING_STARTS or keyword in SPECIAL_ITEM_STARTS:
                    item = [] if keyword in WIRING_STARTS else [keyword]
                    self._items.append(item)
                index += 2
                continue
            if token == "NEW" and item is not None:
                item = []
                self._items.append(item)
            elif item is not None:
                item.append(token)
            index += 1
        self._items = [" ".join(item) for item in self._items if item]

    @property
    def pins(self):
        if not hasattr(self, "_pins"):
            self.parse()
        return self._pins

    @property
    def items(self):
        if not hasattr(self, "_items"):
            self.parse()
        return self._items


def section(text, keyword, entry_class):
    header = re.search(rf"^{keyword} (\d+) ;$", text, re.M)
    if header is None:
        return None
    footer = re.search(rf"^END {keyword}$", text[header.end():], re.M)
    if footer is None:
        raise DefError(f"{keyword} has no END line")
    body_start = header.end() + 1
    body_end = header.end() + footer.start()
    entries = {}
    order = []
    body = text[body_start:body_end]
    starts = [match.start() for match in re.finditer(r"^[ \t]*- ", body, re.M)]
    if body[:starts[0] if starts else len(body)].strip():
        raise DefError(f"{keyword}: unparsed line {body.strip()[:80]!r}")
    for start, end in zip(starts, starts[1:] + [len(body)]):
        chunk = body[start:end]
        if not chunk.rstrip().endswith(";"):
            raise DefError(f"{keyword}: entry without its closing semicolon: {chunk[:80]!r}")
        entry = entry_class(chunk, body_start + start, body_start + end)
        if entry.name in entries:
            raise DefError(f"{keyword}: {entry.name} is given twice")
        entries[entry.name] = entry
        order.append(entry.name)
    if len(entries) != int(header.group(1)):
        raise DefError(f"{keyword} declares {header.group(1)} entries, {len(entries)} read")
    return {"header": (header.start(), header.end()), "end": body_end, "entries": entries, "order": order}


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        try:
            self.vias = section(self.text, "VIAS", Entry)
            self.special = section(self.text, "SPECIALNETS", Net)
            self.nets = section(self.text, "NETS", Net)
        except DefError as error:
            raise DefError(f"{path}: {error}") from None
        if self.nets is None:
            raise DefError(f"{path}: no NETS section")

    def net(self, name):
        return self.nets["entries"].get(name)


# LAYERS
# Routing and cut layers in their LEF order, and the three layers of every
# via of the LEF and of the DEF's VIAS section.
class Layers:
    def __init__(self, lef_path, *defs):
        with open(lef_path) as handle:
            text = handle.read()
        self.order = []
        for match in re.finditer(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\w+) ;", match.group(2), re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                self.order.append(match.group(1))
        self.via_layers = {}
        for match in re.finditer(r"^\s*VIA (\S+)[^\n]*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            self.via_layers[match.group(1)] = self.known(re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M))
        for definition in defs:
            if definition.vias is None:
                continue
            for name, via in definition.vias["entries"].items():
                rule_layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", via.text)
                if rule_layers:
                    layers = list(rule_layers.groups())
                else:
                    layers = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", via.text)
                self.via_layers[name] = self.known(layers)
        if not self.order:
            raise DefError(f"{lef_path}: no routing or cut layers")

    def known(self, layers):
        return sorted(set(layers), key=lambda layer: self.order.index(layer) if layer in self.order else -1)

    def sort(self, layers):
        return sorted(layers, key=self.order.index)

    def of_item(self, item):
        tokens = item.split()
        layer = tokens[1] if tokens[0] in SPECIAL_ITEM_STARTS else tokens[0]
        if tokens[0] == "VIA":
            layer = None
        if layer is not None and layer not in self.order:
            raise DefError(f"unknown layer {layer} in {item!r}")
        found = {layer} if layer else set()
        for token in tokens[1:]:
            if token in self.via_layers:
                found.update(self.via_layers[token])
            elif re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ITEM_OPTIONS + ("RECT", "VIRTUAL") \
                    and token not in self.order and not re.fullmatch(r"[A-Z]+", token):
                raise DefError(f"unknown via {token} in {item!r}")
        if not found:
            raise DefError(f"no layer found in {item!r}")
        return found

    def of_net(self, net):
        found = set()
        for item in net.items:
            found.update(self.of_item(item))
        return self.sort(found)


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and name not in names:
                names.append(name)
    if not names:
        raise DefError(f"{path}: no nets listed")
    return names


def read_branches(path):
    branches = collections.defaultdict(list)
    if path is None:
        return branches
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise DefError(f"{path}: unparsed line {line.strip()!r}")
            branches[fields[1]].append(fields[0])
    return branches


# A branch is appended to the wiring of its net as further NEW items, so
# that the earlier wiring stays as it was written.
def append_items(entry, items):
    text = entry.text
    body = text.rstrip()
    last_item = max(body.rfind("+ ROUTED"), body.rfind(" NEW "))
    if last_item < 0 or "+" in body[last_item + 8:]:
        raise DefError(f"net {entry.name}: no wiring at the end of its entry to append a branch to")
    lines = "".join(f"\n      NEW {item}" for item in items)
    return body[:-1].rstrip() + lines + " ;" + text[len(body):]


def connection_fault(name, old, new, edited, routed):
    lost = sorted((old - new).elements())
    gained = sorted((new - old).elements())
    return DefError(f"net {name}: connections differ, only in {edited.path}: {lost}, "
                    f"only in {routed.path}: {gained}")


# SPLICE
def splice(edited, routed, names, branches, layers):
    replacements = []
    spliced = []
    for name in names:
        old = edited.net(name)
        new = routed.net(name)
        if old is None:
            raise DefError(f"net {name} is not in {edited.path}")
        if new is None:
            raise DefError(f"net {name} is not in {routed.path}")
        if name in branches:
            parts = [routed.net(branch) for branch in branches[name]]
            for branch, part in zip(branches[name], parts):
                if part is None or not part.items:
                    raise DefError(f"branch {branch} of net {name} is not routed in {routed.path}")
            pins = sum((part.pins for part in parts), collections.Counter(new.pins))
            if old.pins != pins:
                raise connection_fault(name, old.pins, pins, edited, routed)
            items = [item for part in parts for item in part.items]
            replacements.append((old.start, old.end, append_items(old, items)))
            spliced.extend(parts)
            branch_layers = layers.sort(set().union(*(layers.of_item(item) for item in items)))
            print(f"{name}: {' '.join(branch_layers)} in {len(parts)} branches, "
                  f"earlier wiring of {len(old.items)} items held")
            continue
        if old.pins != new.pins:
            raise connection_fault(name, old.pins, new.pins, edited, routed)
        if old.items and not new.items:
            print(f"{name}: held, earlier wiring of {len(old.items)} items unchanged")
            continue
        if sum(new.pins.values()) > 1 and not new.items:
            raise DefError(f"net {name}: {routed.path} has no wiring for it")
        replacements.append((old.start, old.end, new.text))
        spliced.append(new)
        kept = ""
        if old.items:
            dropped = collections.Counter(old.items) - collections.Counter(new.items)
            kept = f", earlier wiring {len(old.items) - sum(dropped.values())} of {len(old.items)} items kept"
            for item in sorted(dropped.elements()):
                kept += f"\n    dropped: {item}"
        print(f"{name}: {' '.join(layers.of_net(new))}{kept}")
    unknown = set(branches) - set(names)
    if unknown:
        raise DefError(f"branches of unlisted nets: {' '.join(sorted(unknown))}")

    used = set()
    routed_vias = routed.vias["entries"] if routed.vias else {}
    for entry in spliced:
        for item in entry.items:
            used.update(token for token in item.split() if token in routed_vias)
    added = []
    for via in sorted(used):
        new = routed_vias[via]
        old = edited.vias["entries"].get(via) if edited.vias else None
        if old is None:
            added.append(new.text)
        elif old.tokens != new.tokens:
            raise DefError(f"via {via} is defined differently in {edited.path} and {routed.path}")
    if added:
        if edited.vias is None:
            raise DefError(f"{edited.path} has no VIAS section for {len(added)} new vias")
        start, end = edited.vias["header"]
        count = len(edited.vias["entries"]) + len(added)
        replacements.append((start, end, f"VIAS {count} ;"))
        replacements.append((edited.vias["end"], edited.vias["end"], "".join(added)))
        print(f"vias added: {len(added)}")

    pieces = []
    offset = 0
    for start, end, text in sorted(replacements):
        pieces.append(edited.text[offset:start])
        pieces.append(text)
        offset = end
    pieces.append(edited.text[offset:])
    return "".join(pieces)


def technology_lef(path):
    if path:
        return path
    if "PLATFORM_DIR" not in os.environ:
        raise DefError("no technology LEF: give --lef or set PLATFORM_DIR")
    return os.path.join(os.environ["PLATFORM_DIR"], "lef", TECHNOLOGY_LEF)


def main():
    parser = argparse.ArgumentParser(description="put the routed wiring of listed nets into an edited DEF")
    parser.add_argument("edited", help="edited DEF, the listed nets' connections final")
    parser.add_argument("routed", help="DEF written by the routing session")
    parser.add_argument("nets", help="file of the routed nets, one a line")
    parser.add_argument("output", help="spliced DEF")
    parser.add_argument("--branches", help="branch nets of the routing session, each with its net; "
                        "default branches.txt beside the routed DEF")
    parser.add_argument("--lef", help=f"technology LEF; default {TECHNOLOGY_LEF} of PLATFORM_DIR")
    args = parser.parse_args()
    branch_file = args.branches
    if branch_file is None:
        beside = os.path.join(os.path.dirname(os.path.abspath(args.routed)), "branches.txt")
        branch_file = beside if os.path.exists(beside) else None
    try:
        names = read_list(args.nets)
        branches = read_branches(branch_file)
        edited = Def(args.edited)
        routed = Def(args.routed)
        layers = Layers(technology_lef(args.lef), edited, routed)
        text = splice(edited, routed, names, branches, layers)
    except (DefError, OSError) as error:
        print(f"splice_def: FAIL {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"splice_def: {len(names)} nets spliced into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
