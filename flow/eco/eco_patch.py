#!/usr/bin/env python3
"""Functional ECO patch: the cones of the registers that the new netlist changes."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
DRIVE = re.compile(r"x(p?\d+(p\d+)?f?)$")


def function(master):
    """Cell function without threshold and drive."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return DRIVE.sub("", base)


class Netlist:
    """Ports, instances and pins from a connectivity dump."""

    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(list)
        inst = None
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if fields[0] == "P":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.drivers[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                elif fields[0] == "I":
                    inst = fields[1]
                    self.masters[inst] = fields[2]
                elif fields[0] == "C":
                    pin, direction, net = fields[1:4]
                    self.pins[inst][pin] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                else:
                    sys.exit(f"eco_patch: FAIL {path}:{number}: unread line")
        self.signatures = {}

    def is_leaf(self, inst):
        master = self.masters[inst]
        return SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL"))

    def signature(self, net):
        """Structure of a net's cone down to registers, macros and ports."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if current == "-" or driver is None:
                self.signatures[current] = ("open",)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.signatures[current] = ("port", pin)
                stack.pop()
                continue
            if self.is_leaf(inst):
                self.signatures[current] = ("leaf", inst, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, (d, n) in self.pins[inst].items() if d != "OUTPUT")
            waiting = [n for _, n in inputs if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            master = function(self.masters[inst])
            if BUFFER.match(master) and len(inputs) == 1:
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                key = (master, pin) + tuple((p, key_of(self.signatures[n])) for p, n in inputs)
                self.signatures[current] = ("gate", hash(key))
            stack.pop()
        return self.signatures[net]

    def sinks(self):
        """Inputs of registers, clock gates and macros, and output ports."""
        for inst, pins in self.pins.items():
            if not self.is_leaf(inst):
                continue
            for pin, (direction, net) in pins.items():
                if direction != "OUTPUT" and pin != "CLK":
                    yield (inst, pin), net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                yield ("port", name), net


def net_name(text):
    """A net name that needs no escape in DEF, Verilog or SPEF."""
    return re.sub(r"[^A-Za-z0-9_]+", "_", text).strip("_")


def key_of(signature):
    return signature[1] if signature[0] == "gate" else signature


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="dump of the base's synthesized netlist")
    parser.add_argument("new", help="dump of the patched RTL's synthesized netlist")
    parser.add_argument("final", help="dump of the base's final netlist")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--changed", required=True,
                        help="file of patterns of the kept registers whose next state the patch changes")
    parser.add_argument("--prefix", default="eco13")
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    final = Netlist(args.final)
    print(f"eco_patch: base {len(base.masters)} cells, new {len(new.masters)}, final {len(final.masters)}")

    # Nets of the base by the structure of their cone, driven by a cell that the
    # final netlist still holds with the same function
    reusable = {}
    for net, driver in base.drivers.items():
        inst, pin = driver
        if inst == "port":
            continue
        if inst not in final.masters or function(final.masters[inst]) != function(base.masters[inst]):
            continue
        final_net = final.pins[inst].get(pin, (None, "-"))[1]
        if final_net == "-":
            continue
        key = key_of(base.signature(net))
        if key not in reusable or BUFFER.match(function(base.masters[reusable[key][0]])):
            reusable[key] = (inst, pin)

    # Kept registers that the patch changes, by pattern on the unescaped name
    with open(args.changed) as listing:
        patterns = [re.compile(line.strip()) for line in listing if line.strip() and not line.startswith("#")]

    def in_scope(inst):
        name = inst.replace("\\", "")
        return any(pattern.fullmatch(name) for pattern in patterns)

    # Sinks in scope whose cone changed, and registers that are new or gone
    base_sinks = dict(base.sinks())
    changed = []
    differing = 0
    for sink, net in new.sinks():
        if sink[0] != "port" and sink[0] not in base.masters:
            continue
        if sink in base_sinks and key_of(new.signature(net)) != key_of(base.signature(base_sinks[sink])):
            differing += 1
        if sink[0] == "port" or not in_scope(sink[0]):
            continue
        if sink not in base_sinks:
            changed.append((sink, net))
        elif key_of(new.signature(net)) != key_of(base.signature(base_sinks[sink])):
            changed.append((sink, net))
    added = [inst for inst in new.masters if new.is_leaf(inst) and inst not in base.masters]
    removed = [inst for inst in base.masters if base.is_leaf(inst) and inst not in new.masters]
    print(f"eco_patch: {differing} register and port inputs differ in structure, {len(changed)} of them in the "
          f"registers that the patch changes")
    print(f"eco_patch: {len(added)} new registers, "
          f"{len(removed)} registers gone")
    for sink, _ in changed:
        print(f"eco_patch:   changed {sink[0]}/{sink[1]}")
    for inst in added:
        print(f"eco_patch:   new {new.masters[inst]} {inst}")
    if removed:
        for inst in removed:
            print(f"eco_patch:   gone {inst}")
        sys.exit("eco_patch: FAIL registers that the patch removes are not handled")
    if any(sink[0] == "port" or not base.is_leaf(sink[0]) or SEQUENTIAL.match(base.masters[sink[0]]) is None
           for sink, _ in changed):
        sys.exit("eco_patch: FAIL a changed output port or macro input is not handled")

    # Write the patch: new gates, new registers, then the sinks to reconnect
    lines = []
    made = {}
    counter = [0]

    def reference(net):
        """Tcl reference to a net of the patched design."""
        signature = new.signature(net)
        if signature[0] == "open":
            return "{open}"
        if signature[0] == "port":
            return f"{{port {{{signature[1]}}}}}"
        if signature[0] == "leaf":
            inst, pin = signature[1], signature[2]
            if inst in base.masters and inst in final.masters:
                return f"{{pin {{{inst}}} {pin}}}"
            return f"{{new {net_name(f'{args.prefix}_{inst}_{pin}')}}}"
        key = key_of(signature)
        if key in reusable:
            inst, pin = reusable[key]
            return f"{{pin {{{inst}}} {pin}}}"
        if key not in made:
            inst, pin = new.drivers[net]
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            made[key] = name
            connections = []
            for p, (direction, n) in sorted(new.pins[inst].items()):
                if direction == "OUTPUT":
                    connections.append(f"{p} {{new {name}_{p}}}" if n != "-" else f"{p} {{open}}")
                else:
                    connections.append(f"{p} {reference(n)}")
            lines.append(f"afc_eco_gate {name} {new.masters[inst]} {{{' '.join(connections)}}}")
        inst, pin = new.drivers[net]
        return f"{{new {made[key]}_{pin}}}"

    sys.setrecursionlimit(100000)
    for inst in added:
        clock = new.pins[inst].get("CLK", (None, "-"))[1]
        domain = new.ports.get(clock, (None, None))[0] and clock
        if domain not in ("clk", "tck"):
            sys.exit(f"eco_patch: FAIL new register {inst} is clocked by {clock}, not a clock port")
        connections = []
        for p, (direction, n) in sorted(new.pins[inst].items()):
            if p == "CLK":
                continue
            if direction == "OUTPUT":
                connections.append(f"{p} {{new {net_name(f'{args.prefix}_{inst}_{p}')}}}")
            else:
                connections.append(f"{p} {reference(n)}")
        lines.append(f"afc_eco_register {{{inst}}} {new.masters[inst]} {domain} {{{' '.join(connections)}}}")
    for (inst, pin), net in changed:
        if inst in base.masters:
            lines.append(f"afc_eco_sink {{{inst}}} {pin} {reference(net)}")
    gates = sum(1 for line in lines if line.startswith("afc_eco_gate"))
    with open(args.patch, "w") as patch:
        patch.write(f"# generated by flow/eco/eco_patch.py from {args.base}, {args.new} and {args.final}\n")
        patch.write("\n".join(lines) + "\n")
    print(f"eco_patch: {gates} gates and {len(added)} registers to add, "
          f"{sum(1 for line in lines if line.startswith('afc_eco_sink'))} inputs to reconnect, written to {args.patch}")


if __name__ == "__main__":
    main()
