#!/usr/bin/env python3
"""Cuts a placed netlist down to the cells that scan shift uses, and states the chain lengths that were stitched.

With scan_en at 1 a flop takes SI and ignores D, and a clock gate passes the clock whatever ENA is, so only the
cells that feed a scan output, an SI, an SE or a clock pin are kept, to keep the simulation short. D and ENA stay
on nets that nothing drives, so a flop or gate whose SE is not 1 reads X and fails the flush.
"""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
STITCH = re.compile(r"^scan stitch: (\d+) flops on (\d+) chains \(([0-9: ]+)\)\s*$")
BLOCK_PORTS = re.compile(r"^scan stitch: (\S+) chains on scan ports (\d+) to (\d+)\s*$")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
DELAYED_FLOP = "delayed_SDFHx1_ASAP7_75t_R"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
UNFOLLOWED = {SCAN_FLOP: {"D"}, CLOCK_GATE: {"ENA"}}


class Failure(Exception):
    pass


def kit_pins(folder):
    """Output pins of every kit cell, read from the kit's models."""
    outputs = {}
    for name in KIT_FILES:
        path = folder / name
        if not path.is_file():
            raise Failure(f"no cell models at {path}")
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if found and module:
                outputs[module] |= {pin.strip() for pin in found.group(1).split(",")}
    return outputs


def net_key(tokens, index):
    """One net reference at tokens[index]: a scalar, an escaped name or one bit of a bus."""
    word = tokens[index]
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{word}[{tokens[index + 2]}]", index + 4
    return word, index + 1


def expression(tokens, index):
    """A connection: nothing, a net, a constant, or a concatenation, as a list of nets from the MSB."""
    if tokens[index] == ")":
        return [], index
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            net, index = net_key(tokens, index)
            nets.append(net)
            if tokens[index] == ",":
                index += 1
        return nets, index + 1
    net, index = net_key(tokens, index)
    return [net], index


class Module:
    def __init__(self, text, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        self.parse(text)

    def parse(self, text):
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", text))
        if tokens.count("module") != 1:
            raise Failure(f"{self.path}: expected one module, found {tokens.count('module')}")
        index = tokens.index("module")
        self.name = tokens[index + 1]
        index = tokens.index(";", index) + 1
        while index < len(tokens):
            word = tokens[index]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", index)
                body = tokens[index + 1:end]
                span = None
                if body and body[0] == "[":
                    span = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if word != "wire":
                        self.ports[name] = (word, span)
                    elif span:
                        self.buses[name] = span
                index = end + 1
            elif word == "assign":
                left, index = net_key(tokens, index + 1)
                if tokens[index] != "=":
                    raise Failure(f"{self.path}: unread assign to {left}")
                right, index = net_key(tokens, index + 1)
                if tokens[index] != ";":
                    raise Failure(f"{self.path}: unread assign to {left}")
                self.assigns.append((left, right))
                index += 1
            else:
                cell, name = word, tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise Failure(f"{self.path}: unread statement at {cell} {name}")
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] != ".":
                        raise Failure(f"{self.path}: unread connection of {name}")
                    pin = tokens[index + 1]
                    if tokens[index + 2] != "(":
                        raise Failure(f"{self.path}: unread connection {name}.{pin}")
                    nets, index = expression(tokens, index + 3)
                    if tokens[index] != ")":
                        raise Failure(f"{self.path}: unread connection {name}.{pin}")
                    pins[pin] = nets
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                if tokens[index + 1] != ";":
                    raise Failure(f"{self.path}: unread end of {name}")
                self.instances.append((cell, name, pins))
                index += 2
        raise Failure(f"{self.path}: no endmodule")

    def port_bits(self, port):
        direction, span = self.ports[port]
        if span is None:
            return [port]
        step = -1 if span[0] >= span[1] else 1
        return [f"{port}[{bit}]" for bit in range(span[0], span[1] + step, step)]


def flavour(text):
    """Every threshold flavour is simulated with the RVT model, which has the same function."""
    return re.sub(r"_ASAP7_75t_(?:L|SL|SRAM)\b", "_ASAP7_75t_R", text)


def reduce(module, outputs, blocks):
    """Cells in the fan-in of the scan outputs through SI, SE and clock pins."""
    drivers = {}
    for position, (cell, name, pins) in enumerate(module.instances):
        if cell in blocks:
            driving = {pin for pin, (direction, _) in blocks[cell].ports.items() if direction == "output"}
            for pin in driving:
                for net in pins.get(pin, []):
                    drivers.setdefault(net, []).append(("instance", position))
        elif cell in outputs:
            for pin in outputs[cell]:
                for net in pins.get(pin, []):
                    drivers.setdefault(net, []).append(("instance", position))
        elif not pins:
            continue
        elif cell.startswith("fake"):
            continue
        else:
            raise Failure(f"{module.path}: cell {cell} of {name} has no model")
    for position, (left, right) in enumerate(module.assigns):
        drivers.setdefault(left, []).append(("assign", position))

    keep = set()
    keep_assigns = set()
    problems = []
    seen = set()
    block_inputs = {}
    work = [bit for bit in module.port_bits("scan_out")]
    while work:
        net = work.pop()
        if net in seen or "'" in net:
            continue
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) > 1:
            names = [module.instances[p][1] if kind == "instance" else f"assign {module.assigns[p][1]}"
                     for kind, p in found]
            problems.append(f"net {net} has {len(found)} drivers: {', '.join(names)}")
        if not found and net.split("[")[0] not in module.ports:
            problems.append(f"net {net} has no driver")
        for kind, position in found:
            if kind == "assign":
                keep_assigns.add(position)
                work.append(module.assigns[position][1])
                continue
            keep.add(position)
            cell, name, pins = module.instances[position]
            if cell in blocks:
                used = blocks[cell].used_inputs
                block_inputs.setdefault(cell, set()).update(used)
                for pin in used:
                    work.extend(pins.get(pin, []))
                continue
            if cell.startswith("fake"):
                problems.append(f"macro {name} drives a net of the scan path")
                continue
            for pin, nets in pins.items():
                if pin in outputs[cell] or pin in UNFOLLOWED.get(cell, ()):
                    continue
                work.extend(nets)
    module.used_inputs = {net.split("[")[0] for net in seen
                          if net.split("[")[0] in module.ports and module.ports[net.split("[")[0]][0] == "input"}
    return keep, keep_assigns, problems


def write(module, keep, keep_assigns, handle):
    """The module's ports and wires as written, and the kept cells with every pin that they had."""
    handle.write(f"module {module.name} (\n  " + ",\n  ".join(module.ports) + ");\n")
    for port, (direction, span) in module.ports.items():
        text = f"[{span[0]}:{span[1]}] " if span else ""
        handle.write(f"  {direction} {text}{port};\n")
    for bus, span in module.buses.items():
        handle.write(f"  wire [{span[0]}:{span[1]}] {bus};\n")
    nets = set()
    for position in keep:
        for connected in module.instances[position][2].values():
            nets.update(connected)
    for left, right in (module.assigns[p] for p in keep_assigns):
        nets.update((left, right))
    for net in sorted(nets):
        base = net.split("[")[0]
        if base not in module.ports and base not in module.buses and "'" not in net:
            handle.write(f"  wire {net} ;\n")
    for position in sorted(keep):
        cell, name, pins = module.instances[position]
        if cell == SCAN_FLOP:
            cell = DELAYED_FLOP
        connections = []
        for pin, connected in pins.items():
            if not connected:
                connections.append(f".{pin}()")
            elif len(connected) == 1:
                connections.append(f".{pin}({connected[0]} )")
            else:
                connections.append(f".{pin}({{" + ", ".join(f"{net} " for net in connected) + "})")
        handle.write(f"  {cell} {name} (" + ", ".join(connections) + ");\n")
    for position in sorted(keep_assigns):
        left, right = module.assigns[position]
        handle.write(f"  assign {left} = {right} ;\n")
    handle.write("endmodule\n")


def stitched(log):
    """Chain lengths and block port ranges that the placement log states."""
    if not log.is_file():
        raise Failure(f"no placement log at {log}")
    chains = None
    blocks = {}
    for line in log.read_text().splitlines():
        found = STITCH.match(line)
        if found:
            total, count = int(found.group(1)), int(found.group(2))
            chains = {}
            for pair in found.group(3).split():
                chain, length = pair.split(":")
                chains[int(chain)] = int(length)
            if sorted(chains) != list(range(count)) or sum(chains.values()) != total:
                raise Failure(f"{log}: stitch line does not add up: {line}")
        found = BLOCK_PORTS.match(line)
        if found:
            blocks[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if chains is None:
        raise Failure(f"{log}: no scan stitch line")
    return chains, blocks


def sequential_cells(module):
    counts = {}
    for cell, _, _ in module.instances:
        if re.match(r"(SDF|DFF|DHL|DLL|ICG)", cell):
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-log", type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--expected", required=True, type=Path)
    arguments = parser.parse_args()

    outputs = kit_pins(arguments.cells)
    problems = []
    blocks = {}
    block_chains = None
    if arguments.block_netlist:
        block = Module(flavour(arguments.block_netlist.read_text()), arguments.block_netlist)
        block_chains, _ = stitched(arguments.block_log)
        blocks[block.name] = block
    top = Module(flavour(arguments.netlist.read_text()), arguments.netlist)
    chains, block_ports = stitched(arguments.log)

    # the flops of each level against the chains the log states
    modules = list(blocks.values()) + [top]
    stated = {top.name: sum(chains.values())}
    if block_chains is not None:
        stated[block.name] = sum(block_chains.values())
    for module in modules:
        counts = sequential_cells(module)
        flops = counts.pop(SCAN_FLOP, 0)
        counts.pop(CLOCK_GATE, None)
        print(f"prepare: {module.name}: {flops} scan flops, {len(module.instances)} instances")
        for cell, count in counts.items():
            problems.append(f"{module.name}: {count} cells of {cell}, which the flush does not model")
        if flops != stated[module.name]:
            problems.append(f"{module.name}: {flops} scan flops in the netlist, {stated[module.name]} stitched")

    # expected length of every scan port
    expected = dict(chains)
    for instance, (first, last) in block_ports.items():
        cells = [cell for cell, name, _ in top.instances if name == instance]
        if not cells or cells[0] not in blocks:
            problems.append(f"log names block {instance}, which the netlist does not hold as a block")
            continue
        for chain in range(last - first + 1):
            expected[first + chain] = block_chains[chain]
    for port in range(len(top.port_bits("scan_out"))):
        if port not in expected:
            problems.append(f"scan port {port} carries no stitched chain")

    with arguments.out.open("w") as handle:
        for module in modules:
            keep, keep_assigns, found = reduce(module, outputs, blocks)
            problems += [f"{module.name}: {text}" for text in found]
            print(f"prepare: {module.name}: {len(keep)} cells kept of {len(module.instances)}, "
                  f"inputs used {sorted(module.used_inputs)}")
            write(module, keep, keep_assigns, handle)
    with arguments.expected.open("w") as handle:
        for port in sorted(expected):
            handle.write(f"{port} {expected[port]}\n")

    for text in problems:
        print(f"prepare: {text}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"prepare: {failure}")
        sys.exit(1)
