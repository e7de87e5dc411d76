#!/usr/bin/env python3
"""Write the logic patch that brings the routed netlist of the layout's RTL to the current RTL.

usage: eco_logic_patch.py NETLIST LIBERTY_DIR PATCH_V CONNECTIONS

The patch is a Verilog module of plain assignments, which synthesis maps to cells, and
CONNECTIONS names the routed net or pin behind each of its ports:
  input PORT NET            the port reads an existing net
  pin PORT INSTANCE PIN     the port drives the pin, which leaves its old net
Combinational cells whose outputs are left without loads are removed.
"""
import glob
import gzip
import itertools
import re
import sys

QUEUES = ("u_rdq", "u_wrq")
NUM_BANKS = 16
OP_PRE = 4
OP_PREA = 5


def fail(message):
    print(f"eco_logic_patch: FAIL {message}")
    sys.exit(1)


# cell pins and functions from the kit's slow-corner Liberty
def read_liberty(directory):
    cells = {}
    files = glob.glob(f"{directory}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*") \
        + glob.glob(f"{directory}/asap7sc7p5t_*_LVT_SS_nldm_*.lib*") \
        + glob.glob(f"{directory}/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*")
    if not files:
        fail(f"no Liberty in {directory}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "input",
                                            function.group(1) if function else None)
            cells[name] = pins
    return cells


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    instances = {}
    driver = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell not in cells:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if cells[cell].get(pin, ("input", None))[0] == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, driver, loads


def sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile"))


def find_flop(instances, prefix):
    found = [name for name in instances if name.startswith(prefix + "$")]
    if len(found) != 1:
        fail(f"{len(found)} flops named {prefix}")
    return found[0]


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return bool(eval(expression))


class Netlist:
    def __init__(self, path, liberty):
        self.cells = read_liberty(liberty)
        self.instances, self.driver, self.loads = read_netlist(path, self.cells)
        self.support_cache = {}

    def pin_net(self, instance, pin):
        return self.instances[instance][1][pin]

    # flops that a net depends on through combinational cells
    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        self.support_cache[net] = frozenset()
        source = self.driver.get(net)
        if source is None:
            result = frozenset([("port", net)])
        else:
            name, pin = source
            cell, pins = self.instances[name]
            if sequential(cell):
                result = frozenset([name])
            else:
                result = frozenset()
                for input_pin, input_net in pins.items():
                    if self.cells[cell].get(input_pin, ("output",))[0] == "input" and input_net:
                        result |= self.support(input_net)
        self.support_cache[net] = result
        return result

    # nets of the combinational cone in front of a pin
    def cone(self, net, nets):
        if net in nets:
            return
        nets.add(net)
        source = self.driver.get(net)
        if source is None:
            return
        cell, pins = self.instances[source[0]]
        if sequential(cell):
            return
        for input_pin, input_net in pins.items():
            if self.cells[cell].get(input_pin, ("output",))[0] == "input" and input_net:
                self.cone(input_net, nets)

    # value of a net from the QN values of the flops that it depends on
    def value(self, net, flop_qn):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        if sequential(cell):
            return flop_qn[name] if pin == "QN" else not flop_qn[name]
        values = {}
        for input_pin, input_net in pins.items():
            if self.cells[cell].get(input_pin, ("output",))[0] == "input" and input_net:
                values[input_pin] = self.value(input_net, flop_qn)
        return evaluate(self.cells[cell][pin][1], values)


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_logic_patch.py NETLIST LIBERTY_DIR PATCH_V CONNECTIONS")
    netlist_path, liberty, patch_path, connections_path = sys.argv[1:]
    netlist = Netlist(netlist_path, liberty)
    inputs = {}
    connections = []
    lines = []

    def read(net):
        if net not in inputs:
            inputs[net] = f"in_{len(inputs)}"
            connections.append(f"input {inputs[net]} {net}")
        return inputs[net]

    # queue entries: activate_waiting drops aged entries that wait on a link, and the aged-miss
    # summary takes activate_waiting and aged instead of valid, hit and aged
    outputs = []
    for queue in QUEUES:
        depth = len([name for name in netlist.instances if name.startswith(f"{queue}.activate_waiting[")])
        if depth == 0:
            fail(f"no activate_waiting flops in {queue}")
        summary_nets = set()
        for bank in range(NUM_BANKS):
            flop = find_flop(netlist.instances, f"{queue}.bank_aged_miss[{bank}]")
            netlist.cone(netlist.pin_net(flop, "D"), summary_nets)
        for entry in range(depth):
            waiting = find_flop(netlist.instances, f"{queue}.activate_waiting[{entry}]")
            linked = find_flop(netlist.instances, f"{queue}.linked[{entry}]")
            aged = find_flop(netlist.instances, f"{queue}.aged[{entry}]")
            valid = find_flop(netlist.instances, f"{queue}.valid[{entry}]")
            hit = find_flop(netlist.instances, f"{queue}.hit[{entry}]")

            # the old next state comes late from the column issue, so it passes a single fast gate
            port = f"waiting_{queue[2:]}_{entry}"
            keep = f"keep_{queue[2:]}_{entry}"
            lines.append(f"  wire {keep};")
            lines.append(f"  NAND2x1_ASAP7_75t_R {keep}_nand (.A({read(netlist.pin_net(linked, 'D'))}),"
                         f" .B({read(netlist.pin_net(aged, 'D'))}), .Y({keep}));")
            lines.append(f"  AND2x2_ASAP7_75t_SL {port}_and (.A({read(netlist.pin_net(waiting, 'D'))}),"
                         f" .B({keep}), .Y({port}));")
            outputs.append(port)
            connections.append(f"pin {port} {waiting} D")

            # the summary's own term of the entry: nets of the summary cones that depend on
            # valid, hit and aged of this entry alone, at the edge of that group
            group = frozenset([valid, hit, aged])
            members = [net for net in summary_nets if netlist.support(net) == group]
            edge = []
            for net in members:
                for load, pin in netlist.loads.get(net, []):
                    cell, pins = netlist.instances[load]
                    out_nets = [n for p, n in pins.items() if netlist.cells[cell].get(p, ("input",))[0] == "output"]
                    if not any(n in members for n in out_nets):
                        edge.append(net)
                        break
            if len(edge) == 0:
                fail(f"{queue} entry {entry}: no summary term of valid, hit and aged")
            port = f"summary_{queue[2:]}_{entry}"
            polarities = set()
            for net in sorted(edge):
                outside = [(load, pin) for load, pin in netlist.loads[net]
                           if not any(n in members for p, n in netlist.instances[load][1].items()
                                      if netlist.cells[netlist.instances[load][0]].get(p, ("input",))[0] == "output")]
                for load, pin in outside:
                    cell, pins = netlist.instances[load]
                    if not any(n in summary_nets for p, n in pins.items() if netlist.cells[cell].get(p, ("input",))[0] == "output"):
                        fail(f"{queue} entry {entry}: {net} also feeds {load}/{pin} outside the summary")
                miss_aged = {values: (not values[0]) and values[1] and (not values[2])
                             for values in itertools.product([False, True], repeat=3)}
                results = {values: netlist.value(net, dict(zip((valid, hit, aged), values)))
                           for values in miss_aged}
                if results == miss_aged:
                    positive = True
                elif all(results[values] != miss_aged[values] for values in miss_aged):
                    positive = False
                else:
                    fail(f"{queue} entry {entry}: {net} is neither the aged miss term nor its inverse")
                polarities.add(positive)
                for load, pin in outside:
                    connections.append(f"pin {port} {load} {pin}")
            if len(polarities) != 1:
                fail(f"{queue} entry {entry}: the summary reads the term in both polarities")
            term = f"(~{read(netlist.pin_net(waiting, 'QN'))} & ~{read(netlist.pin_net(aged, 'QN'))})"
            lines.append(f"  assign {port} = {term if polarities.pop() else '~' + term};")
            outputs.append(port)

    # pick: a precharge of a bank whose opener has not issued gives the turn back to the opener's queue
    valid_qn = read(netlist.pin_net(find_flop(netlist.instances, "u_pick.issued_valid"), "QN"))
    op_qn = [read(netlist.pin_net(find_flop(netlist.instances, f"u_pick.issued_op[{bit}]"), "QN")) for bit in range(4)]
    bank_flops = [name for name in netlist.instances if re.match(r"u_pick\.issued_bank\[\d\]\$", name)]
    bank_prefix = "u_pick.issued_bank" if bank_flops else "u_bank_timers.last_bank"
    bank_qn = [read(netlist.pin_net(find_flop(netlist.instances, f"{bank_prefix}[{bit}]"), "QN")) for bit in range(4)]
    reset_flop = find_flop(netlist.instances, "u_reset_control.mc_rst")

    def code(value, bits):
        return " & ".join((f"~{bits[bit]}" if (value >> bit) & 1 else bits[bit]) for bit in range(4))

    lines.append(f"  wire precharge_one = ~{valid_qn} & {code(OP_PRE, op_qn)};")
    lines.append(f"  wire precharge_all = ~{valid_qn} & {code(OP_PREA, op_qn)};")
    for bank in range(NUM_BANKS):
        flop = find_flop(netlist.instances, f"u_pick.opened_by_write[{bank}]")
        read_waiting = read(netlist.pin_net(find_flop(netlist.instances, f"u_rdq.bank_opener_waiting[{bank}]"), "QN"))
        write_waiting = read(netlist.pin_net(find_flop(netlist.instances, f"u_wrq.bank_opener_waiting[{bank}]"), "QN"))
        # the controller reset as a net of the flop's own cone, which is a buffer of the reset flop's QN
        old = netlist.pin_net(flop, "D")
        cone = set()
        netlist.cone(old, cone)
        resets = [net for net in cone if netlist.support(net) == frozenset([reset_flop])
                  and netlist.value(net, {reset_flop: True}) and not netlist.value(net, {reset_flop: False})]
        if not resets:
            fail(f"opened_by_write[{bank}]: no controller reset net in its cone")
        reset_n = read(sorted(resets)[0])
        port = f"opened_{bank}"
        lines.append(f"  wire unused_{bank} = (precharge_all | precharge_one & {code(bank, bank_qn)})"
                     f" & (~{read_waiting} | ~{write_waiting});")
        lines.append(f"  assign {port} = unused_{bank} ? (~{read_waiting} & {reset_n}) : {read(old)};")
        outputs.append(port)
        connections.append(f"pin {port} {flop} D")

    with open(patch_path, "w") as stream:
        stream.write("module eco_patch (\n")
        stream.write(",\n".join([f"  input {name}" for name in inputs.values()] + [f"  output {name}" for name in outputs]))
        stream.write("\n);\n")
        stream.write("\n".join(lines) + "\nendmodule\n")
    with open(connections_path, "w") as stream:
        stream.write("\n".join(connections) + "\n")
    print(f"eco_logic_patch: {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
