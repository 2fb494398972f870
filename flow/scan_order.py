import heapq
import math
import sys
from collections import defaultdict

CORRIDOR_UM = 120.0     # half width of the corridor from the ports to the centre block
WINDOW = 30             # reach of the 2-opt passes along a chain
HOP_UM = 200.0          # longest hop that a spoke or a 2-opt move may make
HUB_UM = 300.0          # reach of the corridor around the scan pins
LIMIT_UM = 235.0        # longest hop allowed between neighbours in a chain, the scan pins included
HOP_COST_UM = 60.0      # extra length counted for each hop of a spoke, so that spokes leave flops to the others


class Flop:
    def __init__(self, name, x, y, domain, first):
        self.name, self.x, self.y, self.domain, self.first = name, x, y, domain, first == "1"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rect_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def read(path):
    core, macros, ports, flops = None, [], {}, []
    for line in open(path):
        words = line.split()
        if words[0] == "core":
            core = tuple(map(float, words[1:5]))
        elif words[0] == "macro":
            macros.append(tuple(map(float, words[2:6])))
        elif words[0] == "port":
            ports[int(words[1])] = ((float(words[2]), float(words[3])), (float(words[4]), float(words[5])))
        elif words[0] == "flop":
            flops.append(Flop(words[1], float(words[2]), float(words[3]), words[4], words[5]))
    return core, macros, ports, flops


def point(flop):
    return (flop.x, flop.y)


def length(points):
    return sum(manhattan(a, b) for a, b in zip(points, points[1:]))


def two_opt(run, before, after):
    """Shortens a run of flops between two fixed points by reversing short stretches."""
    improved = True
    passes = 0
    while improved and passes < 4:
        improved = False
        passes += 1
        for i in range(len(run) - 1):
            left = point(run[i - 1]) if i else before
            for k in range(i + 1, min(i + WINDOW, len(run))):
                right = point(run[k + 1]) if k + 1 < len(run) else after
                first, second = manhattan(left, point(run[i])), manhattan(point(run[k]), right)
                joined, closed = manhattan(left, point(run[k])), manhattan(point(run[i]), right)
                if joined + closed < first + second - 1e-6 and max(joined, closed) <= max(first, second, HOP_UM):
                    run[i:k + 1] = reversed(run[i:k + 1])
                    improved = True
    return run


def nearest_path(flops, start, end):
    """A path through a small group from near start to near end: the best of a nearest-neighbour walk, a sweep
    along the group's longer side, and the same sweep folded to come back, each shortened by 2-opt."""
    left = list(flops)
    walk = []
    at = start
    while left:
        best = min(left, key=lambda flop: manhattan(at, point(flop)))
        left.remove(best)
        walk.append(best)
        at = point(best)
    wide = max(f.x for f in flops) - min(f.x for f in flops) >= max(f.y for f in flops) - min(f.y for f in flops)
    sweep = sorted(flops, key=lambda flop: flop.x if wide else flop.y)
    if manhattan(start, point(sweep[-1])) < manhattan(start, point(sweep[0])):
        sweep.reverse()

    def worst(path):
        stops = [start] + [point(flop) for flop in path] + [end]
        return max(manhattan(a, b) for a, b in zip(stops, stops[1:])), length(stops)
    fold = sweep[0::2] + sweep[1::2][::-1]
    return min((two_opt(path, start, end) for path in (walk, sweep, fold)), key=worst)


def shortest_path(start, goal, pool, cap):
    """The flops of pool on the shortest path from start to goal with no hop over cap, each hop costing a little extra."""
    points = [start] + [point(flop) for flop in pool] + [goal]
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[int(x // cap), int(y // cap)].append(index)
    best = [math.inf] * len(points)
    before = [-1] * len(points)
    best[0] = 0.0
    heap = [(0.0, 0)]
    while heap:
        cost, index = heapq.heappop(heap)
        if cost > best[index]:
            continue
        if index == len(points) - 1:
            break
        x, y = points[index]
        for gx in (int(x // cap) - 1, int(x // cap), int(x // cap) + 1):
            for gy in (int(y // cap) - 1, int(y // cap), int(y // cap) + 1):
                for other in grid.get((gx, gy), ()):
                    hop = manhattan(points[index], points[other])
                    if other == 0 or hop > cap:
                        continue
                    if cost + hop + HOP_COST_UM < best[other]:
                        best[other] = cost + hop + HOP_COST_UM
                        before[other] = index
                        heapq.heappush(heap, (best[other], other))
    if best[-1] == math.inf:
        return None
    path, index = [], before[-1]
    while index > 0:
        path.append(pool[index - 1])
        index = before[index]
    return path[::-1]


def mend_hops(bodies, ports, domain):
    """Breaks each hop over the limit with a flop taken from a neighbouring chain, and pays that chain back
    with another flop, so that every chain keeps its length. Only flops of the main domain move."""
    def stops(j):
        return [ports[j][0]] + [point(flop) for flop in bodies[j]] + [ports[j][1]]

    def movable(j, i):
        """Whether the flop at body index i can leave chain j without a long hop behind it."""
        seq = stops(j)
        return bodies[j][i].domain == domain and manhattan(seq[i], seq[i + 2]) <= LIMIT_UM

    for _ in range(400):
        long = [(j, i) for j in range(len(bodies)) for i, (a, b) in enumerate(zip(stops(j), stops(j)[1:])) if manhattan(a, b) > LIMIT_UM]
        if not long:
            return
        mended = False
        for j, i in long:
            a, b = stops(j)[i], stops(j)[i + 1]
            if i > 0 and bodies[j][i - 1].domain != domain or i < len(bodies[j]) and bodies[j][i].domain != domain:
                continue
            best = None
            for k in range(len(bodies)):
                if k == j:
                    continue
                for n, flop in enumerate(bodies[k]):
                    via = point(flop)
                    if max(manhattan(a, via), manhattan(via, b)) > LIMIT_UM or not movable(k, n):
                        continue
                    cost = manhattan(a, via) + manhattan(via, b)
                    if best is None or cost < best[0]:
                        best = (cost, k, n)
            if best is None:
                continue
            _, k, n = best
            bodies[j].insert(i, bodies[k].pop(n))
            # Pay back: the flop of chain j that fits best into chain k, leaving no long hop on either side.
            back = None
            seq_j, seq_k = stops(j), stops(k)
            near = defaultdict(list)
            for t in range(len(seq_k) - 1):
                near[int(seq_k[t][0] // LIMIT_UM), int(seq_k[t][1] // LIMIT_UM)].append(t)
            for m, flop in enumerate(bodies[j]):
                if m == i or not movable(j, m):
                    continue
                cx, cy = int(flop.x // LIMIT_UM), int(flop.y // LIMIT_UM)
                for t in (t for gx in (cx - 1, cx, cx + 1) for gy in (cy - 1, cy, cy + 1) for t in near.get((gx, gy), ())):
                    if bodies[k][min(t, len(bodies[k]) - 1)].domain != domain:
                        continue
                    gain = manhattan(seq_k[t], point(flop)) + manhattan(point(flop), seq_k[t + 1]) - manhattan(seq_k[t], seq_k[t + 1])
                    gain += manhattan(seq_j[m], seq_j[m + 2]) - manhattan(seq_j[m], point(flop)) - manhattan(point(flop), seq_j[m + 2])
                    if max(manhattan(seq_k[t], point(flop)), manhattan(point(flop), seq_k[t + 1])) > LIMIT_UM:
                        continue
                    if back is None or gain < back[0]:
                        back = (gain, m, t)
            if back is None:
                bodies[k].insert(n, bodies[j].pop(i))
                continue
            _, m, t = back
            bodies[k].insert(t, bodies[j].pop(m))
            mended = True
            break
        if not mended:
            return


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_order.py FLOORPLAN CHAINS ORDER")
    floorplan, chains, order = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    core, macros, ports, flops = read(floorplan)
    if sorted(ports) != list(range(chains)):
        sys.exit(f"scan_order: expected ports for {chains} chains")

    # GEOMETRY
    def on_edge(box):
        return min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) < 1.0
    outer = [box for box in macros if on_edge(box)]
    inner = [box for box in macros if not on_edge(box)]
    if not inner:
        sys.exit("scan_order: no SRAM away from the core edge to walk around")
    block = (min(b[0] for b in inner), min(b[1] for b in inner), max(b[2] for b in inner), max(b[3] for b in inner))
    centre = ((block[0] + block[2]) / 2, (block[1] + block[3]) / 2)
    pins = [pin for pair in ports.values() for pin in pair]
    hub = (sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins))

    def depth_at(x, y):
        d_in = min(rect_distance(x, y, box) for box in inner)
        d_out = min(x - core[0], core[2] - x, y - core[1], core[3] - y, *(rect_distance(x, y, box) for box in outer))
        return max(d_out, 0.0) / max(d_in + max(d_out, 0.0), 1e-6)

    # The corridor is a wedge around the line from the centre to the ports, widened near the ports
    # to take in the whole group of scan pins.
    cut = math.atan2(hub[1] - centre[1], hub[0] - centre[0])
    radius = math.dist(hub, centre)

    def polar(x, y):
        return math.dist((x, y), centre), (math.atan2(y - centre[1], x - centre[0]) - cut + math.pi) % (2 * math.pi) - math.pi

    spread = max(abs(polar(*pin)[1]) for pin in pins) * radius
    inward = 1.0 if sum(polar(*ports[k][0])[1] for k in ports) > 0 else -1.0

    for flop in flops:
        flop.depth = depth_at(flop.x, flop.y)
        distance, turn = polar(flop.x, flop.y)
        flop.along = radius - distance
        flop.across = inward * turn * distance
        flop.angle = (inward * turn) % (2 * math.pi)
        flop.reach = math.dist((flop.x, flop.y), hub)
        flop.side = 0 if flop.across >= 0 else 1
    outside = 0.0
    while outside < radius and rect_distance(centre[0] + (hub[0] - centre[0]) * outside / radius,
                                             centre[1] + (hub[1] - centre[1]) * outside / radius, block) == 0:
        outside += 2.0
    reach = radius - outside

    def in_corridor(flop):
        distance = radius - flop.along
        width = CORRIDOR_UM * distance / radius + max(0.0, spread - max(flop.along, 0.0))
        return flop.along <= reach and abs(flop.across) <= width or flop.reach <= HUB_UM

    # DOMAINS
    counts = defaultdict(int)
    for flop in flops:
        counts[flop.domain] += 1
    main_domain = max(counts, key=counts.get)
    guests = defaultdict(list)
    for flop in flops:
        if flop.domain != main_domain:
            guests[flop.domain].append(flop)
    hosts = [flop for flop in flops if flop.domain == main_domain]
    corridor = [flop for flop in hosts if in_corridor(flop)]
    ring = sorted((flop for flop in hosts if not in_corridor(flop)), key=lambda flop: flop.depth)
    total = len(flops)
    target = [total // chains + (1 if j < total % chains else 0) for j in range(chains)]

    # SPOKES
    # Each chain reaches its band from its scan input, and returns from it to its scan output, along a path of
    # short hops through the corridor. Deep chains go first, since they need the longest paths. Corridor flops
    # that no path takes join the spoke that passes nearest.
    def build_spokes(bands):
        spokes = {j: [[], []] for j in range(chains)}
        used = set()
        order = sorted(range(chains), key=lambda j: -manhattan(ports[j][0], point(bands[j][0])))
        for j in order:
            for side in (0, 1):
                goal = point(bands[j][0] if side == 0 else bands[j][-1])
                pool = [flop for flop in corridor if flop.side == side and id(flop) not in used]
                path = shortest_path(ports[j][side], goal, pool, HOP_UM) or shortest_path(ports[j][side], goal, pool, 2 * HOP_UM) or []
                used.update(id(flop) for flop in path)
                spokes[j][side] = path
        for flop in corridor:
            if id(flop) in used:
                continue
            best = None
            for j in range(chains):
                for side in (0, 1):
                    goal = point(bands[j][0] if side == 0 else bands[j][-1])
                    stops = [ports[j][side]] + [point(f) for f in spokes[j][side]] + [goal]
                    for at in range(len(stops) - 1):
                        cost = manhattan(stops[at], point(flop)) + manhattan(point(flop), stops[at + 1]) - manhattan(stops[at], stops[at + 1])
                        if best is None or cost < best[0]:
                            best = (cost, j, side, at)
            _, j, side, at = best
            spokes[j][side].insert(at, flop)
        return spokes

    # BALANCE
    # Spokes, bands and guest blocks depend on each other, so they are settled over a few rounds.
    def lanes(members, key, rank, quotas):
        """Deals flops, taken in windows along key, to chains by rank across the window, each chain to its quota."""
        members = sorted(members, key=key)
        total_quota = sum(quotas.values())
        dealt = {j: [] for j in quotas}
        given = {j: 0 for j in quotas}
        done = 0
        window = 6 * len(quotas)
        for at in range(0, len(members), window):
            batch = sorted(members[at:at + window], key=rank)
            done += len(batch)
            want = {j: quotas[j] * done / total_quota - given[j] for j in quotas}
            share = {j: max(0, math.floor(want[j])) for j in quotas}
            for j in sorted(quotas, key=lambda j: want[j] - share[j], reverse=True)[:len(batch) - sum(share.values())]:
                share[j] += 1
            taken = 0
            for j in sorted(quotas):
                part = sorted(batch[taken:taken + share[j]], key=key)
                dealt[j] += part
                given[j] += len(part)
                taken += share[j]
        return dealt

    extra = [0] * chains
    spokes = {j: ([], []) for j in range(chains)}
    placement = []
    sizes = [len(ring) // chains + (1 if j < len(ring) % chains else 0) for j in range(chains)]
    for round_ in range(6):
        if round_:
            sizes = [target[j] - len(spokes[j][0]) - len(spokes[j][1]) - extra[j] for j in range(chains)]
            sizes[-1] += len(ring) - sum(sizes)
        if min(sizes) < 8:
            sys.exit("scan_order: a chain has no room left for its band")
        dealt = lanes(ring, lambda flop: flop.angle, lambda flop: flop.depth, dict(enumerate(sizes)))
        bands = [dealt[j] for j in range(chains)]
        spokes = build_spokes(bands)
        # Each group of a guest domain joins the chain whose band passes nearest to it, one group a chain.
        extra = [0] * chains
        placement = []
        for domain, members in sorted(guests.items()):
            parts = math.ceil(len(members) / (0.5 * total / chains))
            cx = sum(f.x for f in members) / len(members)
            cy = sum(f.y for f in members) / len(members)
            members = sorted(members, key=lambda f: math.atan2(f.y - cy, f.x - cx))
            for part in range(parts):
                group = members[part * len(members) // parts:(part + 1) * len(members) // parts]
                gx = sum(f.x for f in group) / len(group)
                gy = sum(f.y for f in group) / len(group)
                free = [j for j in range(chains) if not extra[j]]
                host = min(free, key=lambda j: min(manhattan((gx, gy), point(f)) for f in bands[j]))
                extra[host] += len(group)
                placement.append((host, group))

    sizes = [target[j] - len(spokes[j][0]) - len(spokes[j][1]) - extra[j] for j in range(chains)]
    sizes[-1] += len(ring) - sum(sizes)
    if min(sizes) < 8:
        sys.exit("scan_order: a chain has no room left for its band")
    dealt = lanes(ring, lambda flop: flop.angle, lambda flop: flop.depth, dict(enumerate(sizes)))
    bands = [dealt[j] for j in range(chains)]

    # ORDER
    bodies = []
    for j in range(chains):
        scan_in, scan_out = ports[j]
        body = two_opt(spokes[j][0] + bands[j] + spokes[j][1][::-1], scan_in, scan_out)
        for host, members in placement:
            if host != j:
                continue
            best = None
            for i in range(len(body) - 1):
                a, b = point(body[i]), point(body[i + 1])
                near = min(members, key=lambda f: manhattan(a, point(f)))
                cost = manhattan(a, point(near)) + manhattan(point(near), b) - manhattan(a, b)
                if best is None or cost < best[0]:
                    best = (cost, i)
            i = best[1]
            block = nearest_path(members, point(body[i]), point(body[i + 1]))
            body = body[:i + 1] + block + body[i + 1:]
        bodies.append(body)
    mend_hops(bodies, ports, main_domain)

    lines = []
    report = []
    for j, body in enumerate(bodies):
        scan_in, scan_out = ports[j]
        # A chain never ends on a synchronizer's first stage.
        for back in range(len(body) - 1, 0, -1):
            if not body[back].first and body[back].domain == body[-1].domain:
                body.append(body.pop(back))
                break
        # Nor does a lockup latch follow one, since the latch would load the first stage.
        for i in range(1, len(body)):
            if body[i].domain != body[i - 1].domain and body[i - 1].first:
                for back in range(i - 2, -1, -1):
                    if not body[back].first and body[back].domain == body[i - 1].domain:
                        body[back], body[i - 1] = body[i - 1], body[back]
                        break
        first = point(body[0])
        lines.append(f"{j} start - {(scan_in[0] + first[0]) / 2:.2f} {max(core[1] + 2.0, (scan_in[1] + first[1]) / 2):.2f}")
        lockups = 0
        hops = [manhattan(scan_in, point(body[0]))]
        for i, flop in enumerate(body):
            if i and flop.domain != body[i - 1].domain:
                lockups += 1
                x = (body[i - 1].x + flop.x) / 2
                y = (body[i - 1].y + flop.y) / 2
                lines.append(f"{j} lockup {lockups} {x:.2f} {y:.2f}")
            if i:
                hops.append(manhattan(point(body[i - 1]), point(flop)))
            lines.append(f"{j} flop {flop.name}")
        last = point(body[-1])
        gate = ((last[0] + scan_out[0]) / 2, max(core[1] + 2.0, min(core[3] - 6.0, (last[1] + scan_out[1]) / 2)))
        gate = (max(core[0] + 2.0, min(core[2] - 6.0, gate[0])), gate[1])
        hops.append(manhattan(last, scan_out))
        lines.append(f"{j} end - {gate[0]:.2f} {gate[1]:.2f}")
        report.append(f"chain {j} flops {len(body)} lockups {lockups} longest_hop {max(hops):.1f} length {length([scan_in] + [point(f) for f in body] + [scan_out]):.0f}")

    with open(order, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
