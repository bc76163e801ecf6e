#!/usr/bin/env python3
"""Where the worst static drop of one supply net lies, and how it splits over the grid's layers."""
import argparse
import heapq
import re
import sys
from collections import defaultdict

import numpy

# Layer groups of the grid. A via counts with the group of the straps that it joins from below, except the
# M8 to M9 cuts, which belong to the mesh.
GROUPS = {
    "M9": "mesh", "M8": "mesh", "M8-M9": "mesh",
    "M7": "straps", "M6": "straps", "M5": "straps", "M7-M8": "straps", "M6-M7": "straps", "M5-M6": "straps",
    "M4": "rails", "M3": "rails", "M2": "rails", "M1": "rails",
    "M4-M5": "rails", "M3-M4": "rails", "M2-M3": "rails", "M1-M2": "rails", "terminal": "rails",
}
GROUP_NAMES = {
    "mesh": "M8 and M9 mesh, M8 to M9 vias",
    "straps": "M5 and M6 straps, vias from M5 to M8",
    "rails": "M1 and M2 rails, macro pins (M4), vias from M1 to M5",
}
MACROS = re.compile(r"^(fakeram|fakeregfile)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NODE = re.compile(r"^(ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)$")


def fail(message):
    print(f"ir_split: {message}")
    sys.exit(1)


def layer_number(layer):
    return int(layer[1:])


def read_spice(path):
    """Resistors of the grid as written by write_pg_spice: names, index pairs and ohms."""
    index = {}
    names = []
    first, second, ohms = [], [], []
    sinks_seen = False
    with open(path) as spice:
        for line in spice:
            if line.startswith("R"):
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith("R="):
                    fail(f"{path}: unreadable resistor line: {line.strip()}")
                ends = []
                for name in fields[1:3]:
                    if name not in index:
                        if not NODE.match(name):
                            fail(f"{path}: unreadable node name {name}")
                        index[name] = len(names)
                        names.append(name)
                    ends.append(index[name])
                first.append(ends[0])
                second.append(ends[1])
                ohms.append(float(fields[3][2:]))
            elif line.startswith("* Sinks"):
                sinks_seen = True
    if not first:
        fail(f"{path} holds no resistor")
    if not sinks_seen:
        fail(f"{path} ends inside the resistor section")
    return index, names, numpy.array(first), numpy.array(second), numpy.array(ohms)


def read_voltages(path, dbu):
    """Voltage of every instance terminal node, keyed by its node name."""
    voltages = {}
    owners = {}
    with open(path) as table:
        header = table.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path}: unreadable line {line.strip()}")
            instance, _, layer, x, y, volts = fields
            name = f"ITermNode_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}"
            voltages[name] = float(volts)
            owners.setdefault(name, []).append(instance)
    if not voltages:
        fail(f"{path} holds no terminal")
    return voltages, owners


def solve(count, first, second, conductance, fixed, values):
    """Node voltages with the terminal and source nodes held, by conjugate gradients on the free nodes."""
    free = numpy.flatnonzero(~fixed)
    position = numpy.full(count, -1)
    position[free] = numpy.arange(free.size)
    voltage = numpy.where(fixed, values, 0.0)

    both = ~fixed[first] & ~fixed[second]
    pairs_a = position[first[both]]
    pairs_b = position[second[both]]
    pairs_g = conductance[both]
    diagonal = numpy.zeros(free.size)
    right = numpy.zeros(free.size)
    for near, far in ((first, second), (second, first)):
        touching = ~fixed[near]
        numpy.add.at(diagonal, position[near[touching]], conductance[touching])
        held = touching & fixed[far]
        numpy.add.at(right, position[near[held]], conductance[held] * values[far[held]])

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(pairs_a, weights=pairs_g * vector[pairs_b], minlength=free.size)
        result -= numpy.bincount(pairs_b, weights=pairs_g * vector[pairs_a], minlength=free.size)
        return result

    estimate = numpy.full(free.size, values[fixed].mean())
    residual = right - apply(estimate)
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    limit = 1e-12 * numpy.linalg.norm(right)
    for _ in range(20000):
        if numpy.linalg.norm(residual) < limit:
            break
        image = apply(direction)
        scale = product / (direction @ image)
        estimate += scale * direction
        residual -= scale * image
        step = residual / diagonal
        next_product = residual @ step
        direction = step + (next_product / product) * direction
        product = next_product
    else:
        fail("the solve did not converge in 20,000 steps")
    voltage[free] = estimate
    return voltage


def compare_currents(path, index, first, second, conductance, voltage, dbu):
    """Worst difference between our currents and the analysis's own, on the segments that carry 10 uA or more.
    The terminal voltages come rounded to 1 uV, which leaves a few percent on the smallest currents."""
    parallel = defaultdict(float)
    for a, b, g in zip(first, second, conductance):
        parallel[(a, b)] += g
    theirs = defaultdict(float)
    rows = 0
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                fail(f"{path}: unreadable line {line.strip()}")
            ends = []
            for layer, x, y in (fields[0:3], fields[3:6]):
                name = f"Node_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}"
                if name not in index:
                    fail(f"{path}: node {name} is not in the grid netlist")
                ends.append(index[name])
            theirs[tuple(ends)] += float(fields[6])
            rows += 1
    worst = 0.0
    compared = 0
    for (a, b), current in theirs.items():
        ours = parallel.get((a, b), parallel.get((b, a)))
        if ours is None:
            fail(f"{path}: a segment is not in the grid netlist")
        ours *= abs(voltage[a] - voltage[b])
        if current >= 1e-5:
            worst = max(worst, abs(ours - current) / current)
            compared += 1
    return rows, compared, worst


def link_name(node, other, names):
    a = NODE.match(names[node]).group(2)
    b = NODE.match(names[other]).group(2)
    if a == b:
        return a
    low, high = sorted((a, b), key=layer_number)
    return f"{low}-{high}"


# The analysis gives terminal voltages rounded to 1 uV, so the terminals of one cell on one rail may be held at
# the same voltage, and the rail nodes between them are then a flat stretch whose differences are the solver's
# residue (about 1e-11 V). The walk crosses such a stretch by the lowest way out, rising by at most FLAT_RISE.
FLAT_RISE = 1e-6


def book(links, node, other, drop, names):
    """Book the step from node to other to the layer, via or terminal link that it crosses."""
    link = "terminal" if names[node].startswith("ITerm") else link_name(node, other, names)
    if link not in GROUPS:
        fail(f"no layer group for {link}")
    links[link] += drop[node] - drop[other]


def way_out(stuck, neighbours, drop):
    """From a node with no neighbour nearer the supply, the nodes to the first one nearer the supply than it,
    searched lowest drop first, and the largest rise above the stuck node on the way."""
    parent = {stuck: stuck}
    frontier = [(drop[stuck], stuck)]
    while frontier:
        value, node = heapq.heappop(frontier)
        if value < drop[stuck]:
            steps = []
            while node != stuck:
                steps.append(node)
                node = parent[node]
            steps.reverse()
            rise = max(drop[step] for step in steps) - drop[stuck]
            return steps, rise
        for other in neighbours[node]:
            if other not in parent:
                parent[other] = node
                heapq.heappush(frontier, (drop[other], other))
    return None, None


def walk(start, neighbours, drop, names):
    """From a terminal, always on to the neighbour nearest the supply, until a held M9 node is reached. The
    steps add up to the terminal's drop, and each is booked to the layer or via that it crosses. A flat stretch
    is crossed by way_out, and the crossings are counted."""
    links = defaultdict(float)
    layers = []
    flats = []
    node = start
    while drop[node] > 0.0:
        best = min(neighbours[node], key=lambda other: drop[other])
        if drop[best] < drop[node]:
            steps = [best]
        else:
            steps, rise = way_out(node, neighbours, drop)
            if steps is None or rise > FLAT_RISE:
                fail(f"the walk stopped at {names[node]}, which has no neighbour nearer the supply and no way "
                     f"out within {1e6 * FLAT_RISE:.0f} uV")
            flats.append(rise)
        for step in steps:
            book(links, node, step, drop, names)
            node = step
            layer = NODE.match(names[node]).group(2)
            if not layers or layer != layers[-1]:
                layers.append(layer)
    return links, layers, flats


def unit_of(instance):
    match = re.match(r"^\\?(u_[A-Za-z0-9_]+)[./]", instance)
    return match.group(1) if match else "top"


def report(label, start, neighbours, drop, names, owners, masters, supply, dbu):
    match = NODE.match(names[start])
    x = int(match.group(3)) / dbu
    y = int(match.group(4)) / dbu
    instances = sorted(owners[names[start]])
    shown = ", ".join(f"{name} ({masters.get(name, '?')}, unit {unit_of(name)})" for name in instances[:2])
    if len(instances) > 2:
        shown += f" and {len(instances) - 2} more"
    links, layers, flats = walk(start, neighbours, drop, names)
    total = drop[start]
    print(f"{label}: {1000 * total:.2f} mV ({100 * total / supply:.2f}%) at ({x:.3f}, {y:.3f}) um, on {shown}")
    print(f"  path to the pins: {' '.join(reversed(layers))}")
    print(f"  {'part of the grid':<58} {'mV':>7} {'% of supply':>12}")
    for group in ("mesh", "straps", "rails"):
        share = sum(value for link, value in links.items() if GROUPS.get(link, "rails") == group)
        print(f"  {GROUP_NAMES[group]:<58} {1000 * share:7.2f} {100 * share / supply:12.3f}")
    detail = sorted(links.items(), key=lambda item: -item[1])
    print("  by layer and via: " + ", ".join(f"{link} {1000 * value:.2f}" for link, value in detail if value >= 5e-5)
          + " mV")
    if flats:
        stretches = "1 flat stretch" if len(flats) == 1 else f"{len(flats)} flat stretches"
        print(f"  the walk crossed {stretches} between terminals held at one voltage, rising by at most "
              f"{1e6 * max(flats):.6f} uV on the way")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--spice", required=True, help="the grid as write_pg_spice gives it")
    parser.add_argument("--currents", required=True, help="the analysis's -em_outfile")
    parser.add_argument("--voltages", required=True, help="the analysis's -voltage_file")
    parser.add_argument("--masters", required=True, help="instance and master, one pair a line")
    args = parser.parse_args()

    source_volts = 0.0 if args.net == "VSS" else args.supply
    index, names, first, second, ohms = read_spice(args.spice)
    terminal_volts, owners = read_voltages(args.voltages, args.dbu)
    masters = {}
    with open(args.masters) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 2:
                fail(f"{args.masters}: unreadable line {line.strip()}")
            masters[fields[0]] = fields[1]

    # Held nodes: every instance terminal at the analysis's own voltage, and the pins at the supply. The solver
    # feeds a pin over its whole shape, and the pins cover the M9 straps from end to end, so every M9 node is
    # held. The comparison of currents below would fail if that were not so.
    count = len(names)
    fixed = numpy.zeros(count, dtype=bool)
    values = numpy.zeros(count)
    top = max(layer_number(NODE.match(name).group(2)) for name in names)
    for number, name in enumerate(names):
        match = NODE.match(name)
        if match.group(1) == "ITerm":
            if name not in terminal_volts:
                fail(f"terminal node {name} has no voltage in {args.voltages}")
            fixed[number] = True
            values[number] = terminal_volts[name]
        elif match.group(1) == "BPin" or layer_number(match.group(2)) == top:
            fixed[number] = True
            values[number] = source_volts

    conductance = 1.0 / ohms
    voltage = solve(count, first, second, conductance, fixed, values)
    drop = numpy.abs(voltage - source_volts)

    # The analysis lists every resistor of the grid except the links to terminals and pins.
    grid = numpy.array([not name.startswith(("ITerm", "BPin")) for name in names])
    inner = grid[first] & grid[second]
    rows, compared, worst_error = compare_currents(args.currents, index, first[inner], second[inner],
                                                   conductance[inner], voltage, args.dbu)
    if rows != int(numpy.count_nonzero(inner)):
        fail(f"{args.spice} has {int(numpy.count_nonzero(inner))} grid resistors, {args.currents} {rows}")
    if worst_error > 0.01:
        fail(f"our currents differ from the analysis's by up to {100 * worst_error:.2f}%")

    neighbours = [[] for _ in range(count)]
    for a, b in zip(first, second):
        neighbours[a].append(b)
        neighbours[b].append(a)

    terminals = [number for number, name in enumerate(names) if name.startswith("ITerm")]
    worst = max(terminals, key=lambda number: drop[number])
    cells = [number for number in terminals
             if not any(MACROS.match(masters.get(owner, "")) or PHYSICAL.match(masters.get(owner, ""))
                        for owner in owners[names[number]])]
    worst_cell = max(cells, key=lambda number: drop[number])

    print(f"{args.net}, node voltages solved again from the grid with every terminal held at the analysis's "
          f"voltage ({count} nodes). Our currents lie within {100 * worst_error:.2f}% of the analysis's on the "
          f"{compared} segments that carry 10 uA or more.")
    report(f"{args.net} worst drop", worst, neighbours, drop, names, owners, masters, args.supply, args.dbu)
    if worst_cell != worst:
        report(f"{args.net} worst drop at a standard cell", worst_cell, neighbours, drop, names, owners, masters,
               args.supply, args.dbu)


if __name__ == "__main__":
    main()
