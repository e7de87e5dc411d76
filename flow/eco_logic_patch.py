#!/usr/bin/env python3
"""Write the logic patch that brings the routed netlist of the layout's RTL to the current RTL.

usage: eco_logic_patch.py NETLIST DEF LIBERTY_DIR PATCH_V CONNECTIONS

The patch is a Verilog module of assignments and placed cells, which synthesis maps to cells, and
CONNECTIONS names the routed net or pin behind each of its ports and where its cells start:
  input PORT NET            the port reads an existing net
  pin PORT INSTANCE PIN     the port drives the pin, which leaves its old net
  driver PORT NET           the port drives the net in place of its driver, which is removed
  near CELL INSTANCE        the patch cell starts at the place of the routed instance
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
# a next-state net further than this from the gate that reads it is tapped through a strong buffer,
# since a BUFx4 left 72 ps of slew at the AOI211 57 um away (r33)
FAR_UM = 12.0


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


def read_locations(path):
    location = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    location[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return location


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
    if len(sys.argv) != 6:
        fail("usage: eco_logic_patch.py NETLIST DEF LIBERTY_DIR PATCH_V CONNECTIONS")
    netlist_path, def_path, liberty, patch_path, connections_path = sys.argv[1:]
    netlist = Netlist(netlist_path, liberty)
    location = read_locations(def_path)
    inputs = {}
    connections = []
    lines = []
    outputs = []
    taps = {}

    def read(net):
        if net not in inputs:
            inputs[net] = f"in_{len(inputs)}"
            connections.append(f"input {inputs[net]} {net}")
        return inputs[net]

    def cell(master, name, pins, near):
        lines.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
        connections.append(f"near {name} {near}")

    # a flop output or a far net is read through a buffer of its own beside its driver, so that
    # the patch adds one small pin and no wire to the net
    def tap(net, master="BUFx2_ASAP7_75t_R"):
        if (net, master) not in taps:
            name = f"tap_{len(taps)}"
            lines.append(f"  wire {name};")
            cell(master, f"{name}_cell", {"A": read(net), "Y": name}, netlist.driver[net][0])
            taps[(net, master)] = name
        return taps[(net, master)]

    def distance(first, second):
        return abs(location[first][0] - location[second][0]) + abs(location[first][1] - location[second][1])

    # the driver of a net is replaced by a patch cell at its place
    def replace(net, port):
        outputs.append(port)
        connections.append(f"driver {port} {net}")

    # queue entries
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
            tag = f"{queue[2:]}_{entry}"

            # activate_waiting: its NOR2 of the old next state becomes an AOI211 that also takes
            # linked and aged next, so the late old next state passes no extra gate
            waiting_d = netlist.pin_net(waiting, "D")
            nor, nor_pin = netlist.driver[waiting_d]
            nor_cell, nor_pins = netlist.instances[nor]
            if not nor_cell.startswith("NOR2") or netlist.loads[waiting_d] != [(waiting, "D")]:
                fail(f"{waiting}: D is not a NOR2 that drives the flop alone")
            terms = {}
            for name, flop in (("linked", linked), ("aged", aged)):
                net = netlist.pin_net(flop, "D")
                far = distance(netlist.driver[net][0], nor) > FAR_UM
                terms[name] = tap(net, "BUFx8_ASAP7_75t_SL") if far else read(net)
            port = f"waiting_{tag}"
            cell("AOI211x1_ASAP7_75t_SL", f"{port}_cell",
                 {"A1": terms["linked"], "A2": terms["aged"], "B": read(nor_pins["A"]), "C": read(nor_pins["B"]),
                  "Y": port}, nor)
            replace(waiting_d, port)

            # the summary's own term of the entry: nets of the summary cones that depend on
            # valid, hit and aged of this entry alone. Its root's driver is replaced, and the
            # buffers behind it stay.
            group = frozenset([valid, hit, aged])
            members = [net for net in summary_nets if netlist.support(net) == group]
            for net in members:
                for load, pin in netlist.loads.get(net, []):
                    cell_name, pins = netlist.instances[load]
                    outs = [n for p, n in pins.items() if netlist.cells[cell_name].get(p, ("input",))[0] == "output"]
                    if not any(n in members or n in summary_nets for n in outs):
                        fail(f"{queue} entry {entry}: {net} also feeds {load}/{pin} outside the summary")
            roots = []
            for net in members:
                source, source_pin = netlist.driver[net]
                source_cell, source_pins = netlist.instances[source]
                source_inputs = [n for p, n in source_pins.items()
                                 if netlist.cells[source_cell].get(p, ("output",))[0] == "input" and n]
                if not any(n in members for n in source_inputs):
                    roots.append((net, source, source_inputs))
            if len(roots) != 1:
                fail(f"{queue} entry {entry}: {len(roots)} roots of the summary term")
            root, source, source_inputs = roots[0]
            miss_aged = {values: (not values[0]) and values[1] and (not values[2])
                         for values in itertools.product([False, True], repeat=3)}
            results = {values: netlist.value(root, dict(zip((valid, hit, aged), values))) for values in miss_aged}
            if results == miss_aged:
                positive = True
            elif all(results[values] != miss_aged[values] for values in miss_aged):
                positive = False
            else:
                fail(f"{queue} entry {entry}: {root} is neither the aged miss term nor its inverse")

            # both flops are read through taps of their own, so that the buffered aged net that
            # the old term read only loses a pin and keeps its wires (r33 routed it again to 49 fF)
            waiting_tap = tap(netlist.pin_net(waiting, "QN"))
            aged_tap = tap(netlist.pin_net(aged, "QN"))
            port = f"summary_{tag}"
            master = "NOR2x1_ASAP7_75t_R" if positive else "OR2x2_ASAP7_75t_R"
            cell(master, f"{port}_cell", {"A": waiting_tap, "B": aged_tap, "Y": port}, source)
            replace(root, port)

    # pick: a precharge of a bank whose opener has not issued gives the turn back to the opener's queue
    def flop_tap(prefix):
        return tap(netlist.pin_net(find_flop(netlist.instances, prefix), "QN"))

    valid_qn = flop_tap("u_pick.issued_valid")
    op_qn = [flop_tap(f"u_pick.issued_op[{bit}]") for bit in range(4)]
    bank_flops = [name for name in netlist.instances if re.match(r"u_pick\.issued_bank\[\d\]\$", name)]
    bank_prefix = "u_pick.issued_bank" if bank_flops else "u_bank_timers.last_bank"
    bank_qn = [flop_tap(f"{bank_prefix}[{bit}]") for bit in range(4)]
    reset_flop = find_flop(netlist.instances, "u_reset_control.mc_rst")

    def code(value, bits):
        return " & ".join((f"~{bits[bit]}" if (value >> bit) & 1 else bits[bit]) for bit in range(4))

    lines.append(f"  wire precharge_one = ~{valid_qn} & {code(OP_PRE, op_qn)};")
    lines.append(f"  wire precharge_all = ~{valid_qn} & {code(OP_PREA, op_qn)};")

    # the decoded precharge and the bank reach the 16 banks through one buffer for every four,
    # since synthesis left single gates with 32 loads (r32)
    def spread(net, group):
        name = f"{net}_{group}"
        lines.append(f"  wire {name};")
        lines.append(f"  BUFx2_ASAP7_75t_R {name}_cell (.A({net}), .Y({name}));")
        return name

    groups = [{"one": spread("precharge_one", group), "all": spread("precharge_all", group),
               "bank": [spread(bank_qn[bit], group) for bit in range(4)]} for group in range(NUM_BANKS // 4)]
    for bank in range(NUM_BANKS):
        flop = find_flop(netlist.instances, f"u_pick.opened_by_write[{bank}]")
        read_waiting = flop_tap(f"u_rdq.bank_opener_waiting[{bank}]")
        write_waiting = flop_tap(f"u_wrq.bank_opener_waiting[{bank}]")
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
        group = groups[bank // 4]
        lines.append(f"  wire unused_{bank} = ({group['all']} | {group['one']} & {code(bank, group['bank'])})"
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
    print(f"eco_logic_patch: {len(inputs)} inputs, {len(outputs)} outputs, {len(taps)} taps")


if __name__ == "__main__":
    main()
