"""Clock nets by arrival, with their routed length per layer.

Reads build/pnr/reports/clock_nets.tsv (flow/clock_nets.tcl) and the clock
nets' routing in build/pnr/final.def, and prints the latest clock nets and
the routed length of each kind of clock net per layer.
"""
import collections
import csv
import re
import sys

TSV = "build/pnr/reports/clock_nets.tsv"
DEF = "build/pnr/final.def"


def layer_lengths(path, names):
    """Routed length per layer (um) of each named net in a DEF."""
    lengths = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        per_layer = collections.Counter()
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x),
                         previous[1] if y == "*" else int(y))
                per_layer[layer] += (abs(point[0] - previous[0])
                                     + abs(point[1] - previous[1])) / units
                previous = point
        lengths[name] = per_layer
    return lengths


def kind(net):
    if "macro_clock_net" in net:
        return "macro clock buffers"
    if net.startswith("register_clock_net"):
        return "free-register buffers"
    if net.startswith("clknet_leaf"):
        return "tree leaf buffers"
    if (net.startswith("clknet") or net.startswith("delaynet")
            or "_port_net" in net or net.endswith("_regs")):
        return "tree upper levels"
    return "clock gates"


def main():
    try:
        with open(TSV) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock_nets.py: {error}")
    if not rows:
        sys.exit("clock_nets.py: no clock nets in " + TSV)
    names = {row["net"].replace("\\", "") for row in rows}
    lengths = layer_lengths(DEF, names)
    missing = [name for name in names if name not in lengths]
    if missing:
        sys.exit(f"clock_nets.py: {len(missing)} clock nets not found in {DEF}, "
                 f"such as {missing[0]}")
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    rows.sort(key=lambda row: -float(row["sink_max_ps"]))
    print("Latest clock nets at SS (late arrival, ps; routed length, um)")
    print(f"{'net':58s} {'driver':24s} {'fo':>3s} {'in':>6s} {'drv':>6s} {'min':>6s} "
          f"{'max':>6s} {'M2-M3':>6s} {'M4-M6':>6s}")
    for row in rows[:30]:
        per_layer = lengths[row["net"].replace("\\", "")]
        low = per_layer["M2"] + per_layer["M3"]
        high = per_layer["M4"] + per_layer["M5"] + per_layer["M6"]
        print(f"{row['net'].replace(chr(92), ''):58s} {row['driver']:24s} "
              f"{int(row['fanout']):3d} {float(row['input_ps']):6.1f} {float(row['driver_ps']):6.1f} "
              f"{float(row['sink_min_ps']):6.1f} {float(row['sink_max_ps']):6.1f} "
              f"{low:6.1f} {high:6.1f}")
    print()
    print("Routed clock wire per kind of net and layer (um)")
    totals = collections.defaultdict(collections.Counter)
    for row in rows:
        totals[kind(row["net"])].update(lengths[row["net"].replace("\\", "")])
    print(f"{'kind':24s}" + "".join(f"{layer:>8s}" for layer in layers))
    for name in sorted(totals):
        print(f"{name:24s}" + "".join(f"{totals[name][layer]:8.0f}" for layer in layers))


if __name__ == "__main__":
    main()
