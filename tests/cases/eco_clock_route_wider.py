"""A copy of a final DEF whose first non-default rule has twice the M4 width, as if the ECO had widened the clock
nets' M4 wires under that rule without moving a point."""
import re
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()
rule = re.compile(r"(^NONDEFAULTRULES\s+\d+\s*;\s*-\s*\S+.*?\+\s*LAYER\s+M4\s+WIDTH\s+)(\d+)", re.M | re.S)
match = rule.search(text)
if not match:
    sys.exit(f"no non-default rule with an M4 width in {source}")
text = text[:match.start(2)] + str(2 * int(match.group(2))) + text[match.end(2):]
with open(target, "w") as handle:
    handle.write(text)
