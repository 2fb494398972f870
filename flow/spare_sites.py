import math
import sys

SAMPLE_UM = 10.0        # grid of the points that the islands must reach
CANDIDATE_UM = 20.0     # grid of the spots tried for an island added to close a gap


def overlaps(a, b, clearance=0.0):
    return a[0] - clearance < b[2] and b[0] - clearance < a[2] and a[1] - clearance < b[3] and b[1] - clearance < a[3]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Floorplan:
    def __init__(self, path):
        self.rows, self.blockages, self.macros, self.pins = {}, [], [], []
        self.settings = {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            if kind == "core":
                self.core = tuple(map(float, values))
            elif kind == "row":
                x0, x1, y = map(float, values[:3])
                self.rows.setdefault(round(y, 3), []).append((x0, x1))
            elif kind == "blockage":
                self.blockages.append(tuple(map(float, values)))
            elif kind == "macro":
                self.macros.append(tuple(map(float, values)))
            elif kind == "pin":
                self.pins.append((float(values[0]), float(values[1])))
            else:
                self.settings[kind] = float(values[0])
        for key in ("site", "row_height", "width", "height", "reach", "pitch_x", "pitch_y", "clearance",
                    "strip_depth", "strip_reach", "spacing"):
            if key not in self.settings:
                sys.exit(f"spare_sites: no {key} in {path}")
        self.__dict__.update(self.settings)

        # Port-buffer strips run along the core edge in front of every pin, joined where they meet.
        x0, y0, x1, y1 = self.core
        spans = {"west": [], "east": [], "south": [], "north": []}
        for x, y in self.pins:
            edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
            along = y if edge in ("west", "east") else x
            spans[edge].append((along - self.strip_reach, along + self.strip_reach))
        self.strips = []
        for edge, intervals in spans.items():
            joined = []
            for low, high in sorted(intervals):
                if joined and low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            for low, high in joined:
                self.strips.append({
                    "west": (x0, low, x0 + self.strip_depth, high),
                    "east": (x1 - self.strip_depth, low, x1, high),
                    "south": (low, y0, high, y0 + self.strip_depth),
                    "north": (low, y1 - self.strip_depth, high, y1)}[edge])
        self.obstacles = self.blockages + self.macros
        self.row_count = round(self.height / self.row_height)
        self.islands = []

    def snap(self, x, y):
        """The site and row corner nearest to a lower-left corner."""
        x0, y0 = self.core[0], self.core[1]
        return (x0 + round((x - x0) / self.site) * self.site, y0 + round((y - y0) / self.row_height) * self.row_height)

    def legal(self, x, y):
        box = (x, y, x + self.width, y + self.height)
        if box[0] < self.core[0] or box[1] < self.core[1] or box[2] > self.core[2] or box[3] > self.core[3]:
            return False
        for row in range(self.row_count):
            segments = self.rows.get(round(y + row * self.row_height, 3), [])
            if not any(a <= box[0] + 1e-6 and box[2] <= b + 1e-6 for a, b in segments):
                return False
        if any(overlaps(box, other, self.clearance) for other in self.obstacles):
            return False
        if any(overlaps(box, strip) for strip in self.strips):
            return False
        return not any(overlaps(box, (a, b, a + self.width, b + self.height), self.spacing) for a, b in self.islands)

    def nearest_legal(self, cx, cy, reach):
        """The legal lower-left corner whose island centre lies nearest to (cx, cy), within reach."""
        best = None
        step = 4 * self.site
        rings = int(reach / step)
        for ring in range(rings + 1):
            for i in range(-ring, ring + 1):
                for j in range(-ring, ring + 1):
                    if max(abs(i), abs(j)) != ring:
                        continue
                    x, y = self.snap(cx + i * step - self.width / 2, cy + j * step - self.height / 2)
                    gap = math.hypot(x + self.width / 2 - cx, y + self.height / 2 - cy)
                    if gap <= reach and (best is None or gap < best[0]) and self.legal(x, y):
                        best = (gap, x, y)
            if best is not None and best[0] <= ring * step:
                break
        return None if best is None else best[1:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_sites.py FLOORPLAN ISLANDS")
    plan = Floorplan(sys.argv[1])
    x0, y0, x1, y1 = plan.core

    # LATTICE
    columns = max(1, round((x1 - x0) / plan.pitch_x))
    lines = max(1, round((y1 - y0) / plan.pitch_y))
    step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
    for line in range(lines):
        for column in range(columns):
            spot = plan.nearest_legal(x0 + (column + 0.5) * step_x, y0 + (line + 0.5) * step_y, min(step_x, step_y) / 2)
            if spot:
                plan.islands.append(spot)
    lattice = len(plan.islands)

    # GAPS
    # Every point of the core outside the SRAMs and their keep-outs must lie within reach of an island centre.
    # An island is added where the farthest point is, at the spot that reaches most of the points still left.
    points = []
    y = y0 + SAMPLE_UM / 2
    while y < y1:
        x = x0 + SAMPLE_UM / 2
        while x < x1:
            if not any(inside(box, x, y) for box in plan.obstacles):
                points.append((x, y))
            x += SAMPLE_UM
        y += SAMPLE_UM

    def centre(spot):
        return spot[0] + plan.width / 2, spot[1] + plan.height / 2
    gaps = [min((math.dist(point, centre(spot)) for spot in plan.islands), default=math.inf) for point in points]
    while True:
        worst = max(range(len(points)), key=gaps.__getitem__)
        if gaps[worst] <= plan.reach:
            break
        wx, wy = points[worst]
        open_points = [point for point, gap in zip(points, gaps) if gap > plan.reach and math.dist(point, (wx, wy)) <= 2 * plan.reach]
        best = None
        rings = int(plan.reach / CANDIDATE_UM)
        for i in range(-rings, rings + 1):
            for j in range(-rings, rings + 1):
                cx, cy = wx + i * CANDIDATE_UM, wy + j * CANDIDATE_UM
                if math.hypot(cx - wx, cy - wy) > plan.reach - plan.site:
                    continue
                x, y = plan.snap(cx - plan.width / 2, cy - plan.height / 2)
                if not plan.legal(x, y) or math.dist(centre((x, y)), (wx, wy)) > plan.reach:
                    continue
                reached = sum(1 for point in open_points if math.dist(point, centre((x, y))) <= plan.reach)
                if best is None or reached > best[0]:
                    best = (reached, x, y)
        if best is None:
            sys.exit(f"spare_sites: no island fits within {plan.reach:.0f} um of ({wx:.0f}, {wy:.0f})")
        spot = best[1:]
        plan.islands.append(spot)
        gaps = [min(gap, math.dist(point, centre(spot))) for point, gap in zip(points, gaps)]

    plan.islands.sort(key=lambda spot: (round(spot[1], 2), spot[0]))
    with open(sys.argv[2], "w") as handle:
        for x, y in plan.islands:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare islands: {lattice} on the lattice, {len(plan.islands) - lattice} added, {len(plan.islands)} in all, "
          f"farthest point {max(gaps):.1f} um from an island centre")


if __name__ == "__main__":
    main()
