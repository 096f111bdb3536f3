#!/usr/bin/env python3
"""Tomtit-TBUF reference model"""

import argparse
import sys
from dataclasses import dataclass

SLOTS = 4
TILE_WIDTH = 32
PIXELS = TILE_WIDTH * TILE_WIDTH
BEATS_PER_TILE = 256
FRAGMENTS_PER_BEAT = 8
FRAGMENT_BITS = 74
DEPTH_MAX = 0xFFFFFF

CLEAR_COLOR = 0x00
DEPTH_TOL = 0x04
STATUS = 0x08
TILE_COUNT = 0x0C

PX_PENDING = 0x10

OKAY = 0
SLVERR = 2
DECERR = 3


@dataclass(frozen=True)
class Fragment:
    x: int
    y: int
    color: int
    depth: int
    cover: int

    def pack(self):
        pixel = (self.y << 5) | self.x
        return (pixel << 64) | (self.color << 32) | (self.depth << 8) | self.cover

    @staticmethod
    def unpack(value):
        pixel = (value >> 64) & 0x3FF
        return Fragment(pixel & 0x1F, pixel >> 5, (value >> 32) & 0xFFFFFFFF,
                        (value >> 8) & DEPTH_MAX, value & 0xFF)


@dataclass
class Beat:
    fragments: list
    eot: bool = False

    def pack(self):
        value = 0
        for index, fragment in enumerate(self.fragments):
            if fragment is not None:
                value |= fragment.pack() << (FRAGMENT_BITS * index)
        return value

    def live(self):
        return [f for f in self.fragments if f is not None and f.cover != 0]


def popcount(value):
    return bin(value).count("1")


def lane_of(x, y):
    return ((x & 3) << 1) | (y & 1)


def dispatch_cycles(beat):
    """Cycles that the ingress spends on one beat."""
    per_lane = [0] * 8
    for fragment in beat.live():
        per_lane[lane_of(fragment.x, fragment.y)] += 1
    return max(1, max(per_lane))


def empty_pixel(slots):
    return [(0, 0, 0)] * slots


def merge(pixel, fragment, tolerance):
    """Apply one fragment to the slots of its pixel and return the new slots."""
    if fragment.cover == 0:
        return list(pixel)
    slots = [list(slot) for slot in pixel]
    color = fragment.color
    depth = fragment.depth

    # find the target
    target = None
    for index, (slot_color, slot_depth, slot_cover) in enumerate(slots):
        if slot_cover and slot_color == color and abs(slot_depth - depth) <= tolerance:
            target = index
            break

    # split the other slots into front and behind
    front = 0
    behind = []
    for index, (slot_color, slot_depth, slot_cover) in enumerate(slots):
        if slot_cover == 0 or index == target:
            continue
        if slot_depth <= depth:
            front |= slot_cover
        else:
            behind.append(index)
    keep = fragment.cover & ~front & 0xFF

    # take samples from the slots behind
    for index in behind:
        slots[index][2] &= ~keep & 0xFF

    # merge, fill or replace
    if target is not None:
        slots[target][2] |= keep
    elif keep:
        empty = [index for index, slot in enumerate(slots) if slot[2] == 0]
        if empty:
            chosen = empty[0]
        else:
            chosen = min(range(len(slots)), key=lambda index: (popcount(slots[index][2]), index))
        slots[chosen] = [color, depth, keep]
    return [tuple(slot) for slot in slots]


def resolve_pixel(pixel, clear_color):
    covered = sum(popcount(cover) for _, _, cover in pixel)
    assert covered <= 8, "coverage masks of one pixel overlap"
    value = 0
    for channel in range(4):
        shift = 8 * channel
        total = sum(popcount(cover) * ((color >> shift) & 0xFF) for color, _, cover in pixel)
        total += (8 - covered) * ((clear_color >> shift) & 0xFF)
        value |= ((total + 4) >> 3) << shift
    return value


def beat_pixels(beat):
    """Pixels (x, y) of resolve beat t, pixel k first."""
    row = beat // 8
    return [(4 * (beat % 8) + k, row) for k in range(4)]


def resolve_tile(pixels, clear_color):
    """Return the 256 px beats of a tile as (data, last)."""
    beats = []
    for beat in range(BEATS_PER_TILE):
        data = 0
        for k, (x, y) in enumerate(beat_pixels(beat)):
            data |= resolve_pixel(pixels[y * TILE_WIDTH + x], clear_color) << (32 * k)
        beats.append((data, beat == BEATS_PER_TILE - 1))
    return beats


def merge_tile(beats, tolerance, slots=SLOTS):
    """Apply the fragments of one tile in link order and return its pixels."""
    pixels = [empty_pixel(slots) for _ in range(PIXELS)]
    for beat in beats:
        for fragment in beat.live():
            index = fragment.y * TILE_WIDTH + fragment.x
            pixels[index] = merge(pixels[index], fragment, tolerance)
    return pixels


def expected_tile(beats, clear_color, tolerance, slots=SLOTS):
    return resolve_tile(merge_tile(beats, tolerance, slots), clear_color)


def lane_reads(beats):
    """Read cycles of the slot SRAMs of each lane over beats whose tiles are all resolved.

    A fragment reads its word once, and a resolve reads each of the 128 words of every lane once.
    """
    reads = [0] * 8
    for beat in beats:
        for fragment in beat.live():
            reads[lane_of(fragment.x, fragment.y)] += 1
        if beat.eot:
            reads = [count + PIXELS // 8 for count in reads]
    return reads


class TileBuffer:
    """Transaction-level model of the tile buffer as seen at its ports."""

    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.clear_color = 0
        self.depth_tol = 0
        self.tile_count = 0
        self.open_beats = []
        self.tile_registers = None
        self.px_pending = 0

    # register port
    def axi_reset(self):
        self.clear_color = 0
        self.depth_tol = 0

    def write(self, address, data, strobe=0xF):
        offset = address & 0xFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if offset == CLEAR_COLOR:
            self.clear_color = (self.clear_color & ~mask | data & mask) & 0xFFFFFFFF
            return OKAY
        if offset == DEPTH_TOL:
            mask &= DEPTH_MAX
            self.depth_tol = (self.depth_tol & ~mask | data & mask) & DEPTH_MAX
            return OKAY
        if offset in (STATUS, TILE_COUNT):
            return SLVERR
        return DECERR

    def read(self, address, status=0x1):
        offset = address & 0xFC
        if offset == CLEAR_COLOR:
            return self.clear_color, OKAY
        if offset == DEPTH_TOL:
            return self.depth_tol, OKAY
        if offset == STATUS:
            return status | (PX_PENDING if self.px_pending else 0), OKAY
        if offset == TILE_COUNT:
            return self.tile_count, OKAY
        return 0, DECERR

    # core
    def core_reset(self):
        self.tile_count = 0
        self.open_beats = []
        self.tile_registers = None
        self.px_pending = 0

    # pixel link
    def resolve_started(self):
        self.px_pending += BEATS_PER_TILE

    def px_transfer(self, beats=1):
        """Count px beats transferred, which clears PX_PENDING with the last pending beat."""
        if beats > self.px_pending:
            raise ValueError(f"{beats} px beats transferred with {self.px_pending} pending")
        self.px_pending -= beats

    def accept(self, beat):
        """Take one link beat and return the tile's px beats on its last beat."""
        if self.tile_registers is None:
            self.tile_registers = (self.clear_color, self.depth_tol)
        self.open_beats.append(beat)
        if not beat.eot:
            return None
        clear_color, tolerance = self.tile_registers
        result = expected_tile(self.open_beats, clear_color, tolerance, self.slots)
        self.open_beats = []
        self.tile_registers = None
        self.tile_count = (self.tile_count + 1) & 0xFFFFFFFF
        self.resolve_started()
        return result


def selftest():
    failures = 0

    def check(name, got, want):
        nonlocal failures
        if got == want:
            print(f"ok   {name}")
        else:
            failures += 1
            print(f"FAIL {name}: got {got}, want {want}")

    red = 0xFF0000FF
    blue = 0xFFFF0000
    green = 0xFF00FF00

    # merge tie picks the lowest-indexed match
    pixel = [(red, 100, 0x03), (red, 104, 0x0C), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, red, 102, 0x30), 4)
    check("merge tie", result, [(red, 100, 0x33), (red, 104, 0x0C), (0, 0, 0), (0, 0, 0)])

    # equal depth: the existing slot is in front
    pixel = [(red, 50, 0x0F), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, blue, 50, 0xFF), 0)
    check("equal depth", result, [(red, 50, 0x0F), (blue, 50, 0xF0), (0, 0, 0), (0, 0, 0)])

    # nearer fragment takes samples from a slot behind it
    pixel = [(red, 90, 0xFF), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, blue, 10, 0x0F), 0)
    check("behind slot loses samples", result, [(red, 90, 0xF0), (blue, 10, 0x0F), (0, 0, 0), (0, 0, 0)])

    # slot emptied in step 4 is filled first
    pixel = [(red, 90, 0x03), (green, 5, 0x0C), (red, 80, 0x30), (green, 70, 0xC0)]
    result = merge(pixel, Fragment(0, 0, blue, 10, 0x03), 0)
    check("emptied slot reused", result, [(blue, 10, 0x03), (green, 5, 0x0C), (red, 80, 0x30), (green, 70, 0xC0)])

    # replacement of the smallest popcount, lowest index on a tie
    pixel = [(red, 5, 0x07), (green, 6, 0x08), (blue, 7, 0x10), (green, 8, 0x60)]
    result = merge(pixel, Fragment(0, 0, 0x11111111, 100, 0x80), 0)
    check("replace smallest popcount", result,
          [(red, 5, 0x07), (0x11111111, 100, 0x80), (blue, 7, 0x10), (green, 8, 0x60)])

    # all samples covered by front slots leaves the pixel as it was
    pixel = [(red, 5, 0xFF), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, blue, 9, 0x0F), 0)
    check("hidden fragment", result, pixel)

    # tolerance saturates at 0
    pixel = [(red, 0, 0x01), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, red, 5, 0x02), 10)
    check("tolerance floor", result, [(red, 0, 0x03), (0, 0, 0), (0, 0, 0), (0, 0, 0)])

    # tolerance saturates at 0xFFFFFF
    pixel = [(red, DEPTH_MAX, 0x01), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, red, DEPTH_MAX - 0x10, 0x02), 0x20)
    check("tolerance ceiling", result, [(red, DEPTH_MAX, 0x03), (0, 0, 0), (0, 0, 0), (0, 0, 0)])

    # largest tolerance matches every depth
    pixel = [(red, DEPTH_MAX, 0x01), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, red, 0, 0x02), DEPTH_MAX)
    check("full tolerance", result, [(red, DEPTH_MAX, 0x03), (0, 0, 0), (0, 0, 0), (0, 0, 0)])

    # one past the tolerance is a separate slot
    pixel = [(red, 100, 0x01), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = merge(pixel, Fragment(0, 0, red, 105, 0x06), 4)
    check("outside tolerance", result, [(red, 100, 0x01), (red, 105, 0x06), (0, 0, 0), (0, 0, 0)])

    # rounding: 3 samples of 0x01 and 5 of 0x00 give (3 + 4) >> 3 = 0
    pixel = [(0x01010101, 1, 0x07), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    check("rounding down", resolve_pixel(pixel, 0), 0)

    # rounding: 4 samples of 0x01 give (4 + 4) >> 3 = 1
    pixel = [(0x01010101, 1, 0x0F), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    check("rounding half up", resolve_pixel(pixel, 0), 0x01010101)

    # channels are independent: 1 sample of 0xFF over clear 0x00 gives (255 + 4) >> 3 = 32
    pixel = [(0x00FF00FF, 1, 0x80), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    check("per channel", resolve_pixel(pixel, 0x10000000), 0x0E200020)

    # full coverage gives the color, no coverage the clear color
    pixel = [(0x12345678, 1, 0xF0), (0x12345678, 2, 0x0F), (0, 0, 0), (0, 0, 0)]
    check("full coverage", resolve_pixel(pixel, 0xFFFFFFFF), 0x12345678)
    check("clear only", resolve_pixel(empty_pixel(4), 0x89ABCDEF), 0x89ABCDEF)

    # largest sums stay within a byte
    pixel = [(0xFFFFFFFF, 1, 0x0F), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    check("saturated", resolve_pixel(pixel, 0xFFFFFFFF), 0xFFFFFFFF)

    # resolve order and px_last
    pixels = [empty_pixel(4) for _ in range(PIXELS)]
    pixels[1 * TILE_WIDTH + 6] = [(0xAABBCCDD, 3, 0xFF)] + empty_pixel(3)
    beats = resolve_tile(pixels, 0)
    check("beat of pixel (6, 1)", (beats[9][0] >> 64) & 0xFFFFFFFF, 0xAABBCCDD)
    check("px_last", [index for index, (_, last) in enumerate(beats) if last], [255])

    # lanes and dispatch cycles
    check("lane of (3, 1)", lane_of(3, 1), 7)
    quads = Beat([Fragment(x, y, 1, 1, 1) for y in (0, 1) for x in (0, 1)]
                 + [Fragment(x, y, 1, 1, 1) for y in (0, 1) for x in (2, 3)])
    check("conflict-free beat", dispatch_cycles(quads), 1)
    column = Beat([Fragment(0, 2 * i, 1, 1, 1) for i in range(8)])
    check("one-lane beat", dispatch_cycles(column), 8)
    check("lane reads", lane_reads([quads, Beat([None] * 8, eot=True)]), [129] * 8)

    # fragment packing
    fragment = Fragment(17, 29, 0xDEADBEEF, 0x123456, 0xA5)
    check("pack", Fragment.unpack(fragment.pack()), fragment)

    # registers: wstrb, read-only, unmapped, reserved bits
    model = TileBuffer()
    check("write CLEAR_COLOR", model.write(0x00, 0x11223344), OKAY)
    model.write(0x01, 0xAABBCCDD, 0x5)
    check("wstrb", model.read(0x00), (0x11BB33DD, OKAY))
    model.write(0x04, 0xFFFFFFFF)
    check("DEPTH_TOL width", model.read(0x07), (0xFFFFFF, OKAY))
    check("STATUS write", model.write(0x08, 0), SLVERR)
    check("unmapped write", model.write(0x10, 1), DECERR)
    check("unmapped read", model.read(0x40), (0, DECERR))
    model.axi_reset()
    check("AXI reset", (model.read(0x00), model.read(0x04)), ((0, OKAY), (0, OKAY)))

    # registers are sampled at the first beat of a tile
    model.write(0x00, 0x01020304)
    first = model.accept(Beat([Fragment(0, 0, 0xFFFFFFFF, 5, 0x01)]))
    model.write(0x00, 0x0A0B0C0D)
    tile = model.accept(Beat([None] * 8, eot=True))
    check("tile sampling", (first, tile[0][0] >> 32 & 0xFFFFFFFF), (None, 0x01020304))
    check("tile count", model.read(0x0C), (1, OKAY))

    # PX_PENDING from the resolve to the transfer of beat 255, and cleared by a core reset
    check("resolving", model.read(STATUS, 0x3), (0x13, OKAY))
    model.px_transfer(255)
    check("beat 255 waits", model.read(STATUS, 0x1), (0x11, OKAY))
    model.px_transfer()
    check("beat 255 sent", model.read(STATUS, 0x1), (0x01, OKAY))
    model.resolve_started()
    model.core_reset()
    check("pending after core reset", model.read(STATUS, 0x8), (0x08, OKAY))

    print(f"{failures} failures" if failures else "selftest passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Tomtit-TBUF reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
