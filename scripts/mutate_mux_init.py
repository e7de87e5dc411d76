#!/usr/bin/env python3
"""Write a copy of a gate netlist in which the clock mux initialization never acts (the flop that
holds it reads a constant 0), a mutant that the two-state benches leave alive because the mux starts
from any two-state value.

usage: mutate_mux_init.py NETLIST OUT
"""
import re
import sys

FLOP_NAME = re.compile(r"^\\?u_reset_control\.mux_init(\$\S*)?$")
TIED_NET = "mutant_init_held"


def fail(message):
    print(f"mutate_mux_init: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: mutate_mux_init.py NETLIST OUT")
    source = open(sys.argv[1]).read()

    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    flops = [m for m in cell.finditer(source) if FLOP_NAME.match(m.group(2))]
    if len(flops) != 1:
        fail(f"{len(flops)} flops named u_reset_control.mux_init")
    match = flops[0]
    master, name, body = match.groups()
    if not re.search(r"\.D\(", body):
        fail(f"{name} ({master}) has no D pin")

    # the flop's data input now reads a constant 0
    mutated = re.sub(r"\.D\((.*?)\)", f".D({TIED_NET})", body, count=1, flags=re.S)
    start, end = match.span(3)
    result = source[:start] + mutated + source[end:]
    declaration = re.search(r"^\s*wire\s", result, re.M)
    if declaration is None:
        fail("no wire declaration in the netlist")
    tie = f" wire {TIED_NET};\n TIELOx1_ASAP7_75t_R mutant_tie (.L({TIED_NET}));\n"
    result = result[:declaration.start()] + tie + result[declaration.start():]
    open(sys.argv[2], "w").write(result)
    print(f"mutate_mux_init: {name} ({master}) pin D now reads 0")


if __name__ == "__main__":
    main()
