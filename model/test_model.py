import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (  # noqa: E402
    CASES, Case, case_workload, corner_edges, corner_sliver, rectangle, set_edges, set_plane, z24,
)
from hsr_model import (  # noqa: E402
    CMD_TILE_START, CMD_TRIANGLE, GREATER, REG_CLEAR_DEPTH, Descriptor, Model, round_depth,
)


def tile(model, clear_depth=0xFFFFFF, control=0x3):
    model.axi_write(0x004, control)
    model.axi_write(REG_CLEAR_DEPTH, clear_depth)
    model.transfer(CMD_TILE_START, 0)


def run(model, descriptor):
    model.transfer(CMD_TRIANGLE, descriptor.encode())


def quads(model):
    return [word for word in model.output.quads if not (word >> 40)]


# TOP-LEFT RULE
def test_top_left_tie():
    # pixel 2 sample 0 sits at xs = 44, exactly on x = 44
    left = Descriptor(a0=1, b0=0, c0=-44)
    right = Descriptor(a0=-1, b0=0, c0=44)
    assert left.covers(2, 0, 0) and not right.covers(2, 0, 0)
    assert not left.covers(2, 0, 1) and right.covers(2, 0, 1)
    # ys = 16*3 + 4 = 52 for pixel row 3 sample 1
    top = Descriptor(a0=0, b0=1, c0=-52)
    bottom = Descriptor(a0=0, b0=-1, c0=52)
    assert top.covers(0, 3, 1) and not bottom.covers(0, 3, 1)


# DEPTH ROUNDING AND CLAMP
def test_round_half_even():
    assert round_depth(5 * 512 + 256) == 6
    assert round_depth(6 * 512 + 256) == 6
    assert round_depth(6 * 512 + 257) == 7
    assert round_depth(-256) == 0
    # 5.0 at pixel 0 sample 0, dz/dx of one half: pixel 1 is exactly 5.5
    descriptor = Descriptor(z0=5 << 8, dzdx=0x80, xr=0, yr=0, sr=0)
    assert descriptor.sample_depth(1, 0, 0) == 6
    assert descriptor.sample_depth(3, 0, 0) == 6
    assert descriptor.sample_depth(2, 0, 0) == 6
    assert descriptor.sample_depth(5, 0, 0) == 8


def test_clamp():
    assert round_depth(-257) == 0
    assert round_depth(0xFFFFFF * 512 + 255) == 0xFFFFFF
    assert round_depth(0xFFFFFF * 512 + 256) == 0xFFFFFF
    # 0.5 ties to 0, just above it rounds up, one pixel on goes below 0
    descriptor = Descriptor(z0=0x80, dzdx=-0x8000, xr=0, yr=0, sr=0)
    assert descriptor.sample_depth(0, 0, 0) == 0
    assert Descriptor(z0=0x81, dzdx=-0x8000).sample_depth(0, 0, 0) == 1
    assert descriptor.sample_depth(1, 0, 0) == 0
    descriptor = Descriptor(z0=0xFFFFFFFF, dzdx=-0x80000000, dzdy=0x7FFFFFFF, xr=0, yr=0, sr=0)
    assert descriptor.sample_depth(0, 31, 0) == 0xFFFFFF
    assert descriptor.sample_depth(31, 0, 0) == 0


# DEPTH REGISTER FILE
def test_hiz_far_plane():
    model = Model()
    tile(model)
    run(model, set_plane(rectangle((0, 3, 0, 3)), z24(0xFFFF80)))
    assert model.counters["blocks_culled"] == 0
    assert len(quads(model)) == 4
    assert model.depth[0] == [0xFFFF80, 0xFFFF80]
    assert model.hiz[0] == [0xFFFF, 0xFFFF]


def test_hiz_cull_and_stencil_safe():
    model = Model()
    tile(model)
    run(model, set_plane(rectangle((0, 7, 0, 3)), z24(0x800000)))
    assert model.hiz[0] == [0x8000, 0x8000] and model.hiz[1] == [0x8000, 0x8000]
    run(model, set_plane(rectangle((0, 7, 0, 3)), z24(0x810000)))
    assert model.counters["blocks_culled"] == 2
    run(model, set_plane(rectangle((0, 7, 0, 3), stencil_enable=1, op_zfail=3), z24(0x810000)))
    assert model.counters["blocks_culled"] == 2
    assert model.counters["quads_tested"] == 16


def test_corner_sliver_touches_one_sample():
    # the largest corner value is small, so an error of one bit in the block's edge bound drops the quad
    model = Model()
    for index, (edge, a, b) in enumerate(corner_edges()):
        bx, by = index % 8, index // 8
        box = (4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3)
        descriptor = corner_sliver(box, edge, a, b)
        covered = [(x, y, sample) for x in range(box[0], box[1] + 1) for y in range(box[2], box[3] + 1)
                   for sample in (0, 1) if descriptor.covers(x, y, sample)]
        assert len(covered) == 1
        assert model.block_range(descriptor, bx, by).touched
        corners = [descriptor.edge_value(edge, xs, ys) for xs in (64 * bx + 4, 64 * bx + 60)
                   for ys in (64 * by + 4, 64 * by + 60)]
        assert 0 < max(corners) < 64


# KILL DISTANCE
def kills_for_distance(count):
    """Two identical opaque triangles of count quads, the nearer second."""
    model = Model()
    tile(model)
    for depth in (0x900000, 0x800000):
        shape = rectangle((0, 15, 0, 15))
        if count == 63:
            set_edges(shape, [(-1, -1, 455), (0, 0, 1), (0, 0, 1)])
        run(model, set_plane(shape, z24(depth)))
    assert len(quads(model)) == 2 * count
    return [((word >> 20) & 0xFF, (word >> 12) & 0xFF, word & 0xF) for word in model.output.kills]


def test_kill_at_63():
    kills = kills_for_distance(63)
    assert kills
    assert all((killer - victim) & 0xFF == 63 for killer, victim, _ in kills)
    assert kills[0] == (63, 0, 0xF)


def test_no_kill_at_64():
    assert kills_for_distance(64) == []


def test_hiz_entry_minimum_one_code_above():
    model = Model()
    tile(model)
    run(model, set_plane(rectangle((0, 31, 0, 31), depth_func=4), z24(0xFFFE00)))
    assert model.counters["blocks_culled"] == 64 and model.counters["quads_tested"] == 0
    tile(model)
    run(model, set_plane(rectangle((0, 31, 0, 31)), z24(0xFFFE00)))
    assert all(entry == [0xFFFE, 0xFFFE] for entry in model.hiz)
    run(model, set_plane(rectangle((0, 31, 0, 31)), z24(0xFFFF00)))
    assert model.counters["blocks_culled"] == 128 and model.counters["quads_tested"] == 256


def test_hiz_right_block_lowers_entry():
    model = Model(32)
    tile(model)
    run(model, set_plane(rectangle((4, 7, 0, 3)), z24(0x400000)))
    assert model.hiz[0] == [0x4000, 0xFFFF]
    run(model, set_plane(rectangle((0, 7, 0, 3), depth_func=GREATER, depth_write=0, opaque=0), z24(0x800000)))
    assert model.counters["blocks_culled"] == 0
    assert [(word >> 8) & 0xF for word in quads(model)[4:]] == [2, 3, 2, 3]

    # the left block is touched but fails everywhere, so the right block alone may write
    tile(model)
    run(model, set_plane(rectangle((8, 15, 0, 3)), z24(0x800000)))
    assert model.hiz[1] == [0x8000, 0x8000]
    slope = set_plane(rectangle((8, 15, 0, 3)), z24(0x900000), -z24(0x400000))
    assert model.block_range(slope, 2, 0).tmin > 0x8000 and model.block_range(slope, 3, 0).tmin == 0
    run(model, slope)
    assert model.hiz[1] == [0x0000, 0x8000]


# BOUNDS OF THE TIMED COUNTERS
def test_hazard_bound():
    model = Model()
    tile(model)
    for _ in range(5):
        run(model, set_plane(rectangle((3, 3, 3, 3)), z24(0x100000)))
    assert model.hazard_bound == 12
    # the same pixel two and three quads back, and a quad four back
    model = Model()
    tile(model)
    for x in (0, 8, 0, 16, 24, 0, 8, 16, 24, 0):
        run(model, set_plane(rectangle((x, x, 0, 0), depth_test=0), z24(0x100000)))
    assert model.hazard_bound == 2 + 1
    model.axi_write(0x014, 1)
    assert model.hazard_bound == 0


def test_kill_bounds():
    model = Model()
    tile(model)
    run(model, set_plane(rectangle((0, 31, 0, 0), opaque=0), z24(0x800000)))
    run(model, set_plane(rectangle((0, 31, 1, 1), opaque=0), z24(0x800000)))
    run(model, set_plane(rectangle((0, 31, 0, 1)), z24(0x700000)))
    assert model.kills_made == 32 and model.quads_killed_whole == 32
    run(model, set_plane(rectangle((0, 1, 4, 5), opaque=0), z24(0x800000)))
    run(model, set_plane(rectangle((0, 0, 4, 5)), z24(0x700000)))
    assert model.kills_made == 33 and model.quads_killed_whole == 32
    model.idle = True
    assert model.counter_bounds(0x03C) == (0, 33)
    assert model.counter_bounds(0x034) == (0, 32)
    assert model.counter_bounds(0x02C) is None


# SUSTAINED WORKLOAD
@pytest.mark.parametrize("entries,culled,tested,hazard", [(32, 611, 10240, 223), (64, 893, 9512, 248)])
def test_workload_culls_kills_and_waits(entries, culled, tested, hazard):
    seed = {name: seed for name, _, seed in CASES}["workload"]
    case = Case("workload", seed, entries)
    case_workload(case)
    model = case.model
    assert model.counters["blocks_culled"] == culled
    assert model.counters["quads_tested"] == tested
    assert model.counters["quads_passed"] == 8169
    assert model.kills_made == 108
    assert model.hazard_bound == hazard


# HIZ IS INVISIBLE AT THE PORTS
class NoHiz(Model):
    def _load_tile(self, config):
        config.hiz_enable = 0
        super()._load_tile(config)


@pytest.mark.parametrize("name,build,seed", CASES)
def test_culling_changes_no_output(name, build, seed):
    reference = Case(name, seed, model=NoHiz())
    build(reference)
    for model in (Model(64), Model(32)):
        case = Case(name, seed, model=model)
        build(case)
        assert case.model.output == reference.model.output
