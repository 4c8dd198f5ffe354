#!/usr/bin/env python3
# =====================================================================
# scan_flush.py: trace scan chains through a gate-level netlist
# =====================================================================

"""Trace every scan chain of a netlist from scan_in to scan_out by the
SI pins of the scan flops, and write each chain's length and polarity
for the shift bench. Several files may be given, the top and the netlist
of each hardened block, and the chains are followed through the
hierarchy."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------

def clean(name):
    """Escaped names lose their backslash, so both spellings meet."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.port_order for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, '{token}' found near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token in ("`timescale", "`celldefine", "`endcelldefine"):
                continue
        return found

    def module(self):
        module = Module(clean(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(clean(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: {module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(module, clean(token))
            else:
                raise NetlistError(f"{self.path}: {module.name}: cannot read '{token}' near token {self.position}")

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = clean(self.take())
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: {module.name}: '{token}' in a declaration")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: {module.name}: '{token}' in a concatenation")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if token.split("'")[1][0] in "bB" and len(digits) == width:
                return [f"1'b{digit}" for digit in digits]
            return [f"{token}#{index}" for index in range(width)]
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: {module.name}: parameters on an instance of {cell}")
        name = clean(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = clean(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            if name in modules and modules[name].instances:
                if module.instances:
                    raise NetlistError(f"module {name} is defined twice")
                continue
            modules[name] = module
    return modules


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------

class Design:
    """Pins on each net of each module, with the hierarchy resolved on
    demand. A point is (path, module name, net)."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.outputs = {}
        self.parents = {}

    def resolve(self, module, net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    def load_map(self, name):
        """net -> [(instance, pin bit)] of one module, aliases merged."""
        if name in self.loads:
            return self.loads[name]
        module = self.modules[name]
        loads = defaultdict(list)
        for instance, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None and child.instances:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}: {instance}.{pin} joins {len(bits)} bits to {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    loads[self.resolve(module, net)].append((instance, pin_bit))
        self.loads[name] = loads
        return loads

    def output_net(self, path, module_name, instance, pin):
        """Net that an instance pin drives, entering a child module."""
        module = self.modules[module_name]
        cell, pins = module.instances[instance]
        for pin_name, bits in pins.items():
            if pin_name == pin:
                return self.resolve(module, bits[0])
        return None

    def sinks(self, path, module_name, net):
        """Leaf pins and top ports reached from a net, through the
        hierarchy: [(path, module, instance, cell, pin)] and [port]."""
        module = self.modules[module_name]
        net = self.resolve(module, net)
        leaves = []
        ports = []
        for instance, pin_bit in self.load_map(module_name).get(net, []):
            cell = module.instances[instance][0]
            child = self.modules.get(cell)
            if child is not None and child.instances:
                port = pin_bit.split("[")[0]
                if child.directions.get(port) != "input":
                    continue
                self.parents[path + instance + "/"] = (path, module_name, instance)
                deeper_leaves, deeper_ports = self.sinks(path + instance + "/", cell, pin_bit)
                leaves.extend(deeper_leaves)
                ports.extend(deeper_ports)
            else:
                leaves.append((path, module_name, instance, cell, pin_bit))

        # A net on an output port leaves the module
        if module_name not in self.outputs:
            self.outputs[module_name] = defaultdict(list)
            for port_bit, direction in module.port_bits():
                if direction == "output":
                    self.outputs[module_name][self.resolve(module, port_bit)].append(port_bit)
        for port_bit in self.outputs[module_name].get(net, []):
            if path == "":
                ports.append(port_bit)
            else:
                parent_path, parent_name, instance = self.parents[path]
                parent = self.modules[parent_name]
                cell, pins = parent.instances[instance]
                port = port_bit.split("[")[0]
                names = module.bits(port)
                parent_bits = pins.get(port, [])
                if len(parent_bits) == len(names):
                    parent_net = parent_bits[names.index(port_bit)]
                    deeper_leaves, deeper_ports = self.sinks(parent_path, parent_name, parent_net)
                    leaves.extend(deeper_leaves)
                    ports.extend(deeper_ports)
        return leaves, ports


# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------

def next_links(design, path, module_name, net):
    """Scan flops and scan ports that a scan link reaches through
    buffers and inverters: [(kind, where, inversions)]."""
    found = []
    pending = [(path, module_name, net, 0)]
    visited = set()
    while pending:
        path, module_name, net, inversions = pending.pop()
        if (path, module_name, net) in visited:
            continue
        visited.add((path, module_name, net))
        leaves, ports = design.sinks(path, module_name, net)
        for port in ports:
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for leaf_path, leaf_module, instance, cell, pin in leaves:
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", (leaf_path, leaf_module, instance), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = design.output_net(leaf_path, leaf_module, instance, "Y")
                if output is not None:
                    flip = 1 if INVERTER.match(cell) else 0
                    pending.append((leaf_path, leaf_module, output, inversions + flip))
    return found


def trace_chain(design, chain):
    top = design.modules[design.top]
    start = design.resolve(top, f"scan_in[{chain}]")
    flops = []
    inversions = 0
    seen = set()
    path, module_name, net = "", design.top, start
    while True:
        links = next_links(design, path, module_name, net)
        if len(links) != 1:
            where = flops[-1][2] if flops else f"scan_in[{chain}]"
            if not links:
                raise NetlistError(f"chain {chain} breaks after {len(flops)} flops: "
                                   f"{where} reaches no SI pin and no scan_out")
            names = ", ".join(link[1] if link[0] == "port" else link[1][0] + link[1][2] for link in links)
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops at {where}: {names}")
        kind, where, link_inversions = links[0]
        inversions += link_inversions
        if kind == "port":
            if where != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {where}")
            return flops, inversions
        if where in seen:
            raise NetlistError(f"chain {chain} loops at {where[0]}{where[2]}")
        seen.add(where)
        flops.append(where)
        inversions += 1
        path, module_name, instance = where
        net = design.output_net(path, module_name, instance, "QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {path}{instance} drives no QN net")


def count_scan_flops(design, module_name, path=""):
    found = []
    for instance, (cell, pins) in design.modules[module_name].instances.items():
        child = design.modules.get(cell)
        if child is not None and child.instances:
            found.extend(count_scan_flops(design, cell, path + instance + "/"))
        elif SCAN_FLOP.match(cell):
            found.append((path, module_name, instance))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--table", required=True, help="chain table to write for the bench")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's and its blocks'")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        design = Design(modules, args.top)
        top = modules[args.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise NetlistError(f"{args.top} has no scan_in and scan_out buses")
        chain_count = len(top.bits("scan_in"))
        if len(top.bits("scan_out")) != chain_count:
            raise NetlistError("scan_in and scan_out differ in width")

        rows = []
        chained = set()
        for chain in range(chain_count):
            flops, inversions = trace_chain(design, chain)
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            chained.update(flops)
            rows.append((chain, len(flops), inversions % 2))
            print(f"chain {chain:2d}: {len(flops):5d} flops, "
                  f"{'inverted' if inversions % 2 else 'true'}, "
                  f"first {flops[0][0]}{flops[0][2]}, last {flops[-1][0]}{flops[-1][2]}")

        everyone = count_scan_flops(design, args.top)
        outside = [flop for flop in everyone if flop not in chained]
        if outside:
            names = ", ".join(path + instance for path, _, instance in outside[:3])
            raise NetlistError(f"{len(outside)} of {len(everyone)} scan flops are in no chain ({names})")
    except NetlistError as error:
        print(f"FAIL check-scan-flush: {error}")
        return 1

    with open(args.table, "w") as table:
        for chain, length, inverted in rows:
            table.write(f"{chain} {length} {inverted}\n")
    longest = max(length for _, length, _ in rows)
    print(f"traced {chain_count} chains holding all {len(everyone)} scan flops, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
