# Perdita-TXS model self-tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txs_model import (  # noqa: E402
    D45, D135, FILL_SET_TAG, FILL_WRITE, H, ISO, V, ConfigSet, Directory, Request, Sampler,
    chroma_location, cold_beats, detail_term, filter_output, gradient, luma_location, pack_chroma,
    pack_luma, pick_kernel, taps)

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


# Generated vectors

def test_cases_replay():
    from gen_cases import CASES, TEST_NAMES
    from txs_model import check_case
    for name in TEST_NAMES:
        directory = os.path.join(CASES, name)
        if not os.path.isdir(directory):
            raise CheckFailed("%s is missing, run model/gen_cases.py" % directory)
        expect("replay of %s" % name, check_case(directory), 0)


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
