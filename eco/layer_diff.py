#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_diff.py  Nets and mask layers that differ between two DEFs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if found is None:
        sys.exit(f"layer_diff.py: no {name} section")
    return found.group(1)


def via_layers(text):
    layers = {}
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"^\s*-\s+", vias.group(1), flags=re.M)[1:] if vias else []:
        name = entry.split()[0]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        layers[name] = found.group(2) if found else None
    return layers


def cut_layer(via, defined):
    if defined.get(via):
        return defined[via]
    found = re.match(r"(TopVia\d|Via\d|Cont)", via)
    if found is None:
        sys.exit(f"layer_diff.py: no layer known for via {via}")
    return found.group(1)


# Each net's routing as a count of (layer, piece) items: a wire segment
# between two points, or a via at a point
def routing(text, name):
    defined = via_layers(text)
    nets = {}
    for entry in re.split(r"^\s*-\s+", section(text, name), flags=re.M)[1:]:
        net = entry.split()[0]
        items = Counter()
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
            statement = statement.split("+")[0].split(";")[0]
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            patch = False
            for token in tokens[1:]:
                if patch:
                    items[(layer, f"rect{token}@{last}")] += 1
                    patch = False
                    continue
                if token == "RECT":
                    patch = True
                    continue
                point = POINT.fullmatch(token)
                if point:
                    x, y = point.groups()
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    current = (x, y)
                    if last is not None and current != last:
                        items[(layer, f"{last}-{current}")] += 1
                    elif last is None:
                        items[(layer, f"{current}")] += 1
                    last = current
                elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and last is not None and not token.isdigit():
                    items[(cut_layer(token, defined), f"{token}@{last}")] += 1
        nets[net] = items
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets and layers that differ between two routed DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before_text = Path(args.before).read_text()
    after_text = Path(args.after).read_text()

    layers = Counter()
    changed = []
    for name in ("NETS", "SPECIALNETS"):
        before = routing(before_text, name)
        after = routing(after_text, name)
        for net in sorted(set(before) | set(after)):
            old = before.get(net, Counter())
            new = after.get(net, Counter())
            if old != new:
                changed.append(net)
                for layer, _ in (old - new) + (new - old):
                    layers[layer] += 1
    print(f"{len(changed)} nets with different routing: {' '.join(changed)}")
    print("layers with different shapes: " + (", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
                                              or "none"))


main()
