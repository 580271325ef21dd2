"""Drop the router's covered end stubs from a DEF before it is streamed to GDS.

The detailed router ends some wires with a short stub written as a last point with an extension of 0, as in
``( 9120 * ) ( 9117 * 0 )``. OpenDB draws each segment on its own, each with its default extension at an interior
point, so the segment into 9120 reaches 9111 and the stub lies inside it. KLayout's DEF reader draws the points as
one path, so the path stops at 9117 and the 6 nm between 9111 and 9117 that the database holds is missing from the
GDS. A stub whose last point lies within 9 nm (half the narrowest routing width, 18 nm) of the point before it adds
nothing to the database's metal, so dropping it makes KLayout draw the same metal as the database.

Usage: python3 def_stubs.py DEF [--check]
Rewrites DEF in place and prints the number of stubs dropped. With --check it only counts them and fails if any is
left. It fails if the file has no NETS section.
"""

import re
import sys

HALF_WIDTH = 9
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")


def fix_statement(text):
    """Return the statement with a covered end stub removed, and whether one was removed."""
    tokens = [(m.start(), m.end(), m.group(0)) for m in TOKEN.finditer(text)]
    # A statement is a layer name followed by points and vias; the end stub must be its last token.
    points = []
    x = y = None
    for index, (_, _, token) in enumerate(tokens):
        match = POINT.fullmatch(token)
        if not match:
            continue
        px, py, ext = match.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((index, x, y, ext))
    if len(points) < 3 or points[-1][0] != len(tokens) - 1:
        return text, False
    (_, _, _, _), (b_index, bx, by, b_ext), (c_index, cx, cy, c_ext) = points[-3], points[-2], points[-1]
    if c_ext != "0" or b_ext is not None or c_index != b_index + 1:
        return text, False
    if (bx != cx and by != cy) or abs(bx - cx) + abs(by - cy) > HALF_WIDTH:
        return text, False
    start = tokens[c_index][0]
    return text[:start].rstrip() + text[tokens[c_index][1]:], True


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: def_stubs.py DEF [--check]")
    path, check = argv[1], "--check" in argv[2:]
    with open(path) as handle:
        text = handle.read()
    begin = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not begin or not end:
        sys.exit(f"def_stubs: no NETS section in {path}")
    nets = text[begin.end():end.start()]
    # Split each routed statement at NEW and at the end of the net.
    pieces = re.split(r"(\bNEW\b|\+ ROUTED\b|;)", nets)
    dropped = 0
    out = []
    for piece in pieces:
        fixed, changed = fix_statement(piece)
        dropped += changed
        out.append(fixed)
    if check:
        print(f"def_stubs: {dropped} covered end stubs in {path}")
        sys.exit(1 if dropped else 0)
    if dropped:
        with open(path, "w") as handle:
            handle.write(text[:begin.end()] + "".join(out) + text[end.start():])
    print(f"def_stubs: {dropped} covered end stubs dropped from {path}")


if __name__ == "__main__":
    main(sys.argv)
