#!/usr/bin/env python3
"""Checks of the reference model against worked examples."""

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from agu_model import (COMMIT, STATUS, Request, Surface, Unit, needed_sectors,  # noqa: E402
                       run, swizzle)

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(f"{name}: got {got!r}, expected {expected!r}")


def test_swizzle():
    check("swizzle origin", swizzle(0, 0), 0)
    check("swizzle y0", swizzle(0, 1), 16)
    check("swizzle x4", swizzle(16, 0), 32)
    check("swizzle y2:1", swizzle(0, 6), 192)
    check("swizzle x5", swizzle(32, 0), 256)
    check("swizzle last byte", swizzle(63, 7), 511)
    offsets = {swizzle(x, y) for x in range(64) for y in range(8)}
    check("swizzle is a permutation", offsets, set(range(512)))

    # sector k of a line is {y[1], x[4]}
    for x in range(32):
        for y in range(4):
            check(f"sector of ({x},{y})", swizzle(x, y) >> 5, (y >> 1) << 1 | x >> 4)


def test_stride_example():
    surface = Surface(base=0, width=64, height=8, texel_code=0, levels=1, layers=2, block_code=5)
    rows, stride = surface.table()
    check("stride example b(0)", rows[0].block_code, 0)
    check("stride example s(0)", rows[0].size, 512)
    check("stride example stride", stride, 16384)
    check("stride example layer 1", surface.level_base(0, 1), 16384)


def test_shrinking_block():
    # 64 bytes wide, 40 rows: 5, 3, 2 and 1 GOBs high at levels 0 to 3
    surface = Surface(base=0, width=64, height=40, texel_code=0, levels=4, layers=3, block_code=5)
    rows, stride = surface.table()
    check("shrink block codes", [row.block_code for row in rows], [3, 2, 1, 0])
    check("shrink sizes", [row.size for row in rows], [4096, 2048, 1024, 512])
    check("shrink offsets", [row.offset for row in rows], [0, 4096, 6144, 7168])
    check("shrink stride", stride, 16384)
    check("shrink layer 2 level 3", surface.level_base(3, 2), 2 * 16384 + 7168)


def test_one_gob_level():
    surface = Surface(base=0x1000, width=16, height=8, texel_code=2, levels=1, layers=1,
                      block_code=3)
    rows, stride = surface.table()
    check("1-GOB gob_width", rows[0].gob_width, 1)
    check("1-GOB size", rows[0].size, 512)
    check("1-GOB stride", stride, 4096)
    # texel (5, 3) is byte (20, 3): offset 4 + 16 + 32 + 64 = 116
    check("1-GOB byte", surface.byte_address(0, 0, 20, 3), 0x1000 + 116)

    unit = Unit()
    unit.load(0, surface)
    decision = unit.request(Request(desc=0, level=0, layer=0, kind=Request.FOOTPRINT,
                                    x=5, y=3, wm1=0, hm1=0))
    check("1-GOB strips", len(decision.strips), 1)
    check("1-GOB sectors", decision.strips[0].sectors(), [(0x1000 + 116) >> 5])
    check("1-GOB sector k", decision.strips[0].uses()[0].mask, 0b1000)


def test_block_address():
    # 128 bytes by 32 rows in blocks of 2 GOBs: byte (70, 20) lies in block 3
    surface = Surface(base=0, width=128, height=32, texel_code=0, levels=1, layers=1,
                      block_code=1)
    rows, _ = surface.table()
    check("block rows", (rows[0].gob_width, rows[0].block_code, rows[0].block_rows), (2, 1, 2))
    check("block byte", surface.byte_address(0, 0, 70, 20), 3 * 1024 + 134)
    check("block row 1 GOB", surface.byte_address(0, 0, 0, 8), 512)


def test_misaligned_copy():
    # bytes 16 to 95 of rows 0 to 3: columns 1 to 5, two strips, line 2 straddles
    surface = Surface(base=0, width=256, height=64, texel_code=0, levels=1, layers=1,
                      block_code=0)
    unit = Unit()
    unit.load(2, surface)
    decision = unit.request(Request(desc=2, level=0, layer=0, kind=Request.COPY,
                                    x=16, y=0, wm1=79, hm1=3))
    first, second = decision.strips
    check("straddle slices", (first.slice, second.slice), (0, 1))
    check("straddle columns", (first.first_column, first.last_column,
                               second.first_column, second.last_column), (1, 4, 5, 5))
    check("straddle merge flags", (first.merge_in, first.merge_out,
                                   second.merge_in, second.merge_out),
          (False, True, True, False))
    check("straddle first uses", [(u.line_column, u.mask) for u in first.uses()],
          [(0, 0b1010), (1, 0b1111)])
    check("straddle second uses", [(u.line_column, u.mask) for u in second.uses()],
          [(2, 0b1111)])
    records = first.records()
    check("straddle record", [(r.sectors, r.line_address) for r in records],
          [(0b0101, surface.byte_address(0, 0, 64, 0) >> 7)])
    # line 2 lies in the second GOB
    check("straddle line address", second.uses()[0].line_address, 512 >> 7)
    check("next request deals from slice 2", unit.dealt, 2)


def test_bands():
    # a copy 1024 bytes wide and 64 rows high from byte 16: 16 strips, 2 bands
    surface = Surface(base=1 << 20, width=2048, height=128, texel_code=0, levels=1, layers=1,
                      block_code=4)
    unit = Unit()
    unit.load(0, surface)
    decision = unit.request(Request(desc=0, level=0, layer=0, kind=Request.COPY,
                                    x=16, y=0, wm1=1023, hm1=63))
    check("ring case strips", len(decision.strips), 32)
    check("ring case band rows", sorted({(s.first_row, s.last_row) for s in decision.strips}),
          [(0, 31), (32, 63)])
    check("ring case slices", [s.slice for s in decision.strips[:17]], list(range(8)) * 2 + [0])
    check("ring case last strip", (decision.strips[15].first_column,
                                   decision.strips[15].last_column,
                                   decision.strips[15].merge_out), (61, 64, False))

    # bands count from the first line row, so rows 6 to 40 make bands 6..35 and 36..40
    decision = unit.request(Request(desc=0, level=0, layer=0, kind=Request.COPY,
                                    x=0, y=6, wm1=63, hm1=34))
    check("unaligned band rows", [(s.first_row, s.last_row) for s in decision.strips],
          [(6, 35), (36, 40)])
    check("dealing goes on", [s.slice for s in decision.strips], [0, 1])


def test_rejects_and_clipping():
    surface = Surface(base=0, width=100, height=50, texel_code=1, levels=3, layers=4,
                      block_code=2)
    unit = Unit()
    uncommitted = unit.request(Request(1, 0, 0, 0, 0, 0, 0, 0))
    check("uncommitted rejected", uncommitted.rejected, True)
    check("request_error", unit.read(STATUS), 1 << 8)
    unit.write(STATUS, 1 << 8)
    unit.load(1, surface)
    check("committed bit", unit.read(STATUS), 1 << 17)
    cases = [
        (Request(1, 3, 0, 0, 0, 0, 0, 0), True),      # level
        (Request(1, 0, 4, 0, 0, 0, 0, 0), True),      # layer
        (Request(1, 0, 0, 1, 90, 0, 10, 0), True),    # copy past the right edge
        (Request(1, 0, 0, 1, 90, 0, 9, 0), False),
        (Request(1, 1, 0, 1, 0, 20, 0, 5), True),     # level 1 is 25 rows
        (Request(1, 0, 0, 0, 100, 0, 0, 0), True),    # footprint wholly outside
        (Request(1, 0, 0, 0, 98, 48, 7, 7), False),   # clipped to 2 x 2
    ]
    for index, (request, rejected) in enumerate(cases):
        check(f"reject case {index}", unit.request(request).rejected, rejected)
    clipped = unit.cut(Request(1, 0, 0, 0, 98, 48, 7, 7), deal=False)
    strip = clipped.strips[0]
    check("clipped columns", (strip.first_column, strip.last_column), (12, 12))
    check("clipped rows", (strip.first_row, strip.last_row), (48, 49))
    check("clipped sectors", len(strip.sectors()), 1)


def test_registers():
    unit = Unit()
    for address in range(4):
        unit.write(address, 0xFFFFFFFF)
    check("read-back", [unit.read(a) for a in range(4)],
          [0xFFFFFE00, 0x1FFF, 0x3FFF3FFF, 0x07FF07F7])
    unit.write(COMMIT, 5)
    check("bad commit", unit.read(STATUS), 1 << 9)
    check("commit reads 0", unit.read(COMMIT), 0)
    unit.write(STATUS, 0)
    check("W1C needs ones", unit.read(STATUS), 1 << 9)
    unit.write(STATUS, 1 << 9)
    check("W1C clears", unit.read(STATUS), 0)
    surface = Surface(base=(0x1ABC << 32) | 0x12345600, width=300, height=200,
                      texel_code=3, levels=9, layers=17, block_code=4)
    check("registers round trip", Surface.from_registers(surface.registers()), surface)


def test_against_rectangle():
    """Strips and uses emit each needed sector exactly once, over random requests."""
    rng = random.Random(7)
    unit = Unit()
    for index in range(8):
        surface = Surface(base=rng.randrange(0, 1 << 36) << 9,
                          width=rng.randint(1, 700), height=rng.randint(1, 300),
                          texel_code=rng.randint(0, 4), levels=rng.randint(1, 15),
                          layers=rng.randint(1, 9), block_code=rng.randint(0, 5))
        unit.load(index, surface)
    accepted = 0
    for _ in range(1500):
        desc = rng.randrange(8)
        surface = unit.surfaces[desc]
        rows, _ = surface.table()
        level = rng.randrange(surface.levels)
        row = rows[level]
        kind = rng.randint(0, 1)
        x = rng.randrange(row.width)
        y = rng.randrange(row.height)
        wm1 = rng.randrange(min(300, row.width - x + 3))
        hm1 = rng.randrange(min(80, row.height - y + 3))
        request = Request(desc, level, rng.randrange(surface.layers), kind, x, y, wm1, hm1)
        first_slice = unit.dealt % 8
        decision = unit.request(request)
        if decision.rejected:
            continue
        accepted += 1
        emitted = Counter(s for strip in decision.strips for s in strip.sectors())
        duplicates = [s for s, n in emitted.items() if n > 1]
        check(f"no duplicate sector {request}", duplicates, [])
        check(f"sector set {request}", set(emitted), needed_sectors(unit, request))
        check(f"first slice {request}", decision.strips[0].slice, first_slice)
        for strip in decision.strips:
            check(f"strip word {request}", strip.encode() >> 110, 0)
            for use in strip.uses():
                check("mask set", use.mask != 0, True)
    check("random requests accepted", accepted > 500, True)


def test_event_run():
    surface = Surface(base=0, width=256, height=64, texel_code=0, levels=1, layers=1,
                      block_code=0)
    writes = [("write", address, value) for address, value in enumerate(surface.registers())]
    copy = ("request", Request(0, 0, 0, Request.COPY, 16, 0, 79, 3))
    sectors, strips = run(writes + [("write", COMMIT, 0), copy, copy])
    # the second copy goes to slices 2 and 3
    check("run slices", [s.slice for s in strips], [0, 1, 2, 3])
    # line 1 of a GOB row sits at byte 256 (x[5]), so it is line address 2
    check("run slice 0", sectors[0], [1, 3, 8, 9, 10, 11])
    check("run slice 1", sectors[1], [16, 17, 18, 19])
    check("run slice 2", sectors[2], sectors[0])
    sectors, strips = run(writes + [("write", COMMIT, 0), copy, ("reset",), copy])
    check("reset forgets the descriptor", (sectors, strips), ([[] for _ in range(8)], []))
    sectors, strips = run(writes + [("write", COMMIT, 0), copy, ("reset",)] + writes
                          + [("write", COMMIT, 0), copy])
    check("reset restarts dealing", [s.slice for s in strips], [0, 1])


def test_request_encoding():
    request = Request(desc=5, level=14, layer=2047, kind=1, x=16383, y=12345, wm1=3, hm1=16383)
    check("request round trip", Request.decode(request.encode()), request)
    check("request width", request.encode() >> 75, 0)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        test()
    for failure in failures:
        print("FAIL", failure)
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
