# Lobelia-MCS reference model checks

import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import mcs_model as model
from mcs_model import Chip, Node, Row


def rising_knots():
    return gen_cases.money_knots()


def plain_row(**fields):
    row = Row(tidx=0, spare=0, wt0=16384, wd0=0, wd1=0, drift_dt=0,
              rootdt=8192, logfwd=0, avgw=0)
    return row._replace(**fields)


# Interval search

def test_below_first_knot():
    knots = rising_knots()
    for x in (knots[0][0] - 1, knots[0][0] - 500, -0x8000):
        i, u, width = model.search(knots, x)
        assert (i, u) == (0, 0), (x, i, u)
        assert width == knots[1][0] - knots[0][0]


def test_above_last_knot():
    knots = rising_knots()
    for x in (knots[31][0] + 1, knots[31][0] + 500, 0x7FFF):
        i, u, width = model.search(knots, x)
        assert (i, u) == (30, 32768), (x, i, u)
        assert width == knots[31][0] - knots[30][0]


def test_exactly_on_knot():
    knots = rising_knots()
    for k in range(31):
        i, u, _ = model.search(knots, knots[k][0])
        assert (i, u) == (k, 0), (k, i, u)


def test_inside_interval():
    knots = rising_knots()
    for k in range(31):
        low, high = knots[k][0], knots[k + 1][0]
        i, u, width = model.search(knots, (low + high) // 2)
        assert i == k and width == high - low
        assert abs(u - 16384) < 32768 / (high - low) + 2, (k, u)


def test_out_of_order_knots():
    generator = random.Random(7)
    for _ in range(300):
        knots = [(generator.randrange(-0x8000, 0x8000), generator.randrange(0x10000))
                 for _ in range(32)]
        for _ in range(20):
            i, u, width = model.search(knots, generator.randrange(-0x8000, 0x8000))
            assert 0 <= i <= 30 and 0 <= u <= 32768 and 0 <= width <= 65535


def test_swapped_pair():
    knots = gen_cases.edge_knots()
    low, high = sorted((knots[20][0], knots[21][0]))
    for x in range(low, high):
        i, u, width = model.search(knots, x)
        assert (i, u, width) == (20, 0, 0), (x, i, u, width)


def test_time_index_63_acts_as_62():
    assert model.request(0, plain_row(tidx=63))[1] == 62
    assert model.request(0, plain_row(tidx=62))[1] == 62
    assert model.request(0, plain_row(tidx=61))[1] == 61


def test_x_saturates():
    assert model.request(100 << 24, plain_row())[0] == 0x7FFF
    assert model.request(-100 << 24, plain_row())[0] == -0x8000
    assert model.request(0, plain_row(logfwd=-0x8000))[0] == 0x7FFF
    assert model.request(-1, plain_row())[0] == -1


# Bank mapping

def test_four_banks_per_request():
    seen = set()
    for i in range(31):
        for j in range(63):
            places = [model.node_bank(k, t) for k, t in model.request_nodes(i, j)]
            assert len({bank for bank, _ in places}) == 4, (i, j)
            for bank, address in places:
                assert 0 <= bank < 8 and 0 <= address < 256
                seen.add((bank, address))
    assert len(seen) == 32 * 64


# Register port

def test_identity_and_empty_addresses():
    chip = Chip()
    assert chip.read(model.ADDRESS_ID) == 0x4C4D4353
    assert chip.read(model.ADDRESS_PARAMETERS) == 4
    assert chip.read(model.ADDRESS_CONTROL) == 0
    for address in (0x0006, 0x00FF, 0x0120, 0x0FFF, 0x2400, 0xFFFF):
        chip.write(address, 0x12345678)
        assert chip.read(address) == 0
    chip.write(model.ADDRESS_LAST_STEP, 0x1FF)
    assert chip.read(model.ADDRESS_LAST_STEP) == 0xFF


def test_node_written_on_last_word():
    chip = Chip()
    chip.write(model.grid_address(3, 9, 0), 0x11112222)
    chip.write(model.grid_address(3, 9, 1), 0x33334444)
    assert chip.grid[64 * 3 + 9] == 0x3333444411112222

    # Check that word 0 alone leaves the node as it was
    chip.write(model.grid_address(3, 9, 0), 0xAAAABBBB)
    assert chip.read(model.grid_address(3, 9, 0)) == 0x11112222
    assert chip.read(model.grid_address(3, 9, 1)) == 0x33334444
    chip.write(model.grid_address(3, 9, 1), 0xCCCCDDDD)
    assert chip.grid[64 * 3 + 9] == 0xCCCCDDDDAAAABBBB


def test_row_written_on_last_word():
    chip = Chip()
    for w, data in enumerate((0x00000001, 0x00000002, 0x00000003)):
        chip.write(model.row_address(200, w), data)
    assert chip.rows[200] is None
    chip.write(model.row_address(200, 3), 0x00000004)
    assert chip.rows[200] == 0x00000004_00000003_00000002_00000001
    assert [chip.read(model.row_address(200, w)) for w in range(4)] == [1, 2, 3, 4]


def test_shared_staging():
    chip = Chip()
    for w in range(3):
        chip.write(model.row_address(5, w), 0x100 + w)
    chip.write(model.grid_address(0, 0, 0), 0xFEED0000)
    chip.write(model.row_address(5, 3), 0x103)
    assert chip.rows[5] == 0x103 << 96 | 0x102 << 64 | 0x101 << 32 | 0xFEED0000

    # Check that a row's word 0 feeds a node's last word
    chip.write(model.row_address(6, 0), 0xBEEF0001)
    chip.write(model.grid_address(31, 63, 1), 0x00000007)
    assert chip.grid[64 * 31 + 63] == 0x00000007_BEEF0001


def test_read_leaves_staging():
    chip = Chip()
    chip.write(model.grid_address(1, 1, 0), 0x01010101)
    chip.write(model.grid_address(1, 1, 1), 0x02020202)
    chip.write(model.grid_address(2, 2, 0), 0x0A0A0A0A)
    assert chip.read(model.grid_address(1, 1, 0)) == 0x01010101
    chip.write(model.grid_address(2, 2, 1), 0x0B0B0B0B)
    assert chip.grid[64 * 2 + 2] == 0x0B0B0B0B_0A0A0A0A


def test_undefined_staging_gives_undefined_entry():
    chip = Chip()
    chip.write(model.grid_address(4, 4, 1), 0x1234)
    assert chip.read(model.grid_address(4, 4, 0)) is None
    chip.write(model.row_address(0, 0), 1)
    chip.write(model.row_address(0, 3), 4)
    assert chip.rows[0] is None


def loaded_chip(last_step=0):
    chip = Chip()
    case = gen_cases.short_case()
    nodes = [(k, t) for k in range(32) for t in range(64)]
    for address, data in gen_cases.configuration_writes(case, nodes):
        chip.write(address, data)
    chip.write(model.ADDRESS_LAST_STEP, last_step)
    return chip, case


def test_dropped_writes_while_busy():
    chip, case = loaded_chip()
    chip.write(model.grid_address(7, 7, 0), 0x55555555)
    node = chip.grid[64 * 7 + 7]
    knot = chip.knots[3]
    row = chip.rows[0]
    chip.write(model.ADDRESS_CONTROL, 1)
    assert chip.read(model.ADDRESS_STATUS) == 1

    # Write every configuration register while busy
    chip.write(model.grid_address(7, 7, 0), 0x66666666)
    assert chip.read(model.ADDRESS_STATUS) == 3
    chip.write(model.grid_address(7, 7, 1), 0x77777777)
    chip.write(model.knot_address(3), 0)
    chip.write(model.row_address(0, 1), 0)
    chip.write(model.row_address(0, 3), 0)
    chip.write(model.ADDRESS_LAST_STEP, 9)
    chip.write(model.ADDRESS_START_SPOT, 9)
    assert chip.grid[64 * 7 + 7] == node and chip.knots[3] == knot and chip.rows[0] == row
    assert chip.staging[0] == 0x55555555
    assert chip.last_step == 0 and chip.start_spot == case.start_spot

    # Check reads while busy
    assert chip.read(model.knot_address(3)) == 0
    assert chip.read(model.grid_address(7, 7, 1)) == 0
    assert chip.read(model.row_address(0, 2)) == 0
    assert chip.read(model.ADDRESS_LAST_STEP) == 0
    assert chip.read(model.ADDRESS_START_SPOT) == case.start_spot & model.MASK32
    assert chip.read(model.ADDRESS_ID) == model.ID_VALUE

    # Check that START while busy is ignored and the run still ends once
    chip.write(model.ADDRESS_CONTROL, 1)
    assert chip.read(model.ADDRESS_STATUS) == 3
    chip.complete(case.variates)
    assert chip.read(model.ADDRESS_STATUS) == 2
    assert chip.read(model.ADDRESS_PERF_STEPS) == 512

    # Check that staging kept its value and START clears DROPPED
    chip.write(model.grid_address(7, 7, 1), 0x88888888)
    assert chip.grid[64 * 7 + 7] == 0x88888888_55555555
    chip.write(model.ADDRESS_CONTROL, 1)
    assert chip.read(model.ADDRESS_STATUS) == 1


def test_core_reset_keeps_configuration():
    chip, case = loaded_chip()
    chip.write(model.ADDRESS_CONTROL, 1)
    chip.write(model.knot_address(0), 0)
    chip.reset_core()
    assert chip.read(model.ADDRESS_STATUS) == 0
    assert chip.read(model.ADDRESS_PERF_STEPS) == 0
    assert chip.read(model.ADDRESS_LAST_STEP) == 0
    assert chip.staging[0] is not None


# Arithmetic

def test_euler_by_hand():
    row = plain_row(rootdt=8192)
    s, a = model.euler(0, 0, 1024, 1 << 28, row)
    assert s == 524288 - 8192 and a == 0
    row = plain_row(rootdt=8192, drift_dt=492, avgw=8192)
    s, a = model.euler(1 << 24, 0, 1024, -(1 << 28), row)
    assert s == (1 << 24) + 492 * 16 - 8192 - 524288
    assert a == (8192 * s) >> 16


def test_saturation():
    row = plain_row(rootdt=0xFFFF, avgw=0xFFFF)
    s, a = model.euler(0x7FFFFFFF, 0x7FFFFFFF, 0x7FFF, 0x7FFFFFFF, row)
    assert s == 0x7FFFFFFF and a == 0x7FFFFFFF
    s, a = model.euler(-0x80000000, -0x80000000, 0x7FFF, -0x80000000, row)
    assert s == -0x80000000 and a == -0x80000000
    big = Node(0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF)
    assert model.blend([big] * 4, 10000, 0xFFFF, plain_row(wd0=0x7FFF, wd1=0x7FFF)) == 0x7FFF
    low = Node(-0x8000, -0x8000, -0x8000, -0x8000)
    assert model.blend([low] * 4, 10000, 0xFFFF, plain_row(wd0=0x7FFF, wd1=0x7FFF)) == -0x8000


def test_full_scale_time_weight():
    generator = random.Random(11)
    for _ in range(200):
        nodes = [Node(*[generator.randrange(-0x8000, 0x8000) for _ in range(4)]) for _ in range(4)]
        sigma = model.blend(nodes, 0, 100, plain_row(wt0=16384))
        assert sigma == nodes[0].f
        sigma = model.blend(nodes, 32768, 100, plain_row(wt0=0))
        assert sigma == nodes[3].f


def hermite(v):
    return (2 * v ** 3 - 3 * v ** 2 + 1, -2 * v ** 3 + 3 * v ** 2,
            v ** 3 - 2 * v ** 2 + v, v ** 3 - v ** 2)


# Compare the fixed-point blend with a double-precision bicubic Hermite evaluation
def test_blend_against_double_precision():
    knots = rising_knots()
    surface = gen_cases.smile_surface(knots, Fraction(1, 32))
    generator = random.Random(13)
    worst = 0.0
    for _ in range(400):
        position = Fraction(generator.randrange(1, 8), 8)
        wt0, wd0, wd1 = gen_cases.hermite_weights(position)
        row = plain_row(tidx=generator.randrange(63), wt0=wt0, wd0=wd0, wd1=wd1)
        x = generator.randrange(knots[0][0], knots[31][0])
        i, u, width = model.search(knots, x)
        j = model.request(0, row)[1]
        nodes = [surface(k, t) for k, t in model.request_nodes(i, j)]
        sigma = model.blend(nodes, u, width, row) / 4096

        values = [[value / 4096 for value in node] for node in nodes]
        time_weights = hermite(float(position))
        strike = (x - knots[i][0]) / (knots[i + 1][0] - knots[i][0])
        strike_weights = hermite(strike)
        blended = []
        for near, far in ((values[0], values[2]), (values[1], values[3])):
            g = (time_weights[0] * near[0] + time_weights[1] * far[0]
                 + time_weights[2] * near[2] + time_weights[3] * far[2])
            gx = (time_weights[0] * near[1] + time_weights[1] * far[1]
                  + time_weights[2] * near[3] + time_weights[3] * far[3])
            blended.append((g, gx))
        span = width / 4096
        reference = (strike_weights[0] * blended[0][0] + strike_weights[1] * blended[1][0]
                     + strike_weights[2] * span * blended[0][1]
                     + strike_weights[3] * span * blended[1][1])
        worst = max(worst, abs(sigma - reference))
        assert abs(sigma - reference) < 3 / 4096, (x, j, sigma, reference)
        years = (j + float(position)) / 32
        assert abs(sigma - gen_cases.smile(x / 4096, years)) < 0.002
    print("    largest difference %.2f LSB" % (worst * 4096))


# Runs and variate numbering

def test_variate_numbering_across_runs():
    chip, case = loaded_chip(last_step=1)
    chip.write(model.row_address(1, 0), chip.read(model.row_address(0, 0)))
    chip.write(model.row_address(1, 1), chip.read(model.row_address(0, 1)))
    chip.write(model.row_address(1, 2), chip.read(model.row_address(0, 2)))
    chip.write(model.row_address(1, 3), chip.read(model.row_address(0, 3)))
    variates = gen_cases.normal_variates(random.Random(5), 2 * 1024)
    used = []
    first = chip.run(variates, used.append)
    second = chip.run(variates, used.append)
    for record in used:
        q = 256 * record.run + 128 * record.step + record.path
        assert record.variate == 4 * q + record.lane
        if record.step == 0:
            assert record.s == case.start_spot and record.a == 0

    # Check that a fresh block given the remaining variates repeats the second run
    fresh, _ = loaded_chip(last_step=1)
    fresh.rows[1] = chip.rows[1]
    assert fresh.run(variates[1024:]) == second
    assert first != second


def test_undefined_node_is_flagged():
    chip, case = loaded_chip()
    chip.grid = [None] * len(chip.grid)
    try:
        chip.run(case.variates)
    except model.UndefinedRead:
        return
    raise AssertionError("a read of an unwritten node went unnoticed")


# Generated vectors

def test_cases_match_model():
    if not os.path.isdir(gen_cases.CASES):
        print("    no cases generated yet")
        return
    for name in sorted(os.listdir(gen_cases.CASES)):
        folder = os.path.join(gen_cases.CASES, name)
        if not os.path.isdir(folder):
            continue
        case = model.load_case(folder)
        assert len(case["variates"]) == case["variate_count"]
        assert model.replay(case) == case["results"], name
        print("    %s: %d results agree" % (name, len(case["results"])))


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        print("%s ..." % name, flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("%s FAILED" % name)
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
