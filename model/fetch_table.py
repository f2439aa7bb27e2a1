# Perdita-TXS chroma fetch table

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txs_model import (  # noqa: E402
    BANKS, FILL_WRITE, KERNEL_NAMES, LUMA_BANKS, Directory, Request, cold_beats, replay)
from gen_cases import CASES, workload_surface, content_class  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "doc", "fetch_table.rst")
WORKLOAD = os.path.join(CASES, "workload")
SITES = 2

# First site of each word alignment, well inside a tile
ALIGNED_SX = {0: 6, 1: 10, 2: 8}
CHROMA_WAIT_LIMIT = 16
PIPE_TO_FETCH = 7


def pair_table():
    rows = []
    for first in range(5):
        for second in range(5):
            cells = []
            for alignment in range(3):
                request = Request(0, 0, 0, ALIGNED_SX[alignment], 10)
                total, fetch, reads, beats, _ = cold_beats(request, [first, second], SITES)
                cells.append((total, reads, fetch, beats))
            rows.append(("%s, %s" % (KERNEL_NAMES[first], KERNEL_NAMES[second]), cells))
    return rows


def fetch_schedule(case_directory):
    """Beats and busy chroma banks of every workload request, in request order."""
    results, beats, fills, requests = replay(case_directory, SITES, directory=Directory())
    schedule = []
    for result, (total, fetch, reads, count, missing) in zip(results, beats):
        busy = []
        for beat in range(count):
            busy.append({bank for bank, words in missing.items() if beat < words})
        schedule.append(busy)
    return results, beats, fills, requests, schedule


def chroma_arrivals(fills):
    """Cycle, relative to the first fetch beat, at which each refill chroma word is accepted."""
    refill = [fill for fill in fills if fill["wait_req"] >= 1]
    arrivals = []
    cycle = -PIPE_TO_FETCH
    for fill in refill:
        cycle += fill["gap"] + 1
        bank = fill["address"] >> 8
        if fill["command"] == FILL_WRITE and LUMA_BANKS <= bank < BANKS:
            arrivals.append((cycle + 1, bank))
    return arrivals


def run_with_holds(schedule, arrivals):
    """Saturated stage 7 with chroma writes that take a free bank or force a hold beat."""
    pending = {}
    upcoming = list(arrivals)
    cycle = 0
    holds = 0
    waits = []

    def admit(now):
        while upcoming and upcoming[0][0] <= now:
            arrival, bank = upcoming.pop(0)
            if bank in pending:
                raise RuntimeError("two chroma writes wait for bank %d" % bank)
            pending[bank] = arrival

    def write_free(now, busy):
        for bank in [bank for bank in pending if bank not in busy]:
            waits.append(now - pending.pop(bank))

    for busy_beats in schedule:
        for busy in busy_beats:
            admit(cycle)
            write_free(cycle, busy)
            cycle += 1
        admit(cycle)
        if any(cycle - arrival >= CHROMA_WAIT_LIMIT for arrival in pending.values()):
            write_free(cycle, set())
            holds += 1
            cycle += 1
    return cycle, holds, max(waits) if waits else 0, len(arrivals) - len(upcoming)


def class_table(results, beats, requests):
    surface = workload_surface()
    classes = {}
    for result, beat, request in zip(results, beats, requests):
        decoded = Request.decode(request["word"])
        name = content_class(surface, Request(0, decoded.tx, decoded.ty, decoded.sx + 1, decoded.sy))
        entry = classes.setdefault(name, {"requests": 0, "beats": 0, "kernels": {}})
        entry["requests"] += 1
        entry["beats"] += beat[3]
        for kernel in result.kernels:
            entry["kernels"][kernel] = entry["kernels"].get(kernel, 0) + 1
    return classes


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        for cell in row[1:]:
            lines.append("     - %s" % cell)
    lines.append("")
    return lines


def main():
    print("fetch table: kernel pairs")
    pairs = pair_table()

    print("fetch table: workload replay")
    results, beats, fills, requests, schedule = fetch_schedule(WORKLOAD)
    count = len(requests)
    total_beats = sum(beat[3] for beat in beats)
    plain_rate = 100.0 * count / total_beats
    arrivals = chroma_arrivals(fills)
    cycles, holds, longest_wait, written = run_with_holds(schedule, arrivals)
    hold_rate = 100.0 * count / cycles
    worst_rate = 100.0 * count / (total_beats + written)
    hits = count - sum(result.miss for result in results)
    kernels = {}
    for result in results:
        for kernel in result.kernels:
            kernels[kernel] = kernels.get(kernel, 0) + 1
    histogram = {}
    for beat in beats:
        histogram[beat[3]] = histogram.get(beat[3], 0) + 1
    print("  %d requests, %d beats, %.1f%% of peak" % (count, total_beats, plain_rate))
    print("  with fill holds: %d cycles, %d holds, %.1f%% of peak" % (cycles, holds, hold_rate))
    print("  every chroma word a hold: %.1f%% of peak" % worst_rate)

    lines = [
        "===================",
        "Chroma fetch table",
        "===================",
        "",
        "This page is generated by ``model/fetch_table.py`` from the reference model",
        "and the ``workload`` test case. Do not edit it by hand. Run",
        "``python3 model/fetch_table.py`` from the repository root after a change to",
        "the model or the case.",
        "",
        "The figures follow the window file rules of the specification. ``N`` is",
        "the number of chroma words that the taps of both sites need, ``R`` =",
        "ceil(``N`` / 6) the read beats, ``F`` the fetch beats (the largest number of",
        "missing words in one chroma bank) and ``B`` = max(``F``, 1) - 1 + ``R`` the",
        "beats that the request holds stage 7. A request that takes one beat meets",
        "no bank conflict.",
        "",
        "Kernel pairs",
        "============",
        "",
        "The table gives ``N``, ``R``, ``F`` and ``B`` for every pair of kernels of",
        "site 0 and site 1 and a cold window file, in which every needed word is",
        "missing. Each cell lists the three word alignments of the first site,",
        "``sx`` mod 3 = 0, 1 and 2, in that order.",
        "",
    ]
    table_rows = []
    for name, cells in pairs:
        table_rows.append([name] + [", ".join(str(cell[index]) for cell in cells) for index in range(4)])
    lines += list_table(["Sites 0, 1", "N", "R", "F", "B"], table_rows, [20, 20, 20, 20, 20])
    worst = max(max(cell[3] for cell in cells) for _, cells in pairs)
    lines += [
        "A cold window costs up to %d beats. Consecutive requests in raster order share"
        % worst,
        "most of their words, so the directory turns most of ``F`` into hits, and",
        "``R`` alone sets the length of most warm requests.",
        "",
        "Mixed-edge workload",
        "===================",
        "",
        "The rate below runs the beat rules over the request sequence of the",
        "``workload`` case, with the directions that the model computes for each",
        "request, a directory of twelve entries (three for each chroma bank) and the",
        "specified allocation. Stage 7 is taken as saturated, so the rate is the",
        "number of requests over the number of beats, as a share of one request a",
        "cycle.",
        "",
    ]
    rate_rows = [
        ["Requests", "%d (%d hits)" % (count, hits)],
        ["Sites by kernel", ", ".join("%s %d" % (KERNEL_NAMES[kernel], kernels.get(kernel, 0))
                                     for kernel in range(5))],
        ["Requests by beats", ", ".join("%d: %d" % (beat, histogram[beat]) for beat in sorted(histogram))],
        ["Beats without fills", "%d" % total_beats],
        ["Sustained rate without fills", "%.1f%% of peak" % plain_rate],
        ["Chroma fill words in the request phase", "%d" % written],
        ["Fill hold beats", "%d" % holds],
        ["Sustained rate with fill holds", "%.1f%% of peak" % hold_rate],
        ["Sustained rate if every chroma word holds", "%.1f%% of peak" % worst_rate],
    ]
    lines += list_table(["Item", "Value"], rate_rows, [50, 50])
    lines += [
        "The fill holds assume the following. The refill transfers of the case are",
        "accepted one every two cycles from the first request on, which reaches",
        "stage 7 seven cycles later. A chroma word waits in its bank's channel and",
        "is written in the first beat in which that bank is not fetched. A bank with",
        "``m`` missing words is fetched in the first ``m`` beats of the request. A",
        "word that has waited %d cycles makes the fetch hold for one cycle before"
        % CHROMA_WAIT_LIMIT,
        "the next request, and every waiting word is written in that cycle. The",
        "longest wait in this run is %d cycles. Luma fill words cost no beat" % longest_wait,
        "because, below peak, the request port leaves idle cycles in which the",
        "pending luma words are written. The last row charges one hold beat to",
        "every chroma word, a bound that no schedule of these fills exceeds.",
        "",
        "Beats by content class",
        "======================",
        "",
        "Each request of the workload is classed by the synthetic content under",
        "the centre of its luma window.",
        "",
    ]
    classes = class_table(results, beats, requests)
    class_rows = []
    for name in sorted(classes, key=lambda key: -classes[key]["requests"]):
        entry = classes[name]
        mix_text = ", ".join("%s %d" % (KERNEL_NAMES[kernel], entry["kernels"][kernel])
                             for kernel in sorted(entry["kernels"]))
        class_rows.append([name.replace("_", " "), "%d" % entry["requests"],
                           "%.2f" % (entry["beats"] / entry["requests"]), mix_text])
    lines += list_table(["Class", "Requests", "Beats per request", "Sites by kernel"], class_rows,
                        [20, 15, 20, 45])

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s" % os.path.relpath(OUTPUT, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
