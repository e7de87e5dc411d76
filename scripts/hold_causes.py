#!/usr/bin/env python3
"""Hold buffers and chain buffers of the tree stage by cause, from scripts/hold_causes.tcl."""
import argparse
import math
import os
import sys

CAUSES = [
    ("margin", "(a) flow margin above the SDC's hold target"),
    ("scan_skew", "(b) scan chain across tree leaves and gate branches"),
    ("neighbour_skew", "(c) skew between neighbouring registers"),
    ("root_skew", "(c) skew between clock roots and against port budgets"),
    ("sram_skew", "(e) SRAM clock pins later than their launching registers"),
    ("sram_hold", "(f) SRAM data pins, 50 ps hold"),
    ("scan_path", "scan shift path itself, QN straight into SI"),
    ("data_path", "short functional paths"),
    ("port_path", "output ports, hold against their budgets"),
    ("above", "above the target before repair"),
]


def fail(text):
    print(f"hold_causes: FAIL {text}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    return lines


def number(text, path, fields):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed line in {path}: {' '.join(fields)}")


def read_endpoints(paths, margin=0.0, mode_margins=None):
    """Each input's record from the mode that asks the most delay of it."""
    worst = {}
    for path in paths:
        mode = os.path.basename(path).rsplit(".", 1)[0]
        target = margin
        for name, value in (mode_margins or {}).items():
            if mode.endswith(name):
                target = value
        for fields in read_lines(path):
            if len(fields) == 2:
                record = {"slack": number(fields[1], path, fields), "detail": False}
            elif len(fields) == 9:
                record = {
                    "slack": number(fields[1], path, fields),
                    "class": fields[2],
                    "relation": fields[3],
                    "detail": fields[3] != "unclocked",
                    "start": fields[8],
                }
                if record["detail"]:
                    for key, text in zip(("hold", "launch", "capture", "required"), fields[4:8]):
                        record[key] = number(text, path, fields)
            else:
                fail(f"unparsed line in {path}: {' '.join(fields)}")
            record["mode"] = mode
            record["target"] = target
            pin = fields[0]
            if pin not in worst or target - record["slack"] > worst[pin]["target"] - worst[pin]["slack"]:
                worst[pin] = record
    return worst


def read_cells(path):
    cells = []
    for fields in read_lines(path):
        if len(fields) != 4 or fields[2] not in ("repair", "chain"):
            fail(f"unparsed line in {path}: {' '.join(fields)}")
        ends = [] if fields[3] == "none" else fields[3].split(",")
        cells.append((fields[0], fields[1], fields[2], ends))
    return cells


def read_delays(path):
    delays = {}
    for fields in read_lines(path):
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {' '.join(fields)}")
        delays[fields[0]] = {
            "count": number(fields[1], path, fields),
            "fast": number(fields[2], path, fields),
            "slow": number(fields[3], path, fields),
            "area": number(fields[4], path, fields),
        }
    if "current" not in delays:
        fail(f"{path} has no line for the cells in place")
    return delays


def split(pin, record, uncertainty):
    """Delay that the input needed before repair, split into parts (ps)."""
    need = record["target"] - record["slack"]
    if need <= 0:
        return {"above": 1.0}, None
    below = max(0.0, -record["slack"])
    parts = {"margin": need - below}
    if pin.startswith("port:"):
        parts["port_path"] = below
        return parts, None
    if not record["detail"]:
        parts["data_path"] = below
        return parts, None
    # capture and launch as the check saw them, less the common path's credit
    skew = record["required"] - record["hold"] - uncertainty - record["launch"]
    skew_part = min(below, max(0.0, skew))
    intrinsic = below - skew_part
    kind, relation = record["class"], record["relation"]
    if kind == "sram":
        parts["sram_skew"] = skew_part
        parts["sram_hold"] = intrinsic
    else:
        if relation in ("root", "port", "latch", "other"):
            parts["root_skew"] = skew_part
        elif kind == "scan" and relation in ("leaf", "gate"):
            parts["scan_skew"] = skew_part
        else:
            parts["neighbour_skew"] = skew_part
        parts["scan_path" if kind == "scan" else "data_path"] = intrinsic
    return parts, skew


def mode_margins(texts):
    margins = {}
    for text in texts:
        name, _, value = text.partition("=")
        try:
            margins[name] = float(value)
        except ValueError:
            fail(f"unparsed mode margin {text}, give MODE=PS")
    return margins


def causes(args):
    margins = mode_margins(args.mode_margin)
    endpoints = read_endpoints(args.endpoints, args.margin, margins)
    cells = read_cells(args.cells)
    delays = read_delays(args.delays)

    # hold cells per input, a cell that reaches several inputs shared among them
    served = {}
    lost = [name for name, _, _, ends in cells if not ends]
    missing = set()
    for name, master, kind, ends in cells:
        for pin in ends:
            if pin not in endpoints:
                missing.add(pin)
            entry = served.setdefault(pin, {"repair": 0.0, "chain": 0.0})
            entry[kind] += 1.0 / len(ends)
    if lost:
        fail(f"{len(lost)} hold cells reach no register or SRAM input, first {lost[0]}")
    if missing:
        fail(f"{len(missing)} inputs with hold cells have no endpoint record, first {sorted(missing)[0]}")

    totals = {key: {"repair": 0.0, "chain": 0.0, "pins": 0} for key, _ in CAUSES}
    skews = {}
    for pin, entry in served.items():
        record = endpoints[pin]
        parts, skew = split(pin, record, args.uncertainty)
        whole = sum(parts.values())
        for key, part in parts.items():
            if part <= 0:
                continue
            totals[key]["pins"] += 1
            for kind in ("repair", "chain"):
                totals[key][kind] += entry[kind] * part / whole
        if skew is not None:
            skews.setdefault((record["class"], record["relation"]), []).append(skew)

    repair = sum(entry["repair"] for entry in served.values())
    chain = sum(entry["chain"] for entry in served.values())
    above = totals["above"]["repair"] + totals["above"]["chain"]
    if above > 0.5 * len(cells):
        fail(f"{above:.0f} of {len(cells)} hold cells serve inputs that met their target before repair, "
             f"so the endpoint records do not come from the tree before repair")
    others = "".join(f", {name} {value:g} ps" for name, value in margins.items())
    print(f"hold_causes: {len(cells)} hold cells ({repair:.0f} by repair, {chain:.0f} in chains) in front of {len(served)} inputs, "
          f"target {args.margin:g} ps above the SDC{others}, SDC hold uncertainty {args.uncertainty:g} ps")
    print(f"{'cause':<60} {'pins':>6} {'repair':>7} {'chains':>7} {'all':>7}")
    for key, label in CAUSES:
        row = totals[key]
        print(f"{label:<60} {row['pins']:>6} {row['repair']:>7.0f} {row['chain']:>7.0f} {row['repair'] + row['chain']:>7.0f}")

    # candidate hold cells: the inputs' delay need before repair, met by each cell alone
    current = delays["current"]
    needs = [endpoints[pin]["target"] - endpoints[pin]["slack"] for pin in served
             if endpoints[pin]["slack"] < endpoints[pin]["target"]]
    print(f"hold_causes: cells in place, {current['count']:.0f} sampled: {current['fast']:.1f} ps fast, "
          f"{current['slow']:.1f} ps slow; {len(needs)} inputs needed {sum(needs):.0f} ps before repair")
    print(f"{'cell':<22} {'fast ps':>8} {'slow ps':>8} {'slow/fast':>9} {'area um2':>9} {'cells':>7} {'area um2':>9}")
    fewest = None
    smallest = None
    for name, delay in delays.items():
        if name == "current":
            continue
        count = sum(math.ceil(need / delay["fast"] - 1e-9) for need in needs)
        area = count * delay["area"]
        print(f"{name:<22} {delay['fast']:>8.1f} {delay['slow']:>8.1f} {delay['slow'] / delay['fast']:>9.2f} "
              f"{delay['area']:>9.4f} {count:>7} {area:>9.1f}")
        if fewest is None or count < fewest[1]:
            fewest = (name, count, area)
        if smallest is None or area < smallest[2]:
            smallest = (name, count, area)
    print(f"hold_causes: (d) cell choice, fewest cells {fewest[0]} ({fewest[1]}, {fewest[2]:.1f} um2), "
          f"least area {smallest[0]} ({smallest[1]}, {smallest[2]:.1f} um2)")

    for (kind, relation), values in sorted(skews.items()):
        values.sort()
        middle = values[len(values) // 2]
        print(f"hold_causes: skew {kind} {relation}: {len(values)} inputs, median {middle:.1f} ps, "
              f"90% {values[int(len(values) * 0.9)]:.1f} ps, largest {values[-1]:.1f} ps")

    # cells that the repair would need with one cause taken away, at the delay of the cells in place
    step = current["fast"]

    def predicted(target, keep_skew):
        count = 0
        for pin, record in endpoints.items():
            slack = record["slack"] - (record["target"] - args.margin)
            if record["detail"]:
                skew = record["required"] - record["hold"] - args.uncertainty - record["launch"]
                if skew > 0 and not keep_skew(record):
                    slack += skew
            if slack < target:
                count += math.ceil((target - slack) / step - 1e-9)
        return count

    def every(record):
        return True

    print(f"hold_causes: cells predicted at {step:.1f} ps a cell, with the inputs' slack before repair")
    targets = sorted({args.margin, 20.0, 15.0, 10.0, 5.0, 0.0}, reverse=True)
    rows = [(f"repair target {target:g} ps above the SDC", predicted(target, every)) for target in targets]
    rows.append(("no skew across leaves and gates on scan paths", predicted(
        args.margin, lambda record: not (record["class"] == "scan" and record["relation"] in ("leaf", "gate")))))
    rows.append(("no skew at SRAM inputs", predicted(args.margin, lambda record: record["class"] != "sram")))
    rows.append(("no skew against port budgets", predicted(args.margin, lambda record: record["relation"] != "port")))
    rows.append(("no skew at all", predicted(args.margin, lambda record: False)))
    for label, count in rows:
        print(f"  {label:<56} {count:>7}")


def margin(args):
    estimate = read_endpoints([args.estimate])
    extracted = read_endpoints([args.extracted])
    pairs = []
    for pin, record in estimate.items():
        if pin in extracted:
            kind = record.get("class", "port" if pin.startswith("port:") else "other")
            pairs.append((record["slack"], extracted[pin]["slack"], kind))
    if not pairs:
        fail("no input is timed in both files")
    near = [pair for pair in pairs if pair[0] < args.window]
    if not near:
        fail(f"no input under {args.window:g} ps on the estimate")
    print(f"hold_causes: {len(pairs)} inputs timed on both, {len(near)} under {args.window:g} ps on the estimate")
    for kind in sorted({pair[2] for pair in near}) + ["all"]:
        gaps = sorted(pair[0] - pair[1] for pair in near if kind in ("all", pair[2]))
        if not gaps:
            continue
        quantile = lambda fraction: gaps[min(len(gaps) - 1, int(len(gaps) * fraction))]
        print(f"hold_causes: {kind:<6} {len(gaps):>6} inputs, estimate minus extracted: median {quantile(0.5):+.1f} ps, "
              f"95% {quantile(0.95):+.1f}, 99% {quantile(0.99):+.1f}, 99.9% {quantile(0.999):+.1f}, largest {gaps[-1]:+.1f} ps")
    for target in (0, 5, 10, 15, 20):
        met = [pair for pair in pairs if pair[0] >= target]
        missed = [pair for pair in met if pair[1] < 0]
        print(f"hold_causes: at {target:>2} ps or more on the estimate: {len(met)} inputs, {len(missed)} under 0 extracted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    by_cause = commands.add_parser("causes", help="hold cells by cause")
    by_cause.add_argument("--margin", type=float, required=True, help="hold target of the repair, ps above the SDC")
    by_cause.add_argument("--uncertainty", type=float, required=True, help="hold uncertainty of the SDC, ps")
    by_cause.add_argument("--mode-margin", action="append", default=[], help="MODE=PS, a mode's own target")
    by_cause.add_argument("--cells", required=True)
    by_cause.add_argument("--delays", required=True)
    by_cause.add_argument("endpoints", nargs="+")
    gap = commands.add_parser("margin", help="hold slack on the estimate against the extraction of one database")
    gap.add_argument("--window", type=float, default=60.0, help="inputs under this slack on the estimate, ps")
    gap.add_argument("estimate")
    gap.add_argument("extracted")
    args = parser.parse_args()
    causes(args) if args.command == "causes" else margin(args)


if __name__ == "__main__":
    main()
