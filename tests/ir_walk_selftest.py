#!/usr/bin/env python3
"""Self-test of the IR split's walk (flow/ir_split.py) on two small grids: one whose cell sits on a flat
stretch of its rail, which the walk must cross, and one whose only way out rises by 2 uV, which it must refuse."""
import contextlib
import io
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import ir_split  # noqa: E402


def grid(rise):
    """A cell's two terminals on one M1 rail node, held at one voltage (9.105 mV of drop); the rail node's only
    neighbours are the terminals and an M2 node at 9.105 mV plus rise, which an M2 node nearer the supply
    follows, then an M3 stretch to a node at the supply."""
    names = ["ITermNode_M1_0_0", "ITermNode_M1_54_0", "Node_M1_27_0", "Node_M2_27_0", "Node_M2_27_100",
             "Node_M3_27_100", "Node_M3_27_200"]
    drop = [9.105e-3, 9.105e-3, 9.105e-3, 9.105e-3 + rise, 5.0e-3, 2.0e-3, 0.0]
    links = [(0, 2), (1, 2), (2, 3), (3, 4), (4, 5), (5, 6)]
    neighbours = [[] for _ in names]
    for a, b in links:
        neighbours[a].append(b)
        neighbours[b].append(a)
    return names, drop, neighbours


def run(rise):
    names, drop, neighbours = grid(rise)
    out = io.StringIO()
    with contextlib.redirect_stdout(out):
        try:
            booked, layers, flats = ir_split.walk(0, neighbours, drop, names)
        except SystemExit:
            return None, out.getvalue().strip()
    return (booked, layers, flats), out.getvalue().strip()


failures = 0
result, text = run(0.5e-6)
total = sum(result[0].values()) if result else None
if result is None or abs(total - 9.105e-3) > 1e-12 or len(result[2]) != 1:
    print(f"CHECK ir_walk_flat FAIL a flat stretch rising 0.5 uV was not crossed whole: {text or result}")
    failures += 1
else:
    print(f"CHECK ir_walk_flat PASS crossed a flat stretch rising 0.5 uV, steps adding to {1000 * total:.3f} mV")
result, text = run(2e-6)
if result is not None or "no way out within 1 uV" not in text:
    print(f"CHECK ir_walk_rise FAIL a way out rising 2 uV was taken: {text or result}")
    failures += 1
else:
    print(f"CHECK ir_walk_rise PASS a way out rising 2 uV was refused: {text}")
sys.exit(1 if failures else 0)
