# Perdita-TXS test vector generator

import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txs_model import (  # noqa: E402
    BANKS, CHROMA_HEIGHT, CHROMA_WIDTH, D45, D135, FILL_CLEAR_TAG, FILL_NOP, FILL_SET_TAG,
    FILL_WRITE, H, ISO, KERNEL_NAMES, LUMA_BANKS, TILE_HEIGHT, TILE_RANGE, TILE_WIDTH, V,
    ConfigSet, Directory, LumaCarry, Request, Sampler, check_case, chroma_location, chroma_words_of_tile,
    gradient, luma_location, luma_words_of_tile, needed_chroma_words, pack_chroma, pack_luma, read_beats,
    replay_transfers, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MASK64 = (1 << 64) - 1

# Lane count of the cases being built, set by use_lanes()
SITES = 2
CASES = os.path.join(ROOT, "tests", "cases")

# Idle cycles before the first request after the tiles of a phase are loaded
MARGIN_GAP = 16

TEST_NAMES = ("workload", "uncontended", "peak", "backpressure", "conflict", "fills", "misses",
              "commit", "reset_core", "reset_ring", "reset_both", "border")
SHORT_NAMES = ("workload", "uncontended", "conflict", "fills", "misses", "border")
LANE_TESTS = {8: TEST_NAMES, 4: SHORT_NAMES + ("reset_ring",), 12: TEST_NAMES}


def use_lanes(lanes):
    """Build the following cases at a lane count, 8 in tests/cases and others in tests/cases/lanesN."""
    global SITES, CASES
    SITES = lanes // 4
    CASES = os.path.join(ROOT, "tests", "cases")
    if lanes != 8:
        CASES = os.path.join(CASES, "lanes%d" % lanes)


def columns(first, stop):
    """First-site columns from the lowest multiple of SITES at or above first, below stop."""
    return range(-(-first // SITES) * SITES, stop, SITES)


def site_column(rng, first=2, last=20):
    return SITES * rng.randint(-(-first // SITES), last // SITES)


def last_column():
    """Highest well-formed first-site column."""
    return 24 - SITES


def misaligned_column(rng):
    # A single site has no misaligned column up to 23, so take one above it
    column = SITES * rng.randint(0, 23 // SITES) + 1
    return column if SITES > 1 else 24 + column % 8


def has_luma_carry():
    """A request that does not continue the previous one holds the request port for two cycles."""
    return LumaCarry(SITES).accept(Request(0, 0, 0, 0, 0)) > 1


def spans_two_words(sx):
    """The sites of a request lie in two chroma words."""
    return sx % 3 + SITES > 3


def mix(*values):
    state = 0x243F6A8885A308D3
    for value in values:
        state = (state ^ (value & MASK64)) & MASK64
        state = ((state ^ (state >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        state = ((state ^ (state >> 27)) * 0x94D049BB133111EB) & MASK64
        state ^= state >> 31
    return state


def clip(value):
    return min(max(value, 0), 1023)


# Synthetic surface

EDGE_CLASSES = {"edge_h": H, "edge_v": V, "edge_d45": D45, "edge_d135": D135}

MIXED = {"flat": 4, "ramp": 2, "edge_h": 2, "edge_v": 2, "edge_d45": 2, "edge_d135": 2,
         "noise": 1, "checker": 1, "chevron": 1, "extreme": 1}
WORKLOAD = ["flat", "edge_h", "ramp", "edge_v", "flat", "edge_d45", "noise", "edge_d135"]
HORIZONTAL = {"stripes_h": 1}
VERTICAL = {"edge_v": 3, "stripes_v": 2}
CONFLICT = {"stripes_v": 3, "edge_d45": 2, "edge_d135": 2, "chevron": 2, "checker": 1}

RAMP_SLOPES = [(1, 1), (2, 1), (1, 2), (1, -2), (2, -1), (-1, 1), (1, 0), (0, 1), (3, -1), (-2, 2)]


class Surface:
    """Luma and chroma over global sample coordinates, in square luma blocks."""

    def __init__(self, seed, weights, block=16, pattern=None):
        self.seed = seed
        self.block_size = block
        self.pattern = pattern
        self.names = sorted(weights)
        self.weights = [weights[name] for name in self.names]
        self.blocks = {}

    def block(self, x, y):
        key = (x // self.block_size, y // self.block_size)
        if key not in self.blocks:
            rng = random.Random(mix(self.seed, key[0], key[1]))
            self.blocks[key] = self.make_block(rng, key)
        return self.blocks[key]

    def make_block(self, rng, key):
        if self.pattern:
            kind = self.pattern[(key[0] + 3 * key[1]) % len(self.pattern)]
        else:
            kind = rng.choices(self.names, self.weights)[0]
        block = {"kind": kind, "noise": 0, "origin": (key[0] * self.block_size, key[1] * self.block_size)}
        if kind == "flat":
            block["luma"] = rng.randint(40, 980)
            block["noise"] = rng.choice([0, 0, 1, 2])
            block["chroma"] = (rng.randint(16, 1007), rng.randint(16, 1007))
        elif kind == "ramp":
            block["slope"] = rng.choice(RAMP_SLOPES)
            block["scale"] = rng.choice([1, 2, 3])
            block["luma"] = rng.randint(300, 700)
            block["chroma"] = (rng.randint(300, 700), rng.randint(300, 700))
        elif kind != "noise":
            self.make_edge(rng, kind, block)
        return block

    def make_edge(self, rng, kind, block):
        block["orientation"] = EDGE_CLASSES.get(kind, rng.choice([H, V, D45, D135]))
        block["profile"] = rng.choice(["step", "stripes", "line"])
        block["period"] = rng.randint(2, 7)
        block["offset"] = rng.randint(0, 13)
        block["centre"] = block["origin"][0] + rng.randint(4, 11)
        if kind.startswith("stripes"):
            block["orientation"] = H if kind == "stripes_h" else V
            block["profile"] = "stripes"
        if kind == "checker":
            block["profile"] = "stripes"
            block["offset"] = 0
        if kind == "extreme":
            block["lows"] = (rng.randint(0, 6), rng.randint(0, 6), rng.randint(0, 6))
            block["highs"] = (rng.randint(1017, 1023), rng.randint(1017, 1023), rng.randint(1017, 1023))
        else:
            low = rng.randint(20, 450)
            block["lows"] = (low, rng.randint(20, 1000), rng.randint(20, 1000))
            block["highs"] = (low + rng.randint(120, 550), rng.randint(20, 1000), rng.randint(20, 1000))
        if kind.startswith("edge") or kind == "chevron":
            block["noise"] = rng.choice([0, 0, 1, 3])

        # Place a step edge near the block centre, whatever its orientation
        half = self.block_size // 2
        block["step"] = self.coordinate(block, block["origin"][0] + half, block["origin"][1] + half) + block["offset"] - 6

    def coordinate(self, block, x, y):
        orientation = block["orientation"]
        if block["kind"] == "chevron":
            distance = abs(x - block["centre"])
            return y + distance if orientation in (H, D45) else y - distance
        if block["kind"] == "checker":
            step = 1 + block["period"] % 2
            return (x // step + y // step) * block["period"]
        return {H: y, V: x, D45: x + y, D135: x - y}[orientation]

    def profile(self, block, t, channel):
        low, high = block["lows"][channel], block["highs"][channel]
        period = block["period"]
        if block["profile"] == "step":
            return high if t >= block["step"] else low
        if block["profile"] == "line":
            return high if (t - block["offset"]) % (2 * period + 2) < 2 else low
        return high if ((t - block["offset"]) // period) % 2 else low

    def noise(self, block, x, y, channel):
        amplitude = block["noise"]
        if not amplitude:
            return 0
        return mix(self.seed, x, y, channel, 7) % (2 * amplitude + 1) - amplitude

    def luma(self, x, y):
        block = self.block(x, y)
        kind = block["kind"]
        if kind == "flat":
            value = block["luma"]
        elif kind == "ramp":
            slope_x, slope_y = block["slope"]
            local_x, local_y = x - block["origin"][0], y - block["origin"][1]
            value = block["luma"] + block["scale"] * (slope_x * local_x + slope_y * local_y)
        elif kind == "noise":
            value = mix(self.seed, x, y, 11) % 1024
        else:
            value = self.profile(block, self.coordinate(block, x, y), 0)
        return clip(value + self.noise(block, x, y, 0))

    def chroma(self, u, v):
        x, y = 2 * u, 2 * v
        block = self.block(x, y)
        kind = block["kind"]
        if kind == "flat":
            pair = block["chroma"]
        elif kind == "ramp":
            slope_x, slope_y = block["slope"]
            local = slope_x * (x - block["origin"][0]) + slope_y * (y - block["origin"][1])
            pair = (block["chroma"][0] + 2 * local, block["chroma"][1] - 2 * local)
        elif kind == "noise":
            pair = (mix(self.seed, u, v, 13) % 1024, mix(self.seed, u, v, 17) % 1024)
        else:
            t = self.coordinate(block, x, y)
            pair = (self.profile(block, t, 1), self.profile(block, t, 2))
        return (clip(pair[0] + self.noise(block, x, y, 1)), clip(pair[1] + self.noise(block, x, y, 2)))

    def kind_at(self, x, y):
        return self.block(x, y)["kind"]

    # Memory words of one tile

    def luma_word(self, tile, y, word):
        base_x, base_y = TILE_WIDTH * tile[0], TILE_HEIGHT * tile[1]
        samples = [self.luma(base_x + 6 * word + k, base_y + y) for k in range(6)]
        return pack_luma(samples, mix(self.seed, tile[0], tile[1], y, word, 1) & 0xF)

    def chroma_word(self, tile, v, word):
        base_u, base_v = CHROMA_WIDTH * tile[0], CHROMA_HEIGHT * tile[1]
        pairs = [self.chroma(base_u + 3 * word + k, base_v + v) for k in range(3)]
        return pack_chroma(pairs, mix(self.seed, tile[0], tile[1], v, word, 2) & 0xF)


class PatchedSurface(Surface):
    """A surface with some luma samples replaced, by global coordinates."""

    def __init__(self, base, luma_values):
        self.__dict__.update(base.__dict__)
        self.luma_values = luma_values

    def luma(self, x, y):
        if (x, y) in self.luma_values:
            return self.luma_values[(x, y)]
        return Surface.luma(self, x, y)


def content_class(surface, request, site=0):
    """Content class under a site's luma window centre, for the rate tables."""
    x = TILE_WIDTH * request.tx + 2 * (request.sx + site)
    y = TILE_HEIGHT * request.ty + 2 * request.sy
    return surface.kind_at(x, y)


# Configuration sets

def lagrange(t):
    nodes = (-1, 0, 1, 2)
    weights = []
    for node in nodes:
        weight = 1.0
        for other in nodes:
            if other != node:
                weight *= (t - other) / (node - other)
        weights.append(weight)
    return weights


def to_fixed(weights, total=64):
    values = [int(round(64 * weight)) for weight in weights]
    values[values.index(max(values))] += total - sum(values)
    return values


def smooth_set(rng, threshold, gain, perturb=3, extremes=0):
    coefficients = []
    for kernel in range(4):
        rows = []
        for phase in range(4):
            dy, dx = phase // 2, phase % 2
            offset_u, offset_v = (dx - 0.5) / 2, (dy - 0.5) / 2
            t = {H: offset_u, V: offset_v, D45: (offset_v - offset_u) / 2,
                 D135: (offset_u + offset_v) / 2}[kernel]
            rows.append(to_fixed(lagrange(t)))
        coefficients.append(rows)
    coefficients.append(ConfigSet.reset().kernel_coefficients(ISO))
    for kernel in range(5):
        for phase in range(4):
            for tap in range(4):
                value = coefficients[kernel][phase][tap] + rng.randint(-perturb, perturb)
                coefficients[kernel][phase][tap] = max(-128, min(127, value))
    for _ in range(extremes):
        kernel, phase, tap = rng.randrange(5), rng.randrange(4), rng.randrange(4)
        coefficients[kernel][phase][tap] = rng.choice([-128, 127, -100, 110])
    return ConfigSet.build(coefficients, threshold, gain, rng.randrange(4))


# Case under construction

class Case:
    def __init__(self, name, sets, seed):
        self.name = name
        self.sets = sets
        self.rng = random.Random(seed)
        self.sampler = Sampler(SITES)
        self.fills = []
        self.requests = []
        self.results = [[] for _ in sets]
        self.footprints = []
        self.surfaces = {}
        self.default_surface = None
        self.last_tag_fill = -1
        self.threshold_plan = []
        self.beat_counts = None
        self.rate_windows = None

    # Surfaces by tile

    def surface(self, tile):
        return self.surfaces.get(tile, self.default_surface)

    # Fill port

    def fill(self, command, address=0, data=0, gap=0, wait_req=0):
        if command == FILL_WRITE and (address >> 8) < BANKS:
            slot = (address & 0xFF) >> 6
            if self.sampler.tags[slot] is not None:
                raise RuntimeError("%s: write to slot %d while its tag is valid" % (self.name, slot))
        if command in (FILL_SET_TAG, FILL_CLEAR_TAG):
            self.last_tag_fill = len(self.fills)
        self.fills.append({"command": command, "address": address & 0xFFF, "data": data & MASK64,
                           "gap": gap, "wait_req": wait_req})
        self.sampler.fill(command, address, data)
        return len(self.fills) - 1

    def nop(self, gap=0, wait_req=0):
        junk = mix(len(self.fills), 3)
        return self.fill(FILL_NOP, junk & 0xFFF, junk >> 3, gap, wait_req)

    def set_tag(self, slot, tile, gap=0, wait_req=0, junk=False):
        address, data = slot, tile[0] | (tile[1] << 7)
        if junk:
            noise = mix(len(self.fills), slot, 5)
            address |= noise & 0xFFC
            data |= (noise >> 12) << 14
        return self.fill(FILL_SET_TAG, address, data, gap, wait_req)

    def clear_tag(self, slot, gap=0, wait_req=0, junk=False):
        address, data = slot, 0
        if junk:
            noise = mix(len(self.fills), slot, 9)
            address |= noise & 0xFFC
            data = noise >> 12
        return self.fill(FILL_CLEAR_TAG, address, data, gap, wait_req)

    def settle(self, wait_req=0):
        """Two no-operation transfers, so that a tag command has left the queue."""
        self.nop(wait_req=wait_req)
        self.nop(wait_req=wait_req)
        return len(self.fills)

    def write_words(self, slot, tile, words, gap=0, wait_req=0, surface=None, limit=None):
        """Write (memory, row, word column) words of a tile into a slot, rotating over the banks."""
        surface = surface or self.surface(tile)
        by_bank = {}
        for memory, row, column in words:
            if memory == "luma":
                bank, address = luma_location(slot, 6 * column, row)
                data = surface.luma_word(tile, row, column)
            else:
                bank, address = chroma_location(slot, 3 * column, row)
                data = surface.chroma_word(tile, row, column)
            by_bank.setdefault(bank, []).append((address, data))
        for bank in by_bank:
            by_bank[bank].sort()
        rounds = max((len(entries) for entries in by_bank.values()), default=0)
        ordered = []
        for round_index in range(rounds):
            for bank in range(BANKS):
                if round_index < len(by_bank.get(bank, [])):
                    address, data = by_bank[bank][round_index]
                    ordered.append(((bank << 8) | address, data))
        return [self.fill(FILL_WRITE, address, data, gap, wait_req) for address, data in ordered[:limit]]

    def load(self, assignments, windows, wait_req=0, full=(), gap=0):
        """Write each assigned tile's words and set the tags."""
        for slot, tile in sorted(assignments.items()):
            words = all_words() if tile in full else windows.get(tile, set())
            self.write_words(slot, tile, sorted(words), gap, wait_req)
        for slot, tile in sorted(assignments.items()):
            self.set_tag(slot, tile, wait_req=wait_req)

    # Request port

    def request(self, tx, ty, sx, sy, gap=0, wait_fill=0):
        tag = len(self.requests)
        request = Request(tag, tx % TILE_RANGE, ty % TILE_RANGE, sx, sy)
        word = request.encode()
        self.requests.append({"word": word, "gap": gap, "wait_fill": wait_fill})
        for index, config in enumerate(self.sets):
            self.results[index].append(self.sampler.request(request, config))
        touched = [] if request.malformed(SITES) else request.touched_tiles(SITES)
        slots = {tile: self.sampler.slot_of(tile) for tile in touched}
        self.footprints.append((set(touched), {slot for slot in slots.values() if slot is not None}))
        return self.results[0][-1]

    def request_at(self, geometry, gap=0, wait_fill=0):
        return self.request(*geometry, gap=gap, wait_fill=wait_fill)

    # Determinism

    def verify(self):
        """Every fill that may land on either side of a request must not change its result.

        A tag command applies to exactly the requests accepted after it, and a
        write lands before the next set tag of its slot takes effect, so only
        transfers that the pacing fields leave unordered are checked.
        """
        waits_fill = []
        latest = 0
        for request in self.requests:
            latest = max(latest, request["wait_fill"])
            waits_fill.append(latest)
        waits_request = []
        latest = 0
        for fill in self.fills:
            latest = max(latest, fill["wait_req"])
            waits_request.append(latest)
        for index, (touched, slots) in enumerate(self.footprints):
            for fill_index in range(waits_fill[index], len(self.fills)):
                if waits_request[fill_index] > index:
                    break
                fill = self.fills[fill_index]
                command = fill["command"]
                if command == FILL_WRITE:
                    bank = fill["address"] >> 8
                    if bank >= BANKS or ((fill["address"] & 0xFF) >> 6) not in slots:
                        continue
                elif command == FILL_SET_TAG:
                    tile = (fill["data"] & 0x7F, (fill["data"] >> 7) & 0x7F)
                    if tile not in touched and (fill["address"] & 3) not in slots:
                        continue
                elif command == FILL_CLEAR_TAG:
                    if (fill["address"] & 3) not in slots:
                        continue
                else:
                    continue
                raise RuntimeError("%s: request %d is not ordered against fill %d" % (self.name, index, fill_index))

    # Output

    def write(self):
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        fill_records = [(fill["wait_req"] << 80) | (fill["command"] << 78) | (fill["gap"] << 76)
                        | (fill["address"] << 64) | fill["data"] for fill in self.fills]
        write_hex(os.path.join(directory, "fill.hex"), fill_records, 24)
        request_records = [(request["gap"] << 56) | (request["wait_fill"] << 40) | request["word"]
                           for request in self.requests]
        write_hex(os.path.join(directory, "req.hex"), request_records, 16)
        digits = 20 * SITES + 5
        write_hex(os.path.join(directory, "exp.hex"), [result.record() for result in self.results[0]], digits)
        alternate = os.path.join(directory, "exp_alt.hex")
        if len(self.sets) > 1:
            write_hex(alternate, [result.record() for result in self.results[1]], digits)
        elif os.path.exists(alternate):
            os.remove(alternate)
        beats = os.path.join(directory, "beats.hex")
        if self.beat_counts is not None:
            write_hex(beats, self.beat_counts, 2)
        elif os.path.exists(beats):
            os.remove(beats)
        windows = os.path.join(directory, "rate.hex")
        if self.rate_windows is not None:
            write_hex(windows, [(first << 16) | last for first, last in self.rate_windows], 8)
        elif os.path.exists(windows):
            os.remove(windows)
        ring = [byte for config in self.sets for byte in config.ring_bytes()]
        write_hex(os.path.join(directory, "cfg.hex"), ring, 2)
        return directory

    # Summary

    def summary(self):
        results = self.results[0]
        misses = sum(result.miss for result in results)
        kernels = {}
        for result in results:
            for kernel in result.kernels:
                kernels[KERNEL_NAMES[kernel]] = kernels.get(KERNEL_NAMES[kernel], 0) + 1
        clipped = sum(1 for result in results for pair in result.lanes for value in pair if value in (0, 1023))
        mix_text = " ".join("%s %d" % (name, kernels.get(name, 0)) for name in KERNEL_NAMES)
        return "%d fills, %d requests, %d misses, sites: %s, clipped lanes %d" % (
            len(self.fills), len(self.requests), misses, mix_text, clipped)


def all_words():
    return {("luma", y, w) for y, w in luma_words_of_tile()} | {("chroma", v, w) for v, w in chroma_words_of_tile()}


def window_map(sampler, geometries):
    """Window words by tile for a list of (tx, ty, sx, sy)."""
    windows = {}
    for tx, ty, sx, sy in geometries:
        request = Request(0, tx % TILE_RANGE, ty % TILE_RANGE, sx, sy)
        if request.malformed(SITES):
            continue
        for tile, memory, row, column in sampler.window_words(request):
            windows.setdefault(tile, set()).add((memory, row, column))
    return windows


def scratch(assignments, surface_of):
    """A sampler with whole tiles resident, for choosing requests by their kernels."""
    sampler = Sampler(SITES)
    for slot, tile in assignments.items():
        surface = surface_of(tile)
        for y, w in luma_words_of_tile():
            bank, address = luma_location(slot, 6 * w, y)
            sampler.fill(FILL_WRITE, (bank << 8) | address, surface.luma_word(tile, y, w))
        for v, w in chroma_words_of_tile():
            bank, address = chroma_location(slot, 3 * w, v)
            sampler.fill(FILL_WRITE, (bank << 8) | address, surface.chroma_word(tile, v, w))
        sampler.fill(FILL_SET_TAG, slot, tile[0] | (tile[1] << 7))
    return sampler


# Request positions over a 2 by 2 group of tiles

def group_geometry(origin, u, v):
    return (origin[0] + u // CHROMA_WIDTH, origin[1] + v // CHROMA_HEIGHT, u % CHROMA_WIDTH, v % CHROMA_HEIGHT)


def group_positions():
    return [(u, v) for v in range(1, 62) for u in columns(2, 45)]


def group_assignments(origin):
    return {0: (origin[0], origin[1]), 1: ((origin[0] + 1) % TILE_RANGE, origin[1]),
            2: (origin[0], (origin[1] + 1) % TILE_RANGE),
            3: ((origin[0] + 1) % TILE_RANGE, (origin[1] + 1) % TILE_RANGE)}


def mixed_geometries(rng, origin, count):
    """Raster runs across the tile borders and scattered single requests."""
    geometries = []
    first = columns(2, 45)[0]
    while len(geometries) < count:
        if rng.random() < 0.6:
            v = rng.randint(1, 61)
            start = rng.randrange(first, 45, SITES)
            length = rng.randint(4, 16)
            for u in range(start, min(start + SITES * length, 45), SITES):
                geometries.append(group_geometry(origin, u, v))
        else:
            u, v = rng.choice(group_positions())
            geometries.append(group_geometry(origin, u, v))
    return geometries[:count]


def beats_of(case, set_index=0, directory=None):
    directory = directory or Directory(SITES)
    beats = []
    for request, result in zip(case.requests, case.results[set_index]):
        if result.miss:
            beats.append(1)
            continue
        needed = needed_chroma_words(Request.decode(request["word"]), result.kernels, result.slots, SITES)
        beats.append(directory.fetch(needed)[3])
    return beats


# Luma windows at the isotropic threshold

def weight_step(kernel):
    """G_H and G_V are multiples of 3, G_D45 and G_D135 of 4."""
    return 3 if kernel in (H, V) else 4


def threshold_targets(threshold):
    """(highest, lowest, spread) for every direction pair, spread at the threshold and one each side."""
    targets = []
    for highest in range(4):
        for lowest in range(4):
            if highest == lowest:
                continue
            for spread in (threshold - 1, threshold, threshold + 1):
                if weight_step(highest) == weight_step(lowest) and spread % weight_step(highest):
                    continue
                targets.append((highest, lowest, spread))
    return targets


def spread_cost(weights, target, threshold):
    highest, lowest, spread = target
    top, bottom = weights[highest], weights[lowest]
    cost = 4 * abs(top - bottom - spread)
    for other in range(4):
        if other in (highest, lowest):
            continue
        weight = weights[other]
        cost += max(0, bottom + 1 - weight) + max(0, weight - top + 1)
        # Keep the other pairs below the threshold, so that one pair alone decides
        if spread >= threshold:
            cost += max(0, weight - bottom - threshold + 1) + max(0, top - weight - threshold + 1)
    return cost


def threshold_window(rng, target, threshold):
    """A luma window whose sites all meet target exactly, found by annealing."""
    along = {H: lambda r, c: r, V: lambda r, c: c, D45: lambda r, c: r + c, D135: lambda r, c: r - c}
    width = 2 * SITES + 2
    amplitude = max(2, threshold // 30)
    sizes = [1, 1, 1, 2, 3, max(1, amplitude // 4), max(1, amplitude // 2), amplitude]

    def cost(luma):
        return sum(spread_cost(gradient([row[2 * site:2 * site + 4] for row in luma]), target, threshold)
                   for site in range(SITES))

    for _ in range(50):
        # Start from stripes along the lowest direction
        base = rng.randint(300, 700)
        luma = [[base + rng.randint(-amplitude, amplitude) for _ in range(width)] for _ in range(4)]
        for r in range(4):
            for c in range(width):
                luma[r][c] += amplitude * (along[target[1]](r, c) % 2) // 2
        current = cost(luma)
        temperature = float(amplitude)
        for _ in range(6000):
            if current == 0:
                return luma
            r, c = rng.randrange(4), rng.randrange(width)
            old = luma[r][c]
            luma[r][c] = min(1023, max(0, old + rng.choice(sizes) * rng.choice((-1, 1))))
            trial = cost(luma)
            if trial <= current or rng.random() < math.exp((current - trial) / max(temperature, 0.01)):
                current = trial
            else:
                luma[r][c] = old
            temperature *= 0.9995
    raise RuntimeError("no luma window for %s at threshold %d" % (target, threshold))


def threshold_requests(case, tile, threshold, seed):
    """Requests in tile whose spread G_max - G_min sits at the threshold, on every site.

    The windows are written over the tile's surface, apart from each other, so
    the tile must be resident and its words written after this call.
    """
    rng = random.Random(seed)
    # Leave at least two luma columns between windows, inside the tile
    pitch = -(-(SITES + 2) // SITES) * SITES
    positions = [(sx, sy) for sy in range(1, 30, 2) for sx in columns(2, 23 - SITES)[::pitch // SITES]]
    rng.shuffle(positions)
    targets = threshold_targets(threshold)
    if len(targets) > len(positions):
        raise RuntimeError("too many threshold targets for one tile")
    values = {}
    geometries = []
    plan = []
    for target, (sx, sy) in zip(targets, positions):
        luma = threshold_window(rng, target, threshold)
        for r in range(4):
            for c in range(2 * SITES + 2):
                values[(TILE_WIDTH * tile[0] + 2 * sx - 1 + c, TILE_HEIGHT * tile[1] + 2 * sy - 1 + r)] = luma[r][c]
        geometries.append((tile[0], tile[1], sx, sy))
        plan.append(target)
    case.surfaces[tile] = PatchedSurface(case.surface(tile), values)
    case.threshold_plan.extend(zip(geometries, plan))
    return geometries


def check_threshold_plan(case, config_index=0):
    """Every planned window must pick the kernel that its spread calls for."""
    threshold = case.sets[config_index].threshold
    planned = dict(case.threshold_plan)
    checked = 0
    for request, result in zip(case.requests, case.results[config_index]):
        decoded = Request.decode(request["word"])
        geometry = (decoded.tx, decoded.ty, decoded.sx, decoded.sy)
        if geometry not in planned or result.miss:
            continue
        highest, lowest, spread = planned[geometry]
        wanted = lowest if spread >= threshold else ISO
        for weights, kernel in zip(result.weights, result.kernels):
            if max(weights) - min(weights) != spread or kernel != wanted:
                raise RuntimeError("%s: threshold window %s gives %s, %s" % (case.name, geometry, weights, kernel))
        checked += 1
    if checked < len(planned):
        raise RuntimeError("%s: %d of %d threshold windows requested" % (case.name, checked, len(planned)))
    print("  %s: %d requests with G_max - G_min at threshold %d or one off" % (case.name, checked, threshold))
    return checked


# Window file allocation patterns

def allocation_patterns(directory, needed):
    """(bank, entries that hold a needed word, missing words) of each bank whose misses set the fetch beats."""
    missing = {}
    held = {}
    for bank, words in needed.items():
        entries = directory.entries[bank]
        held[bank] = frozenset(way for way, entry in enumerate(entries) if entry is not None and entry in words)
        missing[bank] = sum(word not in entries for word in words)
    most = max(missing.values(), default=0)
    return {(bank, held[bank], count) for bank, count in missing.items() if count and count == most}


def most_words_in_bank():
    """Most chroma words that one request needs from one bank, over every kernel and column."""
    most = 0
    for sx in columns(0, 24):
        request = Request(0, 10, 10, sx, 10)
        slots = {tile: 0 for tile in request.touched_tiles(SITES)}
        for kernels in itertools.product(range(5), repeat=SITES):
            needed = needed_chroma_words(request, list(kernels), slots, SITES)
            most = max(most, max(len(words) for words in needed.values()))
    return most


def all_allocation_patterns():
    patterns = set()
    most = most_words_in_bank()
    for bank in range(LUMA_BANKS, BANKS):
        for mask in range(8):
            # Entries above the most words of one request are never allocated
            held = frozenset(way for way in range(min(3, most)) if mask >> way & 1)
            for count in range(1, most + 1 - len(held)):
                patterns.add((bank, held, count))
    return patterns


# Tests

def workload_surface():
    return Surface(1002, {}, pattern=WORKLOAD)


def build_workload():
    config = smooth_set(random.Random(101), threshold=160, gain=24)
    case = Case("workload", [config], 1001)
    case.default_surface = workload_surface()
    tiles = {0: (5, 9), 1: (6, 9), 2: (7, 9), 3: (9, 9)}
    geometries = []
    for sy in range(6, 16):
        # Whole requests over sites 2 to 69 of each row
        for u in columns(2, 71 - SITES):
            geometries.append((5 + u // 24, 9, u % 24, sy))

    windows = window_map(case.sampler, geometries)
    case.load(tiles, windows)
    wait = case.settle()
    for index, geometry in enumerate(geometries):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)

    # Refill the unused slot at one word every two cycles, sized to the request phase
    cycles = sum(beats_of(case)) + 17
    words = min(768, 12 * math.ceil((cycles / 2 + 24) / 12))
    case.clear_tag(3, wait_req=1)
    case.write_words(3, (10, 9), all_words(), gap=1, wait_req=1, limit=words)
    if words == 768:
        case.set_tag(3, (10, 9), gap=1, wait_req=1)
    return case


def build_uncontended():
    config = smooth_set(random.Random(201), threshold=96, gain=17)
    case = Case("uncontended", [config], 2001)
    case.default_surface = Surface(2002, MIXED)
    origin = (40, 20)
    tiles = group_assignments(origin)
    probe = scratch(tiles, case.surface)
    directory = Directory(SITES)
    chosen = []
    positions = group_positions()
    across = columns(2, 45)
    carries = has_luma_carry()
    rng = case.rng
    while len(chosen) < 48:
        u, v = rng.choice(positions)
        if chosen and rng.random() < (0.9 if carries else 0.7):
            tx, ty, sx, sy = chosen[-1]
            previous = CHROMA_WIDTH * (tx - origin[0]) + sx
            if carries and previous + SITES <= across[-1]:
                # Continue the previous request, so that no stage 1 hold adds to its latency
                u, v = previous + SITES, CHROMA_HEIGHT * (ty - origin[1]) + sy
            elif not carries:
                u = previous + rng.choice([-SITES, 0, SITES])
                u = min(max(u, across[0]), across[-1])
                v = min(max(CHROMA_HEIGHT * (ty - origin[1]) + sy + rng.choice([-1, 0, 0, 1]), 1), 61)
        geometry = group_geometry(origin, u, v)
        result = probe.request(Request(0, *geometry), config)
        trial = Directory(SITES)
        trial.entries = {bank: list(entries) for bank, entries in directory.entries.items()}
        needed = needed_chroma_words(Request(0, *geometry), result.kernels, result.slots, SITES)
        if trial.fetch(needed)[3] == 1:
            directory = trial
            chosen.append(geometry)

    # Then requests of any length until every bank has met every allocation pattern,
    # looking two requests ahead when no single one reaches a new pattern
    needs = {}
    for u, v in positions:
        geometry = group_geometry(origin, u, v)
        result = probe.request(Request(0, *geometry), config)
        needs[geometry] = needed_chroma_words(Request(0, *geometry), result.kernels, result.slots, SITES)
    geometries = sorted(needs)

    def copy_of(source):
        copy = Directory(SITES)
        copy.entries = {bank: list(entries) for bank, entries in source.entries.items()}
        return copy

    def best_next(state, candidates):
        scored = [(len(allocation_patterns(state, needs[geometry]) & wanted), geometry) for geometry in candidates]
        return max(scored, key=lambda item: item[0])

    wanted = all_allocation_patterns()
    extra = []
    while wanted and len(extra) < 400:
        score, geometry = best_next(directory, geometries)
        if score == 0:
            ahead = []
            for first in rng.sample(geometries, 60):
                state = copy_of(directory)
                state.fetch(needs[first])
                ahead.append((best_next(state, rng.sample(geometries, 300))[0], first))
            score, geometry = max(ahead, key=lambda item: item[0])
        wanted -= allocation_patterns(directory, needs[geometry])
        directory.fetch(needs[geometry])
        extra.append(geometry)
    if wanted:
        raise RuntimeError("uncontended: allocation patterns not reached: %s" % sorted(wanted))

    windows = window_map(case.sampler, chosen + extra)
    case.load(tiles, windows)
    wait = case.settle()
    for geometry in chosen + extra:
        case.request_at(geometry, gap=24, wait_fill=wait)
    beats = beats_of(case)
    assert max(beats[:len(chosen)]) == 1, "the first uncontended requests must take one beat each"

    # Every tag command comes before the first request, so the carry follows the request order
    carry = LumaCarry(SITES)
    holds = [carry.accept(Request.decode(request["word"])) - 1 for request in case.requests]
    if holds[:len(chosen)].count(0) < len(chosen) // 4:
        raise RuntimeError("uncontended: %d one-beat requests without a stage 1 hold" % holds[:len(chosen)].count(0))
    case.beat_counts = [count | (hold << 4) for count, hold in zip(beats, holds)]
    print("  uncontended: %d one-beat requests, %d of them without a stage 1 hold, then %d reaching %d allocation "
          "patterns, %s beats" % (len(chosen), holds[:len(chosen)].count(0), len(extra), len(all_allocation_patterns()),
                                  "/".join(str(beats.count(count)) for count in range(1, 5))))
    return case


def build_peak():
    config = smooth_set(random.Random(301), threshold=0, gain=63)
    case = Case("peak", [config], 3001)
    case.default_surface = Surface(3002, HORIZONTAL, block=1 << 16)
    tiles = {0: (10, 3), 1: (11, 3), 2: (12, 3), 3: (13, 3)}
    sweep = [(10 + u // 24, 3, u % 24, 12) for u in columns(2, 93)]
    geometries = sweep + sweep[::-1] + sweep + sweep[::-1]

    # With the luma carry only a request three sites to the right continues,
    # so the row is swept once, left to right
    if has_luma_carry():
        geometries = sweep

    case.load(tiles, window_map(case.sampler, geometries))
    wait = case.settle()
    for index, geometry in enumerate(geometries):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    beats = beats_of(case)
    assert all(kernel == H for result in case.results[0] for kernel in result.kernels)
    assert max(beats[1:]) == 1, "peak requests after the first must take one beat"
    carry = LumaCarry(SITES)
    holds = [carry.accept(Request.decode(request["word"])) - 1 for request in case.requests]
    assert max(holds[1:]) == 0, "peak requests after the first must continue the one before"
    print("  peak: %d requests, the first of %d beats" % (len(geometries), beats[0]))
    return case


def build_backpressure():
    rng = random.Random(401)
    config = smooth_set(rng, threshold=203, gain=40, perturb=30, extremes=6)
    case = Case("backpressure", [config], 4001)
    case.default_surface = Surface(4002, MIXED)
    origin = (60, 70)
    tiles = group_assignments(origin)
    geometries = mixed_geometries(case.rng, origin, 200)
    for index in range(0, 200, 23):
        geometries[index] = (62, 70, site_column(case.rng, 0, 22), case.rng.randint(0, 31))
    for index in range(11, 200, 37):
        geometries[index] = (60, 70, 25 + 2 * case.rng.randint(0, 3), case.rng.randint(1, 30))
    geometries += threshold_requests(case, origin, config.threshold, 4003)

    case.load(tiles, window_map(case.sampler, geometries))
    wait = case.settle()
    for index, geometry in enumerate(geometries):
        gap = MARGIN_GAP if index == 0 else (case.rng.choice([0, 0, 0, 1, 3]))
        case.request_at(geometry, gap=gap, wait_fill=wait)
    check_threshold_plan(case)
    return case


def build_conflict():
    config = smooth_set(random.Random(501), threshold=0, gain=9)
    case = Case("conflict", [config], 5001)
    case.default_surface = Surface(5002, CONFLICT)
    origin = (80, 50)
    tiles = group_assignments(origin)
    probe = scratch(tiles, case.surface)
    rng = case.rng

    # Sort the positions by the kernels of their sites
    straddles, diagonals, others, wide = [], [], [], []
    for u, v in group_positions():
        geometry = group_geometry(origin, u, v)
        result = probe.request(Request(0, *geometry), config)
        kernels = result.kernels
        if all(kernel == V for kernel in kernels) and spans_two_words(geometry[2]):
            straddles.append(geometry)
        elif all(kernel in (D45, D135) for kernel in kernels):
            diagonals.append(geometry)
        else:
            others.append(geometry)
        needed = needed_chroma_words(Request(0, *geometry), kernels, result.slots, SITES)
        if Directory(SITES).fetch(needed)[1] >= 2:
            wide.append(geometry)

    # Where no vertical request can straddle two words, take those that fetch
    # two words or more from one bank instead
    if not straddles:
        straddles = wide
    if not straddles or not diagonals:
        raise RuntimeError("conflict: %d straddling and %d diagonal positions" % (len(straddles), len(diagonals)))

    # Back-to-back runs of each kind
    chosen = []
    pools = [straddles, diagonals, straddles, diagonals, others]
    while len(chosen) < 200:
        pool = pools[len(chosen) % len(pools)] if chosen else straddles
        chosen.extend(rng.choice(pool) for _ in range(rng.randint(4, 9)))
    chosen = chosen[:200]

    case.load(tiles, window_map(case.sampler, chosen))
    wait = case.settle()
    for index, geometry in enumerate(chosen):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    counts = [sum(geometry in pool for geometry in chosen) for pool in (straddles, diagonals)]
    beats = beats_of(case)
    print("  conflict: %d straddling or wide requests, %d diagonal requests, %d beats for %d requests" % (
        counts[0], counts[1], sum(beats), len(chosen)))

    # Give the testbench each request's beats, so that it can time the results
    # of requests that wait in the direction queue
    carry = LumaCarry(SITES)
    holds = [carry.accept(Request.decode(request["word"])) - 1 for request in case.requests]
    case.beat_counts = [count | (hold << 4) for count, hold in zip(beats, holds)]
    return case


def build_fills():
    config = smooth_set(random.Random(601), threshold=120, gain=31, perturb=8)
    case = Case("fills", [config], 6001)
    mixed = Surface(6002, MIXED)
    vertical = Surface(6003, VERTICAL)
    other = Surface(6004, MIXED)
    case.default_surface = mixed
    tile_a, tile_b, tile_c, tile_d = (20, 40), (21, 40), (22, 40), (30, 41)
    tile_e, tile_g = (31, 41), (23, 40)
    case.surfaces = {tile_a: vertical, tile_b: vertical}
    rng = case.rng
    at_threshold = threshold_requests(case, tile_c, config.threshold, 6005)

    # Plan every request
    stale = [(tile_d[0], tile_d[1], SITES * step, sy) for sy in (10, 11) for step in (2, 3, 4, 5)]
    stale_e = [(tile_e[0], tile_e[1], sx, sy) for _, _, sx, sy in stale]
    old_c = [(tile_c[0], tile_c[1], site_column(rng), rng.randint(1, 29)) for _ in range(24)]
    across = columns(2, 45)
    straddling = [u for u in across if spans_two_words(u % 24)] or across
    busy = []
    for index in range(48):
        u = rng.choice(straddling if index % 2 else across)
        busy.append((tile_a[0] + u // 24, tile_a[1], u % 24, rng.randint(1, 29)))

    # Walk down the column of tile A whose requests take one beat most often
    probe = scratch({0: tile_a, 1: tile_b}, case.surface)
    best = None
    for sx in [sx for sx in columns(2, 21) if not spans_two_words(sx)]:
        walk = [(tile_a[0], tile_a[1], sx, sy) for sy in range(2, 28)]
        directory = Directory(SITES)
        single = 0
        for geometry in walk:
            result = probe.request(Request(0, *geometry), config)
            needed = needed_chroma_words(Request(0, *geometry), result.kernels, result.slots, SITES)
            single += directory.fetch(needed)[3] == 1
        if best is None or single > best[0]:
            best = (single, walk)
    tail = best[1]
    # Vertical requests in one chroma word, each on four words that the window file does not hold
    sweep = []
    candidates = []
    for u in [u for u in across if not spans_two_words(u % 24)]:
        for sy in range(1, 30):
            geometry = (tile_a[0] + u // 24, tile_a[1], u % 24, sy)
            result = probe.request(Request(0, *geometry), config)
            if all(kernel == V for kernel in result.kernels):
                candidates.append((geometry, result))
    directory = Directory(SITES)
    while len(sweep) < 64:
        rng.shuffle(candidates)
        for geometry, result in candidates:
            trial = Directory(SITES)
            trial.entries = {bank: list(entries) for bank, entries in directory.entries.items()}
            needed = needed_chroma_words(Request(0, *geometry), result.kernels, result.slots, SITES)
            total, fetch, reads, beats, missing = trial.fetch(needed)
            if beats == read_beats(4, SITES) and sorted(missing.values()) == [1, 1, 1, 1]:
                directory = trial
                sweep.append(geometry)
                break
        else:
            raise RuntimeError("fills: no vertical request left for the sweep")
    tile_h = (41, 41)

    new_g = [(tile_g[0], tile_g[1], SITES * step, 20) for step in (3, 4, 5, 6)]
    new_g.append((tile_g[0], tile_g[1], 4 * SITES, 21))
    lowest = list(stale_e)

    windows = window_map(case.sampler, stale + old_c + at_threshold + busy + tail + sweep)
    case.load({0: tile_a, 1: tile_b, 2: tile_c, 3: tile_d}, windows)
    wait = case.settle()

    # Window file entries of a refilled slot
    for index, geometry in enumerate(stale):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    case.clear_tag(3, wait_req=len(case.requests), junk=True)
    case.write_words(3, tile_e, sorted(window_map(case.sampler, stale_e)[tile_e]), wait_req=len(case.requests))
    case.set_tag(3, tile_e, junk=True)
    wait = case.settle()
    for index, geometry in enumerate(stale_e):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)

    # Writes to a slot cleared behind requests in flight
    for geometry in at_threshold + old_c:
        case.request_at(geometry)
    start = case.clear_tag(2, wait_req=len(case.requests), junk=True)
    words = sorted(window_map(case.sampler, new_g)[tile_g])
    early, late = words[:-3], words[-3:]
    writes = len(early) + 4
    for index, geometry in enumerate(busy):
        if index == len(busy) // 2:
            for bank in (12, 13, 14, 15):
                alias = rng.randrange(64)
                case.fill(FILL_WRITE, (bank << 8) | alias, mix(bank, alias))
        chunk = early[index * len(early) // len(busy):(index + 1) * len(early) // len(busy)]
        case.write_words(2, tile_g, chunk)
        progress = start + 1 + (index * writes) // len(busy)
        case.request_at(geometry, wait_fill=progress)
    case.requests[-1]["wait_fill"] = len(case.fills)

    # Last words and the set tag while requests to other tiles go every cycle
    first_tail = len(case.requests)
    for geometry in tail:
        case.request_at(geometry)
    case.write_words(2, tile_g, late, wait_req=first_tail + len(tail) - 4)
    set_index = case.set_tag(2, tile_g, wait_req=first_tail + len(tail) - 1, junk=True)
    for geometry in new_g:
        case.request_at(geometry, wait_fill=set_index + 1)
    tail_beats = beats_of(case)[first_tail:first_tail + len(tail)]
    print("  fills: tail of %d requests, %d take one beat" % (len(tail), tail_beats.count(1)))

    # Lowest slot wins when two slots hold one tile, each tag change right before its requests
    case.clear_tag(2, wait_req=len(case.requests))
    case.write_words(2, tile_e, sorted(window_map(case.sampler, lowest)[tile_e]),
                     wait_req=len(case.requests), surface=other)
    set_index = case.set_tag(2, tile_e)
    for geometry in lowest:
        case.request_at(geometry, wait_fill=set_index + 1)
    clear_index = case.clear_tag(2, wait_req=len(case.requests))
    for geometry in lowest:
        case.request_at(geometry, wait_fill=clear_index + 1)
    clear_index = case.clear_tag(3, wait_req=len(case.requests))
    for geometry in lowest[:4] + busy[:4]:
        case.request_at(geometry, wait_fill=clear_index + 1)

    # Back-to-back writes to one chroma bank, then one luma bank, of a free slot under vertical pairs
    first = len(case.requests)
    for geometry in sweep:
        case.request_at(geometry)
    chroma_words = [("chroma", v, 0) for v in range(0, CHROMA_HEIGHT, 4)]
    luma_words = [("luma", y, 0) for y in range(0, 24, 4)]
    case.write_words(3, tile_h, chroma_words, wait_req=first + 4)
    case.write_words(3, tile_h, luma_words, wait_req=first + 4)
    sweep_beats = beats_of(case, directory=Directory(SITES))[first:]
    print("  fills: sweep of %d vertical requests, %d take %d beats" % (
        len(sweep), sweep_beats.count(read_beats(4, SITES)), read_beats(4, SITES)))

    # Retag each slot over chroma words that the window file holds from it
    fresh = Surface(6006, VERTICAL)
    for slot in range(4):
        tile = (50 + slot, 60)
        case.surfaces[tile] = Surface(6010 + slot, VERTICAL)
        probe = scratch({slot: tile}, case.surface)
        for sy in range(1, 30):
            geometry = (tile[0], tile[1], site_column(rng), sy)
            result = probe.request(Request(0, *geometry), config)
            if len(needed_chroma_words(Request(0, *geometry), result.kernels, result.slots, SITES)) == 4:
                break
        else:
            raise RuntimeError("fills: no request over all four chroma banks in tile %s" % (tile,))
        words = sorted(window_map(case.sampler, [geometry])[tile])
        after = len(case.requests)
        if case.sampler.tags[slot] is not None:
            case.clear_tag(slot, wait_req=after)
        case.write_words(slot, tile, words, wait_req=after)
        set_index = case.set_tag(slot, tile, wait_req=after)
        case.request_at(geometry, wait_fill=set_index + 1)
        old = case.results[0][-1]

        # Misses, which read no word, carry the request past the window file
        # before the next tag command
        for _ in range(10):
            case.request_at((90, 90, 5 * SITES, 10))

        # Same tile again with new chroma at the same addresses, then the same request
        case.clear_tag(slot, wait_req=len(case.requests))
        case.write_words(slot, tile, [word for word in words if word[0] == "chroma"], surface=fresh,
                         wait_req=len(case.requests))
        set_index = case.set_tag(slot, tile)
        case.request_at(geometry, wait_fill=set_index + 1)
        if case.results[0][-1].data == old.data or case.results[0][-1].kernels != old.kernels:
            raise RuntimeError("fills: retag of slot %d does not change the result" % slot)
        for _ in range(10):
            case.request_at((90, 90, 5 * SITES, 10))
    luma_bubbles(case, 6020)
    check_threshold_plan(case)
    return case


def luma_bubbles(case, seed):
    """Sweeps of one-beat requests at full rate while luma words go to a free slot, then tag commands at the edge of
    a request."""
    rng = random.Random(seed)
    tiles = {0: (60, 61), 1: (61, 61), 2: (62, 61)}
    tile_n = (70, 61)
    for tile in tiles.values():
        case.surfaces[tile] = Surface(seed + 1, HORIZONTAL, block=1 << 16)
    right = [(60 + u // 24, 61, u % 24, 12) for u in columns(2, 71 - SITES)]
    passes = [right, right[::-1], right, right[::-1], right]
    checks = [(tile_n[0], tile_n[1], site_column(rng, 3, 20 - SITES), sy) for sy in (5, 11, 18, 26)]

    # Sweep tiles in three slots, the checked tile's chroma in the fourth
    after = len(case.requests)
    for slot in range(4):
        if case.sampler.tags[slot] is not None:
            case.clear_tag(slot, wait_req=after)
    case.load(tiles, window_map(case.sampler, right), wait_req=after)
    words = sorted(window_map(case.sampler, checks)[tile_n])
    case.write_words(3, tile_n, [word for word in words if word[0] == "chroma"], wait_req=after)
    wait = case.settle(wait_req=after)

    # Four passes at full rate, which form the rate window
    first = len(case.requests)
    for index, geometry in enumerate(geometry for sweep in passes[:4] for geometry in sweep):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    last = len(case.requests) - 1

    # Luma words of the checked tile: one to every bank, then runs of up to three
    # words to one bank, which block the head of the fill queue
    by_bank = {}
    for word in words:
        if word[0] == "luma":
            by_bank.setdefault(luma_location(3, 6 * word[2], word[1])[0], []).append(word)
    order = [entries.pop(0) for bank, entries in sorted(by_bank.items())]
    while any(by_bank.values()):
        for bank in sorted(by_bank):
            run, by_bank[bank] = by_bank[bank][:3], by_bank[bank][3:]
            order.extend(run)
    start = first + 16
    for word in order:
        case.write_words(3, tile_n, [word], gap=rng.choice([0, 0, 0, 1, 3]), wait_req=start)

    # A set tag offered with a request, whose successor must then hold stage 1.
    # Both wait for a no-operation transfer, so that they are offered in the
    # same cycle, which comes after the gap behind a held request.
    final = passes[4]
    case.nop(wait_req=len(case.requests))
    set_index = case.set_tag(3, tile_n, wait_req=len(case.requests))
    case.request_at(final[0], wait_fill=set_index)
    for geometry in final[1:-2]:
        case.request_at(geometry, wait_fill=set_index + 1)
    case.nop(wait_req=len(case.requests))
    set_index = case.set_tag(3, tile_n, wait_req=len(case.requests))
    case.request_at(final[-2], wait_fill=set_index)
    case.request_at(final[-1], wait_fill=set_index + 1)
    for geometry in checks:
        case.request_at(geometry, wait_fill=set_index + 1)

    # Clear the tile right behind the last request to it and write new chroma
    # words at the addresses that this request has yet to fetch
    clear_index = case.clear_tag(3, wait_req=len(case.requests))
    late = sorted(word for word in window_map(case.sampler, checks[-1:])[tile_n] if word[0] == "chroma")
    case.write_words(3, tile_n, late, surface=Surface(seed + 2, MIXED))

    # Chroma writes to the row's bank under a last pass from left to right,
    # which at 12 lanes fetches a new word from that bank for every request
    start = len(case.requests)
    for geometry in right:
        case.request_at(geometry, wait_fill=clear_index + 1)
    row = [("chroma", v, 0) for v in range(0, CHROMA_HEIGHT, 4)][:2]
    case.write_words(3, tile_n, row, wait_req=start + 2)

    # The rate windows open once the first request's extra beats have drained
    case.rate_windows = [(first + 16, last)]

    if any(result.miss for result in case.results[0][first:]):
        raise RuntimeError("fills: a request of the luma bubble sweeps misses")
    _, beats = replay_transfers(case.fills, case.requests, SITES, False, case.sets[0],
                                Directory(SITES))
    if max(beat[3] for beat in beats[first + 16:last + 1]) != 1:
        raise RuntimeError("fills: a request in the rate window takes more than one beat")
    print("  fills: %d requests at full rate with %d luma writes, then %d checked requests" % (
        last + 1 - first, len(order), len(checks)))


def build_misses():
    config = smooth_set(random.Random(701), threshold=0x1234, gain=50, perturb=12)
    case = Case("misses", [config], 7001)
    case.default_surface = Surface(7002, MIXED)
    rng = case.rng
    tile_a, tile_b, tile_c, tile_d = (3, 5), (4, 5), (3, 6), (100, 77)

    last = last_column()
    hits = [(3, 5, site_column(rng), rng.randint(1, 29)) for _ in range(30)]
    hits += [(3, 5, last, rng.randint(1, 29)) for _ in range(4)]
    hits += [(3, 5, site_column(rng), 30 + rng.randint(0, 1)) for _ in range(4)]
    hits += [(4, 5, SITES * rng.randint(0, 1), rng.randint(1, 29)) for _ in range(4)]
    hits += [(3, 6, site_column(rng), 0) for _ in range(4)]
    on_d = [(100, 77, site_column(rng), rng.randint(1, 29)) for _ in range(8)]
    outside = [(3, 5, last, 31), (3, 5, 0, 10), (3, 5, SITES, 0), (4, 5, last, 5), (3, 6, 5 * SITES, 31),
               (3, 5, 0, 0), (4, 5, last, 30), (3, 6, 0, 31)]
    flipped = []
    for bit in range(7):
        flipped.append((3 ^ (1 << bit), 5, site_column(rng), rng.randint(1, 29)))
        flipped.append((3, 5 ^ (1 << bit), site_column(rng), rng.randint(1, 29)))
        flipped.append((100 ^ (1 << bit), 77, site_column(rng), rng.randint(1, 29)))
        flipped.append((100, 77 ^ (1 << bit), site_column(rng), rng.randint(1, 29)))
    malformed = [(3, 5, sx, rng.randint(0, 31)) for sx in range(24, 32)]
    malformed += [(3, 5, misaligned_column(rng), rng.randint(1, 29)) for _ in range(10)]

    at_threshold = threshold_requests(case, tile_a, config.threshold, 7003)

    case.load({0: tile_a, 1: tile_b, 2: tile_c, 3: tile_d}, window_map(case.sampler, hits + on_d + at_threshold))
    wait = case.settle()
    pool = hits + outside + flipped + malformed + on_d + at_threshold
    rng.shuffle(pool)
    for index, geometry in enumerate(pool):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else rng.choice([0, 0, 0, 2]), wait_fill=wait)
    for geometry in outside + malformed:
        case.request_at(geometry)

    # Tile cleared, then set again over the same words, each right before its requests
    clear_index = case.clear_tag(3, wait_req=len(case.requests))
    for geometry in on_d + hits[:8]:
        case.request_at(geometry, wait_fill=clear_index + 1)
    set_index = case.set_tag(3, tile_d, wait_req=len(case.requests))
    for geometry in on_d:
        case.request_at(geometry, wait_fill=set_index + 1)
    check_threshold_plan(case)
    return case


def build_two_set_case(name, seed, origin, count, threshold, gain):
    rng = random.Random(seed)
    programmed = smooth_set(rng, threshold=threshold, gain=gain, perturb=10, extremes=2)
    case = Case(name, [ConfigSet.reset(), programmed], seed + 1)
    case.default_surface = Surface(seed + 2, MIXED)
    tiles = group_assignments(origin)
    geometries = mixed_geometries(case.rng, origin, count)
    case.load(tiles, window_map(case.sampler, geometries))
    wait = case.settle()
    for index, geometry in enumerate(geometries):
        case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    return case


def build_border():
    config = smooth_set(random.Random(1201), threshold=201, gain=12, perturb=6)
    case = Case("border", [config], 12001)
    case.default_surface = Surface(12002, MIXED)
    rng = case.rng
    phases = [
        {0: (0, 0), 1: (127, 0), 2: (0, 127), 3: (127, 127)},
        {0: (0, 0), 1: (1, 0), 2: (0, 127), 3: (1, 127)},
        {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1)},
        {0: (0, 0), 1: (127, 0), 2: (0, 1), 3: (127, 1)},
    ]

    # Requests that cross a tile border, all four-tile corners first
    plans = []
    for assignments in phases:
        resident = set(assignments.values())
        crossing = []
        corners = []
        misses = []
        for tile in sorted(resident):
            for sy in range(32):
                for sx in columns(0, 24):
                    request = Request(0, tile[0], tile[1], sx, sy)
                    touched = request.touched_tiles(SITES)
                    if len(touched) == 1:
                        continue
                    if not set(touched) <= resident:
                        misses.append((tile[0], tile[1], sx, sy))
                    elif len(touched) == 4:
                        corners.append((tile[0], tile[1], sx, sy))
                    else:
                        crossing.append((tile[0], tile[1], sx, sy))
        plan = rng.sample(corners, min(12, len(corners))) + rng.sample(crossing, 36) + rng.sample(misses, 4)
        rng.shuffle(plan)
        plans.append(plan)
    plans[0] += threshold_requests(case, (0, 0), config.threshold, 12003)

    # Words of each tile over every phase in which it is resident
    windows = {}
    probe = Sampler(SITES)
    for assignments, plan in zip(phases, plans):
        resident = set(assignments.values())
        hits = [geometry for geometry in plan
                if set(Request(0, *geometry).touched_tiles(SITES)) <= resident]
        for tile, words in window_map(probe, hits).items():
            windows.setdefault(tile, set()).update(words)

    loaded = {}
    for phase_index, (assignments, plan) in enumerate(zip(phases, plans)):
        changed = {slot: tile for slot, tile in assignments.items() if loaded.get(slot) != tile}
        after = len(case.requests)
        for slot in sorted(changed):
            if slot in loaded:
                case.clear_tag(slot, wait_req=after)
        for slot, tile in sorted(changed.items()):
            case.write_words(slot, tile, sorted(windows[tile]), wait_req=after)
        for slot, tile in sorted(changed.items()):
            case.set_tag(slot, tile, wait_req=after)
        loaded.update(changed)
        wait = case.settle(wait_req=after)
        for index, geometry in enumerate(plan):
            case.request_at(geometry, gap=MARGIN_GAP if index == 0 else 0, wait_fill=wait)
    check_threshold_plan(case)
    return case


BUILDERS = {
    "workload": build_workload,
    "uncontended": build_uncontended,
    "peak": build_peak,
    "backpressure": build_backpressure,
    "conflict": build_conflict,
    "fills": build_fills,
    "misses": build_misses,
    "commit": lambda: build_two_set_case("commit", 8000, (126, 126), 260, 300, 45),
    "reset_core": lambda: build_two_set_case("reset_core", 9000, (33, 90), 200, 180, 20),
    "reset_ring": lambda: build_two_set_case("reset_ring", 10000, (70, 15), 200, 0x0100, 63),
    "reset_both": lambda: build_two_set_case("reset_both", 11000, (111, 64), 200, 80, 5),
    "border": build_border,
}


def main(arguments):
    parser = argparse.ArgumentParser(description="Perdita-TXS test vector generator")
    parser.add_argument("names", nargs="*", help="cases to build (default: every case of each lane count)")
    parser.add_argument("--lanes", type=int, choices=sorted(LANE_TESTS), action="append",
                        help="lane count, repeatable (default: 8, 4 and 12)")
    options = parser.parse_args(arguments)
    counts = options.lanes or sorted(LANE_TESTS)
    for name in options.names:
        if not any(name in LANE_TESTS[lanes] for lanes in counts):
            parser.error("no case %s at %s lanes" % (name, " or ".join(str(lanes) for lanes in counts)))

    failures = 0
    for lanes in options.lanes or (8, 4, 12):
        use_lanes(lanes)
        names = [name for name in options.names or LANE_TESTS[lanes] if name in LANE_TESTS[lanes]]

        # Stop at a lane count that the model does not define yet
        try:
            Sampler(SITES)
        except ValueError as error:
            print("lanes %d: the model refuses %d sites (%s), %d cases not built" % (lanes, SITES, error, len(names)))
            failures += len(names)
            continue

        for name in names:
            print("case %s at %d lanes" % (name, lanes))
            case = BUILDERS[name]()
            case.verify()
            directory = case.write()
            print("  %s" % case.summary())
            if len(case.sets) > 1:
                same = sum(first == second and not first.miss for first, second in zip(*case.results[:2]))
                print("  hits equal under both sets: %d" % same)
            mismatches = check_case(directory, SITES)
            print("  replay in both extreme orders: %s" % ("pass" if mismatches == 0 else "%d mismatches" % mismatches))
            failures += mismatches
    print("cases done, %d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
