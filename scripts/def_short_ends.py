#!/usr/bin/env python3
"""Drops the short last segment that the detailed router leaves at a wire's
end with no extension, when it lies inside the extension of the segment
before it.

KLayout reads such a wire as one joined path, whose end then stops short of
the database's shape, so the GDS would differ from the routed database. The
shape that is dropped adds no metal to the database's."""
import re
import sys

# half the narrowest wire (M1 to M3, 18 nm) in DEF units of 1 nm
HALF_WIDTH = 9

point = r"\(\s*(\S+)\s+(\S+)\s*\)"
# only the end of a path of two segments or more: a lone short segment is metal
# of its own, which the segment before ends on without an extension
short_end = re.compile(r"(\)\s*)" + point + r"(\s*)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(?:;|NEW\b))")


def shorten(match):
    before, x1, y1, gap, x2, y2 = match.groups()
    if x2 != "*" and y2 == "*" and x1 != "*":
        moved = abs(int(x2) - int(x1))
    elif y2 != "*" and x2 == "*" and y1 != "*":
        moved = abs(int(y2) - int(y1))
    else:
        return match.group(0)
    if moved == 0 or moved >= HALF_WIDTH:
        return match.group(0)
    shorten.count += 1
    return f"{before}( {x1} {y1} )"


shorten.count = 0
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
text = text[:start] + short_end.sub(shorten, text[start:])
open(target, "w").write(text)
print(f"{source}: {shorten.count} short end segments dropped")
