#!/usr/bin/env python3
"""usage: wire_load_compare.py ESTIMATE EXTRACTED (two outputs of wire_load_probe.tcl)"""
import statistics
import sys


def load(path):
    loads = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            loads[fields[0]] = float(fields[1])
    return loads


if len(sys.argv) != 3:
    sys.exit(__doc__)
estimate = load(sys.argv[1])
extracted = load(sys.argv[2])

# nets under 0.3 fF estimated are pin-to-pin abutments whose ratio means nothing
names = [name for name in estimate if name in extracted and estimate[name] > 0.3]
if not names:
    sys.exit("wire_load_compare: no net in both files")
ratios = [extracted[name] / estimate[name] for name in names]
total = sum(extracted[name] for name in names) / sum(estimate[name] for name in names)
print(f"wire_load_compare: {len(names)} nets, extracted over estimated wire capacitance "
      f"{total:.2f} in total, median {statistics.median(ratios):.2f}")
