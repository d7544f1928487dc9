"""A copy of a final DEF with the first routed clock net's first wire point moved by one track, as if the ECO had
routed the clock again."""
import re
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()
nets = text.index("\nNETS ")
clock = re.compile(r"\n    - \S+[^;]*?\+ USE CLOCK[^;]*?\+ ROUTED \S+ \( (\d+) ", re.S)
match = clock.search(text, nets)
if not match:
    sys.exit(f"no routed clock net in {source}")
moved = str(int(match.group(1)) + 36)
text = text[:match.start(1)] + moved + text[match.end(1):]
with open(target, "w") as handle:
    handle.write(text)
