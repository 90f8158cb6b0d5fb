#!/usr/bin/env python3
# ============================================================================
# sweep_llr_schedule.py : LLR write-back schedule over every msg3 grant
# ============================================================================

import argparse
import os
import sys
from collections import Counter
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import pusch_model as pm    # noqa: E402

ADD_EDGE = 8
LATENCY_BOUND = 12
FRAME = 4

# A bank read sampled at edge t is registered at t + 1 and can feed the
# add at t + 2.
READ_TO_USE = 2


# ----------------------------------------------------------------------------
# Grants
# ----------------------------------------------------------------------------

def grants():
    for mcs in range(16):
        qm = pm.MCS_TABLE[mcs][0]
        for nprb in range(1, 7):
            for length in range(2, 15):
                first_hop = length // 2
                second_hop = length - first_hop
                for dmrs_first in (1, 2):
                    for dmrs_second in (1, 2):
                        if dmrs_first > first_hop or dmrs_second > second_hop:
                            continue
                        data_symbols = length - dmrs_first - dmrs_second
                        if data_symbols == 0:
                            continue
                        c = 12 * nprb * data_symbols
                        zc, k_prime, k = pm.ldpc_sizes(pm.transport_block_size(mcs, c))
                        for rep in range(4):
                            name = (f"MCS {mcs}, {nprb} PRB, L {length}, "
                                    f"DMRS {dmrs_first}+{dmrs_second}, RV {pm.RV_SEQUENCE[rep]}")
                            yield mcs, name, (qm, c, zc, k_prime - 2 * zc, k - k_prime, rep)


def row_words(key):
    qm, c, zc, fs, f, rep = key
    k = np.arange(qm)[None, :] * c + np.arange(c)[:, None]
    positions = pm.cb_position(k, rep, zc, fs, f)
    return np.where(positions < pm.STORE_POSITIONS, positions >> 3, -1).T


# ----------------------------------------------------------------------------
# Interleaver row
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, words):
        self.words = [int(w) for w in words]
        starts = [0] + [j for j in range(1, len(words)) if self.words[j] != self.words[j - 1]]
        self.segments = [(j, self.words[j]) for j in starts]
        lengths = np.diff(starts + [len(words)])
        self.segment_of = np.repeat(np.arange(len(starts)), lengths).tolist()
        self.enters = [self.words[j] >= 0 and (j == 0 or self.words[j] != self.words[j - 1])
                       for j in range(len(words))]
        self.current = -1
        self.current_pending = []
        self.finished = -1
        self.finished_pending = []
        self.loaded = []
        self.next_fetch = self.valid_segment(0)

    def valid_segment(self, index):
        while index < len(self.segments) and self.segments[index][1] < 0:
            index += 1
        return index

    def wants_fetch(self):
        # The current word register takes a read too while it is empty
        room = 1 + (self.current < 0)
        return self.next_fetch < len(self.segments) and len(self.loaded) < room

    def fetch_word(self):
        return self.segments[self.next_fetch][1]

    def held(self):
        words = [w for w in (self.current, self.finished) if w >= 0]
        return words + [self.segments[s][1] for s, _ in self.loaded]

    def has_loaded(self, j):
        segment = self.segment_of[j]
        return any(s == segment for s, _ in self.loaded)


# ----------------------------------------------------------------------------
# Cycle model of one repetition
# ----------------------------------------------------------------------------

def simulate(words_by_row, phase, beats, stalls, options):
    qm = len(words_by_row)
    c = len(words_by_row[0])
    rows = [Row(words) for words in words_by_row]
    violations = []
    read_time = []
    worst = 0
    held_cycles = 0
    add_index = 0
    edge = 0

    def note(kind, text):
        violations.append((kind, f"edge {edge}: {text}"))

    def retire(pending, row, word):
        nonlocal worst
        for start in pending:
            latency = edge - start
            worst = max(worst, latency)
            if latency > LATENCY_BOUND:
                note("late", f"row {row} word {word} written {latency} cycles after its read")

    while add_index < c or any(r.current_pending or r.finished >= 0 for r in rows):
        accesses = []

        # Write-back in the row's own frame cycle
        owner = (edge - phase) % FRAME
        if owner < qm:
            row = rows[owner]
            if row.finished >= 0:
                retire(row.finished_pending, owner, row.finished)
                accesses.append((row.finished & 1, f"row {owner} finished word {row.finished}"))
                row.finished, row.finished_pending = -1, []
            if row.current_pending:
                retire(row.current_pending, owner, row.current)
                accesses.append((row.current & 1, f"row {owner} current word {row.current}"))
                row.current_pending = []

        # Demap, descramble and add
        if add_index < len(read_time) and read_time[add_index] + ADD_EDGE == edge:
            j = add_index
            for i, row in enumerate(rows):
                word = row.words[j]
                if word == row.current:
                    if word >= 0:
                        row.current_pending.append(read_time[j])
                    continue

                if row.current >= 0 and row.current_pending:
                    if options.single_register:
                        retire(row.current_pending, i, row.current)
                        accesses.append((row.current & 1, f"row {i} leaves word {row.current}"))
                    else:
                        if row.finished >= 0:
                            note("finished", f"row {i} leaves word {row.current} while word "
                                             f"{row.finished} still waits")
                        row.finished, row.finished_pending = row.current, row.current_pending
                row.current, row.current_pending = word, []
                if word < 0:
                    continue

                segment = row.segment_of[j]
                if row.loaded and row.loaded[0][0] == segment and row.loaded[0][1] <= edge:
                    row.loaded.pop(0)
                else:
                    note("prefetch", f"row {i} enters word {word} before it is read")
                    row.loaded = [entry for entry in row.loaded if entry[0] > segment]
                    if row.next_fetch <= segment:
                        row.next_fetch = row.valid_segment(segment + 1)
                row.current_pending = [read_time[j]]
            add_index += 1

        # One access a bank
        busy = Counter(bank for bank, _ in accesses)
        for bank, count in busy.items():
            if count > 1:
                who = ", ".join(text for b, text in accesses if b == bank)
                note("bank", f"bank {bank} asked {count} times ({who})")

        # Prefetch into a free bank, nearest need first
        for bank in (0, 1):
            if busy[bank]:
                continue
            candidates = [(row.segments[row.next_fetch][0], i) for i, row in enumerate(rows)
                          if row.wants_fetch() and row.fetch_word() & 1 == bank]
            if not candidates:
                continue
            i = min(candidates)[1]
            row = rows[i]
            word = row.fetch_word()
            holders = [other for other, holder in enumerate(rows) if word in holder.held()]
            if holders and options.prefetch_interlock:
                continue
            for other in holders:
                note("shared", f"row {i} reads word {word} held by row {other}")
            row.loaded.append((row.next_fetch, edge + READ_TO_USE))
            row.next_fetch = row.valid_segment(row.next_fetch + 1)

        # RE-buffer read, held where a word change would put both words in one bank
        j = len(read_time)
        if j < c:
            earliest = 0 if j == 0 else read_time[j - 1] + beats + stalls[j]
            ready = edge >= earliest
            if ready and j > 0 and not options.single_register:
                for i, row in enumerate(rows):
                    old, new = row.words[j - 1], row.words[j]
                    if old >= 0 and new >= 0 and old != new and (old ^ new) & 1 == 0:
                        written = read_time[j - 1] + ADD_EDGE + 1
                        written += (i + phase - written) % FRAME
                        if edge + ADD_EDGE < written:
                            ready = False
            if ready and options.hold_for_prefetch:
                if any(row.enters[j] and not row.has_loaded(j) for row in rows):
                    ready = False
            if ready:
                read_time.append(edge)
            elif edge >= earliest:
                held_cycles += 1

        edge += 1
        if edge > 64 * c + 64:
            note("stuck", "schedule does not finish")
            break

    return violations, worst, held_cycles, read_time[-1] if read_time else 0


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def run_key(job):
    key, options = job
    words = row_words(key)
    c = words.shape[1]
    patterns = [(phase, np.zeros(c, dtype=int)) for phase in range(FRAME)]
    for seed in range(options.seeds):
        rng = np.random.default_rng([seed, *key])
        patterns.append((int(rng.integers(FRAME)), (rng.random(c) < 0.25).astype(int)))
    results = []
    for index, (phase, stalls) in enumerate(patterns):
        outcome = simulate(words, phase, options.beats, stalls.tolist(), options)
        results.append((index, phase) + outcome)
    return key, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beats", type=int, default=2, help="cycles between RE reads")
    parser.add_argument("--seeds", type=int, default=2, help="random stall patterns per schedule")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mcs", type=int, nargs="*", help="only these MCS indices")
    parser.add_argument("--single-register", action="store_true",
                        help="one word register per row, written when the row leaves the word")
    parser.add_argument("--no-prefetch-interlock", dest="prefetch_interlock", action="store_false",
                        help="let a prefetch read a word that another row holds")
    parser.add_argument("--no-hold-for-prefetch", dest="hold_for_prefetch", action="store_false",
                        help="let the RE read go before each row entering a word has read it")
    options = parser.parse_args()

    names = {}
    total = 0
    for mcs, name, key in grants():
        if options.mcs and mcs not in options.mcs:
            continue
        total += 1
        names.setdefault(key, name)

    with Pool(options.jobs) as pool:
        outcomes = pool.map(run_key, [(key, options) for key in names], chunksize=8)

    kinds = Counter()
    failing = []
    worst = held = runs = 0
    slowest = 0.0
    for key, results in outcomes:
        for index, phase, violations, latency, held_cycles, last_read in results:
            runs += 1
            worst = max(worst, latency)
            held = max(held, held_cycles)
            slowest = max(slowest, last_read / max(1, key[1] - 1))
            if violations:
                kinds.update(kind for kind, _ in violations)
                failing.append((names[key], key, index, phase, violations))

    if options.single_register:
        registers = "one word register and a prefetch register per row"
    else:
        registers = "current, finished and prefetch registers per row"
    rules = [text for flag, text in ((options.prefetch_interlock, "prefetch interlock"),
                                     (options.hold_for_prefetch, "read held for prefetch"))
             if flag]
    print(f"schedule        : {registers}, one RE read every {options.beats} cycles")
    print(f"added rules     : {', '.join(rules) if rules else 'none'}")
    print(f"grants          : {total} ({len(names)} distinct schedules)")
    print(f"simulations     : {runs} (4 frame phases and {options.seeds} stall patterns each)")
    print(f"worst latency   : {worst} cycles (bound {LATENCY_BOUND})")
    print(f"most held reads : {held} cycles in one repetition")
    print(f"slowest reads   : {slowest:.2f} cycles per RE")
    if not failing:
        print("violations      : none")
        print("RESULT PASS")
        return 0

    print(f"violations      : {sum(kinds.values())} in {len(failing)} simulations")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:<14}: {count}")
    failing.sort(key=lambda item: (item[1][0], item[1][1]), reverse=True)
    shown = set()
    for name, key, index, phase, violations in failing:
        if key in shown or len(shown) == 3:
            continue
        shown.add(key)
        qm, c, zc, fs, f, rep = key
        stall = "no stalls" if index < FRAME else f"stall pattern {index - FRAME}"
        print(f"case: {name} (Qm {qm}, C {c}, Zc {zc}, FS {fs}, F {f}), frame phase {phase}, {stall}")
        for kind, text in violations[:4]:
            print(f"  {kind}: {text}")
    print("RESULT FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
