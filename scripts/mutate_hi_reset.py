#!/usr/bin/env python3
"""Write a copy of a gate netlist in which the clk_hi side of the clock mux is reset only in
test mode, the mutant of the reset synchronizer that the sign-off bench leaves alive.

usage: mutate_hi_reset.py NETLIST OUT
"""
import re
import sys

RESET_NET = r"\u_clk_mux.hi_rst"
SYNCED_NET = r"\u_clk_mux.u_hi_reset.rst_n_synced"
INVERTED_NET = "mutant_test_mode_n"


def fail(message):
    print(f"mutate_hi_reset: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: mutate_hi_reset.py NETLIST OUT")
    source = open(sys.argv[1]).read()

    # instances with their pin connections
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    driver = {}
    instances = []
    for match in cell.finditer(source):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {p: n.strip() for p, n in pin.findall(body)}
        instances.append((master, name, pins, match.span(3)))
        for output in ("Y", "QN", "Q"):
            if output in pins:
                driver[pins[output]] = (master, pins)

    # the gate that drives the reset, and its input that does not come from the synchronizer
    gates = [item for item in instances if item[2].get("Y") == RESET_NET]
    if len(gates) != 1:
        fail(f"{len(gates)} cells drive {RESET_NET}")
    master, name, pins, span = gates[0]

    def from_synchronizer(net):
        for _ in range(64):
            if net == SYNCED_NET:
                return True
            source_cell = driver.get(net)
            if source_cell is None or not re.match(r"(BUF|HB)", source_cell[0]):
                return False
            net = source_cell[1]["A"]
        return False

    inputs = [p for p, n in pins.items() if p != "Y" and not from_synchronizer(n)]
    if len(inputs) != 1 or not master.startswith("NOR2"):
        fail(f"{name} ({master}) has inputs {sorted(pins)} and no single test_mode input")
    test_pin = inputs[0]

    body = source[span[0]:span[1]]
    mutated = re.sub(r"\." + test_pin + r"\((.*?)\)", f".{test_pin}({INVERTED_NET})", body, count=1, flags=re.S)
    inverter = f" INVx1_ASAP7_75t_R mutant_inv (.A({pins[test_pin]}), .Y({INVERTED_NET}));\n"
    start = source.rfind("\n", 0, span[0]) + 1
    result = source[:start] + inverter + source[start:span[0]] + mutated + source[span[1]:]
    declaration = re.search(r"^\s*wire\s", result, re.M)
    if declaration is None:
        fail("no wire declaration in the netlist")
    result = result[:declaration.start()] + f" wire {INVERTED_NET};\n" + result[declaration.start():]
    open(sys.argv[2], "w").write(result)
    print(f"mutate_hi_reset: {name} ({master}) pin {test_pin} now takes the inverse of {pins[test_pin]}")


if __name__ == "__main__":
    main()
