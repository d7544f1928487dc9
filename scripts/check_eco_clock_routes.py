"""The ECO's clock nets against the base's, from the NETS sections of the two final DEF files: every clock net
keeps its pins and its routed wires, segment for segment. A wire segment is compared with its width: TAPER gives it
the layer's default width from the technology LEF, and without TAPER a net's non-default rule gives the rule's width.
A via or patch at one point has the same shape under either rule, so TAPER there is not compared."""
import re
import sys
from collections import Counter


CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def fail(text):
    print(f"eco clock routes: FAIL, {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")


def default_widths(path):
    """Each routing layer's default width in microns, from the technology LEF."""
    widths = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read(path), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            if not width:
                fail(f"{path}: routing layer {name} has no WIDTH")
            widths[name] = float(width.group(1))
    if not widths:
        fail(f"{path} has no routing layer")
    return widths


def clock_nets(path, defaults):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for rule in [r.strip() for r in section.group(1).split(";") if r.strip()]:
            words = rule.split()
            rules[words[1]] = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule)}
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and holds {len(statements)}")
    nets = {}
    for statement in statements:
        if not statement.startswith("- "):
            fail(f"{path}: unreadable net statement '{statement[:60]}'")
        words = statement.split()
        name = words[1]
        head, _, properties = statement.partition("+")
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        # a net that reaches a register, clock gate or memory clock pin is a clock net whatever its type, such as
        # the clock port's net to the root gate
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement) and not any(
                instance != "PIN" and pin in CLOCK_PINS for instance, pin in pins):
            continue
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        if rule and rule.group(1) not in rules:
            fail(f"{path}: net {name} names the rule {rule.group(1)}, which the DEF does not define")
        segments = Counter()
        for routing in re.findall(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*[A-Z]|\Z)", "+" + properties, re.S):
            for segment in re.split(r"\bNEW\b", routing):
                words = segment.split()
                if not words:
                    continue
                if "TAPERRULE" in words:
                    fail(f"{path}: net {name} has a TAPERRULE segment, which this check does not read")
                layer = words[0]
                tapered = "TAPER" in words
                words = [word for word in words if word != "TAPER"]
                if segment.count("(") >= 2:
                    if layer not in defaults:
                        fail(f"{path}: net {name} has a wire on {layer}, which has no default width")
                    width = round(defaults[layer] * units)
                    if rule and not tapered:
                        width = rules[rule.group(1)].get(layer, width)
                    words.append(f"width {width}")
                segments[" ".join(words)] += 1
        nets[name] = (pins, segments)
    return nets


def main():
    if len(sys.argv) != 4:
        fail("usage: check_eco_clock_routes.py BASE_DEF ECO_DEF TECH_LEF")
    base_path, eco_path, lef_path = sys.argv[1:]
    defaults = default_widths(lef_path)
    base = clock_nets(base_path, defaults)
    eco = clock_nets(eco_path, defaults)
    if not base:
        fail(f"no clock nets in {base_path}")

    missing = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    repinned = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    unrouted = sorted(name for name in base if not base[name][1])
    rerouted = []
    changed_segments = 0
    for name in sorted(set(base) & set(eco)):
        if base[name][1] != eco[name][1]:
            rerouted.append(name)
            difference = (base[name][1] - eco[name][1]) + (eco[name][1] - base[name][1])
            changed_segments += sum(difference.values())
    segments = sum(sum(entry[1].values()) for entry in base.values())
    print(f"eco clock routes: {len(base)} clock nets and {segments} wire segments in {base_path}, "
          f"{len(eco)} clock nets in {eco_path}")

    failures = []
    if unrouted:
        failures.append(f"{len(unrouted)} base clock nets without routes, for example {unrouted[0]}")
    if missing:
        failures.append(f"{len(missing)} clock nets missing, for example {missing[0]}")
    if added:
        failures.append(f"{len(added)} clock nets added, for example {added[0]}")
    if repinned:
        failures.append(f"{len(repinned)} clock nets with other pins, for example {repinned[0]}")
    if rerouted:
        failures.append(f"{len(rerouted)} clock nets routed differently ({changed_segments} segments), "
                        f"for example {rerouted[0]}")
    if failures:
        fail("; ".join(failures))
    print(f"eco clock routes: PASS, {len(base)} clock nets with the same pins and {segments} identical wire segments")


main()
