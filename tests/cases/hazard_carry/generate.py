#!/usr/bin/env python3

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_cases import LESS, Case, rectangle, set_plane, z24  # noqa: E402
from hsr_model import REG_HAZARD_CYCLES  # noqa: E402

TOP_BYTE_CARRY = 1 << 24
WINDOW_END = 0xFFFFFF - 8  # HAZARD_CYCLES with bits 23:8 all ones, just short of the carry
PAST_CARRY = 0x1000000 + 0x6000
PIPELINE_FILL = 32  # cycles that each chain may lose while the pipeline fills
REPEAT_LIMIT = 65535


def chain_to(case, target):
    """Same-pixel triangles until the model's hazard bound reaches target, in repeat events."""
    while case.model.hazard_bound < target:
        count = min(REPEAT_LIMIT, -(-(target - case.model.hazard_bound) // 3))
        case.repeat(count)
        print(f"hazard bound {case.model.hazard_bound:#010x}", flush=True)


def build(case):
    case.ready(255)
    case.clear_counters()
    case.config(control=0x3, clear_depth=0x400000)
    case.tile_start()

    # Every quad fails the depth test on one pixel, so each quad after the first of a chain waits three cycles.
    case.tri(set_plane(rectangle((9, 9, 9, 9), depth_func=LESS, opaque=0), z24(0x400000)))
    chain_to(case, WINDOW_END)
    case.wait_idle(check=False)
    bound = case.model.hazard_bound
    assert 0xFFFF00 + PIPELINE_FILL <= bound <= 0xFFFFFF
    case.read_range(REG_HAZARD_CYCLES, bound - PIPELINE_FILL, bound)

    # second chain through the carry into bits 31:24
    chain_to(case, PAST_CARRY)
    case.tile_end()
    case.wait_idle()
    bound = case.model.hazard_bound
    assert bound - 2 * PIPELINE_FILL > TOP_BYTE_CARRY
    case.read_range(REG_HAZARD_CYCLES, bound - 2 * PIPELINE_FILL, bound)


def main():
    case = Case("hazard_carry", 113, 32)
    build(case)
    row = case.finish(os.path.join(ROOT, "tests", "cases"))
    print(f"{row[0]}: {row[1]} events, {row[2]} quads, {row[3]} markers, {row[4]} kills, {row[5]} segments")


if __name__ == "__main__":
    main()
