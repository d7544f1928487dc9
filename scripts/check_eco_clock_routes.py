"""The ECO's clock nets against the base's, from the NETS sections of the two final DEF files: every clock net
keeps its pins and its routed wires, segment for segment."""
import re
import sys
from collections import Counter


CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def fail(text):
    print(f"eco clock routes: FAIL, {text}")
    sys.exit(1)


def clock_nets(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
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
        default_rule = "NONDEFAULTRULE" not in statement
        segments = Counter()
        for routing in re.findall(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*[A-Z]|\Z)", "+" + properties, re.S):
            for segment in re.split(r"\bNEW\b", routing):
                # TAPER returns a segment to the default rule, which a net without a non-default rule already
                # has, and the writer sets it or not by the wire's history
                segment = " ".join(word for word in segment.split() if word != "TAPER" or not default_rule)
                if segment:
                    segments[segment] += 1
        nets[name] = (pins, segments)
    return nets


def main():
    if len(sys.argv) != 3:
        fail("usage: check_eco_clock_routes.py BASE_DEF ECO_DEF")
    base_path, eco_path = sys.argv[1:]
    base = clock_nets(base_path)
    eco = clock_nets(eco_path)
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
