# Perdita-TXS model self-tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txs_model import (  # noqa: E402
    D45, D135, FILL_CLEAR_TAG, FILL_SET_TAG, FILL_WRITE, H, ISO, V, ConfigSet, Directory, LumaCarry,
    Request, Sampler, chroma_location, cold_beats, detail_term, filter_output, gradient, luma_location,
    luma_word_columns, pack_chroma, pack_luma, pick_kernel, read_ports, taps)

# Set by --break to show that a wrong expected value fails the suite
BREAK = {"active": False}


class CheckFailed(AssertionError):
    pass


def expect(label, seen, wanted):
    if BREAK["active"] and label == "flat window, threshold 1":
        wanted = H
    if seen != wanted:
        raise CheckFailed("%s: got %r, expected %r" % (label, seen, wanted))


def window(function):
    return [[function(r, c) for c in range(4)] for r in range(4)]


# Direction and threshold

def test_flat_window():
    flat = window(lambda r, c: 500)
    expect("flat weights", gradient(flat), [0, 0, 0, 0])
    expect("flat window, threshold 0", pick_kernel(gradient(flat), 0), H)
    expect("flat window, threshold 1", pick_kernel(gradient(flat), 1), ISO)


def test_tie_order():
    # Ramp 1 along x and 2 along y: G = 36, 72, 36, 108, a tie of H and D45
    ramp = window(lambda r, c: c + 2 * r)
    expect("ramp x+2y weights", gradient(ramp), [36, 72, 36, 108])
    expect("tie H and D45", pick_kernel(gradient(ramp), 0), H)
    steep = window(lambda r, c: 2 * c + r)
    expect("ramp 2x+y weights", gradient(steep), [72, 36, 36, 108])
    expect("tie V and D45", pick_kernel(gradient(steep), 0), V)
    checker = window(lambda r, c: 100 * ((r + c) % 2))
    expect("checkerboard weights", gradient(checker), [3600, 3600, 0, 0])
    expect("tie D45 and D135", pick_kernel(gradient(checker), 0), D45)
    falling = window(lambda r, c: 10 * (c - r))
    expect("D135 edge", pick_kernel(gradient(falling), 0), D135)


def test_threshold_edge():
    weights = [36, 72, 36, 108]
    expect("spread equal to threshold", pick_kernel(weights, 72), H)
    expect("spread below threshold", pick_kernel(weights, 73), ISO)
    expect("largest weights", max(gradient(window(lambda r, c: 1023 * ((r + c) % 2)))), 36828)


# Taps and coefficients

def test_taps():
    expect("H taps", taps(H, 3), [(0, -1), (0, 0), (0, 1), (0, 2)])
    expect("V taps", taps(V, 0), [(-1, 0), (0, 0), (1, 0), (2, 0)])
    expect("D45 taps", taps(D45, 1), [(-1, 1), (0, 0), (1, -1), (2, -2)])
    expect("D135 taps", taps(D135, 2), [(-1, -1), (0, 0), (1, 1), (2, 2)])
    expect("ISO taps phase 0", taps(ISO, 0), [(-1, -1), (-1, 0), (0, -1), (0, 0)])
    expect("ISO taps phase 3", taps(ISO, 3), [(0, 0), (0, 1), (1, 0), (1, 1)])


def test_iso_reset_is_bilinear():
    config = ConfigSet.reset()
    for phase in range(4):
        dy, dx = phase // 2, phase % 2
        pixel_u, pixel_v = (dx - 0.5) / 2, (dy - 0.5) / 2
        for tap, (dv, du) in enumerate(taps(ISO, phase)):
            weight = 64 * (1 - abs(du - pixel_u)) * (1 - abs(dv - pixel_v))
            expect("ISO phase %d tap %d" % (phase, tap), config.coefficient(ISO, phase, tap), weight)
        expect("ISO phase %d sum" % phase, sum(config.coefficient(ISO, phase, k) for k in range(4)), 64)


def test_directional_reset():
    config = ConfigSet.reset()
    for kernel in (H, V, D45, D135):
        for phase in range(4):
            expect("kernel %d phase %d" % (kernel, phase), config.kernel_coefficients(kernel)[phase],
                   [0, 64, 0, 0])
    expect("reset threshold", config.threshold, 0)
    expect("reset gain", config.gain, 0)


# Rounding and clipping

def test_round_half_up():
    identity = [0, 64, 0, 0]
    samples = [0, 400, 0, 0]
    expect("plus half step", filter_output(identity, samples, 1, 128), 401)
    expect("just below plus half", filter_output(identity, samples, 1, 127), 400)
    expect("minus half step", filter_output(identity, samples, 1, -128), 400)
    expect("just below minus half", filter_output(identity, samples, 1, -129), 399)
    expect("minus one and a half", filter_output(identity, samples, 3, -128), 399)


def test_clip():
    expect("clip high", filter_output([0, 127, 0, 0], [0, 1023, 0, 0], 0, 0), 1023)
    expect("clip low", filter_output([0, -128, 0, 0], [0, 1023, 0, 0], 0, 0), 0)
    expect("exactly 1023", filter_output([0, 64, 0, 0], [0, 1023, 0, 0], 0, 0), 1023)
    expect("gain pushes below 0", filter_output([0, 64, 0, 0], [0, 2, 0, 0], 63, -3069), 0)


def test_detail_term():
    luma = [[500] * 6 for _ in range(4)]
    luma[1][1] = 600
    expect("detail phase 0", detail_term(luma, 0, 0), 300)
    expect("detail phase 1", detail_term(luma, 0, 1), -100)
    expect("detail site 1", detail_term(luma, 1, 0), 0)


# Layouts, tiles and decoding

def test_locations():
    expect("luma location", luma_location(1, 13, 6), (4, 69))
    expect("luma odd word", luma_location(0, 47, 63), (7, 63))
    expect("chroma location", chroma_location(2, 10, 9), (9, 147))
    expect("chroma last word", chroma_location(3, 23, 31), (11, 255))
    expect("luma packing", (pack_luma([1, 2, 3, 4, 5, 1023], 0xA) >> 50) & 0x3FF, 1023)
    expect("spare bits", pack_luma([0] * 6, 0xA) >> 60, 0xA)
    expect("chroma packing", pack_chroma([(1, 2), (3, 4), (5, 6)]) >> 20 & 0xFFFFF, 3 | (4 << 10))


def test_touched_tiles():
    corner = Request(0, 0, 0, 0, 0)
    expect("corner tiles", sorted(corner.touched_tiles(2)), [(0, 0), (0, 127), (127, 0), (127, 127)])
    expect("sx 20 stays", Request(0, 5, 5, 20, 5).touched_tiles(2), [(5, 5)])
    expect("sx 21 at one site", Request(0, 5, 5, 21, 5).touched_tiles(1), [(5, 5)])
    expect("sx 22 at one site", Request(0, 5, 5, 22, 5).touched_tiles(1), [(5, 5), (6, 5)])
    expect("sy 30", Request(0, 5, 127, 4, 30).touched_tiles(2), [(5, 127), (5, 0)])
    expect("sx 24 malformed", Request(0, 5, 5, 24, 0).malformed(2), True)
    expect("odd sx malformed", Request(0, 5, 5, 3, 0).malformed(2), True)
    expect("odd sx at one site", Request(0, 5, 5, 3, 0).malformed(1), False)
    word = Request(0xBEEF, 100, 77, 22, 31).encode()
    decoded = Request.decode(word | (0xFF << 56))
    expect("decode", (decoded.tag, decoded.tx, decoded.ty, decoded.sx, decoded.sy), (0xBEEF, 100, 77, 22, 31))


def test_ring_order():
    config = ConfigSet.reset()
    shadow = [0] * 83
    for byte in config.ring_bytes():
        shadow = shadow[1:] + [byte]
    expect("shadow after 83 shifts", shadow, config.raw)
    expect("first byte shifted", config.ring_bytes()[:2], [0, 64])
    spare = ConfigSet.build([config.kernel_coefficients(k) for k in range(5)], 0x1234, 63, gain_spare=3)
    expect("gain ignores bits 7:6", (spare.raw[82], spare.gain), (0xFF, 63))
    expect("threshold bytes", (spare.raw[80], spare.raw[81], spare.threshold), (0x34, 0x12, 0x1234))


# Request path

def flat_sampler(luma, cb, cr, tile=(9, 4), slot=2):
    sampler = Sampler(2)
    for y in range(64):
        for word in range(8):
            bank, address = luma_location(slot, 6 * word, y)
            sampler.fill(FILL_WRITE, (bank << 8) | address, pack_luma([luma] * 6))
    for v in range(32):
        for word in range(8):
            bank, address = chroma_location(slot, 3 * word, v)
            sampler.fill(FILL_WRITE, (bank << 8) | address, pack_chroma([(cb, cr)] * 3))
    sampler.fill(FILL_SET_TAG, slot, tile[0] | (tile[1] << 7))
    return sampler


def test_flat_request():
    sampler = flat_sampler(500, 300, 700)
    result = sampler.request(Request(7, 9, 4, 10, 10), ConfigSet.reset())
    expect("flat request kernels", result.kernels, [H, H])
    expect("flat request miss", result.miss, False)
    expect("flat request lanes", result.lanes, [(300, 700)] * 8)
    expect("flat request word", result.data, sum((300 | (700 << 10)) << (20 * lane) for lane in range(8)))
    record = result.record()
    expect("record tag", (record >> 160) & 0xFFFF, 7)


def test_one_site():
    sampler = flat_sampler(500, 300, 700)
    sampler.sites, sampler.lanes = 1, 4
    result = sampler.request(Request(2, 9, 4, 21, 10), ConfigSet.reset())
    expect("one site, odd sx", (result.miss, result.kernels, result.lanes), (False, [H], [(300, 700)] * 4))
    expect("one site record", result.record() >> 80, (2 << 0))
    expect("one site touches right tile at sx 22",
           sampler.request(Request(2, 9, 4, 22, 10), ConfigSet.reset()).miss, True)


def test_bright_pixel_with_gain():
    sampler = flat_sampler(500, 300, 700)
    bank, address = luma_location(2, 20, 20)
    word = pack_luma([500, 500, 600, 500, 500, 500])
    sampler.fill(FILL_WRITE, (bank << 8) | address, word)
    raw = list(ConfigSet.reset().raw)
    raw[82] = 64 | 0xC0
    config = ConfigSet(raw)
    expect("gain field", config.gain, 0)
    raw[82] = 63
    config = ConfigSet(raw)
    # Luma sample (20, 20) is L[1][1] of site 0 at sx = 10, sy = 10: d = 300, -100, -100, -100
    result = sampler.request(Request(1, 9, 4, 10, 10), config)
    expect("bright pixel lane 0", result.lanes[0], (300 + 74, 700 + 74))
    expect("bright pixel lane 1", result.lanes[1], (300 - 25, 700 - 25))


def test_miss_and_lowest_slot():
    sampler = flat_sampler(500, 300, 700)
    expect("neighbour missing", sampler.request(Request(3, 9, 4, 0, 10), ConfigSet.reset()).miss, True)
    expect("miss data", sampler.request(Request(3, 9, 4, 0, 10), ConfigSet.reset()).data, 0)
    expect("malformed", sampler.request(Request(3, 9, 4, 25, 10), ConfigSet.reset()).malformed, True)
    other = flat_sampler(100, 200, 250, slot=1)
    for slot in (2,):
        for bank in range(12):
            for address, word in other.banks[bank].items():
                sampler.banks[bank][address] = word
    sampler.fill(FILL_SET_TAG, 1, 9 | (4 << 7))
    expect("lowest slot wins", sampler.request(Request(4, 9, 4, 10, 10), ConfigSet.reset()).lanes[0], (200, 250))


# Chroma fetch beats

def test_fetch_beats():
    # H pair at sx 6: columns 5 to 9 are words 1, 2 and 3 of one row
    total, fetch, reads, beats, _ = cold_beats(Request(0, 0, 0, 6, 10), [H, H], 2)
    expect("H pair, sx mod 3 = 0", (total, fetch, reads, beats), (3, 3, 1, 3))
    # V pair at sx 8 straddles words 2 and 3 in four rows
    total, fetch, reads, beats, _ = cold_beats(Request(0, 0, 0, 8, 10), [V, V], 2)
    expect("V pair straddling", (total, fetch, reads, beats), (8, 2, 2, 3))
    total, fetch, reads, beats, _ = cold_beats(Request(0, 0, 0, 10, 10), [V, V], 2)
    expect("V pair in one word", (total, fetch, reads, beats), (4, 1, 1, 1))
    directory = Directory()
    request = Request(0, 0, 0, 10, 10)
    from txs_model import needed_chroma_words
    needed = needed_chroma_words(request, [V, V], {(0, 0): 0}, 2)
    directory.fetch(needed)
    expect("warm repeat", directory.fetch(needed)[:4], (4, 0, 1, 1))


# Three sites

def pattern_luma(x, y):
    return (37 * x + 101 * y + (x * y) % 7) % 1024


def pattern_chroma(u, v):
    return (53 * u + 29 * v) % 1024, (17 * u + 71 * v + 300) % 1024


def pattern_sampler(sites, tiles):
    """A sampler whose samples are a function of their global position, tiles by slot."""
    sampler = Sampler(sites)
    for slot, (tx, ty) in tiles.items():
        for y in range(64):
            for word in range(8):
                bank, address = luma_location(slot, 6 * word, y)
                samples = [pattern_luma(48 * tx + 6 * word + k, 64 * ty + y) for k in range(6)]
                sampler.fill(FILL_WRITE, (bank << 8) | address, pack_luma(samples))
        for v in range(32):
            for word in range(8):
                bank, address = chroma_location(slot, 3 * word, v)
                pairs = [pattern_chroma(24 * tx + 3 * word + k, 32 * ty + v) for k in range(3)]
                sampler.fill(FILL_WRITE, (bank << 8) | address, pack_chroma(pairs))
        sampler.fill(FILL_SET_TAG, slot, tx | (ty << 7))
    return sampler


def test_three_luma_words():
    expect("words at two sites", luma_word_columns(Request(0, 0, 0, 6, 10), 2), [1, 2])
    expect("words at three sites", luma_word_columns(Request(0, 0, 0, 6, 10), 3), [1, 2, 3])
    expect("words at sx 0", luma_word_columns(Request(0, 0, 0, 0, 10), 3), [-1, 0, 1])
    expect("outer words share a bank", luma_location(0, 6, 21)[0], luma_location(0, 18, 21)[0])
    sampler = pattern_sampler(3, {1: (9, 4)})
    request = Request(0, 9, 4, 6, 10)
    slots = {(9, 4): 1}
    luma = sampler.luma_window(request, slots)
    wanted = [[pattern_luma(48 * 9 + 11 + c, 64 * 4 + 19 + r) for c in range(8)] for r in range(4)]
    expect("window of three words", luma, wanted)
    expect("sample 5 of the left word", luma[2][0], pattern_luma(48 * 9 + 11, 64 * 4 + 21))
    expect("sample 0 of the right word", luma[2][7], pattern_luma(48 * 9 + 18, 64 * 4 + 21))


def test_three_sites_are_single_sites():
    tiles = {0: (9, 4), 1: (10, 4), 2: (8, 4)}
    wide = pattern_sampler(3, tiles)
    narrow = pattern_sampler(1, tiles)
    raw = list(ConfigSet.reset().raw)
    raw[80], raw[82] = 40, 21
    config = ConfigSet(raw)
    for sx in (0, 9, 21):
        result = wide.request(Request(5, 9, 4, sx, 12), config)
        singles = [narrow.request(Request(5, 9, 4, sx + site, 12), config) for site in range(3)]
        expect("sx %d kernels" % sx, result.kernels, [single.kernels[0] for single in singles])
        expect("sx %d lanes" % sx, result.lanes, [lane for single in singles for lane in single.lanes])
        expect("sx %d record width" % sx, result.record() >> 240, 5)
    kernels = {kernel for sx in range(0, 24, 3) for kernel in wide.request(Request(0, 9, 4, sx, 12), config).kernels}
    expect("kernels differ across the row", len(kernels) > 1, True)


def test_three_site_border():
    expect("sx 0 takes the left tile", sorted(Request(0, 0, 5, 0, 5).touched_tiles(3)), [(0, 5), (127, 5)])
    expect("sx 3 stays", Request(0, 5, 5, 3, 5).touched_tiles(3), [(5, 5)])
    expect("sx 18 stays", Request(0, 5, 5, 18, 5).touched_tiles(3), [(5, 5)])
    expect("sx 21 takes the right tile", Request(0, 127, 5, 21, 5).touched_tiles(3), [(127, 5), (0, 5)])
    expect("sx 21 at the bottom", len(Request(0, 5, 5, 21, 31).touched_tiles(3)), 4)
    expect("sx 21 well formed", Request(0, 5, 5, 21, 0).malformed(3), False)
    expect("sx 22 malformed", Request(0, 5, 5, 22, 0).malformed(3), True)
    expect("sx 2 malformed", Request(0, 5, 5, 2, 0).malformed(3), True)
    expect("sx 24 malformed", Request(0, 5, 5, 24, 0).malformed(3), True)
    sampler = pattern_sampler(3, {3: (127, 4), 0: (0, 4), 2: (1, 4)})
    config = ConfigSet.reset()
    left = sampler.request(Request(1, 0, 4, 0, 12), config)
    expect("left border slots", left.slots, {(0, 4): 0, (127, 4): 3})
    window = sampler.luma_window(Request(1, 0, 4, 0, 12), left.slots)
    expect("column 0 from word 7 of tile 127", [row[0] for row in window],
           [pattern_luma(48 * 127 + 47, 64 * 4 + 23 + r) for r in range(4)])
    right = sampler.request(Request(2, 0, 4, 21, 12), config)
    window = sampler.luma_window(Request(2, 0, 4, 21, 12), right.slots)
    expect("column 7 from word 0 of tile 1", [row[7] for row in window],
           [pattern_luma(48, 64 * 4 + 23 + r) for r in range(4)])
    expect("right border hit", right.miss, False)
    sampler.fill(FILL_CLEAR_TAG, 2, 0)
    expect("right tile missing", sampler.request(Request(3, 0, 4, 21, 12), config).miss, True)
    expect("sx 18 needs no right tile", sampler.request(Request(4, 0, 4, 18, 12), config).miss, False)
    expect("malformed reads nothing", sampler.request(Request(5, 0, 4, 20, 12), config).malformed, True)


def test_luma_carry():
    carry = LumaCarry(3)
    steps = [
        ("first request", Request(0, 5, 9, 15, 7), 2),
        ("next to the right", Request(1, 5, 9, 18, 7), 1),
        ("last of the tile", Request(2, 5, 9, 21, 7), 1),
        ("first of the next tile", Request(3, 6, 9, 0, 7), 1),
        ("a site skipped", Request(4, 6, 9, 6, 7), 2),
        ("another row", Request(5, 6, 9, 9, 8), 2),
        ("back to the left", Request(6, 6, 9, 6, 8), 2),
        ("malformed", Request(7, 6, 9, 10, 8), 2),
        ("after a malformed request", Request(8, 6, 9, 13, 8), 2),
        ("wrap from tile 127", Request(9, 127, 9, 21, 8), 2),
        ("to tile 0", Request(10, 0, 9, 0, 8), 1),
    ]
    for label, request, cycles in steps:
        expect(label, carry.accept(request), cycles)
    carry.tag_command()
    expect("after a tag command", carry.accept(Request(11, 0, 9, 3, 8)), 2)
    expect("after that", carry.accept(Request(12, 0, 9, 6, 8)), 1)
    two = LumaCarry(2)
    expect("two sites never hold", [two.accept(Request(0, 0, 0, sx, 0)) for sx in (4, 20, 2, 3)], [1, 1, 1, 1])


def test_carry_after_a_miss():
    # Tile 9 is not resident, so a request at sx 0 of tile 10 misses
    sampler = pattern_sampler(3, {0: (10, 4)})
    config = ConfigSet.reset()
    for label, first in (("hit before the miss", Request(0, 10, 4, 6, 10)),
                         ("miss before the miss", Request(0, 9, 4, 21, 10))):
        carry = LumaCarry(3, sampler)
        carry.accept(first)
        stale = carry.samples
        missing = Request(1, 10, 4, 0, 10)
        expect(label + ", left request misses", sampler.request(missing, config).miss, True)
        carry.accept(missing)
        following = Request(2, 10, 4, 3, 10)
        result = sampler.request(following, config)
        window = sampler.luma_window(following, result.slots)
        expect(label + ", next request hits", result.miss, False)
        expect(label + ", carry from the miss", carry.samples, [row[0] for row in window])
        expect(label + ", carry before it differs", stale != carry.samples, True)
        expect(label + ", next request continues", carry.accept(following), 1)


def test_malformed_successor():
    carry = LumaCarry(3)
    expect("last site of the tile", carry.accept(Request(0, 5, 4, 21, 7)), 2)
    expect("sx 24 is malformed", Request(1, 5, 4, 24, 7).malformed(3), True)
    expect("sx 24 does not continue", carry.accept(Request(1, 5, 4, 24, 7)), 2)
    expect("nor does the next tile after it", carry.accept(Request(2, 6, 4, 0, 7)), 2)
    expect("site 29 has no successor", [carry.accept(Request(3, 6, 4, sx, 7)) for sx in (29, 0)], [2, 2])


def test_three_site_fetch_beats():
    # V on three sites: columns 6 to 8 are word 2 of each of the four rows
    expect("V triple", cold_beats(Request(0, 0, 0, 6, 10), [V, V, V], 3)[:4], (4, 1, 1, 1))
    # H on three sites: columns 5 to 10 are words 1, 2 and 3 of one row, one bank
    expect("H triple", cold_beats(Request(0, 0, 0, 6, 10), [H, H, H], 3)[:4], (3, 3, 1, 3))
    # ISO, V, ISO: three words in rows -1 to 1 and one in row 2, ten words for nine ports
    expect("ten words", cold_beats(Request(0, 0, 0, 6, 10), [ISO, V, ISO], 3)[:4], (10, 3, 2, 4))
    expect("nine words", cold_beats(Request(0, 0, 0, 6, 10), [ISO, ISO, ISO], 3)[:4], (9, 3, 1, 3))
    expect("V alone at one site", cold_beats(Request(0, 0, 0, 7, 10), [V], 1)[:4], (4, 1, 2, 2))
    expect("ports by size", [read_ports(sites) for sites in (1, 2, 3)], [3, 6, 9])
    try:
        Sampler(4)
    except ValueError:
        return
    raise CheckFailed("four sites were accepted")


# Generated vectors

def test_cases_replay():
    from gen_cases import LANE_TESTS, ROOT
    from txs_model import check_case
    for lanes, names in sorted(LANE_TESTS.items()):
        root = os.path.join(ROOT, "tests", "cases")
        if lanes != 8:
            root = os.path.join(root, "lanes%d" % lanes)
        for name in names:
            directory = os.path.join(root, name)
            if not os.path.isdir(directory):
                raise CheckFailed("%s is missing, run model/gen_cases.py" % directory)
            expect("replay of %s at %d lanes" % (name, lanes), check_case(directory, lanes // 4), 0)


def test_rate_windows():
    from gen_cases import LANE_TESTS, ROOT
    from txs_model import read_hex, replay
    checked = 0
    for lanes, names in sorted(LANE_TESTS.items()):
        sites = lanes // 4
        root = os.path.join(ROOT, "tests", "cases")
        if lanes != 8:
            root = os.path.join(root, "lanes%d" % lanes)
        for name in names:
            path = os.path.join(root, name, "rate.hex")
            if not os.path.exists(path):
                continue
            results, beats, _, requests = replay(os.path.join(root, name), sites, directory=Directory(sites))
            for record in read_hex(path):
                first, last = record >> 16, record & 0xFFFF
                wait = requests[first]["wait_fill"]
                for index in range(first, last + 1):
                    label = "%s at %d lanes, request %d" % (name, lanes, index)
                    expect(label + " hits", results[index].miss, False)
                    expect(label + " beats", beats[index][3], 1)
                    expect(label + " offered at once", (requests[index]["gap"], requests[index]["wait_fill"] <= wait),
                           (0, True))
                checked += 1
    expect("rate windows found", checked > 0, True)


def test_replay_catches_a_wrong_record():
    import shutil
    import tempfile
    from gen_cases import CASES
    from txs_model import check_case, read_hex, write_hex
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "misses")
        shutil.copytree(os.path.join(CASES, "misses"), copy)
        records = read_hex(os.path.join(copy, "exp.hex"))
        records[3] ^= 1 << 20
        write_hex(os.path.join(copy, "exp.hex"), records, 45)
        expect("mismatches in a corrupted copy", check_case(copy) > 0, True)


def test_order_check_catches_an_unordered_request():
    from gen_cases import Case, Surface, MIXED
    case = Case("order", [ConfigSet.reset()], 1)
    case.default_surface = Surface(5, MIXED)
    case.write_words(0, (3, 3), [("luma", y, w) for y in range(64) for w in range(8)]
                     + [("chroma", v, w) for v in range(32) for w in range(8)])
    case.set_tag(0, (3, 3))
    case.request(3, 3, 10, 10, wait_fill=0)
    try:
        case.verify()
    except RuntimeError:
        return
    raise CheckFailed("a request that may pass its set tag was not reported")


def run_all():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except CheckFailed as error:
            failures += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    return failures


if __name__ == "__main__":
    BREAK["active"] = "--break" in sys.argv
    if BREAK["active"]:
        print("expecting H for a flat window at threshold 1, which is wrong")
    sys.exit(1 if run_all() else 0)
