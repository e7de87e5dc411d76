#!/usr/bin/env python3
"""Hold slack in the flow's shift view against sign-off's timing of the same database."""
import argparse
import statistics
import sys


def fail(text):
    print(f"shift_view_compare: FAIL {text}")
    sys.exit(1)


def read_signoff(path):
    slacks = {}
    reference = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ended = False
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    fail(f"unparsed line in {path}: {line.strip()}")
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
            elif fields[0] == "nearest" and fields[1].startswith("scan_clk,"):
                reference = fields[1].split(",", 1)[1]
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path} has no end line, so sign-off's timing run did not finish")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks, reference


def read_flow(path):
    slacks = {}
    reference = None
    count = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "endpoints" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            elif fields[0] == "reference" and len(fields) == 2:
                reference = fields[1].replace("\\", "")
            elif len(fields) == 3:
                try:
                    slack = float(fields[1])
                except ValueError:
                    fail(f"unparsed line in {path}: {line.strip()}")
                slacks[fields[0].replace("\\", "")] = (slack, fields[2].replace("\\", ""))
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if count is None:
        fail(f"{path} has no endpoint count, so the report did not finish")
    if count != len(slacks):
        fail(f"{path} counts {count} endpoints and lists {len(slacks)}")
    return slacks, reference


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of shift at one corner")
    parser.add_argument("--flow", required=True, help="shift_view_report.tcl's endpoints at the same corner")
    parser.add_argument("--worst", type=int, default=50)
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps either way")
    parser.add_argument("--near", type=float, default=60.0, help="endpoints under this slack in either are compared")
    args = parser.parse_args()

    signoff, signoff_reference = read_signoff(args.signoff)
    flow, flow_reference = read_flow(args.flow)

    print(f"{'endpoint':<64} {'sign-off':>9} {'flow':>9} {'flow - sign-off':>16}")
    for name in sorted(signoff, key=lambda key: signoff[key][0])[: args.worst]:
        slack = signoff[name][0]
        seen = f"{flow[name][0]:9.1f} {flow[name][0] - slack:16.1f}" if name in flow else f"{'untimed':>9} {'':>16}"
        print(f"{name:<64} {slack:9.1f} {seen}")

    problems = []
    untimed = [name for name in signoff if name not in flow]
    if untimed:
        problems.append(f"{len(untimed)} endpoints that sign-off times are untimed, first {untimed[0]}")
    extra = [name for name in flow if name not in signoff]
    if extra:
        problems.append(f"{len(extra)} endpoints that sign-off does not time, first {extra[0]}")
    unseen = [name for name in signoff if signoff[name][0] < 0 and name in flow and flow[name][0] >= 0]
    if unseen:
        problems.append(f"{len(unseen)} of sign-off's violators meet hold in the flow, first {unseen[0]}")

    differences = sorted(
        flow[name][0] - signoff[name][0]
        for name in signoff
        if name in flow and min(signoff[name][0], flow[name][0]) < args.near
    )
    if not differences:
        fail(f"no endpoint under {args.near} ps in either timing")
    off = [value for value in differences if abs(value) > args.tolerance]
    if off:
        problems.append(f"{len(off)} endpoints under {args.near} ps differ by more than {args.tolerance} ps")

    under_signoff = sum(1 for slack, _ in signoff.values() if slack < 0)
    under_flow = sum(1 for slack, _ in flow.values() if slack < 0)
    worst_signoff = min(slack for slack, _ in signoff.values())
    worst_flow = min(slack for slack, _ in flow.values())
    print(f"shift_view_compare: endpoints {len(signoff)} in sign-off, {len(flow)} in the flow")
    print(f"shift_view_compare: under 0 {under_signoff} in sign-off, {under_flow} in the flow; "
          f"worst {worst_signoff:.1f} and {worst_flow:.1f} ps")
    print(f"shift_view_compare: {len(differences)} endpoints under {args.near} ps, flow minus sign-off "
          f"least {differences[0]:+.1f}, median {statistics.median(differences):+.1f}, 95% {quantile(differences, 0.95):+.1f}, "
          f"99% {quantile(differences, 0.99):+.1f}, largest {differences[-1]:+.1f} ps")
    violators = sorted(flow[name][0] - signoff[name][0] for name in signoff if signoff[name][0] < 0 and name in flow)
    if violators:
        print(f"shift_view_compare: at sign-off's {len(violators)} violators, flow minus sign-off "
              f"median {statistics.median(violators):+.1f}, 99% {quantile(violators, 0.99):+.1f}, largest {violators[-1]:+.1f} ps")
    print(f"shift_view_compare: port reference {signoff_reference} in sign-off, {flow_reference} in the flow")
    if problems:
        fail("; ".join(problems))
    print("shift_view_compare: PASS")


if __name__ == "__main__":
    main()
