# Lobelia-MCS reference model

import os
import sys
from typing import NamedTuple

LANES = 4
PATHS = 128
KNOTS = 32
STRIKES = 32
COLUMNS = 64
ROWS = 256

ID_VALUE = 0x4C4D4353

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_LAST_STEP = 0x0003
ADDRESS_START_SPOT = 0x0004
ADDRESS_PARAMETERS = 0x0005
ADDRESS_PERF_STEPS = 0x0008
ADDRESS_PERF_CYCLES = 0x0009
ADDRESS_PERF_CONFLICTS = 0x000A
KNOT_BASE = 0x0100
GRID_BASE = 0x1000
ROW_BASE = 0x2000

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


# Sign and saturation

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -0x8000, 0x7FFF)


def sat32(value):
    return clamp(value, -0x80000000, 0x7FFFFFFF)


# Field formats

class Node(NamedTuple):
    f: int
    fx: int
    ft: int
    fxt: int


class Row(NamedTuple):
    tidx: int
    spare: int
    wt0: int
    wd0: int
    wd1: int
    drift_dt: int
    rootdt: int
    logfwd: int
    avgw: int


def node_word(f, fx, ft, fxt):
    return ((f & MASK16) | (fx & MASK16) << 16
            | (ft & MASK16) << 32 | (fxt & MASK16) << 48)


def decode_node(word):
    return Node(signed(word, 16), signed(word >> 16, 16),
                signed(word >> 32, 16), signed(word >> 48, 16))


def row_word(tidx, wt0, wd0, wd1, drift_dt, rootdt, logfwd, avgw, spare=0):
    return ((tidx & 0x3F) | (spare & 0x3FF) << 6 | (wt0 & MASK16) << 16
            | (wd0 & MASK16) << 32 | (wd1 & MASK16) << 48
            | (drift_dt & MASK16) << 64 | (rootdt & MASK16) << 80
            | (logfwd & MASK16) << 96 | (avgw & MASK16) << 112)


def decode_row(word):
    return Row(tidx=word & 0x3F,
               spare=(word >> 6) & 0x3FF,
               wt0=signed(word >> 16, 16),
               wd0=signed(word >> 32, 16),
               wd1=signed(word >> 48, 16),
               drift_dt=signed(word >> 64, 16),
               rootdt=(word >> 80) & MASK16,
               logfwd=signed(word >> 96, 16),
               avgw=(word >> 112) & MASK16)


def knot_word(knot, reciprocal):
    return (knot & MASK16) | (reciprocal & MASK16) << 16


def decode_knot(word):
    return signed(word, 16), (word >> 16) & MASK16


# Register addresses

def knot_address(k):
    return KNOT_BASE + k


def grid_address(k, t, w):
    return GRID_BASE + 128 * k + 2 * t + w


def row_address(r, w):
    return ROW_BASE + 4 * r + w


def node_bank(k, t):
    return (k % 4) + 4 * (t % 2), 32 * (k // 4) + t // 2


def request_nodes(i, j):
    return [(i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)]


# Path step

# Each stage adds the names of the limits it hit to events, when given.

def note(events, condition, name):
    if condition and events is not None:
        events.add(name)


def request(s, row, events=None):
    x = sat16((s >> 12) - row.logfwd)
    j = min(row.tidx, 62)
    note(events, x != (s >> 12) - row.logfwd, "x saturated")
    note(events, j != row.tidx, "j limited")
    return x, j


def search(knots, x, events=None):
    count = sum(1 for knot, _ in knots if knot <= x)
    i = clamp(count - 1, 0, 30)
    knot, reciprocal = knots[i]
    fraction = ((x - knot) * reciprocal) >> 7
    u = clamp(fraction, 0, 32768)
    width = clamp(knots[i + 1][0] - knot, 0, 65535)
    note(events, count == 0, "below first knot")
    note(events, x > knots[KNOTS - 1][0], "above last knot")
    note(events, x == knot, "on a knot")
    note(events, fraction < 0, "u clamped at 0")
    note(events, fraction > 32768, "u clamped at 1")
    note(events, width != knots[i + 1][0] - knot, "width clamped")
    return i, u, width


def blend(nodes, u, width, row, events=None):
    n00, n10, n01, n11 = nodes
    w1 = 16384 - row.wt0

    # Blend in time
    g = []
    gx = []
    for near, far in ((n00, n01), (n10, n11)):
        value = (row.wt0 * near.f + w1 * far.f
                 + row.wd0 * near.ft + row.wd1 * far.ft) >> 14
        slope = (row.wt0 * near.fx + w1 * far.fx
                 + row.wd0 * near.fxt + row.wd1 * far.fxt) >> 14
        g.append(sat16(value))
        gx.append(sat16(slope))
        note(events, sat16(value) != value or sat16(slope) != slope, "g saturated")

    # Blend in strike
    u2 = (u * u) >> 15
    u3 = (u2 * u) >> 15
    h00 = 2 * u3 - 3 * u2 + 32768
    h01 = 32768 - h00
    h10 = u3 - 2 * u2 + u
    h11 = u3 - u2
    e10 = (h10 * width) >> 12
    e11 = (h11 * width) >> 12
    total = (h00 * g[0] + h01 * g[1] + e10 * gx[0] + e11 * gx[1]) >> 15
    note(events, sat16(total) != total, "sigma saturated")
    note(events, total < 0, "sigma negative")
    return sat16(total)


def euler(s, a, sigma, z, row, events=None):
    dt = (row.rootdt * row.rootdt) >> 16
    sig2 = (sigma * sigma) >> 12
    correction = (sig2 * dt) >> 5
    scaled = (sigma * row.rootdt) >> 12
    diffusion = (scaled * z) >> 20
    spot = s + row.drift_dt * 16 - correction + diffusion
    s_next = sat32(spot)
    average = a + ((row.avgw * s_next) >> 16)
    a_next = sat32(average)
    note(events, s_next != spot, "s saturated")
    note(events, a_next != average, "a saturated")
    return s_next, a_next


class UndefinedRead(Exception):
    pass


class StepRecord(NamedTuple):
    run: int
    lane: int
    step: int
    path: int
    variate: int
    s: int
    a: int
    x: int
    i: int
    j: int
    u: int
    width: int
    sigma: int
    s_next: int
    a_next: int
    events: frozenset


# Block with its register port

class Chip:

    def __init__(self, issue_interval=4):
        self.issue_interval = issue_interval
        self.knots = [None] * KNOTS
        self.grid = [None] * (STRIKES * COLUMNS)
        self.rows = [None] * ROWS
        self.staging = [None] * 3
        self.last_step = None
        self.start_spot = None
        self.reset_core()

    def reset_core(self):
        self.busy = False
        self.dropped = False
        self.perf_steps = 0
        self.lane_steps = [0] * LANES
        self.runs = 0

    # Classify an address
    @staticmethod
    def is_configuration(address):
        return (address in (ADDRESS_LAST_STEP, ADDRESS_START_SPOT)
                or KNOT_BASE <= address < KNOT_BASE + KNOTS
                or GRID_BASE <= address < GRID_BASE + 2 * STRIKES * COLUMNS
                or ROW_BASE <= address < ROW_BASE + 4 * ROWS)

    def write(self, address, data):
        data &= MASK32
        if address == ADDRESS_CONTROL:
            if data & 1 and not self.busy:
                self.start()
            return
        if not self.is_configuration(address):
            return
        if self.busy:
            self.dropped = True
            return

        if address == ADDRESS_LAST_STEP:
            self.last_step = data & 0xFF
        elif address == ADDRESS_START_SPOT:
            self.start_spot = signed(data, 32)
        elif address < GRID_BASE:
            self.knots[address - KNOT_BASE] = data
        elif address < ROW_BASE:
            entry, w = divmod(address - GRID_BASE, 2)
            if w == 0:
                self.staging[0] = data
            else:
                low = self.staging[0]
                self.grid[entry] = None if low is None else data << 32 | low
        else:
            entry, w = divmod(address - ROW_BASE, 4)
            if w < 3:
                self.staging[w] = data
            elif None in self.staging:
                self.rows[entry] = None
            else:
                self.rows[entry] = (data << 96 | self.staging[2] << 64
                                    | self.staging[1] << 32 | self.staging[0])

    # Return None for undefined storage and for timing-dependent counters
    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_STATUS:
            return int(self.busy) | int(self.dropped) << 1
        if address == ADDRESS_LAST_STEP:
            return self.last_step
        if address == ADDRESS_START_SPOT:
            return None if self.start_spot is None else self.start_spot & MASK32
        if address == ADDRESS_PARAMETERS:
            return self.issue_interval & 0xF
        if address == ADDRESS_PERF_STEPS:
            return self.perf_steps & MASK32
        if address in (ADDRESS_PERF_CYCLES, ADDRESS_PERF_CONFLICTS):
            return None
        if not self.is_configuration(address):
            return 0
        if self.busy:
            return 0
        if address < GRID_BASE:
            return self.knots[address - KNOT_BASE]
        if address < ROW_BASE:
            entry, w = divmod(address - GRID_BASE, 2)
            word = self.grid[entry]
            return None if word is None else (word >> 32 * w) & MASK32
        entry, w = divmod(address - ROW_BASE, 4)
        word = self.rows[entry]
        return None if word is None else (word >> 32 * w) & MASK32

    def start(self):
        self.busy = True
        self.dropped = False
        self.perf_steps = 0

    def fetch(self, i, j):
        nodes = []
        for k, t in request_nodes(i, j):
            word = self.grid[64 * k + t]
            if word is None:
                raise UndefinedRead("grid node (%d, %d) was never written" % (k, t))
            nodes.append(decode_node(word))
        return nodes

    def configuration(self):
        if None in self.knots:
            raise UndefinedRead("knot %d was never written" % self.knots.index(None))
        if self.last_step is None or self.start_spot is None:
            raise UndefinedRead("LAST_STEP or START_SPOT was never written")
        rows = self.rows[:self.last_step + 1]
        if None in rows:
            raise UndefinedRead("step row %d was never written" % rows.index(None))
        knots = [decode_knot(word) for word in self.knots]
        return knots, [decode_row(word) for word in rows]

    # Finish the run that START began and return results[lane][path] = (a, s)
    def complete(self, variates, observer=None):
        if not self.busy:
            raise RuntimeError("no run was started")
        knots, rows = self.configuration()
        results = []
        for lane in range(LANES):
            spots = [self.start_spot] * PATHS
            averages = [0] * PATHS
            for step, row in enumerate(rows):
                for path in range(PATHS):
                    number = 4 * (self.lane_steps[lane] + PATHS * step + path) + lane
                    if number >= len(variates):
                        raise IndexError("variate %d is needed and not given" % number)
                    z = variates[number]
                    s = spots[path]
                    a = averages[path]
                    events = None if observer is None else set()
                    x, j = request(s, row, events)
                    i, u, width = search(knots, x, events)
                    sigma = blend(self.fetch(i, j), u, width, row, events)
                    s_next, a_next = euler(s, a, sigma, z, row, events)
                    spots[path] = s_next
                    averages[path] = a_next
                    if observer is not None:
                        observer(StepRecord(self.runs, lane, step, path, number,
                                            s, a, x, i, j, u, width, sigma,
                                            s_next, a_next, frozenset(events)))
            results.append(list(zip(averages, spots)))
        self.lane_steps = [q + PATHS * len(rows) for q in self.lane_steps]
        self.perf_steps = LANES * PATHS * len(rows)
        self.runs += 1
        self.busy = False
        return results

    def run(self, variates, observer=None):
        self.write(ADDRESS_CONTROL, 1)
        return self.complete(variates, observer)


# Case files

def read_hex(path, counted=True):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if counted and values[0] != len(values) - 1:
        raise ValueError("%s holds %d entries and says %d" % (path, len(values) - 1, values[0]))
    return values


def load_case(folder):
    params = read_hex(os.path.join(folder, "params.hex"), counted=False)
    writes = read_hex(os.path.join(folder, "writes.hex"))[1:]
    variates = [signed(v, 32) for v in read_hex(os.path.join(folder, "variates.hex"))[1:]]
    results = read_hex(os.path.join(folder, "results.hex"))[1:]
    return {
        "runs": params[0],
        "last_step": params[1],
        "start_spot": signed(params[2], 32),
        "variate_count": params[3],
        "writes": [(word >> 32, word & MASK32) for word in writes],
        "variates": variates,
        "results": [(word >> 32, word & MASK32) for word in results],
    }


# Replay a case and return its result lines {a, s} and step records
def replay(case, observer=None):
    chip = Chip()
    for address, data in case["writes"]:
        chip.write(address, data)
    lines = []
    for _ in range(case["runs"]):
        results = chip.run(case["variates"], observer)
        for lane in range(LANES):
            for a, s in results[lane]:
                lines.append((a & MASK32, s & MASK32))
    return lines


def trace(case, lane, path):
    records = []

    def keep(record):
        if record.lane == lane and record.path == path:
            records.append(record)

    replay(case, keep)
    return records


def case_folder(name):
    if os.path.isdir(name):
        return name
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.join(root, "tests", "cases", name)


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "trace":
        case = load_case(case_folder(arguments[1]))
        print("run step variate      x   i  j      u  width    sigma"
              "           s'           a'  limits")
        for r in trace(case, int(arguments[2]), int(arguments[3])):
            print("%3d %4d %7d %6d %3d %2d %6d %6d %8.5f %12.7f %12.7f  %s" % (
                r.run, r.step, r.variate, r.x, r.i, r.j, r.u, r.width,
                r.sigma / 4096, r.s_next / 2 ** 24, r.a_next / 2 ** 24,
                ", ".join(sorted(r.events))))
        return 0
    if len(arguments) == 2 and arguments[0] == "check":
        case = load_case(case_folder(arguments[1]))
        lines = replay(case)
        wrong = sum(1 for got, want in zip(lines, case["results"]) if got != want)
        wrong += abs(len(lines) - len(case["results"]))
        print("%s: %d results, %d differ" % (arguments[1], len(lines), wrong))
        return 1 if wrong else 0
    print("usage: mcs_model.py trace CASE LANE PATH | check CASE")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
