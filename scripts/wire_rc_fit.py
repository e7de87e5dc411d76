#!/usr/bin/env python3
"""usage: wire_rc_fit.py LENGTHS SPEF ESTIMATE OUT.tcl RUN

Fits the wire resistance and capacitance per micron of each routing layer to an extracted
routed design, and writes them as the flow's parasitic estimate (set_layer_rc, set_wire_rc).

LENGTHS   report_wire_length -detailed_route -verbose -file of the routed database
SPEF      the extracted parasitics of the same database
ESTIMATE  output of wire_load_probe.tcl with the platform's placement estimate on the same
          database (wire capacitance per net), which gives each net's Steiner length

The layer values come from a least-squares fit of every routed signal net's extracted total
capacitance and total resistance against its length on each layer and its via count. The
placement values (set_wire_rc -signal) are the extracted totals over the Steiner lengths of the
sampled nets, so that they also carry the detours of the routed wires. RUN names the routed run
in the output's header.

The lengths come from, on the routed database:
    report_wire_length -net * -detailed_route -verbose -file LENGTHS"""
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# the platform's placement estimate per micron, which wire_load_probe.tcl used
PLATFORM_SIGNAL_C = 1.73323e-01


def fail(text):
    sys.exit(f"wire_rc_fit: {text}")


def read_lengths(path):
    lengths = {}
    header = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tool":
            header = fields[1:]
            continue
        if fields[0] != "drt:":
            fail(f"unparsed line in {path}: {line.strip()}")
        if header is None:
            fail(f"{path} has no header")
        row = dict(zip(header, fields[1:]))
        if float(row["M1_wl"]) + float(row["M8_wl"]) + float(row["M9_wl"]) > 0:
            # pins on M1 and wires above M7 are outside the fit's layers; such a net is left out
            continue
        lengths[row["net"].replace("\\", "")] = ([float(row[f"{layer}_wl"]) for layer in LAYERS], int(row["#vias"]))
    if not lengths:
        fail(f"no routed net in {path}")
    return lengths


def read_spef(path):
    names = {}
    caps = {}
    resistances = {}
    units = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            if not line.startswith("*"):
                if section == "res":
                    fields = line.split()
                    if len(fields) != 4:
                        fail(f"unparsed resistor in {path}: {line.strip()}")
                    resistances[net] += float(fields[3])
                continue
            keyword = line.split()[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                fields = line.split()
                units[keyword] = (float(fields[1]), fields[2])
            elif keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and re.fullmatch(r"\*[0-9]+", keyword):
                names[keyword] = line.split()[1].replace("\\", "")
            elif keyword == "*D_NET":
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2])
                resistances[net] = 0.0
                section = None
            elif keyword == "*RES":
                section = "res"
            else:
                section = None
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path} is not in PF and OHM: {units}")
    if not caps:
        fail(f"no net in {path}")
    # to fF and kOhm, the units of the kit's Liberty files
    return ({name: value * 1e3 for name, value in caps.items()},
            {name: value * 1e-3 for name, value in resistances.items()})


def read_estimate(path):
    steiner = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line.strip()}")
        steiner[fields[0].replace("\\", "")] = float(fields[1]) / PLATFORM_SIGNAL_C
    return steiner


def fit(rows, values):
    matrix = numpy.array(rows)
    vector = numpy.array(values)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"the fit is underdetermined (rank {rank} of {matrix.shape[1]})")
    predicted = matrix @ solution
    error = numpy.sqrt(numpy.mean((predicted - vector) ** 2)) / numpy.mean(vector)
    return solution, error


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    lengths = read_lengths(sys.argv[1])
    caps, resistances = read_spef(sys.argv[2])
    steiner = read_estimate(sys.argv[3])

    names = [name for name in lengths if name in caps and sum(lengths[name][0]) > 1.0]
    if len(names) < 1000:
        fail(f"only {len(names)} routed nets are in both the lengths and the SPEF")
    rows = [lengths[name][0] + [lengths[name][1]] for name in names]
    cap_fit, cap_error = fit(rows, [caps[name] for name in names])
    res_fit, res_error = fit(rows, [resistances[name] for name in names])
    for index, layer in enumerate(LAYERS):
        used = sum(lengths[name][0][index] for name in names)
        if used > 1000.0 and (cap_fit[index] <= 0 or res_fit[index] <= 0):
            fail(f"{layer} fits to a value that is not positive "
                 f"(C {cap_fit[index]:.4g}, R {res_fit[index]:.4g}) over {used:.0f} um")

    sampled = [name for name in steiner if name in caps and steiner[name] > 2.0]
    if len(sampled) < 500:
        fail(f"only {len(sampled)} sampled nets have a Steiner length over 2 um")
    total_steiner = sum(steiner[name] for name in sampled)
    signal_c = sum(caps[name] for name in sampled) / total_steiner
    signal_r = sum(resistances[name] for name in sampled) / total_steiner

    with open(sys.argv[4], "w") as out:
        out.write(f"# Generated by scripts/wire_rc_fit.py from {sys.argv[5]}; do not edit.\n")
        out.write(f"# layer fit over {len(names)} routed signal nets: relative RMS error "
                  f"C {cap_error:.3f}, R {res_error:.3f}\n")
        out.write(f"# placement values over {len(sampled)} sampled nets, extracted totals over Steiner length\n")
        out.write("# units: kOhm and fF per micron. M1 and the vias keep the platform's values.\n")
        out.write("source [file join [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) "
                  ": \"/opt/orfs/flow/platforms/asap7\" }] setRC.tcl]\n")
        for index, layer in enumerate(LAYERS):
            used = sum(lengths[name][0][index] for name in names)
            if used > 1000.0:
                out.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index]:.5e} "
                          f"-capacitance {cap_fit[index]:.5e}\n")
            else:
                out.write(f"# {layer}: {used:.0f} um routed, too little to fit; the kit's value stays\n")
        out.write(f"# per via: {res_fit[-1] * 1e3:.2f} Ohm and {cap_fit[-1]:.4f} fF fitted "
                  "(via resistance stays the kit's)\n")
        out.write(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}\n")
    print(f"wire_rc_fit: {len(names)} nets; C error {cap_error:.3f}, R error {res_error:.3f}; "
          f"placement signal R {signal_r:.4g} kOhm/um, C {signal_c:.4g} fF/um")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer}: R {res_fit[index]:.4g} kOhm/um, C {cap_fit[index]:.4g} fF/um")
    print(f"  via: R {res_fit[-1]:.4g} kOhm, C {cap_fit[-1]:.4g} fF")


main()
