#!/usr/bin/env python3
# =============================================================================
# dof_model.py
# Bit-exact reference model of the depth-of-field engine
# =============================================================================

import argparse
import sys

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

NUM_SLICES = 6
PIPES_PER_SLICE = 2
STRIPE_COLS = 128
HALO_COLS = 11
OUT_COLS = STRIPE_COLS - 2 * HALO_COLS
BEATS_PER_LINE = STRIPE_COLS // 2
OUT_BEATS = OUT_COLS // 2
MAX_RADIUS = 11
MAX_FIELD = 11

FIRST_MARK = 1
LINE_MARK = 2
CONFIG_MARK = 4

THRESHOLD_ADDRESS = 0x200
KERNEL_BASE = 0x100

# Set by --break-kernel to prove that the self-test catches a wrong kernel
BREAK_KERNEL = False


def num_pipes(pipes_per_slice=PIPES_PER_SLICE):
    return NUM_SLICES * pipes_per_slice


# -----------------------------------------------------------------------------
# Table sets
# -----------------------------------------------------------------------------

class TableSet:

    def __init__(self):
        self.radius = [0] * 256
        self.kernel = [[0] * 12 for _ in range(MAX_RADIUS + 1)]
        self.threshold = 0

    def copy(self):
        other = TableSet()
        other.radius = list(self.radius)
        other.kernel = [list(row) for row in self.kernel]
        other.threshold = self.threshold
        return other

    def write(self, address, data):
        address &= 0xfff
        data &= 0xffff
        if address < KERNEL_BASE:
            self.radius[address] = min(data & 0xf, MAX_FIELD)
        elif address < THRESHOLD_ADDRESS:
            radius = (address >> 4) & 0xf
            index = address & 0xf
            if radius > MAX_RADIUS or index > MAX_FIELD:
                return
            fields = [min((data >> shift) & 0xf, MAX_FIELD) for shift in (0, 4, 8, 12)]
            if index == 0:
                fields[3] = 0
            self.kernel[radius][index] = (fields[0] | fields[1] << 4
                                          | fields[2] << 8 | fields[3] << 12)
        elif address == THRESHOLD_ADDRESS:
            self.threshold = data & 0xff

    def box(self, radius):
        """Half-width, half-height and band count of kernel entry 0."""
        word = self.kernel[radius][0]
        half_width = word & 0xf
        if BREAK_KERNEL and radius == 1:
            half_width = min(half_width + 1, MAX_FIELD)
        return half_width, (word >> 4) & 0xf, (word >> 8) & 0xf

    def bands(self, radius):
        """Outer and inner half-sizes of bands 1 to n."""
        count = self.box(radius)[2]
        result = []
        for index in range(1, count + 1):
            word = self.kernel[radius][index]
            result.append((word & 0xf, (word >> 4) & 0xf,
                           (word >> 8) & 0xf, (word >> 12) & 0xf))
        return result

    def reach(self, radius):
        """Largest half-height that any part of the kernel reads."""
        half_height = self.box(radius)[1]
        for outer_a, outer_b, inner_a, inner_b in self.bands(radius):
            half_height = max(half_height, outer_b, inner_b)
        return half_height


    def legal(self, radius):
        """Each band's inner box lies in its outer box, and no parts overlap."""
        half_width, half_height, _ = self.box(radius)
        covered = {(x, y) for x in range(-half_width, half_width + 1)
                   for y in range(-half_height, half_height + 1)}
        for outer_a, outer_b, inner_a, inner_b in self.bands(radius):
            if inner_a > outer_a or inner_b > outer_b:
                return False
            band = {(x, y) for x in range(-outer_a, outer_a + 1)
                    for y in range(-outer_b, outer_b + 1)
                    if abs(x) > inner_a or abs(y) > inner_b}
            if band & covered:
                return False
            covered |= band
        return True


def pack_kernel_entry(first, second, third, fourth=0):
    return (first & 0xf) | (second & 0xf) << 4 | (third & 0xf) << 8 | (fourth & 0xf) << 12


def kernel_address(radius, index):
    return KERNEL_BASE + 16 * radius + index


# -----------------------------------------------------------------------------
# Pixel arithmetic
# -----------------------------------------------------------------------------

# The four channels (R, G, B, D) of a sum are packed into one integer, 32 bits
# a field, so one prefix table serves all four. Fields may go negative in a
# band of an illegal table, so unpacking is signed.
FIELD_BITS = 32
FIELD_MASK = (1 << FIELD_BITS) - 1


def pack_channels(red, green, blue, depth):
    return red | green << 32 | blue << 64 | depth << 96


def unpack_channels(value):
    fields = []
    for _ in range(4):
        field = value & FIELD_MASK
        if field >= 1 << (FIELD_BITS - 1):
            field -= 1 << FIELD_BITS
        fields.append(field)
        value = (value - field) >> FIELD_BITS
    return fields


def round_divide(total, area):
    if area <= 0:
        return 0
    return ((2 * total + area) // (2 * area)) & 0x3ff


class Stripe:
    """Prefix sums of one stripe, H rows of 128 (R, G, B, D) pixels."""

    def __init__(self, pixels):
        self.height = len(pixels)
        self.depth = [[pixel[3] for pixel in row] for row in pixels]
        self.prefix = [[0] * (STRIPE_COLS + 1)]
        for row in pixels:
            above = self.prefix[-1]
            line = [0] * (STRIPE_COLS + 1)
            running = 0
            for column, (red, green, blue, depth) in enumerate(row):
                running += pack_channels(red, green, blue, depth)
                line[column + 1] = above[column + 1] + running
            self.prefix.append(line)

    def box(self, x, y, half_width, half_height):
        top = max(y - half_height, 0)
        bottom = min(y + half_height, self.height - 1)
        left = x - half_width
        right = x + half_width + 1
        upper = self.prefix[top]
        lower = self.prefix[bottom + 1]
        total = lower[right] + upper[left] - lower[left] - upper[right]
        area = (2 * half_width + 1) * (bottom - top + 1)
        return total, area

    def pixel(self, tables, x, y):
        center_depth = self.depth[y][x]
        radius = tables.radius[center_depth]
        half_width, half_height, _ = tables.box(radius)
        colour, area = self.box(x, y, half_width, half_height)
        limit = center_depth - tables.threshold
        for outer_a, outer_b, inner_a, inner_b in tables.bands(radius):
            outer_sum, outer_area = self.box(x, y, outer_a, outer_b)
            inner_sum, inner_area = self.box(x, y, inner_a, inner_b)
            band_sum = outer_sum - inner_sum
            band_area = outer_area - inner_area
            depth_sum = unpack_channels(band_sum)[3]
            if depth_sum < limit * band_area:
                continue
            colour += band_sum
            area += band_area
        red, green, blue, _ = unpack_channels(colour)
        return (round_divide(red, area), round_divide(green, area),
                round_divide(blue, area))


def stripe_output(tables, pixels):
    """Output pixels (R, G, B), H rows of 106, of a stripe of H x 128 pixels."""
    stripe = Stripe(pixels)
    return [[stripe.pixel(tables, x, y) for x in range(HALO_COLS, HALO_COLS + OUT_COLS)]
            for y in range(stripe.height)]


def output_data(even, odd):
    data = 0
    for lane, (red, green, blue) in enumerate((even, odd)):
        data |= (red | green << 10 | blue << 20) << (32 * lane)
    return data


def output_beats(rows):
    """Output beats (tdata, tuser, tlast) of a stripe's output rows."""
    height = len(rows)
    beats = []
    for y, row in enumerate(rows):
        for index in range(OUT_BEATS):
            last = y == height - 1 and index == OUT_BEATS - 1
            beats.append((output_data(row[2 * index], row[2 * index + 1]),
                          int(index == 0), int(last)))
    return beats


# -----------------------------------------------------------------------------
# Beat fields
# -----------------------------------------------------------------------------

def pack_pixel(red, green, blue, depth):
    return (red & 0x3ff) | (green & 0x3ff) << 10 | (blue & 0x3ff) << 20 | (depth & 0xff) << 30


def unpack_pixel(lane):
    return (lane & 0x3ff, (lane >> 10) & 0x3ff, (lane >> 20) & 0x3ff, (lane >> 30) & 0xff)


def pack_data_beat(even, odd):
    return pack_pixel(*even) | pack_pixel(*odd) << 64


def pack_config_beat(address, data):
    return (address & 0xfff) | (data & 0xffff) << 12


class Beat:
    """One input beat at s_axis."""

    __slots__ = ("data", "user", "tid", "last")

    def __init__(self, data, user, tid, last):
        self.data = data
        self.user = user
        self.tid = tid
        self.last = last

    @property
    def is_config(self):
        return bool(self.user & CONFIG_MARK)

    @property
    def is_first(self):
        return bool(self.user & FIRST_MARK)


class Reset:
    """rst_n asserted between two input beats."""


def stripe_beats(tid, pixels, width_beats=None):
    """Input beats of a stripe given as rows of 128 pixels.

    width_beats cuts the last line short, so the engine pads it with zeros.
    """
    beats = []
    total = len(pixels) * BEATS_PER_LINE
    if width_beats is not None:
        total = (len(pixels) - 1) * BEATS_PER_LINE + width_beats
    for index in range(total):
        y, column = divmod(2 * index, STRIPE_COLS)
        user = (FIRST_MARK if index == 0 else 0) | (LINE_MARK if column == 0 else 0)
        data = pack_data_beat(pixels[y][column], pixels[y][column + 1])
        beats.append(Beat(data, user, tid, int(index == total - 1)))
    return beats


def config_beats(words, tid=0):
    """Configuration packet of (address, data) words."""
    return [Beat(pack_config_beat(address, data), CONFIG_MARK, tid,
                 int(index == len(words) - 1))
            for index, (address, data) in enumerate(words)]


# -----------------------------------------------------------------------------
# Stream model
# -----------------------------------------------------------------------------

class StripeRecord:
    """A stripe as the engine sees it, and its expected output beats."""

    def __init__(self, tid, tables, epoch, discarded=False, set_index=0):
        self.tid = tid
        self.tables = tables
        self.epoch = epoch
        self.discarded = discarded
        self.set_index = set_index
        self.undefined = False
        self.closed = False
        self.pixels = []
        self.beats = []

    def finish(self):
        if self.discarded:
            return
        rows = [self.pixels[start:start + STRIPE_COLS]
                for start in range(0, len(self.pixels), STRIPE_COLS)]
        if self.closed:
            if len(rows[-1]) < STRIPE_COLS:
                rows[-1] = rows[-1] + [(0, 0, 0, 0)] * (STRIPE_COLS - len(rows[-1]))
            self.beats = output_beats(stripe_output(self.tables, rows))
            return

        # Stripe cut by a reset: only beats whose kernels stay within the
        # complete rows are certain, and they may or may not have left.
        complete = [row for row in rows if len(row) == STRIPE_COLS]
        if not complete:
            return
        stripe = Stripe(complete)
        for y in range(stripe.height):
            for index in range(OUT_BEATS):
                pair = []
                for x in (HALO_COLS + 2 * index, HALO_COLS + 2 * index + 1):
                    radius = self.tables.radius[stripe.depth[y][x]]
                    if y + self.tables.reach(radius) > stripe.height - 1:
                        return
                    pair.append(stripe.pixel(self.tables, x, y))
                self.beats.append((output_data(*pair), int(index == 0), 0))


class Engine:
    """Stream-level model: sets, packets, stripe table and the outcome rules."""

    def __init__(self, pipes_per_slice=PIPES_PER_SLICE):
        self.pipes = num_pipes(pipes_per_slice)
        self.records = []
        self.epoch = 0
        self.clear()

    def clear(self):
        self.sets = [TableSet(), TableSet()]
        self.snapshots = [None, None]
        self.current = 0
        self.active = {}

    def reset(self):
        """rst_n: open stripes end where they stand, and the tables return to zero."""
        for record in self.active.values():
            record.finish()
        self.clear()
        self.epoch += 1

    def snapshot(self):
        if self.snapshots[self.current] is None:
            self.snapshots[self.current] = self.sets[self.current].copy()
        return self.snapshots[self.current]

    def beat(self, beat):
        if beat.is_config:
            target = 1 - self.current

            # A packet that writes the set of a stripe still open (a sender
            # error) leaves that stripe's pixel values undefined.
            for record in self.active.values():
                if not record.discarded and record.set_index == target:
                    record.undefined = True
            self.sets[target].write(beat.data & 0xfff, (beat.data >> 12) & 0xffff)
            self.snapshots[target] = None
            if beat.last:
                self.current = target
            return

        record = self.active.get(beat.tid)
        if record is None:
            if not beat.is_first:
                return
            running = sum(1 for item in self.active.values() if not item.discarded)
            discarded = running >= self.pipes
            record = StripeRecord(beat.tid, None if discarded else self.snapshot(),
                                  self.epoch, discarded, self.current)
            self.active[beat.tid] = record
            self.records.append(record)

        if not record.discarded:
            record.pixels.append(unpack_pixel(beat.data))
            record.pixels.append(unpack_pixel(beat.data >> 64))
        if beat.last:
            record.closed = True
            record.finish()
            del self.active[beat.tid]

    def run(self, events):
        for event in events:
            if isinstance(event, Reset):
                self.reset()
            else:
                self.beat(event)
        for record in self.active.values():
            record.finish()
        self.active = {}
        return [record for record in self.records if not record.discarded]


def run_stream(events, pipes_per_slice=PIPES_PER_SLICE):
    """Stripes in order of their first beat, each with epoch, tid, undefined and beats."""
    return Engine(pipes_per_slice).run(events)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def flat_stripe(height, value=(0, 0, 0, 0)):
    return [[value] * STRIPE_COLS for _ in range(height)]


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")

    # reset tables pass the input through
    pixels = flat_stripe(2)
    pixels[1][20] = (1023, 512, 7, 200)
    rows = stripe_output(TableSet(), pixels)
    check("identity", rows[1][20 - HALO_COLS], (1023, 512, 7))
    check("identity height", len(rows), 2)

    # 3 x 3 box clipped to one row: columns 10..12
    tables = TableSet()
    tables.write(5, 1)
    tables.write(kernel_address(1, 0), pack_kernel_entry(1, 1, 0))
    pixels = flat_stripe(1, (0, 0, 0, 9))
    pixels[0][10] = (1, 1, 0, 9)
    pixels[0][11] = (2, 1, 1, 5)
    pixels[0][12] = (4, 0, 0, 9)
    rows = stripe_output(tables, pixels)
    # R 7/3 -> 2, G 2/3 -> 1, B 1/3 -> 0
    check("box rounding", rows[0][0], (2, 1, 0))

    # clipped column box at the top row: rows 0..1 of a 3-row stripe
    tables = TableSet()
    tables.write(3, 2)
    tables.write(kernel_address(2, 0), pack_kernel_entry(0, 1, 0))
    pixels = flat_stripe(3, (0, 0, 0, 0))
    pixels[0][50] = (10, 20, 30, 3)
    pixels[1][50] = (11, 21, 31, 0)
    pixels[2][50] = (100, 100, 100, 0)
    rows = stripe_output(tables, pixels)
    # (10 + 11) / 2 = 10.5 rounds up to 11, 41 / 2 -> 21, 61 / 2 -> 31
    check("top clipping", rows[0][50 - HALO_COLS], (11, 21, 31))

    # near-depth test on a two-pixel band, dropped and kept at equality
    tables = TableSet()
    tables.write(100, 1)
    tables.write(kernel_address(1, 0), pack_kernel_entry(0, 0, 1))
    tables.write(kernel_address(1, 1), pack_kernel_entry(1, 0, 0, 0))
    tables.write(THRESHOLD_ADDRESS, 10)
    pixels = flat_stripe(1, (0, 0, 0, 0))
    pixels[0][30] = (30, 0, 0, 80)
    pixels[0][31] = (90, 0, 0, 100)
    pixels[0][32] = (60, 0, 0, 95)
    rows = stripe_output(tables, pixels)
    # Sd = 175 < (100 - 10) x 2 = 180, so only the centre box counts
    check("band dropped", rows[0][31 - HALO_COLS], (90, 0, 0))
    pixels[0][30] = (30, 0, 0, 90)
    pixels[0][32] = (61, 0, 0, 90)
    rows = stripe_output(tables, pixels)
    # Sd = 180 is not below 180: (90 + 30 + 61) / 3 = 60.33 -> 60
    check("band kept", rows[0][31 - HALO_COLS], (60, 0, 0))

    # clamping of words above 11, and a threshold above the centre depth
    tables = TableSet()
    tables.write(7, 15)
    tables.write(kernel_address(11, 0), 0xffff)
    check("radius clamp", tables.radius[7], 11)
    check("kernel clamp", tables.kernel[11][0], 0x0bbb)
    tables.write(kernel_address(12, 0), 0x0111)
    tables.write(kernel_address(3, 12), 0x0111)
    check("ignored words", (tables.kernel[3], tables.threshold), ([0] * 12, 0))

    # stream level: partial last line, TID reuse, discard and unknown TIDs
    engine_pixels = flat_stripe(2, (4, 8, 12, 0))
    events = config_beats([(0, 0)])
    events += stripe_beats(1, engine_pixels, width_beats=3)
    events.append(Beat(pack_data_beat((1, 1, 1, 0), (1, 1, 1, 0)), 0, 9, 1))
    records = run_stream(events)
    check("stripes", len(records), 1)
    beats = records[0].beats
    check("beats", len(beats), 2 * OUT_BEATS)
    check("marks", (beats[0][1], beats[53][1], beats[-1][2], beats[-2][2]), (1, 1, 1, 0))
    # row 1 column 11 is beyond the three beats sent, so it is zero
    check("padding", beats[53][0], 0)
    check("full row", beats[0][0], pack_pixel(4, 8, 12, 0) | pack_pixel(4, 8, 12, 0) << 32)

    events = []
    for tid in range(num_pipes() + 1):
        events += stripe_beats(tid, flat_stripe(1), width_beats=1)[:1]
        events[-1].last = 0
    for tid in range(num_pipes() + 1):
        events.append(Beat(0, 0, tid, 1))
    records = run_stream(events)
    check("discard", [record.tid for record in records], list(range(num_pipes())))

    # a stripe keeps the set that was current at its first beat
    pixels = flat_stripe(1, (100, 0, 0, 1))
    pixels[0][12] = (400, 0, 0, 1)
    early = stripe_beats(2, pixels)
    late = stripe_beats(3, pixels)
    words = [(1, 1), (kernel_address(1, 0), pack_kernel_entry(1, 0, 0))]
    events = early[:3] + config_beats(words) + late + early[3:]
    records = run_stream(events)
    # column 11 of TID 3 averages columns 10 to 12: 600 / 3 = 200
    check("set of stripe 2", records[0].beats[0][0] & 0x3ff, 100)
    check("set of stripe 3", records[1].beats[0][0] & 0x3ff, 200)

    # a packet that writes the set of an open stripe leaves its pixels undefined
    held = stripe_beats(5, flat_stripe(2))
    after = stripe_beats(6, flat_stripe(1))
    events = config_beats([(1, 1)]) + held[:10] + config_beats([(2, 2)])
    events += config_beats([(3, 3)]) + after + held[10:]
    records = run_stream(events)
    check("held set", [(record.tid, record.undefined) for record in records],
          [(5, True), (6, False)])
    check("held beats", len(records[0].beats), 2 * OUT_BEATS)

    # a reset cuts an open stripe: its complete rows may still have left
    events = stripe_beats(4, flat_stripe(3))[:150] + [Reset()]
    records = run_stream(events)
    check("cut stripe", (len(records[0].beats), records[0].beats[-1][2]), (2 * OUT_BEATS, 0))

    if failures:
        for failure in failures:
            print("FAIL", failure)
        return 1
    print("self-test passed")
    return 0


def main():
    global BREAK_KERNEL
    parser = argparse.ArgumentParser(description="Reference model of the depth-of-field engine")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed pixels")
    parser.add_argument("--break-kernel", action="store_true",
                        help="widen the box of radius 1 by one column")
    options = parser.parse_args()
    BREAK_KERNEL = options.break_kernel
    if options.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
