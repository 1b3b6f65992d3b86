#!/usr/bin/env python3
# ============================================================================
# clock_guides.py : routing-cell paths of the clock trunks
# ============================================================================
"""Routes the clock trunk nets on a grid of routing cells with two layers,
met4 running north-south and met5 east-west, and writes each net's guides.

Input (written by clock_guides.tcl), one record a line:
  GRID nx ny            routing cells in x and y
  ROW y capacity        met5 tracks of row y clear of the supply straps
  COLUMN x capacity     met4 tracks of column x left to the trunks
  BLOCK x y             a cell whose met4 an SRAM blocks
  NET name              a trunk net, followed by its pins
  PIN x y layer         a pin's cell and lowest layer; the first is the driver
Output, one record a line:
  NET name
  GUIDE layer x0 y0 x1 y1 term
  SUMMARY key value

Each pin joins the net's tree by the cheapest path (A* toward the tree's
bounding box), where a step costs one cell, a via two, and a cell at or over
its capacity a penalty that grows with its use and with its history. Nets
that end over capacity are routed again, up to a fixed number of rounds.
"""

import heapq
import sys

VIA = 2.0
OVER = 40.0
HISTORY = 10.0
ROUNDS = 6
MARGIN = 12


def read_input(path):
    grid = None
    rows, columns, blocked, nets = {}, {}, set(), []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "GRID":
                grid = (int(fields[1]), int(fields[2]))
            elif kind == "ROW":
                rows[int(fields[1])] = int(fields[2])
            elif kind == "COLUMN":
                columns[int(fields[1])] = int(fields[2])
            elif kind == "BLOCK":
                blocked.add((int(fields[1]), int(fields[2])))
            elif kind == "NET":
                nets.append((fields[1], []))
            elif kind == "PIN":
                nets[-1][1].append((int(fields[1]), int(fields[2]), fields[3]))
            else:
                raise SystemExit(f"{path}:{number}: unknown record '{kind}'")
    if grid is None:
        raise SystemExit(f"{path}: no GRID record")
    return grid, rows, columns, blocked, nets


class Router:
    def __init__(self, grid, rows, columns, blocked):
        self.nx, self.ny = grid
        size = self.nx * self.ny
        # layer 0 is met4 (moves in y), layer 1 is met5 (moves in x)
        self.capacity = [[0] * size, [0] * size]
        for x in range(self.nx):
            for y in range(self.ny):
                index = y * self.nx + x
                if (x, y) not in blocked:
                    self.capacity[0][index] = columns.get(x, 0)
                self.capacity[1][index] = rows.get(y, 0)
        self.use = [[0] * size, [0] * size]
        self.history = [[0.0] * size, [0.0] * size]

    def cell_cost(self, layer, index):
        capacity = self.capacity[layer][index]
        if capacity <= 0:
            return None
        use = self.use[layer][index]
        cost = 1.0 + self.history[layer][index]
        if use >= capacity:
            cost += OVER * (use - capacity + 1)
        return cost

    def route_pin(self, pin, tree, box):
        """Cheapest path from a pin's cell to any node of the tree."""
        x0, y0, x1, y1 = box
        tx0 = min(node[1] for node in tree)
        tx1 = max(node[1] for node in tree)
        ty0 = min(node[2] for node in tree)
        ty1 = max(node[2] for node in tree)

        def estimate(x, y):
            dx = tx0 - x if x < tx0 else (x - tx1 if x > tx1 else 0)
            dy = ty0 - y if y < ty0 else (y - ty1 if y > ty1 else 0)
            return dx + dy

        px, py = pin
        start = []
        for layer in (0, 1):
            if self.capacity[layer][py * self.nx + px] > 0 or layer == 1:
                start.append((layer, px, py))
        best = {}
        parent = {}
        heap = []
        for node in start:
            best[node] = 0.0
            parent[node] = None
            heapq.heappush(heap, (estimate(px, py), 0.0, node))
        while heap:
            _, cost, node = heapq.heappop(heap)
            if cost > best.get(node, float("inf")):
                continue
            if node in tree:
                path = []
                while node is not None:
                    path.append(node)
                    node = parent[node]
                return path
            layer, x, y = node
            steps = []
            if layer == 0:
                steps = [(0, x, y - 1), (0, x, y + 1)]
            else:
                steps = [(1, x - 1, y), (1, x + 1, y)]
            steps.append((1 - layer, x, y))
            for step in steps:
                sl, sx, sy = step
                if sx < x0 or sx > x1 or sy < y0 or sy > y1:
                    continue
                index = sy * self.nx + sx
                if sl == layer:
                    extra = self.cell_cost(sl, index)
                else:
                    extra = self.cell_cost(sl, index)
                    extra = None if extra is None else VIA
                if extra is None:
                    continue
                total = cost + extra
                if total < best.get(step, float("inf")):
                    best[step] = total
                    parent[step] = node
                    heapq.heappush(heap, (total + estimate(sx, sy), total, step))
        return None

    def route_net(self, pins):
        cells = [(x, y) for x, y, _ in pins]
        xs = [c[0] for c in cells]
        ys = [c[1] for c in cells]
        box = (max(0, min(xs) - MARGIN), max(0, min(ys) - MARGIN),
               min(self.nx - 1, max(xs) + MARGIN), min(self.ny - 1, max(ys) + MARGIN))
        driver = cells[0]
        tree = {(0, driver[0], driver[1]), (1, driver[0], driver[1])}
        order = sorted(set(cells[1:]) - {driver},
                       key=lambda c: abs(c[0] - driver[0]) + abs(c[1] - driver[1]))
        paths = []
        for cell in order:
            if any((layer, cell[0], cell[1]) in tree for layer in (0, 1)):
                tree.update({(0, cell[0], cell[1]), (1, cell[0], cell[1])})
                continue
            path = self.route_pin(cell, tree, box)
            if path is None:
                whole = (0, 0, self.nx - 1, self.ny - 1)
                path = self.route_pin(cell, tree, whole)
            if path is None:
                return None
            paths.append(path)
            tree.update(path)
            tree.update({(0, cell[0], cell[1]), (1, cell[0], cell[1])})
        return paths

    def nodes(self, paths):
        return {node for path in paths for node in path}

    def occupy(self, paths, sign):
        for layer, x, y in self.nodes(paths):
            self.use[layer][y * self.nx + x] += sign

    def overflow(self, paths):
        count = 0
        for layer, x, y in self.nodes(paths):
            index = y * self.nx + x
            if self.use[layer][index] > self.capacity[layer][index]:
                count += 1
        return count


def segments(path):
    """Straight runs of one layer along a path, as cell boxes."""
    runs = []
    start = path[0]
    previous = path[0]
    for node in path[1:]:
        if node[0] != start[0]:
            runs.append((start, previous))
            start = node
        previous = node
    runs.append((start, previous))
    boxes = []
    for first, last in runs:
        layer = first[0]
        boxes.append((layer, min(first[1], last[1]), min(first[2], last[2]),
                      max(first[1], last[1]), max(first[2], last[2])))
    return boxes


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: clock_guides.py INPUT OUTPUT")
    grid, rows, columns, blocked, nets = read_input(sys.argv[1])
    router = Router(grid, rows, columns, blocked)

    def span(item):
        cells = item[1]
        return -(max(c[0] for c in cells) - min(c[0] for c in cells)
                 + max(c[1] for c in cells) - min(c[1] for c in cells))

    nets = sorted(nets, key=span)
    routes = {}
    for name, pins in nets:
        paths = router.route_net(pins)
        if paths is None:
            raise SystemExit(f"clock_guides.py: no path for net {name}")
        routes[name] = paths
        router.occupy(paths, 1)

    rounds = 0
    for rounds in range(1, ROUNDS + 1):
        congested = [(name, pins) for name, pins in nets if router.overflow(routes[name])]
        if not congested:
            rounds -= 1
            break
        size = router.nx * router.ny
        for layer in (0, 1):
            for index in range(size):
                if router.use[layer][index] > router.capacity[layer][index]:
                    router.history[layer][index] += HISTORY
        for name, pins in congested:
            router.occupy(routes[name], -1)
            paths = router.route_net(pins)
            if paths is None:
                raise SystemExit(f"clock_guides.py: no path for net {name}")
            routes[name] = paths
            router.occupy(paths, 1)

    over_cells = 0
    worst = 0
    for layer in (0, 1):
        for index, use in enumerate(router.use[layer]):
            if use > router.capacity[layer][index]:
                over_cells += 1
                worst = max(worst, use - router.capacity[layer][index])
    length = [0, 0]
    with open(sys.argv[2], "w") as out:
        for name, pins in nets:
            out.write(f"NET {name}\n")
            for x, y, layer in pins:
                out.write(f"STACK {layer} {x} {y}\n")
            for path in routes[name]:
                for layer, x0, y0, x1, y1 in segments(path):
                    out.write(f"GUIDE {'met4' if layer == 0 else 'met5'} {x0} {y0} {x1} {y1}\n")
                    length[layer] += (x1 - x0) + (y1 - y0)
        out.write(f"SUMMARY nets {len(nets)}\n")
        out.write(f"SUMMARY rounds {rounds}\n")
        out.write(f"SUMMARY met4_cells {length[0]}\n")
        out.write(f"SUMMARY met5_cells {length[1]}\n")
        out.write(f"SUMMARY overflow_cells {over_cells}\n")
        out.write(f"SUMMARY worst_overflow {worst}\n")


if __name__ == "__main__":
    main()
