# ==============================================================================
# trunk_route.py  Clock trunks routed by script on M5 and M6, as fixed wires
# ==============================================================================
#
# Run as: openroad -python -exit flow/trunk_route.py IN.odb NETS OUT.odb REPORT RIP THREADS
#
# The chip rules keep every clock net above the leaf level (a trunk net) on
# M5 and M6, with nothing on another layer but the via stack over each of its
# pins (the rule report's test: M1 to M4 shapes within 80 nm of the pin). The
# detailed router reaches such pins over M2 to M4 pieces beside them and has no
# per-net layer range, so this script routes the trunk nets itself on the
# routed database:
#
#   1. every wire except the trunk nets' own is an obstacle, with the power
#      grid, the macros and the cells' M2 and via shapes;
#   2. each pin of a trunk net gets a via stack to an M5 landing, from its M1
#      shape (V1-V4) or from its own M2 shape (V2-V4, the M2 clock pin of the
#      larger clock gates), with the pads on their tracks, at minimum area
#      and within the rule's window round the pin;
#   3. the landings of each net are joined by a maze search on the M5 and M6
#      track crossings, M5 running vertically and M6 horizontally, clear of the
#      obstacles by the technology LEF's spacing (side, end of line, corner and
#      wide-metal spacing, taken conservatively as rectangles). A landing that
#      the free grid does not reach is joined across signal wires, which are
#      rerouted afterwards;
#   4. the net's shapes are checked against each other piece of its own
#      metal by the same spacing, and the net is routed again without the
#      grid places at fault;
#   5. the net's old wire is replaced by the new one, encoded as a tree and
#      marked FIXED, which the detailed router keeps.
#
# A net that fails behind others is routed again ahead of them. One that
# still fails keeps its old wire, which then becomes an obstacle, and the
# routed nets are searched again without it. The report lists each net's
# result. The detailed router repairs the other nets' spacing to the new
# wires afterwards (flow/trunks.tcl).

import heapq
import os
import re
import subprocess
import sys
import time

import numpy as np
import odb

IN_DB, NETS_FILE, OUT_DB, REPORT, RIP_LIST, THREADS = sys.argv[1:7]

db = odb.dbDatabase.create()
odb.read_db(db, IN_DB)
block = db.getChip().getBlock()
tech = db.getTech()
DBU = tech.getDbUnitsPerMicron()
assert DBU == 1000, "the rules below are written in nm"

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
LAYER_INDEX = {name: index for index, name in enumerate(LAYERS)}
METAL = {"M2", "M3", "M4", "M5", "M6"}
CUTS = {"V1", "V2", "V3", "V4", "V5"}

# Spacing from the technology LEF, in nm: side (parallel run), end of line
# (line end towards a shape along the layer's direction; the end-to-end value),
# corner (taken as the end value, which is larger), and the spacing to a wide
# shape (SPACINGTABLE row for a width above the minimum).
RULES = {
    "M2": dict(vertical=False, side=18, end=31, wide_width=10**9, wide=18),
    "M3": dict(vertical=True, side=18, end=31, wide_width=10**9, wide=18),
    "M4": dict(vertical=False, side=24, end=40, wide_width=25, wide=72),
    "M5": dict(vertical=True, side=24, end=40, wide_width=25, wide=72),
    "M6": dict(vertical=False, side=32, end=40, wide_width=33, wide=72),
}
CUT_SPACING = {"V1": 18, "V2": 18, "V3": 34, "V4": 34, "V5": 34}
MIN_LENGTH = {"M2": 37, "M3": 37, "M4": 84, "M5": 84, "M6": 69}
PIN_REACH = 80      # the rule report's window round a pin
VIA_NAMES = {"V1": "VIA12", "V2": "VIA23", "V3": "VIA34", "V4": "VIA45", "V5": "VIA56"}

VIAS = {}
for cut, name in VIA_NAMES.items():
    via = tech.findVia(name)
    boxes = {}
    for box in via.getBoxes():
        boxes[box.getTechLayer().getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    VIAS[cut] = (via, boxes)


def via_rects(cut, x, y):
    """The via's shapes placed at (x, y), as (layer, rect)."""
    return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in VIAS[cut][1].items()]


def tracks(layer_name):
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if RULES[layer_name]["vertical"]:
        return np.array(sorted(set(grid.getGridX())), dtype=np.int64)
    return np.array(sorted(set(grid.getGridY())), dtype=np.int64)


TRACKS = {name: tracks(name) for name in ["M2", "M3", "M4", "M5", "M6"]}

log_lines = []


def log(text):
    print(text, flush=True)
    log_lines.append(text)


# ------------------------------------------------------------------------------
# Obstacles: a bin index of rectangles per layer, each with an owner
# ------------------------------------------------------------------------------

BIN = 2000
FOREIGN = -2
SIGNAL_BASE = 1 << 20     # owners from here up are signal nets, which may be rerouted


class Shapes:
    def __init__(self, layers=LAYERS):
        self.bins = {layer: {} for layer in layers}
        self.by_owner = {}

    def add(self, layer, rect, owner):
        if layer not in self.bins:
            return
        x0, y0, x1, y1 = rect
        entry = (x0, y0, x1, y1, owner)
        if isinstance(owner, int) and owner >= SIGNAL_BASE:
            self.by_owner.setdefault(owner, []).append((layer, entry))
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[layer].setdefault((bx, by), []).append(entry)

    def near(self, layer, rect, reach):
        x0, y0, x1, y1 = rect
        seen = set()
        bins = self.bins[layer]
        for bx in range((x0 - reach) // BIN, (x1 + reach) // BIN + 1):
            for by in range((y0 - reach) // BIN, (y1 + reach) // BIN + 1):
                for entry in bins.get((bx, by), ()):
                    if entry not in seen:
                        seen.add(entry)
                        yield entry


def clearance(layer, ours, theirs):
    """Required gaps (x, y) between two shapes of one layer, as rectangles."""
    if layer in CUTS:
        s = CUT_SPACING[layer]
        return s, s
    rule = RULES[layer]
    width_ours = min(ours[2] - ours[0], ours[3] - ours[1])
    width_theirs = min(theirs[2] - theirs[0], theirs[3] - theirs[1])
    if max(width_ours, width_theirs) >= rule["wide_width"]:
        return rule["wide"], rule["wide"]
    if rule["vertical"]:
        return rule["side"], rule["end"]
    return rule["end"], rule["side"]


def conflicts(layer, rect):
    """True if rect on layer is too close to any shape already placed.

    Shapes of the same net count too: a pad beside another pad of its own net
    breaks the spacing in the layout as well."""
    return blockers(layer, rect) is None or bool(blockers(layer, rect))


# Corner spacing (shapes apart in both directions, as a distance) and the
# end-of-line keep-out (a shape with an end within the side extension of a
# line end and the forward or backward extension along it), from the
# technology LEF's LEF58 properties, in nm.
CORNER = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40}
EOL_KEEPOUT = {"M2": (12.5, 31), "M3": (12.5, 31), "M4": (24.25, 48), "M5": (24.25, 48), "M6": (32.25, 50)}


def too_close(layer, rect, other):
    x0, y0, x1, y1 = other
    sx, sy = clearance(layer, rect, other)
    if not (rect[0] < x1 + sx and x0 < rect[2] + sx and rect[1] < y1 + sy and y0 < rect[3] + sy):
        # outside the spacing box; a corner can still be too near
        if layer not in CORNER:
            return False
        gx = max(x0 - rect[2], rect[0] - x1)
        gy = max(y0 - rect[3], rect[1] - y1)
        if gx > 0 and gy > 0 and gx * gx + gy * gy < CORNER[layer] ** 2:
            return True
    else:
        return True
    if layer in EOL_KEEPOUT:
        side, reach = EOL_KEEPOUT[layer]
        if RULES[layer]["vertical"]:
            gap_side = max(x0 - rect[2], rect[0] - x1)
            ours, theirs = (rect[1], rect[3]), (y0, y1)
        else:
            gap_side = max(y0 - rect[3], rect[1] - y1)
            ours, theirs = (rect[0], rect[2]), (x0, x1)
        # Shapes on one track face each other end to end, which the
        # keep-out covers too (gap_side is then negative).
        if gap_side < side:
            for end in ours:
                for other_end in theirs:
                    if abs(end - other_end) < reach:
                        return True
    return False


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def blockers(layer, rect, own=None, skip_own=False):
    """Signal nets whose shapes rect comes too close to, or None if a shape
    that cannot move (power grid, cell, macro, clock trunk) is too close.

    A shape of the trunk net own (its pins' shapes among them) that rect
    overlaps or abuts is the net's own metal, joined to rect; one that rect
    does not touch counts like any other, unless skip_own holds."""
    found = set()
    for x0, y0, x1, y1, other in shapes.near(layer, rect, 80):
        if own is not None and other == own and (skip_own or touching(rect, (x0, y0, x1, y1))):
            continue
        if too_close(layer, rect, (x0, y0, x1, y1)):
            if other < SIGNAL_BASE:
                return None
            found.add(other)
    return found


def rip(owner):
    """Takes a signal net's shapes out of the obstacles; the net is rerouted
    by the detailed router after this script (flow/trunks.tcl)."""
    for layer, entry in shapes.by_owner.get(owner, []):
        x0, y0, x1, y1, _ = entry
        if layer in ("M5", "M6", "V5"):
            rasterize(layer, (x0, y0, x1, y1), owner, -1)
        bins = shapes.bins[layer]
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                found = bins.get((bx, by))
                if found and entry in found:
                    found.remove(entry)


shapes = Shapes()

# Trunk nets to route
with open(NETS_FILE) as f:
    trunk_names = [line.strip() for line in f if line.strip()]
trunk_nets = []
for name in trunk_names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"trunk_route.py: no net {name}")
    trunk_nets.append(net)
trunk_id = {net.getName(): index for index, net in enumerate(trunk_nets)}


def via_boxes_of(shape_via, x, y):
    out = []
    for box in shape_via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        out.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return out


def wire_shapes(wire):
    """(layer, rect) of every shape of a routed wire, via enclosures included."""
    out = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                out.extend(via_boxes_of(via, item.point.x(), item.point.y()))
            else:
                out.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return out


started = time.time()
counts = {}


def add_obstacle(layer, rect, owner):
    if layer in shapes.bins:
        shapes.add(layer, rect, owner)
        counts[layer] = counts.get(layer, 0) + 1


# Special nets: the power grid
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for layer, rect in via_boxes_of(via, x, y):
                    add_obstacle(layer, rect, FOREIGN)
            else:
                add_obstacle(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), FOREIGN)

# Cells and macros: shapes on M2 and above, and the V1 cuts inside cells.
master_shapes = {}


def shapes_of_master(master):
    """The master's shapes on M2 and above: obstructions as a list, and pin
    shapes as {pin name: list}."""
    name = master.getName()
    if name in master_shapes:
        return master_shapes[name]
    obstructions = []
    for obs in master.getObstructions():
        layer = obs.getTechLayer()
        if layer is not None and layer.getName() in shapes.bins and layer.getName() != "M1":
            obstructions.append((layer.getName(), (obs.xMin(), obs.yMin(), obs.xMax(), obs.yMax())))
    pins = {}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in shapes.bins and layer.getName() != "M1":
                    pins.setdefault(mterm.getName(), []).append(
                        (layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    master_shapes[name] = (obstructions, pins)
    return master_shapes[name]


ORIENT = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def placed(transform, rect):
    turn = ORIENT[transform.getOrient()]
    dx, dy = transform.getOffset()
    ax, ay = turn(rect[0], rect[1])
    bx, by = turn(rect[2], rect[3])
    return (min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy)


# A pin's shapes on M2 and above belong to its net where that is a trunk net
# (some clock gates' CLK pins run on M2), and are foreign to every other.
for inst in block.getInsts():
    obstructions, pin_geometry = shapes_of_master(inst.getMaster())
    if not obstructions and not pin_geometry:
        continue
    transform = inst.getTransform()
    for layer, rect in obstructions:
        add_obstacle(layer, placed(transform, rect), FOREIGN)
    for pin, local in pin_geometry.items():
        net = inst.findITerm(pin).getNet()
        owner = trunk_id.get(net.getName(), FOREIGN) if net is not None else FOREIGN
        for layer, rect in local:
            add_obstacle(layer, placed(transform, rect), owner)

# Every cell pin's M1 shapes. A trunk pin's M2 pad must not lie over another
# pin: the detailed router takes its access points there, and a pin left
# without one stops it (DRT-1231).
pin_shapes = Shapes(["M1"])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        key = inst.getName() + "/" + iterm.getMTerm().getName()
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getName() == "M1":
                pin_shapes.add("M1", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), key)


def over_other_pin(rect, own):
    for x0, y0, x1, y1, key in pin_shapes.near("M1", rect, 0):
        if key != own and rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]:
            return True
    return False


# Signal wires other than the trunks
trunk_set = set(trunk_id)
old_wires = {}
signal_names = []
signal_clock = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if net.getName() in trunk_set:
        old_wires[net.getName()] = wire_shapes(wire)
        continue
    owner = SIGNAL_BASE + len(signal_names)
    signal_names.append(net.getName())
    signal_clock.append(net.getSigType() == "CLOCK")
    for layer, rect in wire_shapes(wire):
        add_obstacle(layer, rect, owner)

log(f"obstacles read in {time.time() - started:.0f} s: " +
    ", ".join(f"{layer} {counts.get(layer, 0)}" for layer in LAYERS if layer != "M1"))

# ------------------------------------------------------------------------------
# Pins of the trunk nets
# ------------------------------------------------------------------------------


def pins_of(net):
    """(name, M1 rects, bbox, driver, M2 rects) of each pin, drivers first;
    None for a net with a port that is not one M5 shape."""
    pins = []
    for bterm in net.getBTerms():
        # A port on M5 is its own landing: the grid is reached along its track.
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1 or boxes[0].getTechLayer().getName() != "M5":
            return None
        box = boxes[0]
        bbox = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pins.append((bterm.getName(), None, bbox, bterm.getIoType() == "INPUT", []))
    for iterm in net.getITerms():
        rects = []
        m2_rects = []
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getName() == "M1":
                rects.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            elif layer is not None and layer.getName() == "M2":
                m2_rects.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        bbox = iterm.getBBox()
        name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        driver = iterm.getIoType() == "OUTPUT"
        pins.append((name, rects, (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), driver, m2_rects))
    pins.sort(key=lambda pin: not pin[3])
    return pins


def within(rect, window):
    return rect[0] >= window[0] and rect[1] >= window[1] and rect[2] <= window[2] and rect[3] <= window[3]


def stretch(rect, vertical, length):
    """rect lengthened along its direction to at least length, about its centre."""
    x0, y0, x1, y1 = rect
    if vertical:
        short = length - (y1 - y0)
        if short > 0:
            y0 -= short // 2
            y1 += short - short // 2
    else:
        short = length - (x1 - x0)
        if short > 0:
            x0 -= short // 2
            x1 += short - short // 2
    return (x0, y0, x1, y1)


def stack_pads(parts, metals, window):
    """The cuts of parts, and a pad on each of metals over its vias'
    enclosures at the layer's minimum length; (None, None) where a pad
    leaves the window."""
    pads = {}
    for layer, rect in parts:
        if layer in pads:
            a = pads[layer]
            pads[layer] = (min(a[0], rect[0]), min(a[1], rect[1]), max(a[2], rect[2]), max(a[3], rect[3]))
        else:
            pads[layer] = rect
    out = [(layer, rect) for layer, rect in parts if layer in CUTS]
    stretched = {}
    for layer in metals:
        rect = stretch(pads[layer], RULES[layer]["vertical"], MIN_LENGTH[layer])
        if not within(rect, window):
            return None, None
        out.append((layer, rect))
        stretched[layer] = rect
    return out, stretched


def nearby(values, centre, reach):
    lo = np.searchsorted(values, centre - reach)
    hi = np.searchsorted(values, centre + reach, side="right")
    return sorted(values[lo:hi].tolist(), key=lambda v: abs(v - centre))


def stack_candidates(rects, bbox, own, m2_rects):
    """Via stacks from an M1 pin, or from a pin's M2 shape, to an M5
    landing, best first.

    Each is (cost, shapes, (x5, y4), points), shapes as (layer, rect) with
    the wire pads at their minimum length, and points (xp, y2, x3, y4, m2):
    the V1 at (xp, y2), or none where m2 holds, the V2 at (x3, y2) and the
    V3 at (x3, y4)."""
    window = (bbox[0] - PIN_REACH, bbox[1] - PIN_REACH, bbox[2] + PIN_REACH, bbox[3] + PIN_REACH)
    found = []
    # From the pin's own M2 shape: a V2 inside it, where its M2 enclosure
    # stays within the shape.
    enclosure = VIAS["V2"][1]["M2"]
    for (px0, py0, px1, py1) in m2_rects:
        if py1 - py0 < enclosure[3] - enclosure[1]:
            continue
        y2 = (py0 + py1) // 2
        inside = (TRACKS["M3"] >= px0 - enclosure[0]) & (TRACKS["M3"] <= px1 - enclosure[2])
        for x3 in TRACKS["M3"][inside].tolist():
            for y4 in nearby(TRACKS["M4"], y2, 100):
                for x5 in nearby(TRACKS["M5"], x3, 100):
                    parts = via_rects("V2", x3, y2) + via_rects("V3", x3, y4) + via_rects("V4", x5, y4)
                    out, pads = stack_pads(parts, ("M3", "M4"), window)
                    if out is None:
                        continue
                    out += [(layer, rect) for layer, rect in parts if layer == "M2"]
                    cost = abs(y2 - y4) + abs(x3 - x5)
                    found.append((cost, out, (x5, y4), (None, y2, x3, y4, True)))
    for (px0, py0, px1, py1) in rects:
        if px1 - px0 < 18:
            continue
        xp = (px0 + px1) // 2
        for y2 in TRACKS["M2"][(TRACKS["M2"] >= py0 + 11) & (TRACKS["M2"] <= py1 - 11)].tolist():
            for x3 in nearby(TRACKS["M3"], xp, PIN_REACH):
                for y4 in nearby(TRACKS["M4"], y2, 100):
                    for x5 in nearby(TRACKS["M5"], x3, 100):
                        parts = []
                        parts += via_rects("V1", xp, y2)
                        parts += via_rects("V2", x3, y2)
                        parts += via_rects("V3", x3, y4)
                        parts += via_rects("V4", x5, y4)
                        out, pads = stack_pads(parts, ("M2", "M3", "M4"), window)
                        if out is None or over_other_pin(pads["M2"], own):
                            continue
                        cost = abs(xp - x3) + abs(y2 - y4) + abs(x3 - x5)
                        found.append((cost, out, (x5, y4), (xp, y2, x3, y4, False)))
    found.sort(key=lambda item: item[0])
    return found


# ------------------------------------------------------------------------------
# The M5-M6 grid
# ------------------------------------------------------------------------------

X5 = TRACKS["M5"]
Y6 = TRACKS["M6"]
NX, NY = len(X5), len(Y6)
FREE = -1
BLOCKED = -2
# owner arrays: FREE, BLOCKED (two owners or a foreign shape), or a trunk id
m5_node = np.full((NX, NY), FREE, dtype=np.int16)   # VIA56's M5 pad at a crossing
m5_edge = np.full((NX, NY), FREE, dtype=np.int16)   # M5 from Y6[j] to Y6[j+1]
m6_node = np.full((NX, NY), FREE, dtype=np.int16)   # VIA56's M6 pad at a crossing
m6_edge = np.full((NX, NY), FREE, dtype=np.int16)   # M6 from X5[i] to X5[i+1]
v5_cut = np.full((NX, NY), FREE, dtype=np.int16)
m5_edge[:, NY - 1] = BLOCKED
m6_edge[NX - 1, :] = BLOCKED
# Signal nets may be rerouted, so their shapes are counted apart: a crossing
# is free to a trunk where its owner array allows it and no signal shape
# counts on it.
signal_count = {}
GRID = (m5_node, m5_edge, m6_node, m6_edge, v5_cut)
for array in GRID:
    signal_count[id(array)] = np.zeros((NX, NY), dtype=np.int16)

V56 = VIAS["V5"][1]
M5_PAD = V56["M5"]
M6_PAD = V56["M6"]
V5_CUT = V56["V5"]
HALF5 = tech.findLayer("M5").getWidth() // 2
HALF6 = tech.findLayer("M6").getWidth() // 2


def claim(array, i0, i1, j0, j1, owner, delta=1):
    if i1 < i0 or j1 < j0:
        return
    if owner >= SIGNAL_BASE:
        signal_count[id(array)][i0:i1 + 1, j0:j1 + 1] += delta
        return
    view = array[i0:i1 + 1, j0:j1 + 1]
    if owner == BLOCKED:
        view[...] = BLOCKED
    else:
        view[...] = np.where(view == FREE, owner, np.where(view == owner, owner, BLOCKED))


def claim_mask(array, i0, j0, mask, owner, delta=1):
    """claim() on the crossings of a block where mask holds."""
    i1, j1 = i0 + mask.shape[0] - 1, j0 + mask.shape[1] - 1
    if owner >= SIGNAL_BASE:
        signal_count[id(array)][i0:i1 + 1, j0:j1 + 1] += np.where(mask, delta, 0).astype(np.int16)
        return
    view = array[i0:i1 + 1, j0:j1 + 1]
    if owner == BLOCKED:
        view[mask] = BLOCKED
    else:
        view[...] = np.where(mask, np.where(view == FREE, owner, np.where(view == owner, owner, BLOCKED)), view)


def claim_corners(array, pad, rect, owner, delta):
    """Via pads whose corner comes nearer a narrow shape than the corner
    spacing, with the two apart in both directions."""
    x0, y0, x1, y1 = rect
    c = CORNER["M5"]
    i0, i1 = index_range(X5, x0 - c - pad[2], x1 + c - pad[0])
    j0, j1 = index_range(Y6, y0 - c - pad[3], y1 + c - pad[1])
    if i1 < i0 or j1 < j0:
        return
    xs = X5[i0:i1 + 1][:, None]
    ys = Y6[j0:j1 + 1][None, :]
    gx = np.maximum(x0 - (xs + pad[2]), (xs + pad[0]) - x1)
    gy = np.maximum(y0 - (ys + pad[3]), (ys + pad[1]) - y1)
    mask = (gx > 0) & (gy > 0) & (gx * gx + gy * gy < c * c)
    if mask.any():
        claim_mask(array, i0, j0, mask, owner, delta)


def claim_eol(array, pad, rect, owner, delta, layer):
    """Via pads with an end beside a corner of rect: rect lies off the pad's
    side by less than the end-of-line keep-out's side extension, and one of
    its ends lies within the keep-out's reach of one of the pad's ends."""
    x0, y0, x1, y1 = rect
    side, reach = EOL_KEEPOUT[layer]
    if RULES[layer]["vertical"]:
        i0, i1 = index_range(X5, x0 - side - pad[2], x1 + side - pad[0])
        j0, j1 = index_range(Y6, y0 - reach - pad[3], y1 + reach - pad[1])
    else:
        i0, i1 = index_range(X5, x0 - reach - pad[2], x1 + reach - pad[0])
        j0, j1 = index_range(Y6, y0 - side - pad[3], y1 + side - pad[1])
    if i1 < i0 or j1 < j0:
        return
    xs = X5[i0:i1 + 1][:, None]
    ys = Y6[j0:j1 + 1][None, :]
    if RULES[layer]["vertical"]:
        gap = np.maximum(x0 - (xs + pad[2]), (xs + pad[0]) - x1)
        ends = [ys + pad[1], ys + pad[3]]
        theirs = (y0, y1)
    else:
        gap = np.maximum(y0 - (ys + pad[3]), (ys + pad[1]) - y1)
        ends = [xs + pad[0], xs + pad[2]]
        theirs = (x0, x1)
    near = np.zeros(np.broadcast(xs, ys).shape, dtype=bool)
    for end in ends:
        for other in theirs:
            near |= np.abs(end - other) < reach
    mask = (gap >= 0) & (gap < side) & near
    if mask.any():
        claim_mask(array, i0, j0, mask, owner, delta)


def index_range(values, lo, hi):
    """Indices of values strictly inside (lo, hi)."""
    return int(np.searchsorted(values, lo, side="right")), int(np.searchsorted(values, hi, side="left")) - 1


def rasterize(layer, rect, owner, delta=1):
    """Marks the grid's pads and segments that rect on layer comes too close to."""
    x0, y0, x1, y1 = rect
    if layer == "M5":
        width = min(x1 - x0, y1 - y0)
        wide = width >= RULES["M5"]["wide_width"]
        sx = RULES["M5"]["wide"] if wide else RULES["M5"]["side"]
        sy = RULES["M5"]["wide"] if wide else RULES["M5"]["end"]
        i0, i1 = index_range(X5, x0 - sx - M5_PAD[2], x1 + sx - M5_PAD[0])
        j0, j1 = index_range(Y6, y0 - sy - M5_PAD[3], y1 + sy - M5_PAD[1])
        claim(m5_node, i0, i1, j0, j1, owner, delta)
        if not wide:
            claim_corners(m5_node, M5_PAD, rect, owner, delta)
        claim_eol(m5_node, M5_PAD, rect, owner, delta, "M5")
        # segment j..j+1 overlaps if Y6[j] < y1 + sy and Y6[j+1] > y0 - sy
        e0 = int(np.searchsorted(Y6, y0 - sy, side="left")) - 1
        e1 = int(np.searchsorted(Y6, y1 + sy, side="left")) - 1
        i0, i1 = index_range(X5, x0 - sx - HALF5, x1 + sx + HALF5)
        claim(m5_edge, i0, i1, max(e0, 0), min(e1, NY - 1), owner, delta)
    elif layer == "M6":
        width = min(x1 - x0, y1 - y0)
        wide = width >= RULES["M6"]["wide_width"]
        sx = RULES["M6"]["wide"] if wide else RULES["M6"]["end"]
        sy = RULES["M6"]["wide"] if wide else RULES["M6"]["side"]
        i0, i1 = index_range(X5, x0 - sx - M6_PAD[2], x1 + sx - M6_PAD[0])
        j0, j1 = index_range(Y6, y0 - sy - M6_PAD[3], y1 + sy - M6_PAD[1])
        claim(m6_node, i0, i1, j0, j1, owner, delta)
        if not wide:
            claim_corners(m6_node, M6_PAD, rect, owner, delta)
        claim_eol(m6_node, M6_PAD, rect, owner, delta, "M6")
        e0 = int(np.searchsorted(X5, x0 - sx, side="left")) - 1
        e1 = int(np.searchsorted(X5, x1 + sx, side="left")) - 1
        j0, j1 = index_range(Y6, y0 - sy - HALF6, y1 + sy + HALF6)
        claim(m6_edge, max(e0, 0), min(e1, NX - 1), j0, j1, owner, delta)
    elif layer == "V5":
        s = CUT_SPACING["V5"]
        i0, i1 = index_range(X5, x0 - s - V5_CUT[2], x1 + s - V5_CUT[0])
        j0, j1 = index_range(Y6, y0 - s - V5_CUT[3], y1 + s - V5_CUT[1])
        claim(v5_cut, i0, i1, j0, j1, owner, delta)


started = time.time()
for layer in ("M5", "M6", "V5"):
    for bins in [shapes.bins[layer]]:
        done = set()
        for entries in bins.values():
            for entry in entries:
                if entry in done:
                    continue
                done.add(entry)
                owner = entry[4]
                rasterize(layer, entry[:4], owner if isinstance(owner, int) and owner >= SIGNAL_BASE else BLOCKED)
log(f"grid of {NX} x {NY} crossings marked in {time.time() - started:.0f} s")

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

VIA_COST = 300
STEP5 = int(Y6[1] - Y6[0])
STEP6 = int(X5[1] - X5[0])


def usable(array, owner, box=None):
    if box is None:
        return (array == FREE) | (array == owner)
    i_lo, j_lo, i_hi, j_hi = box
    view = array[i_lo:i_hi + 1, j_lo:j_hi + 1]
    count = signal_count[id(array)][i_lo:i_hi + 1, j_lo:j_hi + 1]
    return ((view == FREE) | (view == owner)) & (count == 0)


def search(owner, sources, targets, box, no_via, no_edge, rip_cost=0):
    """Cheapest path on the grid inside box from any source to any target.

    sources: {state: cost}, targets: set of states; a state is
    (layer, i, j) with layer 5 or 6. Two V5 cuts one crossing apart along a
    track would be closer than the cut spacing (34 nm), so a via needs two
    wire steps since the last one, and none goes where no_via holds (round
    the net's own vias), nor a wire step on an edge in no_edge. With
    rip_cost, a step or via on a place that only signal wires hold is
    allowed at that extra cost (the caller then reroutes those nets).
    Returns the list of states, target first, or None."""
    i_lo, j_lo, i_hi, j_hi = box
    w = i_hi - i_lo + 1
    h = j_hi - j_lo + 1

    def levels(array):
        """0 blocked, 1 free, 2 free but for signal wires (with rip_cost)."""
        strict = usable(array, owner, box)
        if not rip_cost:
            return strict.astype(np.int8)
        view = array[i_lo:i_hi + 1, j_lo:j_hi + 1]
        soft = (view == FREE) | (view == owner)
        return np.where(strict, 1, np.where(soft, 2, 0)).astype(np.int8)

    n5 = levels(m5_node)
    e5 = levels(m5_edge)
    n6 = levels(m6_node)
    e6 = levels(m6_edge)
    cut = levels(v5_cut)
    via_level = np.where((n5 > 0) & (n6 > 0) & (cut > 0), np.maximum(np.maximum(n5, n6), cut), 0)
    for i, j in no_via:
        if i_lo <= i <= i_hi and j_lo <= j <= j_hi:
            via_level[i - i_lo, j - j_lo] = 0
    for a, b in no_edge:
        layer, i, j = a
        if i_lo <= i <= i_hi and j_lo <= j <= j_hi and a[0] == b[0]:
            (e5 if layer == 5 else e6)[i - i_lo, j - j_lo] = 0
    extra = (0, 0, rip_cost)
    via_ok = via_level.ravel().tolist()
    e5 = e5.ravel().tolist()
    e6 = e6.ravel().tolist()
    tx = [t[1] for t in targets]
    ty = [t[2] for t in targets]
    t_lo_i, t_hi_i, t_lo_j, t_hi_j = min(tx), max(tx), min(ty), max(ty)

    def heuristic(cell):
        i = i_lo + cell // h
        j = j_lo + cell % h
        di = t_lo_i - i if i < t_lo_i else (i - t_hi_i if i > t_hi_i else 0)
        dj = t_lo_j - j if j < t_lo_j else (j - t_hi_j if j > t_hi_j else 0)
        return di * STEP6 + dj * STEP5

    # key = ((cell * 2 + layer) * 3 + steps since the last via, at most 2) * 3
    # + heading
    target_cells = set()
    for layer, i, j in targets:
        if i_lo <= i <= i_hi and j_lo <= j <= j_hi:
            target_cells.add(((i - i_lo) * h + (j - j_lo)) * 2 + (layer - 5))
    best = {}
    parent = {}
    heap = []
    for (layer, i, j), cost in sources.items():
        if not (i_lo <= i <= i_hi and j_lo <= j <= j_hi):
            continue
        cell = (i - i_lo) * h + (j - j_lo)
        key = ((cell * 2 + (layer - 5)) * 3 + 2) * 3
        if cost < best.get(key, 1 << 60):
            best[key] = cost
            parent[key] = None
            heapq.heappush(heap, (cost + heuristic(cell), cost, key))
    found = None
    while heap:
        _, cost, key = heapq.heappop(heap)
        if cost > best.get(key, 1 << 60):
            continue
        state, heading = divmod(key, 3)
        place, since = divmod(state, 3)
        if place in target_cells:
            found = key
            break
        cell, layer = divmod(place, 2)
        li, lj = divmod(cell, h)
        after = since + 1 if since < 2 else 2
        moves = []
        # heading: 0 after a via or at the start, 1 up or east, 2 down or west;
        # a step never turns back, so two steps are two crossings apart
        if layer == 0:
            if heading != 2 and lj + 1 < h and e5[cell]:
                moves.append((((place + 2) * 3 + after) * 3 + 1, STEP5 + extra[e5[cell]], cell + 1))
            if heading != 1 and lj > 0 and e5[cell - 1]:
                moves.append((((place - 2) * 3 + after) * 3 + 2, STEP5 + extra[e5[cell - 1]], cell - 1))
        else:
            if heading != 2 and li + 1 < w and e6[cell]:
                moves.append((((place + 2 * h) * 3 + after) * 3 + 1, STEP6 + extra[e6[cell]], cell + h))
            if heading != 1 and li > 0 and e6[cell - h]:
                moves.append((((place - 2 * h) * 3 + after) * 3 + 2, STEP6 + extra[e6[cell - h]], cell - h))
        if since == 2 and via_ok[cell]:
            moves.append(((((place + 1) if layer == 0 else (place - 1)) * 3) * 3, VIA_COST + extra[via_ok[cell]], cell))
        for nxt, step, ncell in moves:
            c = cost + step
            if c < best.get(nxt, 1 << 60):
                best[nxt] = c
                parent[nxt] = key
                heapq.heappush(heap, (c + heuristic(ncell), c, nxt))
    if found is None:
        return None
    path = []
    key = found
    while key is not None:
        cell, layer = divmod(key // 9, 2)
        path.append((layer + 5, i_lo + cell // h, j_lo + cell % h))
        key = parent[key]
    return path


def entries_for(x5, y4):
    """Grid states where an M5 landing at (x5, y4) joins the grid, with the
    M5 piece from the landing to each: {state: (cost, rect)}."""
    i = int(np.searchsorted(X5, x5))
    if i >= NX or X5[i] != x5:
        return {}
    out = {}
    j_mid = int(np.searchsorted(Y6, y4))
    for j in range(max(0, j_mid - 2), min(NY, j_mid + 2)):
        dy = int(Y6[j]) - y4
        if abs(dy) < 34:
            continue
        land = VIAS["V4"][1]["M5"]
        rect = (x5 + M5_PAD[0], min(y4 + land[1], int(Y6[j]) + M5_PAD[1]),
                x5 + M5_PAD[2], max(y4 + land[3], int(Y6[j]) + M5_PAD[3]))
        out[(5, i, j)] = (abs(dy), rect, j)
    return out


MAX_RIP = 3          # signal nets that one pin's via stack may displace
MAX_MAZE_RIP = 8     # signal nets that one pin's path on the grid may displace
RIP_COST = 2000      # cost of a grid step or via on a place of signal wires
OWN_TRIES = 8        # routes of one net while its own shapes break a rule
ripped = set()


def route_all(names, first):
    """Routes the named trunk nets, those in first ahead of the others;
    returns ({name: (state, text)}, {name: route})."""
    results = {}
    ripped.clear()
    # 1. a via stack for every pin of every net, the driver's first; where
    # every stack is blocked by signal wires, the stack that displaces the
    # fewest (clock leaf nets counted three times) takes the place, and those
    # nets are rerouted afterwards.
    stacks = {}
    for name in [n for n in first if n in names] + [n for n in names if n not in first]:
        owner = trunk_id[name]
        pins = pins_of(block.findNet(name))
        if pins is None:
            results[name] = ("kept", "a port of the net is not one M5 shape")
            continue
        chosen = []
        reason = None
        for pin_name, rects, bbox, _, m2_rects in pins:
            pick = None
            if rects is None:
                candidates = [(0, [], ((bbox[0] + bbox[2]) // 2, (bbox[1] + bbox[3]) // 2), None)]
            else:
                candidates = stack_candidates(rects, bbox, pin_name, m2_rects)
            best = None
            for cost, parts, landing, points in candidates:
                nets = set()
                for layer, rect in parts:
                    found = blockers(layer, rect, owner)
                    if found is None:
                        nets = None
                        break
                    nets |= found
                if nets is None or len(nets) > MAX_RIP:
                    continue
                # entries clear of everything but the nets this stack displaces
                options = []
                for state, (dist, rect, j) in entries_for(*landing).items():
                    found = blockers("M5", rect, owner)
                    if found is not None:
                        options.append((len(found - nets), dist, state, (dist, rect, j), found - nets))
                if not options:
                    continue
                good = {o[2]: o[3] for o in options if o[0] == 0}
                if not good:
                    fewest = min(options, key=lambda o: (o[0], o[1]))
                    good = {fewest[2]: fewest[3]}
                    nets = nets | fewest[4]
                if len(nets) > MAX_RIP:
                    continue
                weight = sum(3 if signal_clock[n - SIGNAL_BASE] else 1 for n in nets)
                if best is None or (weight, cost) < best[0]:
                    best = ((weight, cost), nets, (parts, landing, good, points))
                if weight == 0:
                    break
            if best is not None:
                pick = best[2]
                for net_owner in best[1]:
                    rip(net_owner)
                    ripped.add(net_owner)
            if pick is None:
                reason = f"no via stack at {pin_name}"
                break
            chosen.append((pin_name, pick))
            x5, y4 = pick[1]
            land = VIAS["V4"][1]["M5"]
            reserved = [("M5", (x5 + land[0], y4 + land[1], x5 + land[2], y4 + land[3]))]
            reserved += [("M5", rect) for dist, rect, j in pick[2].values()]
            for layer, rect in pick[0] + reserved:
                shapes.add(layer, rect, owner)
                rasterize(layer, rect, owner)
        if reason:
            results[name] = ("kept", reason)
            continue
        stacks[name] = chosen
    # 2. the maze, the nets in first ahead, then those with the fewest pins.
    # A net whose grid wiring breaks a rule against its own shapes is routed
    # again without the grid places at fault.
    routes = {}
    order = [n for n in first if n in stacks]
    order += sorted((n for n in stacks if n not in first), key=lambda n: (len(stacks[n]), n))
    for name in order:
        owner = trunk_id[name]
        chosen = stacks[name]
        forbid = {"via": set(), "edge": set(), "entry": set()}
        for attempt in range(OWN_TRIES):
            outcome = maze(owner, chosen, forbid)
            if isinstance(outcome, str):
                break
            entries, tree, edges = outcome
            faults = own_faults(chosen, entries, edges)
            if not faults:
                break
            for kind, item in faults:
                forbid[kind].add(item)
            outcome = f"its grid wiring breaks spacing to its own shapes ({len(faults)} places) after {OWN_TRIES} routes"
        if isinstance(outcome, str):
            results[name] = ("kept", outcome)
            continue
        routes[name] = (chosen, entries, tree, edges)
        for layer, rect in grid_shapes(edges) + [("M5", entry_rect(x5, y4, j)) for _, x5, y4, j in entries]:
            rasterize(layer, rect, owner)
        results[name] = ("routed", f"{len(chosen)} pins, {len(edges)} grid steps")
    return results, routes


def maze(owner, chosen, forbid):
    """Joins the landings of one net's via stacks on the grid, from the
    driver's outwards. A pin that the free grid does not reach is joined
    across signal wires, which are then rerouted, up to MAX_MAZE_RIP nets a
    pin. Returns (entries, tree, edges), or the reason it failed."""
    tree = set()
    edges = set()
    no_via = set(forbid["via"])
    entries = []     # (pin, x5, y4, j): M5 from each landing to the grid
    driver = chosen[0][1]
    options = {s: v for s, v in driver[2].items() if s not in forbid["entry"]}
    if not options:
        return f"no entry to the grid at {chosen[0][0]}"
    state, (dist, rect, j) = min(options.items(), key=lambda item: item[1][0])
    tree.add(state)
    entries.append((chosen[0][0], driver[1][0], driver[1][1], j))
    others = sorted(chosen[1:], key=lambda c: abs(c[1][1][0] - driver[1][0]) + abs(c[1][1][1] - driver[1][1]))
    for pin_name, pick in others:
        sources = {s: d for s, (d, r, j) in pick[2].items() if s not in forbid["entry"]}
        if not sources:
            return f"no entry to the grid at {pin_name}"
        joined = set(sources) & tree
        if joined:
            s = min(joined)
            entries.append((pin_name, pick[1][0], pick[1][1], s[2]))
            continue
        path = None
        for rip_cost, margins in ((0, (40, 160, 600)), (RIP_COST, (40, 160))):
            for margin in margins:
                ti = [s[1] for s in tree] + [s[1] for s in sources]
                tj = [s[2] for s in tree] + [s[2] for s in sources]
                box = (max(0, min(ti) - margin), max(0, min(tj) - margin),
                       min(NX - 1, max(ti) + margin), min(NY - 1, max(tj) + margin))
                path = search(owner, sources, tree, box, no_via, forbid["edge"], rip_cost)
                if path is not None and rip_cost:
                    nets = set()
                    for layer, rect in grid_shapes(zip(path, path[1:])):
                        found = blockers(layer, rect, owner, skip_own=True)
                        if found is None:
                            nets = None
                            break
                        nets |= found
                    if nets is None or len(nets) > MAX_MAZE_RIP:
                        path = None
                        continue
                    for net_owner in nets:
                        rip(net_owner)
                        ripped.add(net_owner)
                if path is not None:
                    break
            if path is not None:
                break
        if path is None:
            return f"no M5-M6 path to {pin_name}"
        start = path[-1]
        entries.append((pin_name, pick[1][0], pick[1][1], start[2]))
        for a, b in zip(path, path[1:]):
            edges.add((min(a, b), max(a, b)))
            if a[0] != b[0]:
                # a via's pads come too near a via of the net on a track
                # beside it, in line or diagonally
                i, j = a[1], a[2]
                no_via.update((i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1) if di or dj)
        tree.update(path)
    # Crossings of the net next to each other on one track are joined,
    # since the gap between their pads would be below the spacing.
    for layer, i, j in list(tree):
        nxt = (layer, i, j + 1) if layer == 5 else (layer, i + 1, j)
        if nxt in tree:
            edges.add(((layer, i, j), nxt))
    return entries, tree, edges


def own_faults(chosen, entries, edges):
    """Grid places of a net whose shapes come too near a shape of the same
    net on another piece of its metal (corner, end-of-line, side and cut
    spacing, as against other nets), as ("via", (i, j)), ("edge", edge) or
    ("entry", state). Shapes that touch, directly or through others, are one
    piece and are not checked against each other."""
    items = {"M5": [], "V5": [], "M6": []}
    for pin_name, (parts, landing, good, points) in chosen:
        for layer, rect in parts:
            if layer in items:
                items[layer].append((rect, None))
    for pin_name, x5, y4, j in entries:
        i = int(np.searchsorted(X5, x5))
        items["M5"].append((entry_rect(x5, y4, j), ("entry", (5, i, j))))
    for edge in edges:
        tag = ("via", (edge[0][1], edge[0][2])) if edge[0][0] != edge[1][0] else ("edge", edge)
        for layer, rect in grid_shapes([edge]):
            items[layer].append((rect, tag))
    faults = set()
    for layer, found in items.items():
        found.sort(key=lambda item: item[0][0])
        piece = list(range(len(found)))

        def root(k):
            while piece[k] != k:
                piece[k] = piece[piece[k]]
                k = piece[k]
            return k

        near = []
        for k, (rect, tag) in enumerate(found):
            for m in range(k + 1, len(found)):
                other = found[m][0]
                if other[0] > rect[2] + 80:
                    break
                if other[1] > rect[3] + 80 or rect[1] > other[3] + 80:
                    continue
                if touching(rect, other):
                    piece[root(k)] = root(m)
                elif tag is not None or found[m][1] is not None:
                    near.append((k, m))
        for k, m in near:
            if root(k) == root(m):
                continue
            rect, tag = found[k]
            other, other_tag = found[m]
            if too_close(layer, rect, other) or too_close(layer, other, rect):
                faults.update(t for t in (tag, other_tag) if t is not None)
    return faults


def entry_rect(x5, y4, j):
    land = VIAS["V4"][1]["M5"]
    y = int(Y6[j])
    return (x5 + M5_PAD[0], min(y4 + land[1], y + M5_PAD[1]), x5 + M5_PAD[2], max(y4 + land[3], y + M5_PAD[3]))


def grid_shapes(edges):
    """Wire and via shapes of a net's grid edges."""
    out = []
    for a, b in edges:
        la, ia, ja = a
        lb, ib, jb = b
        xa, ya, xb, yb = int(X5[ia]), int(Y6[ja]), int(X5[ib]), int(Y6[jb])
        if la != lb:
            out += via_rects("V5", xa, ya)
        elif la == 5:
            out.append(("M5", (xa - HALF5, min(ya, yb), xa + HALF5, max(ya, yb))))
        else:
            out.append(("M6", (min(xa, xb), ya - HALF6, max(xa, xb), ya + HALF6)))
    return out


# ------------------------------------------------------------------------------
# Passes: a net that fails keeps its old wire, which the others then avoid
# ------------------------------------------------------------------------------

base_bins = {layer: {key: list(entries) for key, entries in bins.items()} for layer, bins in shapes.bins.items()}
base_arrays = [array.copy() for array in GRID]
base_counts = [signal_count[id(array)].copy() for array in GRID]


def reset(kept):
    for layer, bins in base_bins.items():
        shapes.bins[layer] = {key: list(entries) for key, entries in bins.items()}
    for array, base, count in zip(GRID, base_arrays, base_counts):
        array[...] = base
        signal_count[id(array)][...] = count
    for name in kept:
        for layer, rect in old_wires.get(name, []):
            shapes.add(layer, rect, FOREIGN)
            rasterize(layer, rect, BLOCKED)
    for layer, rect in keepouts:
        add_obstacle(layer, rect, FOREIGN)
        rasterize(layer, rect, BLOCKED)


def route_passes():
    """Routes every trunk net in passes; returns (results, routes, reasons)."""
    kept = set()
    first = []
    reasons = {}
    attempt = 0
    while True:
        attempt += 1
        started = time.time()
        reset(kept)
        names = [name for name in trunk_names if name not in kept]
        results, routes = route_all(names, first)
        failed = sorted(name for name, (state, _) in results.items() if state == "kept")
        # A net that failed behind others is tried again ahead of them; one that
        # fails ahead keeps its old wire.
        late = [name for name in failed if name not in first]
        log(f"pass {attempt}: {len(routes)} of {len(names)} nets routed, {len(failed)} failed, "
            f"{len(late)} of them to go first, {time.time() - started:.0f} s")
        for name in failed:
            log(f"  {name}: {results[name][1]}")
        if not failed:
            break
        if late:
            first += late
            continue
        for name in failed:
            reasons.setdefault(name, results[name][1])
        kept |= set(failed)
        first = [name for name in first if name not in kept]
    return results, routes, reasons


# ------------------------------------------------------------------------------
# Encoding: each routed net as a tree of points, written as a FIXED wire
# ------------------------------------------------------------------------------

METALS = ["M1", "M2", "M3", "M4", "M5", "M6"]
HALF = {name: tech.findLayer(name).getWidth() // 2 for name in METALS}


def net_graph(chosen, entries, edges):
    """Points (x, y, metal) joined by 'wire' or by a cut's name."""
    links = {}

    def link(a, b, kind):
        if a == b or (b, kind) in links.get(a, []):
            return
        links.setdefault(a, []).append((b, kind))
        links.setdefault(b, []).append((a, kind))

    def line(layer, points, rect):
        """A pad's centre line through its via points, out to the pad's ends."""
        h = HALF[layer]
        if RULES[layer]["vertical"]:
            x = points[0][0]
            chain = sorted(set(points + [(x, rect[1] + h), (x, rect[3] - h)]), key=lambda p: p[1])
        else:
            y = points[0][1]
            chain = sorted(set(points + [(rect[0] + h, y), (rect[2] - h, y)]), key=lambda p: p[0])
        for a, b in zip(chain, chain[1:]):
            link((a[0], a[1], layer), (b[0], b[1], layer), "wire")

    ports = set()
    for pin_name, (parts, landing, good, points) in chosen:
        if points is None:
            ports.add((landing[0], landing[1], "M5"))
            continue
        xp, y2, x3, y4, from_m2 = points
        x5 = landing[0]
        pads = {layer: rect for layer, rect in parts if layer in METAL}
        link((x3, y2, "M2"), (x3, y2, "M3"), "V2")
        link((x3, y4, "M3"), (x3, y4, "M4"), "V3")
        link((x5, y4, "M4"), (x5, y4, "M5"), "V4")
        if not from_m2:
            link((xp, y2, "M1"), (xp, y2, "M2"), "V1")
            line("M2", [(xp, y2), (x3, y2)], pads["M2"])
        line("M3", [(x3, y2), (x3, y4)], pads["M3"])
        line("M4", [(x3, y4), (x5, y4)], pads["M4"])
    for pin_name, x5, y4, j in entries:
        link((x5, y4, "M5"), (x5, int(Y6[j]), "M5"), "wire")
    for a, b in edges:
        la, ia, ja = a
        lb, ib, jb = b
        pa = (int(X5[ia]), int(Y6[ja]), "M%d" % la)
        pb = (int(X5[ib]), int(Y6[jb]), "M%d" % lb)
        link(pa, pb, "V5" if la != lb else "wire")
    # A wire that passes over a point of the net on its own layer is split
    # there. Extraction joins wires only at their end points: in run R25 a
    # landing's entry overlapped a grid run from the same crossing, and the
    # pin behind it came out of the extraction unconnected.
    on_line = {}
    for node in links:
        on_line.setdefault((node[2], "x", node[0]), []).append(node)
        on_line.setdefault((node[2], "y", node[1]), []).append(node)
    for a in list(links):
        for b, kind in list(links.get(a, [])):
            if kind != "wire" or not a < b:
                continue
            if a[0] == b[0]:
                low, high = sorted((a[1], b[1]))
                inside = [n for n in on_line[(a[2], "x", a[0])] if low < n[1] < high]
            else:
                low, high = sorted((a[0], b[0]))
                inside = [n for n in on_line[(a[2], "y", a[1])] if low < n[0] < high]
            if not inside:
                continue
            links[a].remove((b, kind))
            links[b].remove((a, kind))
            chain = sorted([a, b] + inside)
            for c, d in zip(chain, chain[1:]):
                link(c, d, "wire")
    # Points inside a straight run are dropped, so that each run is one shape.
    changed = True
    while changed:
        changed = False
        for node in list(links):
            out = links.get(node)
            if node in ports or not out or len(out) != 2 or out[0][1] != "wire" or out[1][1] != "wire":
                continue
            (a, _), (b, _) = out
            if a == b or not ((a[0] == node[0] == b[0]) or (a[1] == node[1] == b[1])):
                continue
            if (a[0] - node[0]) * (b[0] - node[0]) > 0 or (a[1] - node[1]) * (b[1] - node[1]) > 0:
                continue
            links[a] = [(b, "wire") if (n == node and k == "wire") else (n, k) for n, k in links[a]]
            links[b] = [(a, "wire") if (n == node and k == "wire") else (n, k) for n, k in links[b]]
            del links[node]
            changed = True
    return links


def encode(net, links, root, target_tech):
    """Writes links as the net's wire, each link a path of its own, as the
    detailed router writes its wires: extraction joins them by their points,
    where it split a tree whose branches start at via junctions. Returns the
    points that the links do not join to root (none for a good net)."""
    seen = {root}
    stack = [root]
    while stack:
        node = stack.pop()
        for other, kind in links.get(node, []):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    done = set()
    for a, out in links.items():
        for b, kind in out:
            key = (min(a, b), max(a, b), kind)
            if key in done:
                continue
            done.add(key)
            if kind == "wire":
                encoder.newPath(target_tech.findLayer(a[2]), "FIXED")
                encoder.addPoint(a[0], a[1])
                encoder.addPoint(b[0], b[1])
            else:
                lower = a if METALS.index(a[2]) < METALS.index(b[2]) else b
                encoder.newPath(target_tech.findLayer(lower[2]), "FIXED")
                encoder.addPoint(lower[0], lower[1])
                encoder.addTechVia(target_tech.findVia(VIA_NAMES[kind]))
    encoder.end()
    return [node for node in links if node not in seen]


def write_routes(routes):
    """Writes OUT_DB: the input database with each routed net's new wire."""
    out_db = odb.dbDatabase.create()
    odb.read_db(out_db, IN_DB)
    out_block = out_db.getChip().getBlock()
    for name in trunk_names:
        if name not in routes:
            continue
        chosen, entries, tree, edges = routes[name]
        links = net_graph(chosen, entries, edges)
        parts, landing, good, points = chosen[0][1]
        if points is None:
            root = (landing[0], landing[1], "M5")
        elif points[4]:
            root = (points[2], points[1], "M2")
        else:
            root = (points[0], points[1], "M1")
        missing = encode(out_block.findNet(name), links, root, out_db.getTech())
        if missing:
            raise SystemExit(f"trunk_route.py: {name}: {len(missing)} points not reached from the driver")
    odb.write_db(out_db, OUT_DB)
    odb.dbDatabase.destroy(out_db)


def trunk_markers(check_round, routed):
    """Runs the detailed router's rule check on OUT_DB in a session of its
    own and returns the markers whose nets are all routed trunk nets or
    supplies, as (layer, rect, nets)."""
    stem = os.path.splitext(REPORT)[0]
    script = f"{stem}_check{check_round}.tcl"
    output = f"{stem}_check{check_round}.rpt"
    with open(script, "w") as out:
        out.write(f"read_db {OUT_DB}\n")
        out.write(f"drt::check_drc -output_file {output} -marker_name trunk_check\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", THREADS, script],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.exists(output):
        print(run.stdout)
        raise SystemExit(f"trunk_route.py: the rule check of {OUT_DB} failed")
    plain = {name.replace("\\", "") for name in routed}
    found = []
    with open(output) as report:
        text = report.read()
    for marker in text.split("violation type:")[1:]:
        lines = marker.strip().split("\n")
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", lines[1])]
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", marker)
        if box is None:
            raise SystemExit(f"trunk_route.py: unread marker in {output}: {lines[0]}")
        trunks = [name for name in nets if name in plain]
        if not trunks or any(name not in plain and name not in ("VDD", "VSS") for name in nets):
            continue
        x0, y0, x1, y1 = (round(float(value) * DBU) for value in box.groups()[:4])
        found.append((box.group(5), (x0, y0, x1, y1), trunks, lines[0].strip()))
    return found


# ------------------------------------------------------------------------------
# Check rounds: a rule that the script's wiring breaks against trunk nets or
# supplies alone becomes a keep-out, and every net is routed again
# ------------------------------------------------------------------------------

# The detailed router's check sees rules that the grid model above takes
# only conservatively or not at all, such as an end-of-line keep-out between
# two via enclosures that a pad joins. The trunk stage would leave such a net
# to the router, so its marker is kept out here instead.
CHECK_ROUNDS = 3
keepouts = []
for check_round in range(1, CHECK_ROUNDS + 1):
    results, routes, reasons = route_passes()
    write_routes(routes)
    started = time.time()
    markers = trunk_markers(check_round, routes)
    log(f"check {check_round}: {len(markers)} markers on trunk nets and supplies alone, {time.time() - started:.0f} s")
    for layer, rect, nets, kind in markers:
        log(f"  {kind} on {layer} at {rect}: {' '.join(nets)}")
    if not markers or check_round == CHECK_ROUNDS:
        break
    for layer, (x0, y0, x1, y1), nets, kind in markers:
        keepouts.append((layer, (x0 - 1, y0 - 1, x1 + 1, y1 + 1)))

with open(REPORT, "w") as report:
    routed = 0
    for name in trunk_names:
        if name in routes:
            routed += 1
            report.write(f"{name:48s} routed  {results[name][1]}\n")
        else:
            report.write(f"{name:48s} kept    {reasons.get(name, results.get(name, ('', '?'))[1])}\n")
    for line in log_lines:
        report.write(f"# {line}\n")
    report.write(f"# {routed} of {len(trunk_names)} trunk nets routed by script\n")
    report.write(f"# {len(ripped)} signal nets to reroute round the new via stacks\n")
log(f"{routed} of {len(trunk_names)} trunk nets routed by script")
with open(RIP_LIST, "w") as out:
    for owner in sorted(ripped):
        out.write(signal_names[owner - SIGNAL_BASE] + "\n")
log(f"{len(ripped)} signal nets to reroute round the new via stacks")
