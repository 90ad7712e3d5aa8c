#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the inputs of the scan shift testbench."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
MARKER = 16
REGISTER_DELAY_NS = 0.1


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement == "endmodule":
            continue
        if re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        found = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)", statement)
        if found:
            aliases.append((found.group(2).strip(), found.group(1).strip()))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", statement, re.S)
        if not found:
            raise SystemExit(f"scan_chains: unparsed statement in {path}: {statement[:120]!r}")
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]*)\s*\)", body):
            if net:
                pins[pin] = net
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.loads = defaultdict(list)
        self.outputs = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = net.lstrip("\\")
                self.loads[net].append((name, pin))
                self.outputs[(name, pin)] = net
        for source, target in aliases:
            self.loads[source.lstrip("\\")].append(("assign", target.lstrip("\\")))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.outputs.get((name, pin))


def enable_nets(netlist):
    # scan_en and its copies through buffers and pairs of inverters
    found = set()
    visited = set()
    pending = [("scan_en", 0)]
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if not inverted:
            found.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                pending.append((pin, inverted))
            elif pin == "A" and re.match(r"(BUF|HB|CKBUF)", netlist.master(name)):
                pending.append((netlist.net(name, "Y"), inverted))
            elif pin == "A" and re.match(r"(INV|CKINV)", netlist.master(name)):
                pending.append((netlist.net(name, "Y"), 1 - inverted))
    return found


def successors(netlist, net, enables, inverted=0, depth=0):
    """Chain elements that a net reaches through buffers, inverters and the scan_out gate."""
    found = []
    if depth > 64 or net is None:
        return found
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), inverted))
    for name, pin in netlist.loads.get(net, []):
        if name == "assign":
            found += successors(netlist, pin, enables, inverted, depth + 1)
            continue
        master = netlist.master(name)
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, inverted))
        elif master.startswith("DLL") and pin == "D":
            found.append(("lockup", name, inverted))
        elif pin == "A" and re.match(r"(BUF|HB|CKBUF)", master):
            found += successors(netlist, netlist.net(name, "Y"), enables, inverted, depth + 1)
        elif pin == "A" and re.match(r"(INV|CKINV)", master):
            found += successors(netlist, netlist.net(name, "Y"), enables, 1 - inverted, depth + 1)
        elif master.startswith("AND2") and pin in ("A", "B"):
            other = netlist.net(name, "B" if pin == "A" else "A")
            if other and other.lstrip("\\") in enables:
                found += successors(netlist, netlist.net(name, "Y"), enables, inverted, depth + 1)
    return found


def trace(netlist, chain, enables):
    net = f"scan_in[{chain}]"
    flops = 0
    lockups = 0
    inversions = 0
    last = "scan_in"
    for _ in range(len(netlist.instances)):
        steps = successors(netlist, net, enables)
        if len(steps) != 1:
            problem = "is cut" if not steps else "forks into " + ", ".join(str(step[1]) for step in steps[:4])
            return {"flops": flops, "lockups": lockups, "parity": None, "problem": f"{problem} after {last}"}
        kind, target, inverted = steps[0]
        inversions += inverted
        if kind == "port":
            problem = None if target == chain else f"ends at scan_out[{target}]"
            return {"flops": flops, "lockups": lockups, "parity": inversions % 2, "problem": problem}
        if kind == "flop":
            flops += 1
            inversions += 1
            net = netlist.net(target, "QN")
        else:
            lockups += 1
            net = netlist.net(target, "Q")
        last = target
        net = net.lstrip("\\") if net else None
    return {"flops": flops, "lockups": lockups, "parity": None, "problem": "does not end"}


def read_stitch_report(path):
    if not Path(path).is_file():
        raise SystemExit(f"scan_chains: no stitching report {path}")
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"chain\s+(\d+)\s+flops\s+(\d+)\s+lockup latches\s+(\d+)", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"scan_chains: {path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def write_sdf(netlist, path):
    # Registers switch 100 ps after their clock while every other cell has no
    # delay, so a clock tree of any depth cannot race the chain.
    masters = sorted({master for master, _ in netlist.instances.values()
                      if re.match(r"(SDF|DFF|DLL|DHL)", master)})
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "kufstein_gbx")', " (TIMESCALE 1ns)"]
    delay = f"({REGISTER_DELAY_NS}:{REGISTER_DELAY_NS}:{REGISTER_DELAY_NS})"
    for master in masters:
        output = "QN" if "QN" in master or master.startswith("SDF") else "Q"
        paths = [f"(IOPATH (posedge CLK) {output} {delay} {delay})"]
        if master.startswith("DLL"):
            paths = [f"(IOPATH (negedge CLK) Q {delay} {delay})", f"(IOPATH D Q {delay} {delay})"]
        elif master.startswith("DHL"):
            paths = [f"(IOPATH (posedge CLK) Q {delay} {delay})", f"(IOPATH D Q {delay} {delay})"]
        lines.append(f' (CELL (CELLTYPE "{master}") (INSTANCE *)')
        lines.append("  (DELAY (ABSOLUTE " + " ".join(paths) + ")))")
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True, help="chain lengths written by the stitching step")
    parser.add_argument("--output", required=True, help="folder for the testbench's inputs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    stitched = read_stitch_report(args.stitch_report)
    enables = enable_nets(netlist)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    misses = 0
    parities = []
    print("chain  stitched  traced  lockups  inverting  trace")
    for chain in range(CHAINS):
        result = trace(netlist, chain, enables)
        length = stitched[chain]
        problem = result["problem"]
        if problem is None and result["flops"] != length:
            problem = f"has {result['flops']} flops, the stitching step reported {length}"
        parity = result["parity"] if result["parity"] is not None else length % 2
        parities.append(parity)
        misses += problem is not None
        print(f"{chain:5d}  {length:8d}  {result['flops']:6d}  {result['lockups']:7d}  "
              f"{'yes' if parity else 'no':>9s}  {'FAIL ' + problem if problem else 'ok'}")

    # Each chain shifts random bits for twice its length plus the marker. The
    # first pass of its own length only fills it and is not checked.
    longest = max(stitched.values())
    cycles = 2 * longest + MARKER
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (output / "stimulus.mem").write_text("".join(f"{word:04x}\n" for word in stimulus))
    (output / "lengths.mem").write_text("".join(f"{stitched[chain]:x}\n" for chain in range(CHAINS)))
    (output / "parities.mem").write_text("".join(f"{parity}\n" for parity in parities))
    (output / "cycles").write_text(f"{cycles}\n")
    write_sdf(netlist, output / "registers.sdf")

    if misses:
        print(f"scan chain trace: {misses} of {CHAINS} chains differ from the stitching")
        sys.exit(1)
    print(f"scan chain trace: {CHAINS} chains as stitched, {cycles} shift cycles")


if __name__ == "__main__":
    main()
