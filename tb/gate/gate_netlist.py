#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_netlist.py : netlist checks and inputs of the gate-level benches
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BUFFER_CELLS   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELLS = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
SCAN_CELLS     = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CHAIN_COUNT    = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def pin_net(pins, pin):
    """The net on a single-bit pin, or <open>."""
    nets = pins.get(pin) or ["<open>"]
    return nets[0]


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

class Netlist:
    """One flat module: ports, assigns and cell instances with pin nets."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"netlist {path} not found")
        self.text = self.path.read_text()
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.assigns = {}
        self.instances = {}
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            yield kind, match.group(), match.start()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0
        modules = 0

        def statement_end(start):
            end = start
            while tokens[end][1] != ";":
                end += 1
            return end

        while position < len(tokens):
            kind, value, _ = tokens[position]
            if value == "module":
                modules += 1
                position = statement_end(position) + 1
            elif value == "endmodule":
                position += 1
            elif value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                end = statement_end(position)
                self._declare(value, tokens[position + 1:end])
                position = end + 1
            elif value == "assign":
                end = statement_end(position)
                self._assign(tokens[position + 1:end])
                position = end + 1
            elif kind in ("name", "escaped"):
                end = statement_end(position)
                self._instance(tokens[position:end])
                position = end + 1
            else:
                offset = tokens[position][2]
                line = self.text.count("\n", 0, offset) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected '{value}'")
        if modules != 1:
            raise NetlistError(f"{self.path} holds {modules} modules, a flat netlist holds one")

    def _declare(self, keyword, body):
        values = [token[1] for token in body]
        low = high = None
        if values and values[0] == "[":
            high, low = int(values[1]), int(values[3])
            values = values[5:]
        for name in values:
            if name == ",":
                continue
            if high is None:
                bits = [name]
            else:
                self.widths[name] = (high, low)
                bits = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)

    def _nets(self, tokens):
        """Bit nets of a connection, most significant first."""
        values = [token[1] for token in tokens if token[1] not in ("{", "}")]
        nets = []
        index = 0
        while index < len(values):
            value = values[index]
            if value == ",":
                index += 1
            elif values[index + 1:index + 2] == ["["] and values[index + 3:index + 4] == [":"]:
                high, low = int(values[index + 2]), int(values[index + 4])
                step = -1 if high >= low else 1
                nets += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            elif values[index + 1:index + 2] == ["["]:
                nets.append(f"{value}[{values[index + 2]}]")
                index += 4
            elif value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                nets += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                nets.append(value)
                index += 1
        return nets

    def _assign(self, body):
        split = next(index for index, token in enumerate(body) if token[1] == "=")
        left = self._nets(body[:split])
        right = self._nets(body[split + 1:])
        for target, source in zip(left, right):
            self.assigns[target] = source

    def _instance(self, body):
        cell, name = body[0][1], body[1][1]
        if body[2][1] != "(":
            raise NetlistError(f"{self.path}: instance {name} of {cell} is not followed by '('")
        pins = {}
        depth = 0
        pin = None
        start = 0
        for index in range(3, len(body)):
            value = body[index][1]
            if value == "." and depth == 0:
                pin = body[index + 1][1]
            elif value == "(":
                depth += 1
                if depth == 1:
                    start = index + 1
            elif value == ")":
                depth -= 1
                if depth == 0 and pin is not None:
                    pins[pin] = self._nets(body[start:index])
                    pin = None
        self.instances[name] = (cell, pins)

    def cell_types(self):
        return sorted({cell for cell, _ in self.instances.values()})


def module_ports(paths):
    """Output pins per module name, from the model sources."""
    outputs = {}
    module = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                module = header.group(1)
                outputs.setdefault(module, set())
                continue
            port = re.match(r"\s*output\b.*?(\w+)\s*[,;)]?\s*$", line)
            if port and module:
                outputs[module].add(port.group(1))
    return outputs


def output_drivers(netlist, outputs):
    """Net to (instance, output pin)."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[net] = (name, pin)
    return drivers


# ---------------------------------------------------------------------------
# cells
# ---------------------------------------------------------------------------

def command_cells(arguments):
    netlist = Netlist(arguments.netlist)
    models = module_ports(arguments.models)
    physical = []
    missing = []
    for cell in netlist.cell_types():
        if cell in models:
            continue
        if PHYSICAL_CELLS.match(cell):
            physical.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise NetlistError(f"no model for {len(missing)} cell types: {' '.join(missing)}")

    lines = ["// " + "-" * 75,
             f"// {Path(arguments.output).name} : empty physical-only cells",
             "// " + "-" * 75, ""]
    for cell in physical:
        lines += [f"module {cell};", "endmodule", ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"gate_netlist: {len(netlist.instances)} instances of {len(netlist.cell_types())} "
          f"cell types, {len(physical)} physical-only")


# ---------------------------------------------------------------------------
# chains
# ---------------------------------------------------------------------------

def read_chain_report(path):
    """Chain number to (scan_in bit, scan_out bit, length, flop names)."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"chain report {path} not found")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if header:
            chain, port_in, port_out, length = map(int, header.groups())
            if chain in chains:
                raise NetlistError(f"{path}:{number}: chain {chain} listed twice")
            current = [port_in, port_out, length, []]
            chains[chain] = current
        elif re.fullmatch(r"  \S+", line) and current is not None:
            current[3].append(line.strip())
        elif line.strip():
            raise NetlistError(f"{path}:{number}: line not understood: {line!r}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise NetlistError(f"{path}: chains {sorted(chains)} found, 0 to {CHAIN_COUNT - 1} expected")
    for chain, (_, _, length, names) in sorted(chains.items()):
        if len(names) != length:
            raise NetlistError(f"{path}: chain {chain} reports {length} flops and lists {len(names)}")
    return chains


def trace_chain(netlist, drivers, port_out):
    """Walks back from a scan_out bit to a scan_in bit through scan flops,
    buffers and inverters. Returns (scan_in bit, flops, inverters)."""
    net = f"scan_out[{port_out}]"
    flops = inverters = 0
    visited = set()
    while True:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port and net in netlist.inputs:
            return int(port.group(1)), flops, inverters
        if net not in drivers:
            raise NetlistError(f"scan_out[{port_out}] traced to {net}, which has no driver")
        name, pin = drivers[net]
        if name in visited:
            raise NetlistError(f"scan_out[{port_out}] traced into a loop at {name}")
        visited.add(name)
        cell, pins = netlist.instances[name]
        if SCAN_CELLS.match(cell) and pin == "QN":
            flops += 1
            net = pin_net(pins, "SI")
        elif BUFFER_CELLS.match(cell):
            net = pin_net(pins, "A")
        elif INVERTER_CELLS.match(cell):
            inverters += 1
            net = pin_net(pins, "A")
        else:
            raise NetlistError(f"scan_out[{port_out}] traced to {cell} {name} pin {pin}, "
                               "which is not a scan flop, buffer or inverter")


def command_chains(arguments):
    chains = read_chain_report(arguments.chains)
    netlist = Netlist(arguments.netlist)
    outputs = module_ports(arguments.models)
    drivers = output_drivers(netlist, outputs)

    # A chain that cannot be traced gets -1 and zero counts, and fails in the bench.
    rows = []
    traced = 0
    for chain, (port_in, port_out, length, _) in sorted(chains.items()):
        try:
            traced_in, flops, inverters = trace_chain(netlist, drivers, port_out)
            traced += 1
        except NetlistError as error:
            print(f"gate_netlist: chain {chain}: {error}")
            traced_in, flops, inverters = -1, 0, 0
        rows.append(f"{chain} {port_in} {port_out} {length} {traced_in} {flops} {inverters}")
    Path(arguments.output).write_text("\n".join(rows) + "\n")
    print(f"gate_netlist: {len(chains)} chains in {arguments.chains}, {traced} traced in {arguments.netlist}")


# ---------------------------------------------------------------------------
# break
# ---------------------------------------------------------------------------

def replace_pin(netlist, cell, name, pin, old, new):
    """Netlist text with one pin of one instance moved from net old to net new."""
    pattern = re.compile(rf"(^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\((?:(?!;).)*?\.{pin}\()"
                         rf"\s*{re.escape(old)}\s*\)", re.MULTILINE | re.DOTALL)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{new})", netlist.text)
    if count != 1:
        raise NetlistError(f"pin {pin} of {name} on {old} not found once in {netlist.path}")
    return text


def break_reset(netlist, drivers, port):
    """The flop behind an output port takes its own QN as D, so it keeps the
    unknown start value through reset."""
    net = port
    while True:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            raise NetlistError(f"{port} traced to {net}, which has no driver")
        name, _ = drivers[net]
        cell, pins = netlist.instances[name]
        if re.match(r"^(SDF|DFF)", cell):
            break
        if not (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
            raise NetlistError(f"{port} traced to {cell} {name}, not to a flop")
        net = pin_net(pins, "A")

    data, feedback = pin_net(pins, "D"), pin_net(pins, "QN")
    print(f"gate_netlist: {port} comes from {cell} {name}, D {data} replaced by QN {feedback}")
    return replace_pin(netlist, cell, name, "D", data, feedback)


def break_gate(netlist, gate):
    """The clock gate's enable moves to an undriven net, so the gate holds an
    unknown enable for the whole run."""
    matches = [name for name, (cell, _) in netlist.instances.items()
               if cell.startswith("ICG") and gate in name]
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} clock gates match {gate}, one expected")
    name = matches[0]
    cell, pins = netlist.instances[name]
    enable = pin_net(pins, "ENA")
    print(f"gate_netlist: {cell} {name}, ENA {enable} replaced by an undriven net")
    return replace_pin(netlist, cell, name, "ENA", enable, "gate_enable_open")


def command_break(arguments):
    netlist = Netlist(arguments.netlist)
    if arguments.port:
        drivers = output_drivers(netlist, module_ports(arguments.models))
        text = break_reset(netlist, drivers, arguments.port)
    else:
        text = break_gate(netlist, arguments.gate)
    Path(arguments.output).write_text(text)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Netlist checks and inputs of the gate-level benches")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--models", nargs="+", required=True)
    cells.add_argument("--output", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--models", nargs="+", required=True)
    chains.add_argument("--output", required=True)

    breaking = commands.add_parser("break")
    breaking.add_argument("--netlist", required=True)
    target = breaking.add_mutually_exclusive_group(required=True)
    target.add_argument("--port")
    target.add_argument("--gate")
    breaking.add_argument("--models", nargs="+", required=True)
    breaking.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers = {"cells": command_cells, "chains": command_chains, "break": command_break}
    try:
        handlers[arguments.command](arguments)
    except (NetlistError, OSError) as error:
        print(f"gate_netlist: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
