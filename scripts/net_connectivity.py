# -----------------------------------------------------------------------------
# net_connectivity.py  Routed connectivity of named nets from the DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import odb


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    return parser.parse_args()


def net_statement(def_file, name):
    text = []
    inside = False
    with open(def_file) as source:
        for line in source:
            if not inside and re.match(r"\s*- " + re.escape(name) + r" ", line):
                inside = True
            if inside:
                text.append(line)
                if line.rstrip().endswith(";"):
                    break
    if not text:
        sys.exit(f"net-connectivity: FAIL  {name} not in the DEF")
    return " ".join(text)


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    failed = 0

    with open(args.nets) as source:
        names = source.read().split()
    if not names:
        print("net-connectivity: PASS  the extraction left no net in pieces")
        return

    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"net-connectivity: FAIL  {name} not in the database")
        statement = net_statement(args.def_file, name)
        routed = statement.split("+ ROUTED", 1)
        if len(routed) < 2:
            print(f"net-connectivity: FAIL  {name} has no routing")
            failed += 1
            continue

        # Shapes as (layer, x0, y0, x1, y1), from each path of the route, and
        # the shapes of each via
        shapes = []
        vias = []
        for path in re.split(r"\bNEW\b", routed[1]):
            tokens = path.replace(";", " ").split()
            layer = tech.findLayer(tokens[0])
            if layer is None:
                sys.exit(f"net-connectivity: FAIL  unknown layer in {name}: {tokens[0]}")
            half = layer.getWidth() // 2
            points = []
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    x, y = tokens[position + 1], tokens[position + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    position += 4
                elif token == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:position + 6])
                    x, y = points[-1]
                    shapes.append((layer.getName(), x + dx0, y + dy0, x + dx1, y + dy1))
                    position += 7
                elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                    position += 2 if token != "TAPER" else 1
                else:
                    via = tech.findVia(token) or block.findVia(token)
                    if via is None:
                        sys.exit(f"net-connectivity: FAIL  unknown via in {name}: {token}")
                    x, y = points[-1]
                    first = len(shapes)
                    for box in via.getBoxes():
                        shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                       x + box.xMax(), y + box.yMax()))
                    vias.append(range(first, len(shapes)))
                    position += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes.append((layer.getName(), min(x0, x1) - half, min(y0, y1) - half,
                               max(x0, x1) + half, max(y0, y1) + half))
            if len(points) == 1:
                x, y = points[0]
                shapes.append((layer.getName(), x, y, x, y))

        # Pins take their own layer shapes at the placed orientation
        pins = []
        for iterm in net.getITerms():
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in iterm.getGeometries():
                pins.append((pin, (layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))

        items = shapes + [shape for _, shape in pins]
        parent = list(range(len(items)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(items)):
            for second in range(first + 1, len(items)):
                if overlaps(items[first], items[second]):
                    parent[find(first)] = find(second)

        # A via joins the layers of its own boxes
        for boxes in vias:
            for index in boxes:
                parent[find(index)] = find(boxes[0])

        groups = {}
        for offset, (pin, _) in enumerate(pins):
            groups.setdefault(find(len(shapes) + offset), set()).add(pin)
        if len(groups) == 1:
            print(f"net-connectivity: PASS  {name}: {len(shapes)} route shapes join all "
                  f"{len(set(pin for pin, _ in pins))} pins")
        else:
            failed += 1
            parts = "; ".join(", ".join(sorted(group)) for group in groups.values())
            print(f"net-connectivity: FAIL  {name} in {len(groups)} pieces: {parts}")

    # openroad's Python takes any SystemExit for a failure, so a pass returns
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
