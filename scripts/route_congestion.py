"""Horizontal track use of the global routes, by 5 um bin.

Reads the guides that scripts/route_congestion.tcl writes and counts, for
each bin, how many guides cross each global routing cell on M2, M4 and M6
(the horizontal layers), as a share of the tracks there, and prints the mean
of the three layers as a map in tenths. In run closure-1 the detailed
router's last violations lay in the bins over 0.9, and in run closure-2 its
violations after the fifth pass lay in the bins that this map showed at 1.0
and 1.1. It is a report for judging a placement at global routing, not a
check: it passes nothing and fails nothing.

    python3 scripts/route_congestion.py guides.txt [gcell_um]
    python3 scripts/route_congestion.py --screens LIMIT guides.txt [gcell_um]
    python3 scripts/route_congestion.py --bins LIMIT guides.txt [gcell_um]

With --screens it prints instead one line "x0 y0 x1 y1" in um for each group
of touching bins over LIMIT: the group's bounding box grown by one bin on
every side, which the placement stage screens (flow/global_place.tcl). With
--bins it prints the box of each bin over LIMIT, which the spare cells of
detailed placement keep out of.
"""
import collections
import sys

BIN = 5.0
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def screens(share, limit, columns, rows):
    """Bounding boxes, grown by a bin, of the groups of touching bins over limit"""
    hot = {key for key, value in share.items() if value > limit}
    boxes = []
    while hot:
        stack = [hot.pop()]
        group = []
        while stack:
            i, j = stack.pop()
            group.append((i, j))
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    if (i + di, j + dj) in hot:
                        hot.remove((i + di, j + dj))
                        stack.append((i + di, j + dj))
        i0 = max(0, min(i for i, j in group) - 1)
        j0 = max(0, min(j for i, j in group) - 1)
        i1 = min(columns, max(i for i, j in group) + 2)
        j1 = min(rows, max(j for i, j in group) + 2)
        boxes.append((i0 * BIN, j0 * BIN, i1 * BIN, j1 * BIN))
    return sorted(boxes)


def main():
    args = sys.argv[1:]
    limit = None
    mode = None
    if args[:1] in (["--screens"], ["--bins"]):
        mode = args[0]
        if len(args) < 3:
            sys.exit(__doc__)
        limit = float(args[1])
        args = args[2:]
    if len(args) not in (1, 2):
        sys.exit(__doc__)
    sys.argv = [sys.argv[0]] + args
    gcell = float(sys.argv[2]) if len(sys.argv) == 3 else 0.57
    use = collections.Counter()
    lines = 0
    xmax = ymax = 0.0
    with open(sys.argv[1]) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("route_congestion: unparsed line: %r" % line)
            layer = fields[0]
            x0, y0, x1, y1 = map(float, fields[1:])
            lines += 1
            xmax = max(xmax, x1)
            ymax = max(ymax, y1)
            if layer not in PITCH:
                continue
            nx = max(1, round((x1 - x0) / gcell))
            ny = max(1, round((y1 - y0) / gcell))
            for i in range(nx):
                for j in range(ny):
                    x = x0 + (i + 0.5) * gcell
                    y = y0 + (j + 0.5) * gcell
                    use[(layer, int(x / BIN), int(y / BIN))] += 1
    if lines == 0:
        sys.exit("route_congestion: no guides in %s" % sys.argv[1])
    cells = (BIN / gcell) ** 2
    columns = int(xmax / BIN) + 1
    rows = int(ymax / BIN) + 1
    share = {}
    for i in range(columns):
        for j in range(rows):
            share[(i, j)] = sum(use[(layer, i, j)] / cells / (gcell / PITCH[layer])
                                for layer in PITCH) / len(PITCH)
    if mode == "--bins":
        for (i, j), value in sorted(share.items()):
            if value > limit:
                print("%.1f %.1f %.1f %.1f" % (i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN))
        return
    if limit is not None:
        for box in screens(share, limit, columns, rows):
            print("%.1f %.1f %.1f %.1f" % box)
        return
    over85 = sum(1 for value in share.values() if value > 0.85)
    over90 = sorted(((value, key) for key, value in share.items() if value > 0.9), reverse=True)
    print("route_congestion: %d guides, %d bins of %.0f um; %d over 0.85 and %d over 0.9 of the horizontal tracks"
          % (lines, len(share), BIN, over85, len(over90)))
    for value, (i, j) in over90:
        print("  %.2f at x %.0f to %.0f um, y %.0f to %.0f um" % (value, i * BIN, (i + 1) * BIN, j * BIN, (j + 1) * BIN))
    print("map in tenths, north at the top, one column per %.0f um" % BIN)
    for j in range(rows - 1, -1, -1):
        print("%4.0f " % (j * BIN) + "".join("%3d" % round(10 * share[(i, j)]) for i in range(columns)))


if __name__ == "__main__":
    main()
