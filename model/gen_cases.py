# Lobelia-MCS test vector generator

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mcs_model as model
from mcs_model import LANES, PATHS, MASK32, Node, Row

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

WRITE_CYCLES = 20
RUN_OVERHEAD_CYCLES = 40


# Knots and reciprocal widths

def reciprocal(width):
    if width <= 0:
        return 0xFFFF
    return min(0xFFFF, round(Fraction(1 << 22, width)))


def with_reciprocals(values):
    knots = [(k, reciprocal(n - k)) for k, n in zip(values, values[1:])]
    knots.append((values[-1], knots[-1][1]))
    return knots


# Place 32 knots over about [-0.5, 0.5] with widths growing from 72 at the money
def money_knots():
    widths = [72 + (116 * m + 7) // 15 for m in range(16)]
    upper = [widths[0] // 2]
    for width in widths[1:]:
        upper.append(upper[-1] + width)
    return with_reciprocals([-v for v in reversed(upper)] + upper)


# Volatility surface

def smile(x, years):
    return 0.22 + 0.03 * years + (-0.10 * x + 0.30 * x * x) / (1.0 + years)


def quantize(value):
    return model.sat16(round(value * 4096))


# Build every node from finite differences of sigma on the knots and columns
def smile_surface(knots, years_per_column):
    positions = [k / 4096 for k, _ in knots]
    last_k = len(positions) - 1
    last_t = model.COLUMNS - 1

    def sigma(k, t):
        return smile(positions[k], t * years_per_column)

    def across(function, k, t):
        low, high = max(k - 1, 0), min(k + 1, last_k)
        return (function(high, t) - function(low, t)) / (positions[high] - positions[low])

    def along(function, k, t):
        low, high = max(t - 1, 0), min(t + 1, last_t)
        return (function(k, high) - function(k, low)) / (high - low)

    def slope(k, t):
        return across(sigma, k, t)

    def node(k, t):
        return Node(quantize(sigma(k, t)), quantize(slope(k, t)),
                    quantize(along(sigma, k, t)), quantize(along(slope, k, t)))

    return node


# Time weights

def hermite_weights(position):
    v = Fraction(position)
    h00 = 2 * v ** 3 - 3 * v ** 2 + 1
    h10 = v ** 3 - 2 * v ** 2 + v
    h11 = v ** 3 - v ** 2
    return round(h00 * 16384), round(h10 * 16384), round(h11 * 16384)


def q20(value):
    return round(Fraction(value) * (1 << 20))


def q12(value):
    return round(Fraction(value) * 4096)


def q24(value):
    return round(Fraction(value) * (1 << 24))


# Step rows with column n // columns_per_step sampled at each step's midpoint
def forward_rows(steps, steps_per_column, rate, dt, rootdt, average_weight):
    rows = []
    for n in range(steps):
        tidx, within = divmod(n, steps_per_column)
        wt0, wd0, wd1 = hermite_weights(Fraction(2 * within + 1, 2 * steps_per_column))
        rows.append(Row(tidx=tidx, spare=0, wt0=wt0, wd0=wd0, wd1=wd1,
                        drift_dt=q20(rate * dt), rootdt=rootdt,
                        logfwd=q12(rate * dt * n), avgw=average_weight))
    return rows


# Variates

def normal(generator):
    total = sum(generator.getrandbits(28) for _ in range(12))
    return total - 6 * (1 << 28)


def normal_variates(generator, count):
    return [normal(generator) for _ in range(count)]


def variate_number(run, step, lane, path, steps):
    return 4 * (PATHS * (steps * run + step) + path) + lane


# Cases

class Case:

    def __init__(self, name, knots, node, rows, start_spot, runs, variates):
        self.name = name
        self.knots = knots
        self.node = node
        self.rows = rows
        self.last_step = len(rows) - 1
        self.start_spot = start_spot
        self.runs = runs
        self.variates = variates


def workload_case():
    knots = money_knots()
    node = smile_surface(knots, Fraction(1, 32))
    rows = forward_rows(8, 2, Fraction(3, 100), Fraction(1, 64), 8192, 8192)
    variates = normal_variates(random.Random(101), 1 * 4 * PATHS * 8)
    return Case("workload", knots, node, rows, 0, 1, variates)


def tworuns_case():
    knots = money_knots()
    node = smile_surface(knots, Fraction(1, 32))
    rows = forward_rows(2, 2, Fraction(3, 100), Fraction(1, 16), 16384, 32768)
    variates = normal_variates(random.Random(202), 2 * 4 * PATHS * 2)
    return Case("tworuns", knots, node, rows, q24(Fraction(2, 100)), 2, variates)


def short_case():
    knots = money_knots()
    node = smile_surface(knots, Fraction(1, 32))
    wt0, wd0, wd1 = hermite_weights(Fraction(1, 2))
    rows = [Row(tidx=3, spare=0, wt0=wt0, wd0=wd0, wd1=wd1, drift_dt=q20(Fraction(3, 3200)),
                rootdt=11585, logfwd=0, avgw=0xFFFF)]
    variates = normal_variates(random.Random(303), 4 * PATHS)
    return Case("short", knots, node, rows, q24(Fraction(-1, 100)), 1, variates)


def edge_knots():
    values = [-16384] + [-2048 + round(Fraction(4096 * k, 29)) for k in range(30)] + [16384]
    values[20], values[21] = values[21], values[20]
    return with_reciprocals(values)


# Fill nodes with random values, then force the edge strikes to the limits
def edge_surface(generator):
    nodes = {}
    for k in range(model.STRIKES):
        for t in range(model.COLUMNS):
            high = 28000 if generator.randrange(8) == 0 else 2800
            nodes[k, t] = Node(generator.randrange(400, high), generator.randrange(-8192, 8192),
                               generator.randrange(-2048, 2048), generator.randrange(-4096, 4096))
            if k in (0, 1):
                nodes[k, t] = Node(0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF)
            if k in (30, 31):
                nodes[k, t] = Node(-0x8000, -0x8000, -0x8000, -0x8000)
    return nodes


# Find the smallest variate for which the path reaches x at the next step
def aim(x_target, s, sigma, row, next_row):
    low, high = -0x80000000, 0x7FFFFFFF
    while low < high:
        middle = (low + high) // 2
        spot, _ = model.euler(s, 0, sigma, middle, row)
        if model.request(spot, next_row)[0] >= x_target:
            high = middle
        else:
            low = middle + 1
    spot, _ = model.euler(s, 0, sigma, low, row)
    if model.request(spot, next_row)[0] != x_target:
        raise ValueError("step 1 cannot reach x = %d" % x_target)
    return low


def edges_case():
    generator = random.Random(404)
    knots = edge_knots()
    nodes = edge_surface(generator)
    start_knot = 17
    start_spot = (knots[start_knot][0] << 12) + 0x123

    rows = [
        Row(tidx=63, spare=0x2A5, wt0=16384, wd0=0, wd1=0, drift_dt=0,
            rootdt=0xFFFF, logfwd=0, avgw=16384),
        Row(tidx=5, spare=0x3FF, wt0=-0x8000, wd0=12345, wd1=-20000, drift_dt=0x7FFF,
            rootdt=60000, logfwd=-8192, avgw=0xFFFF),
        Row(tidx=40, spare=0, wt0=0x7FFF, wd0=-0x8000, wd1=0x7FFF, drift_dt=-0x8000,
            rootdt=0xFFFF, logfwd=-12000, avgw=0xFFFF),
        Row(tidx=63, spare=0x155, wt0=5000, wd0=3000, wd1=-2000, drift_dt=100,
            rootdt=0xFFFF, logfwd=-20000, avgw=0xFFFF),
        Row(tidx=31, spare=0, wt0=8192, wd0=-4096, wd1=4096, drift_dt=0x7FFF,
            rootdt=0xFFFF, logfwd=0x7FFF, avgw=0xFFFF),
    ]

    # Give step 0 a sigma of 2 so that its variates can reach every x of step 1
    nodes[start_knot, 62] = nodes[start_knot, 62]._replace(f=8192)
    nodes[start_knot, 63] = nodes[start_knot, 63]._replace(f=-20000)
    sigma = 8192

    # List the values of x that step 1 must meet
    values = [k for k, _ in knots]
    swapped_low, swapped_high = sorted(values[20:22])
    targets = values + [v - 1 for v in values] + [v + 1 for v in values]
    targets += [(a + b) // 2 for a, b in zip(values, values[1:])]
    targets += [swapped_low + 1, (swapped_low + swapped_high) // 2, swapped_high - 1]
    targets += [-0x8000, -30000, values[0] - 1, values[-1] + 1, 30000, 0x7FFF]
    targets = sorted(set(targets))
    extremes = [0x7FFFFFFF, -0x80000000, 0, 1, -1, 0x40000000, -0x40000000]

    # Aim the step 0 variates of shuffled slots at the targets
    slots = [(lane, path) for lane in range(LANES) for path in range(PATHS)]
    generator.shuffle(slots)
    variates = normal_variates(generator, 4 * PATHS * len(rows))
    for (lane, path), target in zip(slots, targets):
        variates[variate_number(0, 0, lane, path, len(rows))] = aim(
            target, start_spot, sigma, rows[0], rows[1])
    for number, (lane, path) in enumerate(slots[len(targets):len(targets) + 16]):
        variates[variate_number(0, 0, lane, path, len(rows))] = extremes[number % len(extremes)]

    # Put extreme variates into later steps
    for step in range(1, len(rows)):
        for path in range(0, PATHS, 9):
            for lane in range(LANES):
                pick = (path // 9 + lane + step) % len(extremes)
                variates[variate_number(0, step, lane, path, len(rows))] = extremes[pick]

    # Steer a few paths to either end of the log-spot range
    steered = slots[len(targets) + 16:len(targets) + 24]
    for number, (lane, path) in enumerate(steered):
        upward = number % 2 == 0
        s, a = start_spot, 0
        for step, row in enumerate(rows):
            x, j = model.request(s, row)
            i, u, width = model.search(knots, x)
            sigma = model.blend([nodes[place] for place in model.request_nodes(i, j)],
                                u, width, row)
            z = 0x7FFFFFFF if (sigma >= 0) == upward else -0x80000000
            variates[variate_number(0, step, lane, path, len(rows))] = z
            s, a = model.euler(s, a, sigma, z, row)

    return Case("edges", knots, lambda k, t: nodes[k, t], rows, start_spot, 1, variates)


# Let one lane at a time ask for interval 8 while the other three share interval 4, which needs the same
# banks at other addresses. Step 0 merges all four lanes and step 5 puts every lane above the last knot.
def conflicts_case():
    knots = with_reciprocals([-0x8000] * 5 + [4000] * 4 + [0x7FFF] * 23)
    steps = 6
    bump = 1 << 30

    # Sigma is 32767 wherever the paths go, so every step moves s by the same drift
    sigma = 0x7FFF
    rows = []
    s = q24(4)
    for n in range(steps):
        logfwd = -0x8000 if n == steps - 1 else s >> 12
        row = Row(tidx=10, spare=0, wt0=16384, wd0=0, wd1=0, drift_dt=-0x100,
                  rootdt=4096, logfwd=logfwd, avgw=4096 * (n + 1))
        rows.append(row)
        s, _ = model.euler(s, 0, sigma, 0, row)

    # Raise lane n in step n - 1 by 8192 in x and lower it back in step n
    generator = random.Random(505)
    variates = normal_variates(generator, 4 * PATHS * steps)
    for step in range(steps - 1):
        for lane in range(LANES):
            z = bump if lane == step else -bump if lane == step - 1 else 0
            for path in range(PATHS):
                variates[variate_number(0, step, lane, path, steps)] = z
    return Case("conflicts", knots, lambda k, t: Node(0x7FFF, 0, 0, 0), rows, q24(4), 1, variates)


# Register writes

def configuration_writes(case, nodes):
    writes = []
    for k, (knot, width_reciprocal) in enumerate(case.knots):
        writes.append((model.knot_address(k), model.knot_word(knot, width_reciprocal)))
    for k, t in nodes:
        word = model.node_word(*case.node(k, t))
        writes.append((model.grid_address(k, t, 0), word & MASK32))
        writes.append((model.grid_address(k, t, 1), word >> 32))
    for r, row in enumerate(case.rows):
        word = model.row_word(row.tidx, row.wt0, row.wd0, row.wd1, row.drift_dt,
                              row.rootdt, row.logfwd, row.avgw, row.spare)
        for w in range(4):
            writes.append((model.row_address(r, w), (word >> 32 * w) & MASK32))
    writes.append((model.ADDRESS_LAST_STEP, case.last_step))
    writes.append((model.ADDRESS_START_SPOT, case.start_spot & MASK32))
    return writes


def run_case(case, nodes, observer=None):
    chip = model.Chip()
    for address, data in configuration_writes(case, nodes):
        chip.write(address, data)
    lines = []
    for _ in range(case.runs):
        results = chip.run(case.variates, observer)
        for lane in range(LANES):
            lines.extend((a & MASK32, s & MASK32) for a, s in results[lane])
    return lines


# Statistics

class Statistics:

    def __init__(self):
        self.touched = set()
        self.requests = {}
        self.events = {}
        self.steps = 0

    def __call__(self, record):
        self.steps += 1
        self.touched.update(model.request_nodes(record.i, record.j))
        self.requests.setdefault((record.run, record.step, record.path), {})[record.lane] = (
            record.i, record.j)
        for name in record.events:
            self.events[name] = self.events.get(name, 0) + 1

    def distinct(self):
        seen = {}
        for (run, step, _), requests in self.requests.items():
            seen.setdefault((run, step), set()).update(requests.values())
        return {key: len(value) for key, value in seen.items()}

    def collisions(self):
        conflicts = 0
        merges = 0
        for requests in self.requests.values():
            banks = {}
            clash = False
            for i, j in requests.values():
                for k, t in model.request_nodes(i, j):
                    bank, address = model.node_bank(k, t)
                    clash |= banks.setdefault(bank, address) != address
            conflicts += clash
            merges += len(set(requests.values())) < len(requests)
        return conflicts / len(self.requests), merges / len(self.requests)


def write_hex(path, width, values):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (width, len(values)))
        for value in values:
            handle.write("%0*x\n" % (width, value))


def generate(case):
    print("%s: probing with every node defined" % case.name)
    full_grid = [(k, t) for k in range(model.STRIKES) for t in range(model.COLUMNS)]
    probe = Statistics()
    expected = run_case(case, full_grid, probe)

    # Write only the nodes that the paths read and check that nothing else is read
    nodes = sorted(probe.touched)
    statistics = Statistics()
    try:
        lines = run_case(case, nodes, statistics)
    except model.UndefinedRead as error:
        raise SystemExit("%s: %s" % (case.name, error))
    if lines != expected:
        raise SystemExit("%s: results depend on nodes that the case does not write" % case.name)

    writes = configuration_writes(case, nodes)
    steps = case.last_step + 1
    variate_count = case.runs * LANES * PATHS * steps
    variates = case.variates[:variate_count]
    if len(variates) != variate_count:
        raise SystemExit("%s: %d variates given, %d needed" % (
            case.name, len(case.variates), variate_count))

    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        for value in (case.runs, case.last_step, case.start_spot & MASK32, variate_count):
            handle.write("%08x\n" % value)
    write_hex(os.path.join(folder, "writes.hex"), 12,
              [address << 32 | data for address, data in writes])
    write_hex(os.path.join(folder, "variates.hex"), 8, [v & MASK32 for v in variates])
    write_hex(os.path.join(folder, "results.hex"), 16, [a << 32 | s for a, s in lines])

    # Report the case
    cycles = WRITE_CYCLES * len(writes) + case.runs * (
        PATHS * steps * 4 + RUN_OVERHEAD_CYCLES)
    conflicts, merges = statistics.collisions()
    distinct = statistics.distinct()
    print("%s: %d runs of %d steps, %d writes (%d nodes), %d variates, about %d cycles" % (
        case.name, case.runs, steps, len(writes), len(nodes), variate_count, cycles))
    for run in range(case.runs):
        counts = " ".join(str(distinct[run, step]) for step in range(steps))
        print("%s: run %d distinct (i, j) per step: %s" % (case.name, run, counts))
    print("%s: bank conflict between lanes in %.1f%% of path slots, shared (i, j) in %.1f%%" % (
        case.name, 100 * conflicts, 100 * merges))
    if statistics.events:
        print("%s: limits hit (path steps): %s" % (case.name, ", ".join(
            "%s %d" % (name, count) for name, count in sorted(statistics.events.items()))))
    return statistics


def main():
    for build in (workload_case, tworuns_case, edges_case, short_case, conflicts_case):
        generate(build())
    print("cases written to %s" % os.path.relpath(CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
