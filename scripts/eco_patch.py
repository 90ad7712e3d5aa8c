#!/usr/bin/env python3
"""Find the registers that a functional change adds or alters, and write the
logic to copy into the routed database."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A net whose signature has fewer ones or zeros than this, for every 4,096
# patterns, is never a cut point, because rare and constant functions of
# different logic can share a signature.
RARE_BITS = 16
CONSTANT_PORTS = ("scan_en", "scan_mode")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell.sequential = True
                    pin = None
                    continue
                if pin is None:
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    cell.pins[pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found:
                    cell.functions[pin] = found.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line):
                    cell.clocks.add(pin)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v[{pin!r}]", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def flavour_free(master):
    # LVT and SLVT cells have the functions of their RVT twins
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


# netlist

def bus_bits(text, ranges):
    bits = []
    for part in (piece.strip() for piece in text.strip().strip("{}").split(",")):
        if not part:
            continue
        name = part.lstrip("\\").strip()
        if name in ranges and "[" not in part:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        ranges = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            found = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if found:
                for name in (item.strip().lstrip("\\") for item in found.group(5).split(",")):
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        ranges[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if found.group(1) == "input":
                        self.inputs += bits
                    elif found.group(1) == "output":
                        self.outputs += bits
                continue
            found = re.match(r"endmodule\s*(.*)", statement, re.S)
            if found:
                statement = found.group(1).strip()
                if not statement:
                    continue
            found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:100]!r}")
            master, name, body = found.groups()
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                connection = connection.strip()
                if not connection:
                    continue
                if connection.startswith("{"):
                    for index, bit in enumerate(reversed(bus_bits(connection, ranges))):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = connection.lstrip("\\").strip()
            self.instances[name.lstrip("\\")] = (master, pins)
        self._index()

    def _index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, master):
        cell = self.library.get(flavour_free(master))
        if cell is None:
            raise SystemExit(f"eco_patch: no Liberty cell {master} for {self.path}")
        return cell

    @staticmethod
    def direction(cell, pin):
        return cell.pins.get(pin, cell.pins.get(re.sub(r"\[\d+\]$", "", pin), "input"))

    def is_combinational(self, master):
        cell = self.cell(master)
        return not cell.sequential and any(
            self.direction(cell, pin) == "output" for pin in cell.functions)

    def registers(self):
        """Sequential cells by name, without the synthesis suffix."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_combinational(master) and "D" in pins and "QN" in pins:
                found[register_name(name)] = name
        return found


def register_name(instance):
    return re.sub(r"\$_[A-Z_]+_$", "", instance)


# simulation

def simulate(netlist, seed):
    """Signatures of every net. Ports, register outputs and macro outputs get
    random values drawn from their names, so that equal names take equal values
    in every netlist."""
    values = {}

    def draw(key):
        return random.Random(f"{seed}:{key}").getrandbits(WIDTH)

    for port in netlist.inputs:
        values[port] = 0 if port in CONSTANT_PORTS else draw(f"port:{port}")
    functions = {}
    pending = {}
    waiting = defaultdict(list)
    ready = deque()
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cell(master)
        if netlist.is_combinational(master):
            inputs = [pin for pin in pins if netlist.direction(cell, pin) != "output"]
            missing = [pins[pin] for pin in inputs if pins[pin] not in values]
            pending[name] = len(set(missing))
            for net in set(missing):
                waiting[net].append(name)
            if not missing:
                ready.append(name)
            continue
        key = register_name(name)
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output":
                values[net] = draw(f"state:{key}:{pin}")
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
    # undriven nets read 0
    for net in list(waiting):
        if net not in netlist.driver:
            values[net] = 0
            for waiter in waiting.pop(net):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        master, pins = netlist.instances[name]
        cell = netlist.cell(master)
        inputs = {pin: values[net] for pin, net in pins.items() if netlist.direction(cell, pin) != "output"}
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output":
                continue
            key = (cell.name, pin)
            if key not in functions:
                functions[key] = compile_function(cell.functions[pin], [p for p in cell.pins if p != pin])
            values[net] = functions[key](inputs)
            for waiter in waiting.pop(net, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
    left = [name for name, count in pending.items() if count]
    if left:
        raise SystemExit(f"eco_patch: {len(left)} gates of {netlist.path} on a loop or undriven, e.g. {left[:3]}")
    return values


def endpoints(netlist, values):
    """Data inputs of registers, clock gates and macros, and the outputs."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_combinational(master):
            continue
        cell = netlist.cell(master)
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if netlist.direction(cell, pin) == "output" or base in cell.clocks or base in ("SE", "SI"):
                continue
            found[f"{register_name(name)}/{pin}"] = values.get(net, 0)
    for port in netlist.outputs:
        found[f"port {port}"] = values.get(port, 0)
    return found


def is_rare(signature):
    ones = bin(signature).count("1")
    least = RARE_BITS * WIDTH // 4096
    return ones < least or WIDTH - ones < least


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--name", required=True, help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4096,
                        help="random patterns a draw; a change that few states reach needs more")
    parser.add_argument("--draws", type=int, default=2, help="draws in which endpoints are compared")
    parser.add_argument("--scope", nargs="*", default=[],
                        help="instances whose RTL changed and whose outputs are registers or logic of unchanged registers")
    args = parser.parse_args()
    global WIDTH, MASK
    WIDTH = args.patterns
    MASK = (1 << WIDTH) - 1

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    record = []

    def log(line):
        print(line)
        record.append(line)

    # registers and endpoints compared
    old_values = simulate(old, args.seed)
    new_values = simulate(new, args.seed)
    old_ends = endpoints(old, old_values)
    new_ends = endpoints(new, new_values)
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    changed = {key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key]}
    missing = sorted(key for key in old_ends if key not in new_ends and key.split("/")[0] not in dropped)

    # A change that few states reach can hide from one draw, so every
    # endpoint that differs in any of the draws is changed. Both netlists
    # see the same values in a draw, so a difference is a change even when
    # no other draw shows it; such endpoints are only counted.
    seen_in = {key: 1 for key in changed}
    for draw in range(1, args.draws):
        other_old = endpoints(old, simulate(old, args.seed + draw))
        other_new = endpoints(new, simulate(new, args.seed + draw))
        for key in other_new:
            if key in other_old and other_new[key] != other_old[key]:
                changed.add(key)
                seen_in[key] = seen_in.get(key, 0) + 1
    changed = sorted(changed)
    unconfirmed = [key for key in changed if seen_in[key] < 2]
    compared = sum(1 for key in new_ends if key in old_ends)
    log(f"registers: {len(old_registers)} in the release, {len(new_registers)} in the change")
    log(f"endpoints compared: {compared} ({sum(1 for k in new_ends if k.split('/')[0] in old_registers)} register inputs)")
    log(f"new registers: {len(added)}")
    log(f"removed registers: {len(dropped)}")
    log(f"changed endpoints in {args.draws} draws: {len(changed)}, of which {len(unconfirmed)} differ in one draw only")
    for key in changed:
        differing = bin(old_ends[key] ^ new_ends[key]).count("1")
        log(f"  changed {key}: differs in {differing} of {WIDTH} patterns of the first draw, in {seen_in[key]} draws")
    if dropped or missing:
        log(f"eco_patch: removed registers {dropped[:5]}, missing endpoints {missing[:5]}")
        Path(args.record).write_text("\n".join(record) + "\n")
        sys.exit(1)
    not_register = [key for key in changed if key.split("/")[0] not in new_registers or not key.endswith("/D")]
    if not_register:
        log(f"eco_patch: changed endpoints that are no register input: {not_register[:5]}")
        Path(args.record).write_text("\n".join(record) + "\n")
        sys.exit(1)

    # nets of the release by signature, and their names in the layout
    layout_values = simulate(layout, args.seed)
    old_by_signature = {}
    for net, signature in old_values.items():
        if not is_rare(signature):
            old_by_signature.setdefault(signature, net)
    layout_by_signature = defaultdict(list)
    for net, signature in layout_values.items():
        if net in layout.driver or net in layout.inputs:
            layout_by_signature[signature].append(net)

    def layout_net(old_net):
        """The release's net in the layout: by name where the name survived
        with the same signature, otherwise a layout net of that signature
        that a logic cell drives."""
        signature = old_values[old_net]
        if layout_values.get(old_net) == signature:
            return old_net, "name"
        candidates = layout_by_signature.get(signature, [])
        for net in candidates:
            driver = layout.driver.get(net)
            if driver and not layout.instances[driver[0]][0].startswith(("BUF", "HB")):
                return net, "signature"
        if candidates:
            return candidates[0], "signature"
        return None, None

    # cones of the changed and new registers, cut where the release has the function
    new_register_outputs = {}
    for key in added:
        master, pins = new.instances[new_registers[key]]
        new_register_outputs[pins["QN"]] = key

    # A net behind the change can differ from the release so seldom that a
    # draw gives both the same signature. With changed instances named, no
    # net with a new function in its fan-in is a cut point.
    old_signatures = set(old_values.values())
    tainted = {}

    def is_tainted(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in tainted:
                stack.pop()
                continue
            own = new_values[net] not in old_signatures or net in new_register_outputs
            driver = new.driver.get(net)
            if own or net in new.inputs or driver is None or not new.is_combinational(new.instances[driver[0]][0]):
                tainted[net] = own
                stack.pop()
                continue
            master, pins = new.instances[driver[0]]
            cell = new.cell(master)
            inputs = [input_net for pin, input_net in pins.items() if new.direction(cell, pin) != "output"]
            waiting = [input_net for input_net in inputs if input_net not in tainted]
            if waiting:
                stack.extend(waiting)
                continue
            tainted[net] = any(tainted[input_net] for input_net in inputs)
            stack.pop()
        return tainted[start]
    cut = {}
    copied = []
    lost = []
    seen = set()
    # Every register of the changed instances whose input has a new function
    # in its fan-in takes the change's logic, also where no draw reached a
    # state that shows it. Elsewhere the synthesis of unchanged RTL brings new
    # functions of its own.
    behind = []
    for key, name in sorted(new_registers.items()):
        if not any(key.startswith(f"{scope}.") for scope in args.scope):
            continue
        if key in old_registers and f"{key}/D" not in changed and is_tainted(new.instances[name][1]["D"]):
            behind.append(f"{key}/D")
    changed = sorted(set(changed) | set(behind))
    log(f"register inputs behind the change that no draw showed changed: {len(behind)} {' '.join(behind[:10])}")

    starts = [new.instances[new_registers[key.split("/")[0]]][1]["D"] for key in changed]
    starts += [new.instances[new_registers[key]][1]["D"] for key in added]
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_register_outputs:
            continue
        signature = new_values[net]
        if signature in old_by_signature and not (args.scope and is_tainted(net)):
            mapped, how = layout_net(old_by_signature[signature])
            # The layout's repairs can leave a function of the synthesized
            # netlist only behind an inverter, so its cone is copied instead.
            if mapped is not None:
                cut[net] = (old_by_signature[signature], mapped, how)
                continue
            lost.append(old_by_signature[signature])
        if net in new.inputs:
            cut[net] = (net, net, "port")
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the change has no driver")
        name, _ = driver
        master, pins = new.instances[name]
        if not new.is_combinational(master):
            raise SystemExit(f"eco_patch: cone reaches register {name}, whose output the release lacks")
        copied.append(name)
        cell = new.cell(master)
        for pin, input_net in pins.items():
            if new.direction(cell, pin) != "output":
                pending.append(input_net)

    # names: new nets and cells take the prefix and a count
    net_names = {}
    for net, (old_net, mapped, how) in cut.items():
        net_names[net] = ("existing", mapped)
    count = 0
    for name in sorted(copied):
        for pin, net in new.instances[name][1].items():
            if net not in net_names and new.direction(new.cell(new.instances[name][0]), pin) == "output":
                net_names[net] = ("new", f"{args.name}_net_{count}")
                count += 1
    for key in added:
        net = new.instances[new_registers[key]][1]["QN"]
        net_names[net] = ("new", f"{args.name}_net_{count}")
        count += 1
    cell_names = {name: f"{args.name}_cell_{index}" for index, name in enumerate(sorted(copied))}

    lines = []
    for name in sorted(copied):
        master, pins = new.instances[name]
        lines.append(f"cell\t{cell_names[name]}\t{master}\t{name}")
        cell = new.cell(master)
        for pin, net in sorted(pins.items()):
            kind, target = net_names[net]
            if kind == "existing" and new.direction(cell, pin) == "output":
                continue
            lines.append(f"pin\t{cell_names[name]}\t{pin}\t{kind}\t{target}")
    for key in added:
        name = new_registers[key]
        master, pins = new.instances[name]
        lines.append(f"register\t{name}\t{master}")
        for pin in ("D", "QN"):
            kind, target = net_names[pins[pin]]
            lines.append(f"pin\t{name}\t{pin}\t{kind}\t{target}")
    for key in changed:
        name = old_registers[key.split("/")[0]]
        net = new.instances[new_registers[key.split("/")[0]]][1]["D"]
        kind, target = net_names[net]
        lines.append(f"reconnect\t{name}\tD\t{kind}\t{target}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # check: the layout with the patch applied against the change
    patched = layout
    for name in copied:
        master, pins = new.instances[name]
        cell = new.cell(master)
        patched.instances[cell_names[name]] = (master, {
            pin: translate(net_names[net]) for pin, net in pins.items()
            if not (net_names[net][0] == "existing" and new.direction(cell, pin) == "output")})
    for key in added:
        master, pins = new.instances[new_registers[key]]
        patched.instances[new_registers[key]] = (master, {pin: translate(net_names[pins[pin]]) for pin in ("D", "QN")})
    for key in changed:
        name = old_registers[key.split("/")[0]]
        net = new.instances[new_registers[key.split("/")[0]]][1]["D"]
        patched.instances[name][1]["D"] = translate(net_names[net])
    patched._index()
    registers_checked = 0
    differing = set()
    for draw in range(args.draws):
        check_seed = args.seed + 100 + draw
        patched_ends = endpoints(patched, simulate(patched, check_seed))
        change_ends = endpoints(new, simulate(new, check_seed))
        registers_checked = 0
        for key, signature in change_ends.items():
            if key.split("/")[0] in new_registers and key.endswith("/D"):
                registers_checked += 1
                if patched_ends.get(key) != signature:
                    differing.add(key)
    differing = sorted(differing)

    by_kind = defaultdict(int)
    for old_net, mapped, how in cut.values():
        by_kind[how] += 1
    masters = defaultdict(int)
    for name in copied:
        masters[new.instances[name][0]] += 1
    log(f"cells copied: {len(copied)} ({', '.join(f'{m} {n}' for m, n in sorted(masters.items()))})")
    log(f"registers added: {len(added)}, register inputs reconnected: {len(changed)}")
    log(f"cut points: {len(cut)} ({', '.join(f'{n} by {k}' for k, n in sorted(by_kind.items()))})")
    log(f"release nets with no net in the layout, whose cones were copied: {len(lost)} {' '.join(sorted(lost)[:10])}")
    log(f"nets behind the change that match a release net in the draw and were copied: "
        f"{sum(1 for net in seen if tainted.get(net) and new_values.get(net) in old_by_signature)}")
    for net, (old_net, mapped, how) in sorted(cut.items()):
        log(f"  cut {net} = release {old_net} = layout {mapped} ({how})")
    log(f"patched layout against the change in {args.draws} draws: {registers_checked} register inputs, {len(differing)} differ")
    Path(args.record).write_text("\n".join(record) + "\n")
    if differing:
        print(f"eco_patch: patched layout differs at {differing[:5]}")
        sys.exit(1)


def translate(entry):
    return entry[1]


if __name__ == "__main__":
    main()
