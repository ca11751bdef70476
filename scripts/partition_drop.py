"""Static drop of the top's M7 grid at the hardened partitions' supply pins.

Run as `openroad -python scripts/partition_drop.py ...` from the repository
root (make check-partition-drop). For each partition instance and supply
net it builds a resistor mesh of the top's M7 straps over the instance, the
partition's M6 pin stripes (from its LEF, placed as the instance is) and a
V6 via at every crossing of the two. The SoC's feed points (signoff's
power.sources) hold the supply. The partition's current (its power at the
supply voltage) is drawn evenly from every crossing, as the partition's own
grid spreads it, and the mesh is solved for each node's drop. The check
fails when a partition's drop exceeds the limit, or when anything it needs
is missing.

Resistances are the platform's (setRC.tcl): per um of a minimum-width wire,
scaled by the width drawn, and per via cut, one cut a crossing.
"""

import argparse
import json
import sys
import tomllib

import numpy as np
import odb

# ohm per um at minimum width, and ohm per cut (the platform's setRC.tcl)
RESISTANCE = {"M6": 11.8619, "M7": 12.5311, "V6": 8.20}


def fail(message):
    print(f"partition_drop: FAIL {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.NET")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=REPORT: a partition and its sign-off report.json, whose power_mw counts")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report")
    return parser.parse_args()


ORIENTATION = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def place(transform, x0, y0, x1, y1):
    """A master's rectangle in the block, by the instance's orientation and offset."""
    name = transform.getOrient()
    offset = transform.getOffset()
    corners = [ORIENTATION[name](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + offset[0] for x, y in corners]
    ys = [y + offset[1] for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def solve(count, edges, fixed, load):
    """Drops of a resistor mesh: edges (i, j, conductance), fixed nodes at 0."""
    rows = np.array([edge[0] for edge in edges])
    cols = np.array([edge[1] for edge in edges])
    conductance = np.array([edge[2] for edge in edges])
    diagonal = np.zeros(count)
    np.add.at(diagonal, rows, conductance)
    np.add.at(diagonal, cols, conductance)
    free = np.ones(count, dtype=bool)
    free[list(fixed)] = False

    def apply(vector):
        result = diagonal * vector
        np.add.at(result, rows, -conductance * vector[cols])
        np.add.at(result, cols, -conductance * vector[rows])
        result[~free] = 0.0
        return result

    # the drop rises where current is drawn: A v = i on the free nodes
    rhs = np.where(free, load, 0.0)
    drop = np.zeros(count)
    residual = rhs - apply(drop)
    inverse = np.where(free, 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    norm = np.linalg.norm(rhs)
    for _ in range(20 * count):
        if np.linalg.norm(residual) <= 1e-10 * norm:
            return drop
        product = apply(direction)
        step = rz / (direction @ product)
        drop += step * direction
        residual -= step * product
        z = inverse * residual
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    fail("the mesh solution did not converge")


def main():
    args = arguments()
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    if database.getTech() is None:
        fail("no technology LEF")
    odb.read_def(database.getTech(), args.def_file)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"cannot read {args.def_file}")
    dbu = block.getDbUnitsPerMicron()
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})

    powers = {}
    for entry in args.partition:
        master, _, report = entry.partition("=")
        with open(report) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} gives no power_mw")
        powers[master] = figures["power_mw"]
    if not powers:
        fail("no --partition")

    tech = database.getTech()
    min_width = {name: tech.findLayer(name).getWidth() / dbu for name in ("M6", "M7")}
    lines = []
    worst = 0.0
    for net_name in args.nets.split(","):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name}")
        feeds = sources.get(net_name)
        if not feeds:
            fail(f"no feed points for {net_name} in {args.sources}")
        feeds = [(round(x * dbu), round(y * dbu)) for layer, x, y in feeds if layer == "M7"]
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not straps:
            fail(f"{net_name} has no M7 strap")

        instances = [inst for inst in block.getInsts() if inst.getMaster().getName() in powers]
        if len(instances) == 0:
            fail("no instance of " + ", ".join(powers))
        for inst in instances:
            master = inst.getMaster()
            transform = inst.getTransform()
            stripes = []
            for mterm in master.getMTerms():
                if mterm.getName() != net_name:
                    continue
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is None or box.getTechLayer().getName() != "M6":
                            continue
                        stripes.append(place(transform, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not stripes:
                fail(f"{inst.getName()} has no M6 pin of {net_name}")
            outline = inst.getBBox()
            low, high = outline.yMin() - 20 * dbu, outline.yMax() + 20 * dbu

            nodes = {}
            edges = []

            def node(key):
                if key not in nodes:
                    nodes[key] = len(nodes)
                return nodes[key]

            # M7 straps over the instance, with nodes at stripe crossings and feeds
            crossings = []
            fixed = set()
            for x0, y0, x1, y1 in straps:
                x = (x0 + x1) // 2
                if x < outline.xMin() or x > outline.xMax():
                    continue
                top, bottom = min(y1, high), max(y0, low)
                if top <= bottom:
                    continue
                width = (x1 - x0) / dbu
                points = {bottom, top}
                for s in stripes:
                    sy = (s[1] + s[3]) // 2
                    if s[0] <= x <= s[2] and bottom <= sy <= top:
                        points.add(sy)
                        crossings.append((x, sy, s))
                strap_feeds = [fy for fx, fy in feeds if abs(fx - x) <= 2 and bottom <= fy <= top]
                points.update(strap_feeds)
                ordered = sorted(points)
                for a, b in zip(ordered, ordered[1:]):
                    length = (b - a) / dbu
                    if length > 0:
                        resistance = RESISTANCE["M7"] * length * min_width["M7"] / width
                        edges.append((node(("M7", x, a)), node(("M7", x, b)), 1.0 / resistance))
                for fy in strap_feeds:
                    fixed.add(node(("M7", x, fy)))
            if not fixed:
                fail(f"{inst.getName()}: no feed point on the M7 straps over it")
            if not crossings:
                fail(f"{inst.getName()}: no M7 strap crosses its {net_name} pins")

            # M6 stripes between crossings, and a via at each crossing
            by_stripe = {}
            for x, y, s in crossings:
                by_stripe.setdefault(s, set()).add(x)
                edges.append((node(("M6", x, y)), node(("M7", x, y)), 1.0 / RESISTANCE["V6"]))
            for s, xs in by_stripe.items():
                y = (s[1] + s[3]) // 2
                width = (s[3] - s[1]) / dbu
                ordered = sorted(xs)
                for a, b in zip(ordered, ordered[1:]):
                    resistance = RESISTANCE["M6"] * ((b - a) / dbu) * min_width["M6"] / width
                    edges.append((node(("M6", a, y)), node(("M6", b, y)), 1.0 / resistance))

            # the partition's current, drawn evenly at every crossing
            taps = [node(("M6", x, y)) for x, y, s in crossings]
            current = powers[master.getName()] / 1000.0 / args.volts
            load = np.zeros(len(nodes))
            np.add.at(load, taps, current / len(taps))

            # every node must reach a feed
            neighbours = [[] for _ in range(len(nodes))]
            for i, j, g in edges:
                neighbours[i].append(j)
                neighbours[j].append(i)
            seen = set(fixed)
            stack = list(fixed)
            while stack:
                for other in neighbours[stack.pop()]:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
            if len(seen) != len(nodes):
                fail(f"{inst.getName()} {net_name}: {len(nodes) - len(seen)} nodes reach no feed point")

            drop = solve(len(nodes), edges, fixed, load)
            tap_drop = drop[taps]
            pct = 100.0 * tap_drop.max() / args.volts
            worst = max(worst, pct)
            at = crossings[int(np.argmax(tap_drop))]
            line = (f"{inst.getName()} {net_name}: {current * 1000:.1f} mA over {len(taps)} crossings, "
                    f"{len(fixed)} feed points; drop max {tap_drop.max() * 1000:.2f} mV ({pct:.3f}%) "
                    f"at ({at[0] / dbu:.2f}, {at[1] / dbu:.2f}), mean {tap_drop.mean() * 1000:.2f} mV")
            print(f"partition_drop: {line}")
            lines.append(line)

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("".join(line + "\n" for line in lines))
    if worst > args.limit_pct:
        fail(f"worst drop {worst:.3f}% at a partition's pins, over the limit of {args.limit_pct}%")
    print(f"partition_drop: PASS worst drop {worst:.3f}% at the partitions' pins, limit {args.limit_pct}%")


main()
