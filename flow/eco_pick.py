import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BIN = 50000
DBU = 1000


def read_guides(path):
    guides = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            name = line.strip()
            if not name:
                continue
            if next(lines).strip() != "(":
                sys.exit(f"ERROR {path}: no opening bracket after {name}")
            boxes = []
            for line in lines:
                fields = line.split()
                if fields == [")"]:
                    break
                if len(fields) != 5:
                    sys.exit(f"ERROR {path}: unparsed guide line for {name}: {line.strip()}")
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            guides[name] = boxes
    return guides


def index_guides(guides):
    bins = defaultdict(list)
    for name, boxes in guides.items():
        for x0, y0, x1, y1, layer in boxes:
            for i in range(x0 // BIN, x1 // BIN + 1):
                for j in range(y0 // BIN, y1 // BIN + 1):
                    bins[i, j].append((x0, y0, x1, y1, layer, name))
    return bins


def nets_near(bins, box, layers):
    x0, y0, x1, y1 = box
    found = set()
    for i in range(x0 // BIN, x1 // BIN + 1):
        for j in range(y0 // BIN, y1 // BIN + 1):
            for gx0, gy0, gx1, gy1, layer, name in bins.get((i, j), ()):
                if layer in layers and gx0 < x1 and x0 < gx1 and gy0 < y1 and y0 < gy1:
                    found.add(name)
    return found


# Router report: a type line, a sources line and a box line for each violation.
def read_violations(path):
    violations = []
    with open(path) as report:
        text = report.read()
    for block in text.split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            sys.exit(f"ERROR {path}: unparsed violation: {block.strip()[:200]}")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        corners = [round(float(value) * DBU) for value in box.groups()[:4]]
        violations.append((nets, corners, box.group(5)))
    return violations


def read_names(path):
    with open(path) as source:
        return {line.strip() for line in source if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--nets", action="append", default=[], help="file of nets routed again in any case")
    parser.add_argument("--cells", help="outlines of changed cells, in database units")
    parser.add_argument("--violations", help="router violation report of the previous round")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each violation")
    parser.add_argument("--fallback-guides", action="append", default=[],
                        help="older guides, in order, for nets of --known that the guides leave out")
    parser.add_argument("--known", help="file of the nets in the database")
    parser.add_argument("--out-guides", required=True)
    parser.add_argument("--out-nets", required=True)
    arguments = parser.parse_args()

    guides = read_guides(arguments.guides)
    # A later repair starts on a database that holds guides only for the nets of its last routing round.
    # The kept nets take their guides from the repair before and from the global route, so that the nets
    # over changed cells and beside violations can be found and routed again.
    if arguments.fallback_guides:
        if not arguments.known:
            sys.exit("ERROR --fallback-guides needs --known")
        known = read_names(arguments.known)
        for path in arguments.fallback_guides:
            added = 0
            for name, boxes in read_guides(path).items():
                if name in known and name not in guides:
                    guides[name] = boxes
                    added += 1
            print(f"guides of {added} more nets from {path}")
    bins = index_guides(guides)
    picked = set()
    for path in arguments.nets:
        picked |= read_names(path)
    print(f"nets routed again in any case: {len(picked)}")

    # NETS OVER CHANGED CELLS
    if arguments.cells:
        before = len(picked)
        with open(arguments.cells) as cells:
            for line in cells:
                box = [int(value) for value in line.split()]
                if len(box) != 4:
                    sys.exit(f"ERROR {arguments.cells}: unparsed cell outline: {line.strip()}")
                picked |= nets_near(bins, box, {"Metal1", "Metal2"})
        print(f"nets over changed cells: {len(picked) - before} more")

    # NETS BESIDE VIOLATIONS
    if arguments.violations:
        violations = read_violations(arguments.violations)
        margin = round(arguments.margin * DBU)
        before = len(picked)
        for nets, (x0, y0, x1, y1), layer in violations:
            if layer not in LAYERS:
                sys.exit(f"ERROR {arguments.violations}: violation on unknown layer {layer}")
            level = LAYERS.index(layer)
            near = set(LAYERS[max(0, level - 1):level + 2])
            picked |= {name for name in nets if name in guides}
            picked |= nets_near(bins, (x0 - margin, y0 - margin, x1 + margin, y1 + margin), near)
        print(f"violations: {len(violations)}, nets beside them: {len(picked) - before} more")

    missing = sorted(name for name in picked if name not in guides)
    if missing:
        sys.exit(f"ERROR {len(missing)} nets to route have no guides, first {missing[0]}")
    with open(arguments.out_guides, "w") as target:
        for name in sorted(picked):
            target.write(f"{name}\n(\n")
            for x0, y0, x1, y1, layer in guides[name]:
                target.write(f"{x0} {y0} {x1} {y1} {layer}\n")
            target.write(")\n")
    with open(arguments.out_nets, "w") as target:
        target.write("".join(f"{name}\n" for name in sorted(picked)))
    print(f"nets to route: {len(picked)}")


main()
