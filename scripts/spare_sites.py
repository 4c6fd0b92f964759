#!/usr/bin/env python3
"""Spare cell group sites"""

import math
import sys

BIN_UM = 2.0
ITERATIONS = 25
LATTICE_UM = 0.5


def fail(text):
    print(f"spare_sites: {text}", file=sys.stderr)
    sys.exit(1)


# Input lines, in um: core X0 Y0 X1 Y1, site W H, groups N, radius R,
# block X0 Y0 X1 Y1, cell X Y UNIT AREA, row Y X0 X1, used Y X0 X1, member W,
# site GROUP X Y UNIT
def read_input(path):
    core = None
    site = None
    groups = None
    radius = None
    blocks = []
    cells = []
    rows = []
    used = []
    members = []
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "core" and len(fields) == 5:
                    core = tuple(float(value) for value in fields[1:])
                elif fields[0] == "site" and len(fields) == 3:
                    site = (float(fields[1]), float(fields[2]))
                elif fields[0] == "site" and len(fields) == 5:
                    sites.append((int(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
                elif fields[0] == "row" and len(fields) == 4:
                    rows.append(tuple(float(value) for value in fields[1:]))
                elif fields[0] == "used" and len(fields) == 4:
                    used.append(tuple(float(value) for value in fields[1:]))
                elif fields[0] == "member" and len(fields) == 2:
                    members.append(float(fields[1]))
                elif fields[0] == "groups" and len(fields) == 2:
                    groups = int(fields[1])
                elif fields[0] == "radius" and len(fields) == 2:
                    radius = float(fields[1])
                elif fields[0] == "block" and len(fields) == 5:
                    blocks.append(tuple(float(value) for value in fields[1:]))
                elif fields[0] == "cell" and len(fields) == 5:
                    cells.append((float(fields[1]), float(fields[2]), fields[3], float(fields[4])))
                else:
                    fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if core is None:
        fail(f"{path}: no core line")
    return {"core": core, "site": site, "groups": groups, "radius": radius, "blocks": blocks,
            "cells": cells, "rows": rows, "used": used, "members": members, "sites": sites}


# Share the groups among units by area, largest remainder first
def allot(cells, groups):
    area = {}
    for _, _, unit, cell_area in cells:
        area[unit] = area.get(unit, 0.0) + cell_area
    total = sum(area.values())
    quota = {unit: groups * value / total for unit, value in area.items()}
    share = {unit: int(value) for unit, value in quota.items()}
    order = sorted(quota, key=lambda unit: (-(quota[unit] - share[unit]), unit))
    for unit in order[: groups - sum(share.values())]:
        share[unit] += 1
    return share


# Bin a unit's cells, so that k-means runs on a few thousand weighted points
def binned(cells, unit):
    bins = {}
    for x, y, name, cell_area in cells:
        if name != unit:
            continue
        key = (int(x // BIN_UM), int(y // BIN_UM))
        sum_x, sum_y, weight = bins.get(key, (0.0, 0.0, 0.0))
        bins[key] = (sum_x + x * cell_area, sum_y + y * cell_area, weight + cell_area)
    return [(sum_x / weight, sum_y / weight, weight) for _, (sum_x, sum_y, weight) in sorted(bins.items())]


def distance2(ax, ay, bx, by):
    return (ax - bx) ** 2 + (ay - by) ** 2


# Weighted k-means with a deterministic farthest-point start
def kmeans(points, count):
    total = sum(weight for _, _, weight in points)
    mean_x = sum(x * weight for x, _, weight in points) / total
    mean_y = sum(y * weight for _, y, weight in points) / total
    first = min(points, key=lambda point: distance2(point[0], point[1], mean_x, mean_y))
    centers = [(first[0], first[1])]
    nearest = [distance2(x, y, *centers[0]) for x, y, _ in points]
    while len(centers) < min(count, len(points)):
        index = max(range(len(points)), key=lambda i: nearest[i] * points[i][2])
        centers.append((points[index][0], points[index][1]))
        nearest = [min(value, distance2(x, y, *centers[-1])) for value, (x, y, _) in zip(nearest, points)]
    for _ in range(ITERATIONS):
        sums = [[0.0, 0.0, 0.0] for _ in centers]
        for x, y, weight in points:
            index = min(range(len(centers)), key=lambda i: distance2(x, y, *centers[i]))
            sums[index][0] += x * weight
            sums[index][1] += y * weight
            sums[index][2] += weight
        moved = [(sum_x / weight, sum_y / weight) if weight else center for (sum_x, sum_y, weight), center in zip(sums, centers)]
        if moved == centers:
            break
        centers = moved
    return centers


def blocked(x, y, core, blocks):
    if not (core[0] + 1.0 <= x <= core[2] - 1.0 and core[1] + 1.0 <= y <= core[3] - 1.0):
        return True
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks)


# Move a site to the nearest lattice point off the blocked areas, ring by ring
def snap(x, y, core, blocks):
    x = round(x / LATTICE_UM) * LATTICE_UM
    y = round(y / LATTICE_UM) * LATTICE_UM
    for ring in range(0, 400):
        best = None
        for i in range(-ring, ring + 1):
            for j in (-ring, ring) if abs(i) != ring else range(-ring, ring + 1):
                px, py = x + i * LATTICE_UM, y + j * LATTICE_UM
                if not blocked(px, py, core, blocks):
                    candidate = (distance2(px, py, x, y), px, py)
                    best = min(best, candidate) if best else candidate
        if best:
            return best[1], best[2]
    fail(f"no free point near {x:.1f} {y:.1f}")

# Free gaps of each row, in sites from the core's left edge
def free_gaps(core, site, rows, used):
    width = site[0]
    taken = {}
    for y, x0, x1 in used:
        taken.setdefault(round(y / site[1]), []).append((math.floor((x0 - core[0]) / width + 1e-6), math.ceil((x1 - core[0]) / width - 1e-6)))
    gaps = {}
    for y, x0, x1 in rows:
        row = round(y / site[1])
        start = round((x0 - core[0]) / width)
        end = round((x1 - core[0]) / width)
        for left, right in sorted(interval for interval in taken.get(row, []) if interval[1] > start and interval[0] < end):
            if left > start:
                gaps.setdefault(row, []).append([start, left])
            start = max(start, right)
        if end > start:
            gaps.setdefault(row, []).append([start, end])
    return gaps


# Put each member of a group into the free gap nearest the group's site,
# widest first, so that no placed cell moves
def pack(x, y, members, gaps, core, site):
    width, height = site
    order = sorted(range(len(members)), key=lambda index: (-members[index], index))
    places = {}
    for index in order:
        sites = round(members[index] / width)
        target = round((x - core[0]) / width - sites / 2)
        center = round(y / height - 0.5)
        best = None
        for step in range(0, 2 * len(gaps) + 1):
            row = center + (step + 1) // 2 * (1 if step % 2 else -1)
            dy = abs(row * height + height / 2 - y)
            if best and dy > best[0]:
                break
            for gap in gaps.get(row, []):
                if gap[1] - gap[0] < sites:
                    continue
                left = min(max(target, gap[0]), gap[1] - sites)
                dx = abs(core[0] + (left + sites / 2) * width - x)
                distance = math.hypot(dx, dy)
                if best is None or distance < best[0]:
                    best = (distance, row, gap, left)
        if best is None:
            fail(f"no gap of {sites} sites for a spare near {x:.1f} {y:.1f}")
        _, row, gap, left = best
        row_gaps = gaps[row]
        position = row_gaps.index(gap)
        pieces = [piece for piece in ([gap[0], left], [left + sites, gap[1]]) if piece[1] > piece[0]]
        row_gaps[position:position + 1] = pieces
        places[index] = (core[0] + left * width, row * height)
    return [places[index] for index in range(len(members))]


# Every unit gets groups in proportion to its cell area, placed by k-means over
# its own cells. Groups are then added at the farthest cell until every cell
# has one within the radius.
def choose_sites(data):
    core, blocks, cells, groups, radius = data["core"], data["blocks"], data["cells"], data["groups"], data["radius"]
    if groups is None or radius is None or groups < 1 or not cells:
        fail("sites: groups, radius or cells missing")
    share = allot(cells, groups)
    sites = []
    for unit in sorted(share):
        if share[unit] == 0:
            continue
        for x, y in kmeans(binned(cells, unit), share[unit]):
            sites.append((*snap(x, y, core, blocks), unit))

    # Add groups at the farthest cell
    points = []
    for unit in sorted(share):
        points.extend((x, y, unit) for x, y, _ in binned(cells, unit))
    nearest = [min(distance2(x, y, sx, sy) for sx, sy, _ in sites) for x, y, _ in points]
    added = 0
    while max(nearest) > radius ** 2:
        index = max(range(len(points)), key=lambda index: (nearest[index], -index))
        x, y, unit = points[index]
        sites.append((*snap(x, y, core, blocks), unit))
        added += 1
        sx, sy, _ = sites[-1]
        nearest = [min(value, distance2(px, py, sx, sy)) for value, (px, py, _) in zip(nearest, points)]
        if added > groups:
            fail(f"coverage: {added} groups added and cells still over {radius} um away")
    distances = [min(math.sqrt(distance2(x, y, sx, sy)) for sx, sy, _ in sites) for x, y, _, _ in cells]

    for group, (x, y, unit) in enumerate(sites):
        print(f"site {group} {x:.3f} {y:.3f} {unit}")
    print("units " + " ".join(f"{unit}:{share[unit]}" for unit in sorted(share)))
    print(f"coverage {max(distances):.2f} {sum(distances) / len(cells):.2f} {added}")


# Pack every group into the free gaps nearest its site
def place_groups(data):
    if data["site"] is None or not data["rows"] or not data["members"] or not data["sites"]:
        fail("pack: site, rows, members or sites missing")
    gaps = free_gaps(data["core"], data["site"], data["rows"], data["used"])
    for group, x, y, _ in data["sites"]:
        for index, (px, py) in enumerate(pack(x, y, data["members"], gaps, data["core"], data["site"])):
            print(f"place {group} {index} {px:.3f} {py:.3f}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("sites", "pack"):
        fail("usage: spare_sites.py sites|pack INPUT")
    data = read_input(sys.argv[2])
    if sys.argv[1] == "sites":
        choose_sites(data)
    else:
        place_groups(data)

if __name__ == "__main__":
    main()
