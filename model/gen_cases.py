#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hsr_model import (  # noqa: E402
    ALWAYS, CMD_NONE, CMD_TILE_END, CMD_TILE_START, CMD_TRIANGLE, COUNTERS, DECR, DECR_WRAP, DEPTH_MAX, EQUAL,
    GEQUAL, GREATER, INCR, INCR_WRAP, INVERT, KEEP, LEQUAL, LESS, NEVER, NOTEQUAL, REG_CLEAR_DEPTH,
    REG_CLEAR_STENCIL, REG_CONTROL, REG_COUNTER_CLEAR, REG_HAZARD_CYCLES, REG_ID, REG_KILLS_DROPPED, REG_KILLS_SENT,
    REG_QUADS_DROPPED, REG_QUADS_TESTED, REG_STATUS, REG_TILES, REG_TRIANGLES, REPLACE, ZERO,
    Descriptor, Model, to_unsigned,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# EVENT KINDS
EVENT_TRANSFER = 0
EVENT_WRITE = 1
EVENT_READ = 2
EVENT_IDLE = 3
EVENT_CLK_RESET = 4
EVENT_AXI_RESET = 5
EVENT_BOTH_RESET = 6
EVENT_READY_MODE = 7
EVENT_READY_HOLD = 8
EVENT_READ_RANGE = 9
EVENT_REPEAT = 10
EVENT_WRITE_MEET = 11
EVENT_TRANSFER_READ = 12
EVENT_SCRAMBLE = 13
EVENT_READ_EITHER = 14
EVENT_END = 15

# PARTNERS OF A WRITE
PARTNER_READ = 0
PARTNER_TRANSFER = 1
PARTNER_STREAM = 2
OFFSET_TOGETHER = -128

# OUTPUTS HIGH AT A RESET'S FALL
TRIGGER_TRI_READY = 1
TRIGGER_QUAD_VALID = 2
TRIGGER_KILL_VALID = 4
TRIGGER_RESPONSES = 8     # s_axi_bvalid and s_axi_rvalid

# KILL OUTCOMES FIXED BY THE CASE
# The model has no timing, so where the specification fixes a kill's outcome from timing that the case sets up,
# the case states it in bits 29:28 of the kill word.
PIN_BLOCK = 1             # applied before the victim leaves the block, no kill-port transfer
PIN_PORT = 2              # sent on the kill port, the victim transferred whole
PIN_SHIFT = 28

RESET_CYCLES = 4
HAZARD_CHAIN = 21900
FULL_MASK = 0xFFFFFFFF
TRANSFER_COUNT_EDGES = 2  # TRIANGLES and TILES take a transfer at the second clk edge after it
UNMAPPED = (0x018, 0x01C, 0x044, 0x048, 0x080, 0x100, 0x7FC, 0xFFC)


# GEOMETRY
def edge_through(first, second, third):
    """Edge through two vertices (1/16 pixel), positive on the side of the third."""
    (x0, y0), (x1, y1) = first, second
    a, b, c = y0 - y1, x1 - x0, x0 * y1 - x1 * y0
    if a * third[0] + b * third[1] + c < 0:
        a, b, c = -a, -b, -c
    return a, b, c


def set_edges(descriptor, edges):
    for index, (a, b, c) in enumerate(edges):
        setattr(descriptor, f"a{index}", a)
        setattr(descriptor, f"b{index}", b)
        setattr(descriptor, f"c{index}", c)


def triangle(vertices, box, **state):
    descriptor = Descriptor(**state)
    v0, v1, v2 = vertices
    set_edges(descriptor, [edge_through(v0, v1, v2), edge_through(v1, v2, v0), edge_through(v2, v0, v1)])
    descriptor.xmin, descriptor.xmax, descriptor.ymin, descriptor.ymax = box
    return descriptor


def rectangle(box, **state):
    descriptor = Descriptor(**state)
    descriptor.xmin, descriptor.xmax, descriptor.ymin, descriptor.ymax = box
    return descriptor


def cut_corner(box, corner, cut_x, cut_y, **state):
    """The box minus the triangle at one corner, cut_x and cut_y pixels along its sides."""
    xmin, xmax, ymin, ymax = box
    left, right, top, bottom = 16 * xmin, 16 * (xmax + 1), 16 * ymin, 16 * (ymax + 1)
    cx = left if corner in (0, 2) else right
    cy = top if corner in (0, 1) else bottom
    sx = 1 if cx == left else -1
    sy = 1 if cy == top else -1
    p1 = (cx + sx * int(16 * cut_x), cy)
    p2 = (cx, cy + sy * int(16 * cut_y))
    far = 8
    v1 = (p1[0] + far * (p1[0] - p2[0]), p1[1] + far * (p1[1] - p2[1]))
    v2 = (p2[0] + far * (p2[0] - p1[0]), p2[1] + far * (p2[1] - p1[1]))
    ox = right if cx == left else left
    oy = bottom if cy == top else top
    v3 = (ox + far * (ox - cx), oy + far * (oy - cy))
    return triangle((v1, v2, v3), box, **state)


def set_plane(descriptor, z, dzdx=0, dzdy=0):
    """Places the depth plane at a covered sample near the box centre."""
    descriptor.dzdx, descriptor.dzdy = dzdx, dzdy
    cx = (descriptor.xmin + descriptor.xmax) // 2
    cy = (descriptor.ymin + descriptor.ymax) // 2
    best = None
    for y in range(max(descriptor.ymin, 0), min(descriptor.ymax, 31) + 1):
        for x in range(max(descriptor.xmin, 0), min(descriptor.xmax, 31) + 1):
            for sample in (0, 1):
                if descriptor.covers(x, y, sample):
                    distance = abs(x - cx) + abs(y - cy)
                    if best is None or distance < best[0]:
                        best = (distance, x, y, sample)
    if best is None:
        best = (0, max(min(cx, 31), 0), max(min(cy, 31), 0), 0)
    _, descriptor.xr, descriptor.yr, descriptor.sr = best
    descriptor.z0 = z
    return descriptor


def depth_value(fraction):
    return int(fraction * 0xFFFFFF) & 0xFFFFFF


def z24(depth):
    """A 24-bit depth as unsigned 24.8."""
    return depth << 8


# CASE BUILDER
class Case:
    def __init__(self, name, seed, hiz_entries=64, model=None):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model if model is not None else Model(hiz_entries)
        self.stim = []
        self.prim = 0
        self.burst_start = 0
        self.last_transfer = None

    def _event(self, kind, gap, payload):
        assert 0 <= gap < 256
        self.stim.append((kind << 412) | (gap << 404) | payload)

    def next_prim(self):
        self.prim = (self.prim + 1) & 0xFFFF
        return self.prim

    # triangle port
    def transfer(self, command, data, gap=0):
        self._event(EVENT_TRANSFER, gap, (command << 402) | data)
        self.model.transfer(command, data)
        self.last_transfer = (command, data)

    def repeat(self, count, gap=0):
        """The last triangle-port transfer, count more times back to back."""
        assert self.last_transfer is not None and 0 < count < 1 << 16
        self._event(EVENT_REPEAT, gap, count)
        for _ in range(count):
            self.model.transfer(*self.last_transfer)

    def tri(self, descriptor, gap=0):
        if descriptor.prim_id == 0:
            descriptor.prim_id = self.next_prim()
        self.transfer(CMD_TRIANGLE, descriptor.encode(), gap)
        return descriptor

    def tri_pinned(self, descriptor, pin, gap=0):
        """A triangle whose kills must have the outcome pin."""
        first = len(self.model.output.kills)
        self.tri(descriptor, gap)
        assert len(self.model.output.kills) > first
        for index in range(first, len(self.model.output.kills)):
            self.model.output.kills[index] |= pin << PIN_SHIFT
        return descriptor

    def garbage(self):
        return self.rng.getrandbits(400)

    def tile_start(self, gap=0):
        self.transfer(CMD_TILE_START, self.garbage(), gap)

    def tile_end(self, gap=0):
        self.transfer(CMD_TILE_END, self.garbage(), gap)

    def no_command(self, gap=0):
        self.transfer(CMD_NONE, self.garbage(), gap)

    # register port
    def write(self, address, data, strobe=0xF, gap=0):
        self._event(EVENT_WRITE, gap, (strobe << 64) | (to_unsigned(data, 32) << 32) | address)
        self.model.axi_write(address, data, strobe)

    def write_unapplied(self, address, data, strobe=0xF, gap=0):
        """A write that a reset may cut, left out of the model."""
        self._event(EVENT_WRITE, gap, (strobe << 64) | (to_unsigned(data, 32) << 32) | address)

    def read(self, address, gap=0, mask=None):
        value, timing_mask = self.model.axi_read(address)
        if mask is None:
            mask = timing_mask
        self._event(EVENT_READ, gap, (mask << 96) | ((value & mask) << 32) | address)
        return value

    def read_exact(self, address, value, gap=0):
        """A read of a value that the case gives, where the model gives only a range."""
        self._event(EVENT_READ, gap, (FULL_MASK << 96) | (value << 32) | address)

    def read_range(self, address, least, greatest, gap=0):
        assert 0 <= least <= greatest < 1 << 32
        self._event(EVENT_READ_RANGE, gap, (greatest << 96) | (least << 32) | address)

    def read_either(self, address, first, second, by_write=False, gap=0):
        """A read that must return first or second; by_write picks first when the last write was accepted."""
        self._event(EVENT_READ_EITHER, gap, (int(by_write) << 128) | (second << 96) | (first << 32) | address)

    # requests that meet
    def _meet(self, address, data, strobe, partner, offset=0, read_address=0, before=0, after=0, mask=0,
              count=0, lead=0, command=0, gap=0):
        payload = ((command << 402) | (lead << 208) | (count << 192) | (mask << 160) | (after << 128)
                   | (before << 96) | (read_address << 80) | ((offset & 0xFF) << 72) | (partner << 68)
                   | (strobe << 64) | (to_unsigned(data, 32) << 32) | address)
        self._event(EVENT_WRITE_MEET, gap, payload)

    def write_meet_read(self, address, data, offset, read_address=None, strobe=0xF):
        """A write and a read accepted offset clk edges apart, or presented together."""
        read_address = address if read_address is None else read_address
        before, before_mask = self.model.axi_read(read_address)
        self.model.axi_write(address, data, strobe)
        after, after_mask = self.model.axi_read(read_address)
        self._meet(address, data, strobe, PARTNER_READ, offset, read_address, before, after, before_mask & after_mask)

    def write_meet_transfer(self, address, data, offset, command, strobe=0xF):
        """A write and a triangle-port command accepted offset clk edges apart; the command goes first at 0."""
        data_bits = self.last_transfer[1] if command == CMD_TRIANGLE else 0
        if offset <= 0:
            self.model.transfer(command, data_bits)
            self.model.axi_write(address, data, strobe)
        else:
            self.model.axi_write(address, data, strobe)
            self.model.transfer(command, data_bits)
        self._meet(address, data, strobe, PARTNER_TRANSFER, offset, command=command)

    def write_meet_stream(self, address, data, count, lead, read_address, strobe=0xF):
        """The last transfer count times back to back, with the write after lead of them. The bench reads
        read_address afterwards and checks it from the edges it saw. A COUNTER_CLEAR clears at the two clk
        edges after its accepting edge, so it keeps the transfers that the counter takes from the third on."""
        assert self.last_transfer is not None and lead < count <= 256
        before, _ = self.model.axi_read(read_address)
        self.model.axi_write(address, data, strobe)
        for _ in range(count):
            self.model.transfer(*self.last_transfer)
        self._meet(address, data, strobe, PARTNER_STREAM, 3 - TRANSFER_COUNT_EDGES, read_address, before,
                   count=count, lead=lead)

    def transfer_read(self, address, offset):
        """The last transfer again, and a read of TRIANGLES or TILES accepted offset clk edges later. The
        read shows the transfer only when the counter took it at an earlier edge."""
        assert address in (REG_TRIANGLES, REG_TILES) and 0 < offset < 256
        before = self.model.counters[COUNTERS[address]]
        self.model.transfer(*self.last_transfer)
        value = self.model.counters[COUNTERS[address]] if offset > TRANSFER_COUNT_EDGES else before
        self._event(EVENT_TRANSFER_READ, 0, (offset << 128) | (FULL_MASK << 96) | (value << 32) | address)

    def config(self, control=None, clear_depth=None, clear_stencil=None):
        if control is not None:
            self.write(REG_CONTROL, control)
        if clear_depth is not None:
            self.write(REG_CLEAR_DEPTH, clear_depth)
        if clear_stencil is not None:
            self.write(REG_CLEAR_STENCIL, clear_stencil)

    def check_registers(self):
        for address in (REG_ID, REG_CONTROL, REG_CLEAR_DEPTH, REG_CLEAR_STENCIL, REG_STATUS, REG_COUNTER_CLEAR):
            self.read(address)

    def check_counters(self):
        self.read(REG_STATUS)
        for address in sorted(COUNTERS):
            bounds = self.model.counter_bounds(address)
            if bounds is None:
                self.read(address)
            else:
                self.read_range(address, *bounds)

    def clear_counters(self):
        self.write(REG_COUNTER_CLEAR, 1)

    def wait_idle(self, gap=0, check=True, limit=0):
        self._event(EVENT_IDLE, gap, limit)
        self.model.idle = True
        self.burst_start = self.model.test_index
        if check:
            self.check_counters()

    def burst_limit(self):
        """Cycles allowed from the first transfer since the last wait to the last quad out."""
        quads = self.model.test_index - self.burst_start
        limit = quads + quads // 16 + 64
        assert limit < 1 << 16
        return limit

    # resets
    # A trigger holds the fall back to the first falling clk edge at which every output it names is high. With
    # present, the bench presents the next event, a transfer, from the second falling clk edge of the pulse, so that
    # the third edge that samples rst_n low is the first to see it.
    @staticmethod
    def _reset_word(delay, length, clk_length=0, phase=0, trigger=0, present=False):
        return ((int(present) << 54) | (trigger << 50) | (phase << 48) | (clk_length << 32) | (delay << 16)
                | length)

    def clk_reset(self, delay, length=RESET_CYCLES, trigger=0, present=False):
        assert not present or length >= 3
        self._event(EVENT_CLK_RESET, 0, self._reset_word(delay, length, trigger=trigger, present=present))
        self.model.end_segment()
        self.model.reset_clk()
        self.burst_start = 0

    def axi_reset(self, delay, length=RESET_CYCLES, phase=0, trigger=0):
        self._event(EVENT_AXI_RESET, 0, self._reset_word(delay, length, phase=phase, trigger=trigger))
        self.model.reset_axi()

    def both_reset(self, delay, length=RESET_CYCLES, clk_length=0, phase=0, trigger=0):
        """Both resets from one falling edge; clk_length gives rst_n its own length in clk cycles."""
        self._event(EVENT_BOTH_RESET, 0, self._reset_word(delay, length, clk_length, phase, trigger))
        self.model.end_segment()
        self.model.reset_both()
        self.burst_start = 0

    def scramble(self, cycles):
        """Random traffic with unchecked outputs; a reset of both domains must follow."""
        self._event(EVENT_SCRAMBLE, 0, cycles)

    # quad port
    def ready(self, probability, seed=0):
        self._event(EVENT_READY_MODE, 0, (seed << 8) | probability)

    def hold(self, cycles, gap=0):
        self._event(EVENT_READY_HOLD, gap, cycles)

    def hold_pulse(self, cycles, after, gap=0):
        """quad_ready low for a number of cycles, high for one, then low for after more."""
        assert after > 0
        self._event(EVENT_READY_HOLD, gap, (after << 32) | cycles)

    def hold_responses(self, cycles, gap=0):
        """s_axi_bready and s_axi_rready low for a number of cycles."""
        self._event(EVENT_READY_HOLD, gap, (1 << 16) | cycles)

    # files
    def finish(self, out_root):
        self._event(EVENT_END, 0, 0)
        folder = os.path.join(out_root, self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "stim.hex"), self.stim, 104)
        write_hex(os.path.join(folder, "quads.hex"), self.model.output.quads, 12)
        write_hex(os.path.join(folder, "kills.hex"), self.model.output.kills, 8)
        return self.summary()

    def summary(self):
        quads = sum(1 for word in self.model.output.quads if not (word >> 47) & 1)
        markers = sum(1 for word in self.model.output.quads if (word >> 40) & 1)
        kills = sum(1 for word in self.model.output.kills if not (word >> 31) & 1)
        segments = 1 + sum(1 for word in self.model.output.quads if (word >> 47) & 1)
        counters = self.model.counters
        return (self.name, len(self.stim), quads - markers, markers, kills, segments, counters["quads_tested"],
                counters["blocks_culled"], self.model.hazard_bound)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# TRIANGLE MIXES
def random_box(rng, low, high):
    width = rng.randint(low, high)
    height = rng.randint(low, high)
    x0 = rng.randint(0, 32 - width)
    y0 = rng.randint(0, 32 - height)
    return x0, x0 + width - 1, y0, y0 + height - 1


def opaque_shape(rng, box, **state):
    """A rectangle or a rectangle with one corner cut, so most blocks are full."""
    xmin, xmax, ymin, ymax = box
    if rng.random() < 0.4:
        return rectangle(box, **state)
    width, height = xmax - xmin + 1, ymax - ymin + 1
    cut_x = rng.uniform(0.3, 0.9) * width
    cut_y = rng.uniform(0.3, 0.9) * height
    return cut_corner(box, rng.randrange(4), cut_x, cut_y, **state)


def random_vertices(rng, box):
    xmin, xmax, ymin, ymax = box
    while True:
        vertices = [(rng.randint(16 * xmin - 64, 16 * (xmax + 1) + 64),
                     rng.randint(16 * ymin - 64, 16 * (ymax + 1) + 64)) for _ in range(3)]
        (x0, y0), (x1, y1), (x2, y2) = vertices
        if abs((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)) > 256:
            return vertices


def layer_triangle(rng, depth, **state):
    box = random_box(rng, 12, 32)
    descriptor = opaque_shape(rng, box, depth_func=LESS, depth_test=1, depth_write=1, opaque=1, **state)
    slope = 0x4000
    return set_plane(descriptor, z24(depth), rng.randint(-slope, slope), rng.randint(-slope, slope))


def random_state(rng):
    state = dict(
        depth_func=rng.randrange(8),
        depth_test=int(rng.random() < 0.85),
        depth_write=int(rng.random() < 0.7),
        stencil_enable=int(rng.random() < 0.35),
        stencil_func=rng.randrange(8),
        stencil_ref=rng.getrandbits(8),
        read_mask=rng.choice((0xFF, 0x0F, 0xF0, rng.getrandbits(8))),
        write_mask=rng.choice((0xFF, 0x00, 0x0F, rng.getrandbits(8))),
        op_sfail=rng.randrange(8),
        op_zfail=rng.randrange(8),
        op_zpass=rng.randrange(8),
        opaque=int(rng.random() < 0.6),
        reserved=rng.getrandbits(22),
    )
    if rng.random() < 0.5:
        state["depth_func"] = LESS
    return state


def random_triangle(rng, state):
    kind = rng.random()
    if kind < 0.3:
        box = random_box(rng, 2, 32)
        descriptor = opaque_shape(rng, box, **state)
    elif kind < 0.85:
        box = random_box(rng, 1, 32)
        descriptor = triangle(random_vertices(rng, box), box, **state)
    else:
        # large or reversed boxes, and edges clipped to the tile
        box = (rng.randrange(32), rng.randrange(32), rng.randrange(32), rng.randrange(32))
        descriptor = triangle(random_vertices(rng, (0, 31, 0, 31)), box, **state)
    slope = rng.choice((0x100, 0x4000, 0x40000, 0x400000))
    depth = rng.randrange(0x1000000)
    return set_plane(descriptor, z24(depth) | rng.getrandbits(8), rng.randint(-slope, slope),
                     rng.randint(-slope, slope))


# SCENE
def plane_through(descriptor, vertices, depths):
    """The depth plane through three vertices (1/16 pixel) that carry 24-bit depths."""
    (x0, y0), (x1, y1), (x2, y2) = [(x / 16, y / 16) for x, y in vertices]
    d0, d1, d2 = depths
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    slope_x = ((d1 - d0) * (y2 - y0) - (d2 - d0) * (y1 - y0)) / area
    slope_y = ((x1 - x0) * (d2 - d0) - (x2 - x0) * (d1 - d0)) / area
    set_plane(descriptor, 0, round(256 * slope_x), round(256 * slope_y))
    x = descriptor.xr + (1 - descriptor.sr) / 2
    y = descriptor.yr + (1 - descriptor.sr) / 2
    depth = d0 + slope_x * (x - x0) + slope_y * (y - y0)
    descriptor.z0 = round(256 * min(max(depth, 0), DEPTH_MAX))
    return descriptor


def scene_triangle(vertices, depths):
    """An opaque LESS triangle binned to the tile, or None if its box misses the tile."""
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    box = (max(min(xs) // 16, 0), min(max(xs) // 16, 31), max(min(ys) // 16, 0), min(max(ys) // 16, 31))
    if box[0] > box[1] or box[2] > box[3]:
        return None
    return plane_through(triangle(vertices, box), vertices, depths)


def background(rng):
    """Two far triangles of a quad whose corners lie 2 to 12 pixels outside the tile."""
    outside = [(-12, -2), (34, 44)]
    corners = [(16 * rng.randint(*outside[i in (1, 2)]), 16 * rng.randint(*outside[i in (2, 3)]))
               for i in range(4)]
    depths = [rng.randint(0xD00000, 0xFC0000) for _ in range(4)]
    halves = ((0, 1, 2), (0, 2, 3)) if rng.random() < 0.5 else ((0, 1, 3), (1, 2, 3))
    return [scene_triangle([corners[i] for i in half], [depths[i] for i in half]) for half in halves]


def occluder(rng):
    slope = 0x10000
    shape = opaque_shape(rng, random_box(rng, 10, 28))
    return [set_plane(shape, z24(rng.randint(0x080000, 0x400000)), rng.randint(-slope, slope),
                      rng.randint(-slope, slope))]


def mesh(rng):
    """A tilted, bumpy grid of 4- to 12-pixel cells, two triangles a cell, drawn row by row."""
    width, height = rng.randint(12, 32), rng.randint(12, 32)
    left, top = rng.randint(-8, 40 - width), rng.randint(-8, 40 - height)
    cell_width, cell_height = rng.randint(4, 12), rng.randint(4, 12)
    columns, rows = -(-width // cell_width), -(-height // cell_height)
    jitter = 4 * min(cell_width, cell_height)
    base = rng.randint(0x200000, 0xE00000)
    tilt_x, tilt_y = rng.randint(-0x4000, 0x4000), rng.randint(-0x4000, 0x4000)
    grid = {}
    for j in range(rows + 1):
        for i in range(columns + 1):
            x = 16 * (left + i * cell_width) + rng.randint(-jitter, jitter)
            y = 16 * (top + j * cell_height) + rng.randint(-jitter, jitter)
            depth = base + tilt_x * (x // 16 - left) + tilt_y * (y // 16 - top) + rng.randint(-0x40000, 0x40000)
            grid[i, j] = ((x, y), depth)
    triangles = []
    for j in range(rows):
        for i in range(columns):
            a, b, c, d = grid[i, j], grid[i + 1, j], grid[i + 1, j + 1], grid[i, j + 1]
            for corners in (((a, b, c), (a, c, d)) if (i + j) % 2 else ((a, b, d), (b, c, d))):
                triangles.append(scene_triangle([p for p, _ in corners], [z for _, z in corners]))
    return [t for t in triangles if t is not None]


def small_triangle(rng):
    extent = rng.randint(1, 4)
    x0, y0 = rng.randint(0, 32 - extent), rng.randint(0, 32 - extent)
    while True:
        vertices = [(rng.randint(16 * x0, 16 * (x0 + extent)), rng.randint(16 * y0, 16 * (y0 + extent)))
                    for _ in range(3)]
        (xa, ya), (xb, yb), (xc, yc) = vertices
        if abs((xb - xa) * (yc - ya) - (xc - xa) * (yb - ya)) >= 64:
            break
    depth = rng.randint(0x100000, 0xF00000)
    return [scene_triangle(vertices, [depth + rng.randint(-0x1000, 0x1000) for _ in range(3)])]


# CASES
def case_workload(case):
    rng = case.rng
    case.ready(255)
    for _ in range(16):
        case.tile_start()
        objects = [background(rng)]
        objects += [occluder(rng) for _ in range(rng.randint(1, 3))]
        objects += [mesh(rng) for _ in range(rng.randint(1, 2))]
        objects += [small_triangle(rng) for _ in range(rng.randint(6, 16))]
        rng.shuffle(objects)
        for triangles in objects:
            for descriptor in triangles:
                case.tri(descriptor)
        case.tile_end()
    case.wait_idle()


def case_registers(case):
    rng = case.rng
    case.ready(255)

    # reset values, unmapped reads
    case.check_registers()
    case.check_counters()
    for address in UNMAPPED:
        case.read(address)

    # read-write registers, byte strobes
    case.write(REG_CONTROL, 0xFFFFFFFF)
    case.read(REG_CONTROL)
    case.write(REG_CONTROL, 0x0)
    case.read(REG_CONTROL)
    case.write(REG_CONTROL, 0x2, strobe=0xE)
    case.read(REG_CONTROL)
    case.write(REG_CONTROL, 0xFFFFFF02, strobe=0x1)
    case.read(REG_CONTROL)
    case.write(REG_CLEAR_DEPTH, 0x12345678)
    case.read(REG_CLEAR_DEPTH)
    for strobe in (0x1, 0x2, 0x4, 0x8, 0x6, 0x0):
        case.write(REG_CLEAR_DEPTH, rng.getrandbits(32), strobe=strobe)
        case.read(REG_CLEAR_DEPTH)
    case.write(REG_CLEAR_STENCIL, 0xFFFFFFA5)
    case.read(REG_CLEAR_STENCIL)
    case.write(REG_CLEAR_STENCIL, 0x0000FF3C, strobe=0x2)
    case.read(REG_CLEAR_STENCIL)
    case.write(REG_CLEAR_STENCIL, 0x3C, strobe=0x1)
    case.read(REG_CLEAR_STENCIL)

    # read-only and unmapped writes are ignored
    for address in (REG_ID, REG_STATUS) + tuple(sorted(COUNTERS)) + UNMAPPED[:4]:
        case.write(address, 0xFFFFFFFF)
    case.check_registers()
    case.check_counters()
    for address in UNMAPPED[:4]:
        case.read(address)

    # traffic with culling and no kills, exact counters
    case.config(control=0x1, clear_depth=0x800000, clear_stencil=0x3C)
    case.tile_start()
    near = set_plane(rectangle((0, 31, 0, 15), depth_func=LESS), z24(0x200000))
    case.tri(near)
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=LESS, opaque=1), z24(0x400000), 0x100, 0x80))
    case.no_command()
    case.tri(set_plane(cut_corner((4, 27, 2, 29), 1, 10, 12, depth_func=LEQUAL), z24(0x100000), -0x800, 0x400))
    case.read(REG_STATUS)
    case.tile_end()
    case.no_command(gap=3)
    case.wait_idle()

    # the tile start copies CONTROL: HiZ off culls nothing, then kills on
    case.config(control=0x0)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x700000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x780000)))
    case.tile_end()
    case.wait_idle()
    case.config(control=0x2)
    case.tile_start()
    case.tri(set_plane(rectangle((8, 15, 8, 23)), z24(0x700000)))
    case.tri(set_plane(rectangle((8, 15, 8, 23)), z24(0x600000)))
    case.tile_end()
    case.wait_idle()

    # counter writes, partial clears and the clear
    for address in sorted(COUNTERS):
        case.write(address, 0)
    case.check_counters()
    case.write(REG_COUNTER_CLEAR, 0xFFFFFFFE)
    case.check_counters()
    case.write(REG_COUNTER_CLEAR, 0xFFFFFFFF, strobe=0xE)
    case.check_counters()
    case.read(REG_COUNTER_CLEAR)
    case.clear_counters()
    case.check_counters()
    case.read(REG_COUNTER_CLEAR)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 7, 0, 7)), z24(0x100000)))
    case.tile_end()
    case.wait_idle()
    case.check_registers()


def hazard_pair(case, slot, distance, writer_first, writer, reader):
    """Writer and reader meet on one quad, distance quads apart at the depth test."""
    x0 = 8 * (slot % 4)
    y0 = 4 * (slot // 4)
    region = (x0, x0 + 7, y0, y0 + 3)
    order = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (3, 0), (2, 1), (3, 1)]
    if writer_first:
        qx, qy = order[8 - distance]
        single = (x0 + 2 * qx, x0 + 2 * qx + 1, y0 + 2 * qy, y0 + 2 * qy + 1)
        first, second = writer(region), reader(single)
    else:
        qx, qy = order[distance - 1]
        single = (x0 + 2 * qx, x0 + 2 * qx + 1, y0 + 2 * qy, y0 + 2 * qy + 1)
        first, second = writer(single), reader(region)
    case.tri(first)
    case.tri(second)


def diagonal_split(case, bx, by, depth_upper, depth_lower):
    x0, y0 = 4 * bx, 4 * by
    box = (x0, x0 + 3, y0, y0 + 3)
    upper = rectangle(box, depth_func=LESS)
    set_edges(upper, [(1, -1, -16 * (x0 - y0)), (0, 0, 1), (0, 0, 1)])
    lower = rectangle(box, depth_func=LESS)
    set_edges(lower, [(-1, 1, 16 * (x0 - y0)), (0, 0, 1), (0, 0, 1)])
    case.tri(set_plane(upper, z24(depth_upper), 0x300, -0x100))
    case.tri(set_plane(lower, z24(depth_lower), -0x200, 0x100))


def case_hazards(case):
    case.ready(255)

    # depth: writer at 0.25 over a 0.5 clear, read-only reader at 0.375 must fail
    case.config(control=0x2, clear_depth=0x800000, clear_stencil=0x00)
    case.tile_start()
    slot = 0
    for writer_first in (True, False):
        for distance in range(1, 6):
            hazard_pair(
                case, slot, distance, writer_first,
                lambda box: set_plane(rectangle(box, depth_func=LESS, opaque=0), z24(0x400000), 0x40, 0x40),
                lambda box: set_plane(rectangle(box, depth_func=LESS, depth_write=0, opaque=0), z24(0x600000)))
            slot += 1
    # opaque readers nearer than the writer kill it at short distance
    for distance in range(1, 6):
        hazard_pair(
            case, slot, distance, True,
            lambda box: set_plane(rectangle(box, depth_func=LESS), z24(0x400000)),
            lambda box: set_plane(cut_corner(box, 3, 1, 1, depth_func=LESS, depth_write=0), z24(0x300000)))
        slot += 1
    case.tile_end()

    # stencil: writer replaces 0x5A, reader tests EQUAL 0x5A with depth off, a second reader
    # tests EQUAL 0 and must fail
    case.tile_start()
    slot = 0
    writer_state = dict(depth_test=0, depth_write=0, stencil_enable=1, stencil_func=ALWAYS, stencil_ref=0x5A,
                        op_zpass=REPLACE, opaque=0)
    for writer_first in (True, False):
        for distance in range(1, 6):
            reference = 0x5A if distance % 2 else 0x00
            reader_state = dict(depth_test=0, depth_write=0, stencil_enable=1, stencil_func=EQUAL,
                                stencil_ref=reference, op_sfail=INCR, op_zpass=DECR, opaque=0)
            hazard_pair(case, slot, distance, writer_first,
                        lambda box: set_plane(rectangle(box, **writer_state), z24(0x100000)),
                        lambda box: set_plane(rectangle(box, **reader_state), z24(0x100000)))
            slot += 1
    # a write mask that keeps the reference bits makes the reader see the old stencil
    for distance in range(1, 6):
        masked = dict(writer_state, write_mask=0xF0)
        reader_state = dict(depth_test=0, stencil_enable=1, stencil_func=EQUAL, stencil_ref=0x50,
                            read_mask=0xFF, op_sfail=KEEP, opaque=0)
        hazard_pair(case, slot, distance, True,
                    lambda box: set_plane(rectangle(box, **masked), z24(0x100000)),
                    lambda box: set_plane(rectangle(box, **reader_state), z24(0x100000)))
        slot += 1
    case.tile_end()

    # separate triangles between writer and reader, and one sample each of a shared pixel
    case.tile_start()
    for index, distance in enumerate(range(1, 6)):
        x = 4 * index
        case.tri(set_plane(rectangle((x, x + 1, 24, 25), depth_func=LESS), z24(0x500000)))
        for filler in range(distance - 1):
            y = 28 + 2 * (filler % 2)
            case.tri(set_plane(rectangle((x + 2, x + 3, y, y + 1)), z24(0x300000)))
        case.tri(set_plane(rectangle((x, x, 24, 24), depth_func=GREATER, depth_write=0, opaque=0), z24(0x600000)))

        sums = 16 * (x + 26) + 16
        sample0 = rectangle((x, x, 26, 26), depth_func=LESS)
        set_edges(sample0, [(1, 1, -sums), (0, 0, 1), (0, 0, 1)])
        sample1 = rectangle((x, x, 26, 26), depth_func=GREATER, depth_write=0, opaque=0)
        set_edges(sample1, [(-1, -1, sums), (0, 0, 1), (0, 0, 1)])
        case.tri(set_plane(sample0, z24(0x500000)))
        case.tri(set_plane(sample1, z24(0x600000)))
    case.tile_end()
    case.wait_idle()

    # fresh tile of diagonal-split blocks, no pixel shared, no hazard wait allowed, one quad a cycle
    case.clear_counters()
    case.config(control=0x3, clear_depth=0xFFFFFF)
    case.tile_start()
    for by in range(8):
        for bx in range(8):
            diagonal_split(case, bx, by, 0x200000 + 0x1000 * (8 * by + bx), 0x300000 + 0x800 * (8 * by + bx))
    case.tile_end()
    case.wait_idle(limit=case.burst_limit())

    # two-pixel columns, then rows, on each side of the blocks: the quad mask must leave out the
    # block's other half, or the tile takes half as long again
    for vertical in (True, False):
        for offset in (0, 2):
            case.tile_start()
            for layer in range(3):
                for index in range(8):
                    band = (4 * index + offset, 4 * index + offset + 1)
                    box = band + (0, 31) if vertical else (0, 31) + band
                    case.tri(set_plane(rectangle(box, opaque=0), z24(0x800000 - 0x10000 * layer - 0x1000 * index)))
            case.tile_end()
            case.wait_idle(limit=case.burst_limit())

    # One pixel under a long run of one-quad triangles that fail the depth test. Each quad after the
    # first waits three cycles for the one ahead, so HAZARD_CYCLES passes 0x10000 and uses the carries
    # out of its two low bytes. The front end keeps a quad waiting, and 32 cycles are allowed for the
    # pipeline to fill.
    case.clear_counters()
    case.config(control=0x3, clear_depth=0x400000)
    case.tile_start()
    case.tri(set_plane(rectangle((9, 9, 9, 9), depth_func=LESS, opaque=0), z24(0x400000)))
    case.repeat(HAZARD_CHAIN - 1)
    case.tile_end()
    case.wait_idle()
    bound = case.model.hazard_bound
    assert bound == 3 * (HAZARD_CHAIN - 1) > 0x10000 + 32
    case.read_range(REG_HAZARD_CYCLES, bound - 32, bound)


def single_pixel(x, y, depth, **state):
    return set_plane(rectangle((x, x, y, y), depth_func=LESS, **state), z24(depth))


def case_kills(case):
    rng = case.rng
    case.ready(255)
    case.config(control=0x3, clear_depth=0xFFFFFF)

    # kills of launched quads
    case.tile_start()
    case.tri(set_plane(rectangle((0, 7, 0, 7)), z24(0x900000)))
    case.tri(set_plane(cut_corner((0, 7, 0, 7), 0, 5, 3), z24(0x800000)), gap=60)
    case.tri(set_plane(rectangle((16, 27, 0, 11)), z24(0x900000), 0x200, 0))
    case.tri(set_plane(cut_corner((16, 27, 0, 11), 2, 6, 6), z24(0x880000), -0x100, 0x300), gap=40)
    case.tile_end()

    # kills of queued quads: the first triangle is dropped whole, the next loses some lanes
    case.hold(300)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 7, 8, 15)), z24(0x900000)))
    case.tri(set_plane(rectangle((0, 7, 8, 15)), z24(0x800000)))
    case.tri(set_plane(cut_corner((0, 7, 8, 15), 3, 6, 5), z24(0x700000)))
    case.tri(set_plane(rectangle((8, 15, 8, 11), opaque=0), z24(0x600000)))
    case.tri(set_plane(rectangle((8, 15, 8, 11)), z24(0x500000)))
    case.tile_end()
    case.wait_idle()

    # kill FIFO overflow: each killer quad kills four launched victims
    case.tile_start()
    for qy in range(2):
        for qx in range(4):
            for p in range(4):
                case.tri(single_pixel(2 * qx + (p & 1), 16 + 2 * qy + (p >> 1), 0xA00000 - 0x100 * p))
    case.tri(set_plane(rectangle((0, 7, 16, 19)), z24(0x200000)), gap=80)
    # a victim read out but held on the quad port keeps its kill at the FIFO head
    case.tri(set_plane(rectangle((12, 15, 16, 19)), z24(0x900000)))
    case.hold(40)
    case.tri(set_plane(rectangle((12, 15, 16, 19)), z24(0x100000)), gap=6)
    case.tile_end()
    case.wait_idle()

    # two identical full-tile opaque triangles, nearer second: tag distance 256, no kill
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x900000), 0x100, 0x100))
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x800000), 0x100, 0x100))
    case.tile_end()
    case.wait_idle()

    # victims exactly 63 tags back (kill) and 64 tags back (none)
    case.tile_start()
    for depth in (0x900000, 0x800000):
        shape = rectangle((0, 15, 0, 15))
        set_edges(shape, [(-1, -1, 455), (0, 0, 1), (0, 0, 1)])
        case.tri(set_plane(shape, z24(depth)))
    for depth in (0x900000, 0x800000):
        case.tri(set_plane(rectangle((16, 31, 0, 15)), z24(depth)))
    case.tile_end()
    case.wait_idle()

    # two quads with one tag at the launch model: the kill must reach the later one
    case.tile_start()
    case.tri(set_plane(rectangle((0, 1, 0, 1)), z24(0x900000)))
    case.tri(set_plane(rectangle((2, 31, 0, 1), opaque=0), z24(0xA00000)))
    case.tri(set_plane(rectangle((0, 31, 2, 31), opaque=0), z24(0xA00000)))
    case.tri(set_plane(rectangle((10, 11, 10, 11)), z24(0x800000)))
    case.tri(set_plane(rectangle((10, 11, 10, 11)), z24(0x700000)), gap=2)
    case.tile_end()
    case.wait_idle()

    # kills without pixel 0 that reach the queue as their victim is read out: quad_ready held low
    # over a stream of filler quads delays the victim by one more cycle each time
    for killer in ((25, 25, 24, 25), (24, 25, 25, 25), (25, 25, 25, 25)):
        for hold in range(8):
            case.tile_start()
            case.tri(set_plane(rectangle((0, 15, 0, 7), opaque=0), z24(0x900000)))
            case.hold(hold, gap=20)
            case.tri(set_plane(rectangle((24, 25, 24, 25)), z24(0x800000)))
            case.tri(set_plane(rectangle(killer), z24(0x700000)))
            case.tile_end()
            case.wait_idle(check=False)

    # kills disabled by the tile's copy of CONTROL
    case.config(control=0x1)
    case.tile_start()
    for _ in range(4):
        box = random_box(rng, 6, 12)
        case.tri(set_plane(rectangle(box), z24(0x800000 - rng.randrange(0x100000))))
    case.config(control=0x3)
    case.tile_end()
    case.wait_idle()

    # Every killer quad of a full-width band names two launched victims, its own upper and lower pixel
    # rows drawn 32 and 16 tags earlier. The kill port sends one kill a cycle, so the FIFO overflows on
    # most killers and more than 256 kills are dropped in the run.
    for _ in range(2):
        case.tile_start()
        for qy in range(16):
            y = 2 * qy
            case.tri(set_plane(rectangle((0, 31, y, y), opaque=0), z24(0x800000)))
            case.tri(set_plane(rectangle((0, 31, y + 1, y + 1), opaque=0), z24(0x800000)))
            case.tri(set_plane(rectangle((0, 31, y, y + 1)), z24(0x700000)))
        case.tile_end()
    case.wait_idle()


def case_tiles(case):
    rng = case.rng
    case.ready(255)
    case.config(control=0x3, clear_depth=0x600000, clear_stencil=0x11)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 7)), z24(0x500000)))
    case.tri(set_plane(rectangle((0, 31, 8, 15), depth_func=LESS), z24(0x700000)))
    case.tile_end()

    # the next tile's registers are written while the tail waits behind quad_ready low
    case.tile_start()
    case.hold(400)
    case.tri(set_plane(rectangle((0, 15, 16, 25), stencil_enable=1, stencil_func=EQUAL, stencil_ref=0x11,
                                 op_zpass=INCR), z24(0x5FF000), 0x80, 0x80))
    case.tri(set_plane(rectangle((16, 31, 16, 26), depth_func=LEQUAL), z24(0x600000), -0x10, 0x20))
    case.config(control=0x1, clear_depth=0x300000, clear_stencil=0x22)
    case.tile_end()
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 16, 31), depth_func=GREATER, stencil_enable=1, stencil_func=EQUAL,
                                 stencil_ref=0x22, op_sfail=ZERO, op_zpass=INCR), z24(0x400000), 0x80, -0x40))
    case.tri(set_plane(rectangle((0, 31, 0, 15), depth_func=LESS), z24(0x300000)))
    case.tri(set_plane(rectangle((0, 31, 0, 15), depth_func=LEQUAL), z24(0x300000)))
    case.tile_end()
    case.wait_idle()

    # empty tiles, back-to-back markers, a second tile start, discarded commands
    case.tile_start()
    case.tile_end()
    case.tile_end()
    case.no_command()
    case.tile_start()
    case.tri(set_plane(rectangle((4, 9, 4, 9)), z24(0x200000)))
    case.tile_start()
    case.tri(set_plane(rectangle((4, 9, 4, 9)), z24(0x380000)))
    case.tile_end()
    case.config(clear_depth=0x000000)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=GEQUAL), z24(0x000000)))
    case.tile_end()
    case.wait_idle()

    # tiles back to back with random clear values and functions
    for _ in range(6):
        case.config(control=rng.randrange(4), clear_depth=rng.randrange(0x1000000), clear_stencil=rng.getrandbits(8))
        case.tile_start()
        function = rng.randrange(8)
        for _ in range(3):
            box = random_box(rng, 4, 16)
            state = dict(depth_func=function, stencil_enable=1, stencil_func=rng.randrange(8),
                         stencil_ref=rng.getrandbits(8), op_zpass=INCR, op_zfail=DECR, op_sfail=INVERT)
            case.tri(set_plane(opaque_shape(rng, box, **state), z24(rng.randrange(0x1000000)),
                               rng.randint(-0x8000, 0x8000), rng.randint(-0x8000, 0x8000)))
        case.tile_end()
    case.wait_idle()


def corner_edges():
    """Edge slot and slopes: small and large, all four signs, many low bits set."""
    magnitudes = ((2, 3), (6, 1), (0x7FFF, 0x2AAA), (0x5556, 0x7FFE))
    for edge in range(3):
        for a_sign, b_sign in ((1, 1), (-1, 1), (1, -1), (-1, -1)):
            for a, b in magnitudes[:2] if a_sign != b_sign else magnitudes:
                yield edge, a_sign * a, b_sign * b


def corner_sliver(box, edge, a, b):
    """One edge through the block near the corner where it is largest, so that one sample is inside."""
    xmin, _, ymin, _ = box
    xs = 16 * xmin + (60 if a > 0 else 4)
    ys = 16 * ymin + (60 if b > 0 else 4)
    # The corner is a sample when both slopes point the same way, else the nearest sample is 8 steps in.
    margin = 1 if (a > 0) == (b > 0) else 8 * min(abs(a), abs(b)) + 1
    edges = [(0, 0, 1), (0, 0, 1), (0, 0, 1)]
    edges[edge] = (a, b, margin - a * xs - b * ys)
    descriptor = rectangle(box, depth_func=LESS, opaque=0)
    set_edges(descriptor, edges)
    return descriptor


def case_depth(case):
    rng = case.rng
    case.ready(255)

    # flat planes across the top half of the range over a cleared tile
    case.config(control=0x3, clear_depth=0xFFFFFF)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0xC00000)))
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0x7FFFFF)))
    case.tri(set_plane(rectangle((16, 31, 0, 15)), z24(0xFFFFFF)))
    case.tri(set_plane(rectangle((16, 31, 0, 15), depth_func=LEQUAL), z24(0xFFFFFF)))
    case.tri(set_plane(rectangle((0, 31, 16, 31), depth_func=LEQUAL), z24(0xFFFFFF)))
    case.tri(set_plane(rectangle((0, 31, 16, 31)), z24(0xC00000)))
    case.tri(set_plane(rectangle((0, 31, 16, 31)), z24(0xBFFFFF) | 0x80))
    case.tri(set_plane(rectangle((0, 31, 16, 31), depth_func=GREATER, depth_write=0), z24(0x7FFFFF)))
    case.tile_end()

    # slopes below 0 and above the far plane, the clamp, and extreme slopes
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 7), depth_func=ALWAYS), 0x000080, -0x8000, 0x100))
    case.tri(set_plane(rectangle((0, 31, 8, 15), depth_func=ALWAYS), z24(0xFFFF00), 0x8000, -0x100))
    case.tri(set_plane(rectangle((0, 31, 16, 23), depth_func=ALWAYS), z24(0x800000), 0x7FFFFFFF, -0x80000000))
    case.tri(set_plane(rectangle((0, 31, 24, 31), depth_func=ALWAYS), 0xFFFFFFFF, -0x80000000, 0x7FFFFFFF))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=LEQUAL, depth_write=0, opaque=0), z24(0x000000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=GEQUAL, depth_write=0, opaque=0), z24(0xFFFFFF)))
    case.tile_end()

    # reference sample far from the origin, rounding ties on both sides
    case.tile_start()
    far_ref = rectangle((16, 31, 0, 31), depth_func=LESS)
    far_ref.xr, far_ref.yr, far_ref.sr = 31, 20, 0
    far_ref.z0, far_ref.dzdx, far_ref.dzdy = z24(0xFFF000), -0x200, 0x0
    case.tri(far_ref)
    ties = rectangle((0, 15, 0, 31), depth_func=ALWAYS)
    ties.xr, ties.yr, ties.sr = 3, 5, 1
    ties.z0, ties.dzdx, ties.dzdy = z24(0x123456) + 0x80, 0x80, -0x180
    case.tri(ties)
    case.tri(set_plane(rectangle((0, 15, 0, 31), depth_func=EQUAL, depth_write=0), z24(0x123456), 0x80, -0x180))
    case.tile_end()

    # far-plane HiZ: 0xFFFF80 must pass against a 0xFFFFFF clear
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0xFFFF80)))
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0xFFFF7F) | 0x7F))
    case.tri(set_plane(rectangle((16, 31, 16, 31)), z24(0xFFFF90)))
    case.tile_end()

    # every depth function against a sloped surface, with and without depth write
    for write in (0, 1):
        case.config(clear_depth=0x800000)
        case.tile_start()
        case.tri(set_plane(rectangle((0, 31, 0, 15), depth_func=ALWAYS), z24(0x800000), 0x1000, 0x800))
        for function in range(8):
            box = (4 * function, 4 * function + 3, 0, 15)
            case.tri(set_plane(rectangle(box, depth_func=function, depth_write=write, opaque=0),
                               z24(0x800000 + 0x1000 * (4 * function + 1)), -0x1000, 0x800))
            case.tri(set_plane(rectangle(box, depth_func=function, depth_write=write, opaque=0),
                               z24(0x800000), 0x1000, 0x800))
        case.tri(set_plane(rectangle((0, 31, 0, 15), depth_func=LESS, depth_test=0, depth_write=1, opaque=0),
                           z24(0x100000)))
        case.tile_end()

    # GREATER with a near clear of 0, HiZ on and off
    for control in (0x3, 0x2):
        case.config(control=control, clear_depth=0x000000)
        case.tile_start()
        for _ in range(5):
            box = random_box(rng, 8, 24)
            case.tri(set_plane(opaque_shape(rng, box, depth_func=GREATER), z24(rng.randrange(0x1000000)),
                               rng.randint(-0x10000, 0x10000), rng.randint(-0x10000, 0x10000)))
        case.tri(set_plane(rectangle((0, 31, 8, 23), depth_func=GEQUAL), z24(0x000000)))
        case.tile_end()

    # edge sums beyond 32 bits, and a steep diagonal
    case.tile_start()
    wide = rectangle((0, 31, 0, 7), depth_func=ALWAYS)
    set_edges(wide, [(0x7FFF, 0x7FFF, 0x7FFFFFFF), (0, 0, 1), (0, 0, 1)])
    case.tri(set_plane(wide, z24(0x100000)))
    empty = rectangle((0, 31, 8, 15), depth_func=ALWAYS)
    set_edges(empty, [(-0x8000, -0x8000, -0x80000000), (0, 0, 1), (0, 0, 1)])
    case.tri(set_plane(empty, z24(0x100000)))
    steep = rectangle((0, 31, 16, 31), depth_func=ALWAYS)
    set_edges(steep, [(0x7FFF, -0x7FFF, 0x7FFF * 64), (-0x8000, 0x7FFF, 0x7FFFFFFF), (0, 0, 1)])
    case.tri(set_plane(steep, z24(0x100000)))
    case.tile_end()

    # blocks touched only near one corner of their sample box, each edge in each direction
    case.config(control=0x3, clear_depth=0xFFFFFF)
    case.tile_start()
    for index, (edge, a, b) in enumerate(corner_edges()):
        bx, by = index % 8, index // 8
        box = (4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3)
        case.tri(set_plane(corner_sliver(box, edge, a, b), z24(0x400000 + 0x1000 * index)))
    case.tile_end()

    # HiZ culling of whole blocks, with partly covered and fully covered updates
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x400000)))
    case.tri(set_plane(cut_corner((0, 31, 0, 31), 0, 20, 20), z24(0x500000)))
    case.tri(set_plane(rectangle((2, 29, 2, 29), depth_func=GREATER), z24(0x300000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=EQUAL), z24(0x400000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=NEVER), z24(0x000000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=NOTEQUAL), z24(0x400000), 0x100, 0))
    case.tile_end()
    case.wait_idle()

    # Triangles one code below an entry minimum of 0xFFFF, so a bit lost from any entry's minimum
    # stops the cull: GREATER and GEQUAL fail everywhere, and a LESS exact update lets the next
    # triangle, one code further, be culled.
    case.config(control=0x3, clear_depth=0xFFFFFF)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=GREATER), z24(0xFFFE00)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=GEQUAL), z24(0xFFFEFF)))
    case.tile_end()
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=LESS), z24(0xFFFE00)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=LESS), z24(0xFFFF00)))
    case.tile_end()
    case.wait_idle()

    # Writes in the right block of an entry alone must lower the entry's minimum, or the GREATER
    # triangle after them is culled over the right block's nearer samples. In group (0, 0) the left
    # blocks are outside the box, and in group (1, 0) they are touched but fail everywhere.
    case.tile_start()
    case.tri(set_plane(rectangle((4, 7, 0, 7)), z24(0x400000)))
    case.tri(set_plane(rectangle((0, 7, 0, 7), depth_func=GREATER, depth_write=0, opaque=0), z24(0x800000)))
    case.tri(set_plane(rectangle((8, 15, 0, 7)), z24(0x800000)))
    case.tri(set_plane(rectangle((8, 15, 0, 7)), z24(0x900000), -z24(0x400000)))
    case.tri(set_plane(rectangle((8, 15, 0, 7), depth_func=GREATER, depth_write=0, opaque=0), z24(0x400000)))
    case.tile_end()
    case.wait_idle()


def case_stencil(case):
    rng = case.rng
    case.ready(255)

    # every op on each test outcome, stencil fail, depth fail and pass in separate columns
    case.config(control=0x3, clear_depth=0x800000, clear_stencil=0x80)
    for op_group in range(2):
        case.tile_start()
        case.tri(set_plane(rectangle((0, 31, 0, 15), stencil_enable=1, stencil_func=ALWAYS, op_zpass=REPLACE,
                                     stencil_ref=0x00, opaque=0), z24(0x800000), 0, 0x2000))
        case.tri(set_plane(rectangle((0, 31, 0, 7), stencil_enable=1, stencil_func=ALWAYS, op_zpass=REPLACE,
                                     stencil_ref=0xFF, depth_write=0, opaque=0), z24(0x100000)))
        for index in range(4):
            op = 4 * op_group + index
            for outcome in range(3):
                box = (8 * index + 2 * outcome, 8 * index + 2 * outcome + 1, 0, 15)
                state = dict(stencil_enable=1, stencil_ref=0x7E, depth_write=0, opaque=0,
                             stencil_func=NEVER if outcome == 0 else ALWAYS,
                             op_sfail=op, op_zfail=op, op_zpass=op)
                depth = 0xFFF000 if outcome == 1 else 0x000100
                case.tri(set_plane(rectangle(box, **state), z24(depth)))
                case.tri(set_plane(rectangle(box, **state), z24(depth)))
        case.tri(set_plane(rectangle((0, 31, 0, 15), stencil_enable=1, stencil_func=ALWAYS, write_mask=0,
                                     op_zpass=INCR, depth_test=0, opaque=0), z24(0)))
        case.tile_end()

    # every function with read masks, then masked writes
    case.config(clear_stencil=0x5A)
    case.tile_start()
    for function in range(8):
        for index, (reference, read_mask) in enumerate(((0x5A, 0xFF), (0x50, 0xF0), (0x5B, 0xFE), (0x20, 0x0F))):
            box = (4 * function, 4 * function + 3, 4 * index, 4 * index + 3)
            case.tri(set_plane(rectangle(box, stencil_enable=1, stencil_func=function, stencil_ref=reference,
                                         read_mask=read_mask, depth_test=0, op_sfail=INVERT, op_zpass=INCR_WRAP,
                                         write_mask=0x3C, opaque=0), z24(0x100000)))
    for function in range(8):
        box = (4 * function, 4 * function + 3, 0, 15)
        case.tri(set_plane(rectangle(box, stencil_enable=1, stencil_func=function, stencil_ref=0x5A,
                                     read_mask=0xFF, depth_func=LEQUAL, op_zpass=DECR_WRAP, op_zfail=INCR,
                                     op_sfail=ZERO, write_mask=0xC3, opaque=0), z24(0x200000), 0x400, -0x400))
    case.tile_end()

    # z-fail shadow volume, HiZ on then off
    for control in (0x3, 0x2):
        case.config(control=control, clear_depth=0xFFFFFF, clear_stencil=0x00)
        case.tile_start()
        case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(depth_value(0.9))))
        case.tri(set_plane(rectangle((8, 23, 8, 23)), z24(depth_value(0.4))))
        volume = dict(depth_func=LESS, depth_write=0, stencil_enable=1, stencil_func=ALWAYS,
                      op_sfail=KEEP, op_zfail=INCR, op_zpass=KEEP, opaque=0)
        case.tri(set_plane(cut_corner((4, 27, 4, 27), 3, 10, 10, **volume), z24(depth_value(0.7))))
        front = dict(volume, op_zfail=DECR)
        case.tri(set_plane(cut_corner((4, 27, 4, 27), 3, 10, 10, **front), z24(depth_value(0.6))))
        case.tri(set_plane(rectangle((12, 31, 0, 31), **volume), z24(depth_value(0.7))))
        # lighting pass where the stencil is still zero
        case.tri(set_plane(rectangle((0, 31, 0, 31), depth_func=LEQUAL, depth_write=0, stencil_enable=1,
                                     stencil_func=EQUAL, stencil_ref=0, opaque=0), z24(depth_value(0.4))))
        # culled with stencil on: write mask 0, or both fail ops KEEP
        case.tri(set_plane(rectangle((8, 23, 8, 23), depth_func=LESS, stencil_enable=1, write_mask=0,
                                     op_zfail=INCR), z24(depth_value(0.5))))
        case.tri(set_plane(rectangle((8, 23, 8, 23), depth_func=LESS, stencil_enable=1, op_zpass=INCR),
                           z24(depth_value(0.5))))
        case.tile_end()
        case.wait_idle()

    # random stencil states
    case.config(control=0x3, clear_stencil=0xC3)
    case.tile_start()
    for _ in range(12):
        state = random_state(rng)
        state["stencil_enable"] = 1
        case.tri(random_triangle(rng, state))
    case.tile_end()
    case.wait_idle()


def traffic(case, count, depth_start=0xE00000):
    rng = case.rng
    depth = depth_start
    for _ in range(count):
        depth -= rng.randint(0x4000, 0x20000)
        case.tri(layer_triangle(rng, depth), gap=rng.choice((0, 0, 0, 1, 3)))


def case_stalls(case):
    rng = case.rng
    case.ready(128, seed=1)
    case.config(control=0x3, clear_depth=0xFFFFFF)
    for tile in range(3):
        case.tile_start(gap=rng.randrange(8))
        traffic(case, 3)
        if tile == 1:
            case.hold(200)
        traffic(case, 2, 0x900000)
        case.tile_end(gap=rng.randrange(16))
    case.ready(64, seed=2)
    case.tile_start()
    for _ in range(4):
        state = random_state(rng)
        case.tri(random_triangle(rng, state), gap=rng.randrange(20))
    case.tile_end()
    case.ready(230, seed=3)
    case.tile_start()
    traffic(case, 4)
    case.tile_end()
    case.wait_idle()


def case_reset_clk(case):
    case.ready(255)
    case.config(control=0x1, clear_depth=0xA00000, clear_stencil=0x00)
    case.tile_start()
    traffic(case, 4)

    # mid-traffic, then a triangle in the first cycle after: the clear comes from the registers
    case.clk_reset(delay=30)
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0x900000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0xB00000)))
    case.tri(set_plane(rectangle((16, 31, 16, 31), depth_func=GREATER), z24(0x9F0000)))
    case.check_registers()
    case.tile_end()
    case.wait_idle()

    # with the queue full behind quad_ready low
    case.config(control=0x3, clear_depth=0xFFFFFF)
    case.tile_start()
    case.hold(300)
    traffic(case, 3)
    case.clk_reset(delay=20)
    case.read(REG_CONTROL)
    case.tile_start()
    traffic(case, 3)
    case.tile_end()
    case.wait_idle()

    # in each cycle after a tile start, a tile end and a triangle transfer
    for delay in range(4):
        case.tile_start()
        case.tri(set_plane(rectangle((0, 31, 0, 7)), z24(0x400000)))
        case.tile_end()
        case.clk_reset(delay=delay)
        case.tri(set_plane(rectangle((0, 31, 0, 7)), z24(0x500000 + 0x10000 * delay)))
        case.tile_end()
        case.wait_idle()
        case.tile_start()
        case.clk_reset(delay=delay)
        case.tri(set_plane(rectangle((0, 7, 0, 7)), z24(0x500000)))
        case.clk_reset(delay=delay)
        case.tile_end()

    # every counter reads 0 right after a reset that follows hazard waits and kills
    case.tile_start()
    for step in range(6):
        case.tri(single_pixel(9, 9, 0x600000 - 0x10000 * step))
    case.tile_end()
    case.wait_idle()
    case.clk_reset(delay=10)
    case.check_counters()

    # full checked segment
    case.tile_start()
    traffic(case, 6)
    case.tile_end()
    case.wait_idle()


def case_reset_axi(case):
    case.ready(255)
    case.config(control=0x0, clear_depth=0x500000, clear_stencil=0x33)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 15)), z24(0x600000)))
    case.tri(set_plane(rectangle((0, 31, 0, 31), stencil_enable=1, stencil_func=EQUAL, stencil_ref=0x33,
                                 op_zpass=INCR), z24(0x400000), 0x100, 0))

    # mid-traffic, then a read in the first cycle after; the tile keeps its copy
    case.axi_reset(delay=12)
    case.read(REG_CONTROL)
    case.check_registers()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0x380000)))
    case.tri(set_plane(rectangle((0, 31, 16, 31)), z24(0x600000)))

    # during register writes, in each cycle of the transfer
    for delay in range(6):
        case.write(REG_CLEAR_STENCIL, 0x44 + delay)
        case.axi_reset(delay=delay)
        case.read(REG_CLEAR_STENCIL)
        case.write(REG_CONTROL, 0x0)
        case.write(REG_CLEAR_DEPTH, 0x123456)
        case.axi_reset(delay=delay)
        case.read(REG_CLEAR_DEPTH)
    case.tile_end()
    case.wait_idle()

    # the next tile takes the reset values
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0xFFFF80)))
    traffic(case, 4, 0xFFFF00)
    case.axi_reset(delay=4)
    case.write(REG_CONTROL, 0x1)
    traffic(case, 2, 0xC00000)
    case.tile_end()
    case.wait_idle()
    case.check_registers()


def case_reset_both(case):
    rng = case.rng
    case.ready(rng.randrange(64, 256), seed=rng.randrange(256))
    case.config(control=0x2, clear_depth=0x700000, clear_stencil=0x12)
    case.tile_start()
    for _ in range(5):
        case.tri(random_triangle(rng, random_state(rng)), gap=rng.randrange(4))
    case.write(REG_CLEAR_DEPTH, 0x654321)
    case.both_reset(delay=rng.randrange(40))
    case.read(REG_CONTROL)
    case.check_registers()
    case.tri(set_plane(rectangle((0, 31, 0, 31)), z24(0xFFFF00)))
    case.tile_end()
    case.wait_idle()

    case.ready(rng.randrange(64, 256), seed=rng.randrange(256))
    case.tile_start()
    traffic(case, 4)
    case.hold(rng.randrange(50, 200))
    traffic(case, 2)
    case.both_reset(delay=rng.randrange(60))
    case.tri(set_plane(rectangle((8, 23, 8, 23)), z24(0x800000)))
    case.check_registers()
    case.wait_idle()

    # full segment
    case.ready(255)
    case.tile_start()
    traffic(case, 5)
    case.tile_end()
    case.wait_idle()


def case_random(case):
    rng = case.rng
    case.ready(255)
    for tile in range(10):
        case.ready(rng.choice((255, 255, 200, 128, 40)), seed=rng.randrange(256))
        case.config(control=rng.randrange(4), clear_depth=rng.choice((0xFFFFFF, 0x0, rng.randrange(0x1000000))),
                    clear_stencil=rng.getrandbits(8))
        case.tile_start(gap=rng.randrange(6))
        for _ in range(rng.randint(3, 9)):
            roll = rng.random()
            if roll < 0.05:
                case.no_command()
            elif roll < 0.08:
                case.hold(rng.randrange(10, 100))
            elif roll < 0.11:
                case.write(REG_CONTROL, rng.randrange(4))
            elif roll < 0.13:
                case.read(rng.choice((REG_ID, REG_CONTROL, REG_CLEAR_DEPTH, REG_STATUS, 0x020, 0x02C)))
            elif roll < 0.16:
                case.tile_end()
                case.tile_start()
            else:
                case.tri(random_triangle(rng, random_state(rng)), gap=rng.choice((0, 0, 0, rng.randrange(12))))
        case.tile_end(gap=rng.randrange(4))
        if tile in (3, 7):
            case.wait_idle()
        if tile == 5:
            case.clk_reset(delay=rng.randrange(30))
    case.ready(255)
    case.wait_idle()


def empty_triangle():
    """A triangle whose box is empty, which counts in TRIANGLES and makes no block."""
    return rectangle((1, 0, 0, 31))


def case_concurrent(case):
    case.ready(255)

    # a read and a write of one register: read first, at the write's edge, one aclk edge later
    for address, values in ((REG_CONTROL, (0x1, 0x2, 0x3)), (REG_CLEAR_DEPTH, (0x123456, 0xABCDEF, 0xFFFFFF)),
                            (REG_CLEAR_STENCIL, (0x5A, 0xA5, 0x00))):
        for offset, value in zip((OFFSET_TOGETHER, 0, 2), values):
            case.write_meet_read(address, value, offset)

    # a counter written, and COUNTER_CLEAR, at the edge of a read of that counter, and one aclk edge before it
    case.tile_start()
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0x800000)))
    case.tile_end()
    case.wait_idle()
    case.write_meet_read(REG_TRIANGLES, 0, 0)
    case.write_meet_read(REG_COUNTER_CLEAR, 1, 0, read_address=REG_QUADS_TESTED)
    case.check_counters()
    case.tile_start()
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0x700000)))
    case.tile_end()
    case.wait_idle()
    case.write_meet_read(REG_COUNTER_CLEAR, 1, 2, read_address=REG_QUADS_TESTED)
    case.check_counters()

    # a register write against a tile start one clk edge before, at and after the write's accepting edge
    for offset in (-1, 0, 1):
        case.config(control=0x3, clear_depth=0x400000)
        case.write_meet_transfer(REG_CLEAR_DEPTH, 0x200000, offset, CMD_TILE_START)
        case.tri(set_plane(rectangle((0, 15, 0, 7)), z24(0x300000)))
        case.tile_end()
        case.wait_idle()
    for offset in (-1, 0, 1):
        case.config(control=0x1, clear_depth=0xFFFFFF)
        case.write_meet_transfer(REG_CONTROL, 0x2, offset, CMD_TILE_START)
        case.tri(set_plane(rectangle((16, 23, 0, 7)), z24(0x600000)))
        case.tri(set_plane(rectangle((16, 23, 0, 7)), z24(0x500000)))
        case.tile_end()
        case.wait_idle()

    # a register write against a tile end, in an open tile, then a tile start that copies the new value
    for offset in (-1, 0, 1):
        case.config(control=0x3, clear_depth=0x400000)
        case.tile_start()
        case.tri(set_plane(rectangle((0, 7, 8, 15)), z24(0x300000)))
        case.wait_idle(check=False)
        case.write_meet_transfer(REG_CLEAR_DEPTH, 0x200000, offset, CMD_TILE_END)
        case.tile_start()
        case.tri(set_plane(rectangle((0, 7, 8, 15)), z24(0x300000)))
        case.tile_end()
        case.wait_idle()

    # COUNTER_CLEAR, and a write to a counter, among transfers that count every cycle
    case.tile_start()
    case.tri(empty_triangle())
    case.write_meet_stream(REG_COUNTER_CLEAR, 1, 24, 6, REG_TRIANGLES)
    case.clear_counters()
    case.write_meet_stream(REG_TRIANGLES, 0, 24, 6, REG_TRIANGLES)
    case.tile_start()
    case.write_meet_stream(REG_COUNTER_CLEAR, 1, 24, 6, REG_TILES)
    case.clear_counters()
    case.write_meet_stream(REG_TILES, 0, 24, 6, REG_TILES)
    case.tile_end()
    case.wait_idle(check=False)
    case.clear_counters()
    case.check_counters()

    # A tile that writes near depth over the group, then with no tile end a tile whose first quads
    # touch the same pixels: the tile start's fast clear and depth-register-file clear must come
    # first. The tile start is applied at the edge where the last near write lands, the next quad is
    # accepted one edge later, four one-pixel quads of one quad position follow each other, and the
    # coarse test in the cycle after the clear reads the cleared entries.
    case.config(control=0x3, clear_depth=0xFFFFFF, clear_stencil=0x00)
    case.tile_start()
    case.tri(set_plane(rectangle((0, 7, 0, 7), opaque=0), z24(0x100000)))
    case.tile_start()
    for pixel in range(4):
        case.tri(single_pixel(pixel & 1, pixel >> 1, 0x800000, opaque=0))
    case.tri(set_plane(rectangle((4, 7, 0, 3), opaque=0), z24(0x800000)))
    case.tri(set_plane(rectangle((0, 7, 4, 7), opaque=0), z24(0x800000)))
    case.tile_end()
    case.wait_idle()

    # TRIANGLES and TILES read one to four clk edges after a transfer, on both sides of the edge that takes it
    case.tile_start()
    case.tri(empty_triangle())
    case.wait_idle(check=False)
    for offset in (1, 2, 3, 4):
        case.transfer_read(REG_TRIANGLES, offset)
    case.tile_start()
    for offset in (1, 2, 3, 4):
        case.transfer_read(REG_TILES, offset)
    case.tile_end()
    case.wait_idle()


def case_reset_min(case):
    rng = case.rng

    # from a random state, both at their minimum lengths, an aclk edge first and then a clk edge
    # first; a tile start while aresetn is still low, then a read as the aclk domain leaves reset
    for phase in (1, 2):
        case.scramble(300)
        case.both_reset(delay=300, clk_length=RESET_CYCLES, phase=phase)
        case.ready(255)
        case.tile_start()
        case.read(REG_CLEAR_DEPTH)
        case.check_registers()
        traffic(case, 3)
        case.tile_end()
        case.wait_idle()

    # both at their minimum lengths in mid-traffic, a triangle first after them
    for phase in (1, 2):
        case.tile_start()
        traffic(case, 3)
        case.both_reset(delay=20, clk_length=RESET_CYCLES, phase=phase)
        case.tri(set_plane(rectangle((0, 31, 0, 15)), z24(0x800000)))
        case.read(REG_CONTROL)
        case.tile_end()
        case.wait_idle()

    # rst_n in each cycle of a register write, which the reloaded copy must hold. HiZ culling is
    # off, so that the depth stage's copy alone decides whether the triangle passes.
    case.write(REG_CONTROL, 0x2)
    for delay in range(6):
        depth = 0x900000 if delay % 2 else 0x700000
        case.write(REG_CLEAR_DEPTH, depth)
        case.clk_reset(delay=delay)
        case.tri(set_plane(rectangle((0, 15, 0, 7)), z24(0x800000)))
        case.tile_end()
        case.wait_idle()

    # rst_n in each cycle of a counter clear
    for delay in range(6):
        case.tile_start()
        traffic(case, 2)
        case.tile_end()
        case.wait_idle()
        case.clear_counters()
        case.clk_reset(delay=delay)
        case.check_counters()

    # aresetn in each cycle of a counter clear, which acts if it was accepted
    for delay in range(6):
        case.tile_start()
        traffic(case, 2)
        case.tile_end()
        case.wait_idle()
        triangles = case.model.counters["triangles"]
        tested = case.model.counters["quads_tested"]
        case.write_unapplied(REG_COUNTER_CLEAR, 1)
        case.axi_reset(delay=delay)
        case.read_either(REG_TRIANGLES, 0, triangles, by_write=True)
        case.read_either(REG_QUADS_TESTED, 0, tested, by_write=True)
        case.clear_counters()
        case.check_registers()

    # rst_n and aresetn in each cycle of a counter read
    for delay in range(6):
        case.tile_start()
        traffic(case, 2)
        case.tile_end()
        case.wait_idle()
        triangles = case.model.counters["triangles"]
        case.read_either(REG_TRIANGLES, triangles, 0)
        case.clk_reset(delay=delay)
        case.check_counters()
        case.tile_start()
        traffic(case, 2)
        case.tile_end()
        case.wait_idle()
        case.read(REG_TRIANGLES)
        case.axi_reset(delay=delay)
        case.check_counters()

    # full checked segment
    case.ready(rng.randrange(64, 256), seed=rng.randrange(256))
    case.tile_start()
    traffic(case, 5)
    case.tile_end()
    case.wait_idle()


def one_quad(qx, qy, depth, rows=(0, 1), **state):
    """A LESS rectangle on quad (qx, qy), both pixel rows or the given ones."""
    box = (2 * qx, 2 * qx + 1, 2 * qy + rows[0], 2 * qy + rows[-1])
    return set_plane(rectangle(box, depth_func=LESS, **state), z24(depth))


def quad_rows(case, qy, count, depth):
    """count LESS quads that kill nothing, in quad rows from qy down."""
    while count > 0:
        width = min(count, 16)
        case.tri(set_plane(rectangle((0, 2 * width - 1, 2 * qy, 2 * qy + 1), depth_func=LESS, opaque=0), z24(depth)))
        count -= width
        qy += 1


def case_kill_stall(case):
    far, near = 0xF00000, 0x800000
    case.ready(255)

    # Four quads launched, then quad F waits on the stalled port with four victims behind it. Their killers
    # come while they wait between the queue store and the output register, so the victims must be dropped
    # there, and the kill FIFO stays free for the kills of the launched quads that follow.
    case.tile_start()
    for qx in range(4):
        case.tri(one_quad(qx, 4, far, opaque=0))
    case.wait_idle(check=False)
    case.hold(400)
    case.tri(one_quad(15, 15, far, opaque=0))
    for qx in range(4):
        case.tri(one_quad(qx, 8, far, opaque=0))
    for qx in range(4):
        case.tri_pinned(one_quad(qx, 8, near), PIN_BLOCK, gap=100 if qx == 0 else 0)
    for qx in range(4):
        case.tri_pinned(one_quad(qx, 4, near), PIN_PORT, gap=100 if qx == 0 else 0)
    case.wait_idle(check=False)
    case.read_exact(REG_QUADS_DROPPED, 4)
    case.read_exact(REG_KILLS_SENT, 4)
    case.read_exact(REG_KILLS_DROPPED, 0)
    case.clear_counters()

    # A kill of F itself, which waits on the port: F leaves whole and the kill follows it.
    case.tile_start()
    case.hold(100)
    case.tri(one_quad(15, 15, far, opaque=0))
    case.tri_pinned(one_quad(15, 15, near), PIN_PORT, gap=40)
    case.wait_idle()

    # Victim V one to six places behind F, with its killer 0 to 9 idle cycles after it, so that the kill finds
    # V in the issue stage, the read stage, each prefetch entry or the queue store. It kills V whole or its
    # upper pixels. A killer of four launched quads goes just before it, so the kill FIFO holds their kills as
    # V's kill arrives.
    whole = 0
    killers = 0
    for place in range(1, 7):
        for delay in range(10):
            for rows in ((0, 1), (0,)):
                case.tile_start()
                for pixel in range(4):
                    case.tri(single_pixel(16 + (pixel & 1), pixel >> 1, far, opaque=0))
                case.wait_idle(check=False)
                case.hold(150)
                case.tri(one_quad(15, 15, far, opaque=0))
                for filler in range(place - 1):
                    case.tri(one_quad(4 + filler, 12, far, opaque=0))
                case.tri(one_quad(0, 8, far, opaque=0))
                case.tri_pinned(one_quad(8, 0, near), PIN_PORT, gap=delay)
                case.tri_pinned(one_quad(0, 8, near, rows=rows), PIN_BLOCK)
                case.wait_idle()
                whole += int(rows == (0, 1))
                killers += 1

    # V five places behind F, and one cycle of quad_ready high PULSE cycles after the stall begins. F leaves, and
    # V is read out of the store at one of the cycles around its kill, so that the kill also finds it in the
    # issue stage.
    for pulse in range(16, 36):
        for rows in ((0, 1), (0,)):
            case.tile_start()
            for pixel in range(4):
                case.tri(single_pixel(16 + (pixel & 1), pixel >> 1, far, opaque=0))
            case.wait_idle(check=False)
            case.hold_pulse(pulse, 150)
            case.tri(one_quad(15, 15, far, opaque=0))
            for filler in range(4):
                case.tri(one_quad(4 + filler, 12, far, opaque=0))
            case.tri(one_quad(0, 8, far, opaque=0))
            case.tri_pinned(one_quad(8, 0, near), PIN_PORT, gap=6)
            case.tri_pinned(one_quad(0, 8, near, rows=rows), PIN_BLOCK)
            case.wait_idle()
            whole += int(rows == (0, 1))
            killers += 1
    case.read_exact(REG_QUADS_DROPPED, whole)
    case.read_exact(REG_KILLS_SENT, 1 + 4 * killers)
    case.read_exact(REG_KILLS_DROPPED, 0)

    # V right behind F, and the one cycle of quad_ready high that loads V into the output register moved across
    # its kill. Where the two meet the order is free, so these kills are checked by their net effect alone.
    for pulse in range(12, 36):
        for rows in ((0, 1), (0,)):
            case.tile_start()
            case.hold_pulse(pulse, 150)
            case.tri(one_quad(15, 15, far, opaque=0))
            case.tri(one_quad(0, 8, far, opaque=0))
            case.tri(one_quad(0, 8, near, rows=rows), gap=6)
            case.wait_idle()

    # Three victims V wait dead behind a live quad in the prefetch buffer while the port is stalled. Quads in the
    # read-ahead stages hold no queue slot, so the quads N, 64 tags after V, take the history slots of V before V
    # is dropped. The drops must leave the slots of N valid, so that the killers of N after the stall still find
    # them. The tags of V step through every slot.
    for first in range(0, 64, 3):
        case.tile_start()
        quad_rows(case, 8, (first - 2 - case.model.tag) % 64, far)
        case.wait_idle(check=False)
        case.hold(300)
        case.tri(one_quad(15, 1, far, opaque=0))
        case.tri(one_quad(14, 1, far, opaque=0))
        victim = case.model.tag
        assert victim % 64 == first
        case.tri(set_plane(rectangle((0, 5, 0, 1), opaque=0), z24(far)))
        case.tri_pinned(set_plane(rectangle((0, 5, 0, 1)), z24(near)), PIN_BLOCK, gap=40)
        fillers = (victim + 64 - case.model.tag) % 256
        assert fillers == 58
        quad_rows(case, 4, fillers, far)
        case.tri(set_plane(rectangle((0, 5, 2, 3), opaque=0), z24(far)))
        case.tri(set_plane(rectangle((0, 5, 2, 3)), z24(near)))
        case.wait_idle()


def case_reset_ports(case):
    case.ready(255)

    # rst_n with the triangle port ready, idle and in a stream of transfers. A triangle presented from the
    # second falling edge of the pulse must wait for the reset to end and then be drawn.
    case.tile_start()
    case.wait_idle(check=False)
    case.read(REG_ID)
    case.clk_reset(delay=0, trigger=TRIGGER_TRI_READY, present=True)
    case.tri(one_quad(3, 3, 0x800000))
    case.tile_end()
    case.wait_idle()
    case.tile_start()
    case.tri(empty_triangle())
    case.repeat(40)
    case.clk_reset(delay=10, trigger=TRIGGER_TRI_READY, present=True)
    case.tri(set_plane(rectangle((0, 15, 0, 15)), z24(0x700000)))
    case.tile_end()
    case.wait_idle()

    # rst_n with a quad waiting on the port behind quad_ready low, and with quads leaving every cycle
    case.tile_start()
    case.hold(100)
    case.tri(one_quad(5, 5, 0x800000))
    case.clk_reset(delay=0, trigger=TRIGGER_QUAD_VALID)
    case.tri(one_quad(5, 5, 0x900000))
    case.tile_end()
    case.wait_idle()
    case.tile_start()
    case.tri(set_plane(rectangle((0, 31, 0, 15), opaque=0), z24(0x800000)))
    case.clk_reset(delay=0, trigger=TRIGGER_QUAD_VALID)
    case.tri(set_plane(rectangle((0, 31, 16, 31)), z24(0x800000)))
    case.tile_end()
    case.wait_idle()

    # rst_n as the kill port sends four kills of launched quads
    case.tile_start()
    for pixel in range(4):
        case.tri(single_pixel(16 + (pixel & 1), pixel >> 1, 0xF00000, opaque=0))
    case.wait_idle(check=False)
    case.tri(one_quad(8, 0, 0x800000))
    case.clk_reset(delay=0, trigger=TRIGGER_KILL_VALID)
    case.tri(one_quad(8, 0, 0x700000))
    case.tile_end()
    case.wait_idle()

    # aresetn with a write response and a read response waiting behind BREADY and RREADY low, with an aclk
    # edge first in the pulse and with a clk edge alone first
    for phase in (1, 2):
        case.hold_responses(40)
        case.write_meet_read(REG_CLEAR_DEPTH, 0x123456 + phase, OFFSET_TOGETHER)
        case.axi_reset(delay=0, phase=phase, trigger=TRIGGER_RESPONSES)
        case.read(REG_CLEAR_DEPTH)
        case.check_registers()

    # both, with a quad waiting on the port and both responses waiting
    case.tile_start()
    case.hold(100)
    case.hold_responses(60)
    case.tri(one_quad(6, 6, 0x800000))
    case.write_meet_read(REG_CONTROL, 0x1, OFFSET_TOGETHER)
    case.both_reset(delay=0, phase=2, trigger=TRIGGER_QUAD_VALID | TRIGGER_RESPONSES)
    case.read(REG_CONTROL)
    case.tile_start()
    case.tri(one_quad(6, 6, 0x900000))
    case.tile_end()
    case.wait_idle()


CASES = [
    ("workload", case_workload, 101),
    ("registers", case_registers, 108),
    ("stalls", case_stalls, 102),
    ("hazards", case_hazards, 103),
    ("kills", case_kills, 104),
    ("tiles", case_tiles, 105),
    ("depth", case_depth, 106),
    ("stencil", case_stencil, 107),
    ("reset_clk", case_reset_clk, 109),
    ("reset_axi", case_reset_axi, 110),
    ("reset_both", case_reset_both, 111),
    ("random", case_random, 112),
    ("concurrent", case_concurrent, 113),
    ("reset_min", case_reset_min, 114),
    ("kill_stall", case_kill_stall, 115),
    ("reset_ports", case_reset_ports, 116),
]


def main():
    parser = argparse.ArgumentParser(description="Writes the cases under tests/cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--hiz-entries", type=int, choices=(32, 64), default=32)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    rows = []
    for name, build, seed in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        case = Case(name, seed, arguments.hiz_entries)
        build(case)
        rows.append(case.finish(arguments.out))
    # The last three columns are counters as the case leaves them, HAZARD_CYCLES as its upper bound.
    print(f"{'case':<12} {'events':>7} {'quads':>7} {'markers':>8} {'kills':>6} {'segments':>9} {'tested':>7}"
          f" {'culled':>7} {'hazard':>7}")
    for row in rows:
        print(f"{row[0]:<12} {row[1]:>7} {row[2]:>7} {row[3]:>8} {row[4]:>6} {row[5]:>9} {row[6]:>7} {row[7]:>7}"
              f" {row[8]:>7}")


if __name__ == "__main__":
    main()
