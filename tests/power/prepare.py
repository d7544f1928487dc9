import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_R$")


def kit_ports(models):
    """Ports and output names of every register cell in the kit's sequential model file."""
    found = {}
    text = models.read_text()
    for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
        name, ports, body = match.groups()
        if not REGISTER.match(name):
            continue
        outputs = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(part.strip() for part in declaration.group(1).split(","))
        found[name] = ([port.strip() for port in ports.split(",")], outputs)
    return found


# A zero-delay netlist has clock pins some delta cycles apart, behind gates and buffers, so a
# register behind a deeper branch would take the value that its driver launched on the same edge.
# With INITIAL_STATE defined, a register shows 0 until its first clock edge. Synthesis builds some
# synchronous resets as Q & ~Q terms, which a register that starts unknown never leaves in simulation.
def wrapper(name, ports, outputs):
    lines = [f"module delayed_{name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {'output' if port in outputs else 'input'} {port};")
    for port in sorted(outputs):
        lines.append(f"  wire cell_{port};")
    connections = ", ".join(f".{port}({'cell_' + port if port in outputs else port})" for port in ports)
    lines.append(f"  {name} u_cell ({connections});")
    for port in sorted(outputs):
        lines.append(f"  assign #0.02 {port} = cell_{port};")
    if "CLK" in ports:
        lines.append("`ifdef INITIAL_STATE")
        lines.append("  initial begin")
        for port in sorted(outputs):
            lines.append(f"    force cell_{port} = 1'b{1 if port.endswith('N') else 0};")
        lines.append("    do @(posedge CLK); while (CLK !== 1'b1);")
        lines.append("    #0.01;")
        for port in sorted(outputs):
            lines.append(f"    release cell_{port};")
        lines.append("  end")
        lines.append("`endif")
    lines.append("endmodule")
    return "\n".join(lines)


def prepare(text, registers, used):
    # every flavour runs on the kit's RVT model, which has the same function
    text = re.sub(r"_ASAP7_75t_(?:L|SL|SRAM)\b", "_ASAP7_75t_R", text)

    def replace(match):
        name = match.group(2)
        if name not in registers:
            return match.group(0)
        used.add(name)
        return f"{match.group(1)}delayed_{name}{match.group(3)}"

    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_R)(\s)", replace, text, flags=re.M)

    # The clock tree names some buffers and their output nets alike, which Verilog does not allow in one
    # module. The net is renamed, since power reads each pin by its instance.
    wires = set(re.findall(r"^\s*wire\s+(\w+);", text, re.M))
    instances = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M))
    for name in sorted(wires & instances):
        text = re.sub(rf"^(\s*wire\s+){name};", rf"\g<1>{name}_net;", text, flags=re.M)
        text = re.sub(rf"\({name}\)", f"({name}_net)", text)
    if wires & instances:
        print(f"prepare: {len(wires & instances)} nets renamed that share their name with an instance")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, action="append", required=True)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Several netlists go into one file with one set of register wrappers, and each is renamed on its own,
    # because a name that is a net in one module may be an instance in another.
    registers = kit_ports(arguments.models)
    used = set()
    text = "\n".join(prepare(netlist.read_text(), registers, used) for netlist in arguments.netlist)
    unknown = sorted(set(re.findall(r"^\s*((?:DFF|SDF|ASYNC|DHL|DLL)\w*_ASAP7_75t_R)\s", text, re.M)))
    if unknown:
        print(f"prepare: no kit model for {', '.join(unknown)}")
        return 1
    if not used:
        print(f"prepare: no registers in {', '.join(str(netlist) for netlist in arguments.netlist)}")
        return 1

    wrappers = "\n\n".join(wrapper(name, *registers[name]) for name in sorted(used))
    arguments.out.write_text("`timescale 1ns / 1ps\n\n" + wrappers + "\n\n" + text)
    counts = {name: len(re.findall(rf"^\s*delayed_{name}\s", text, re.M)) for name in sorted(used)}
    print("prepare: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
