#!/usr/bin/env python3
# ============================================================================
# latency_bounds.py : west pin to RE buffer and RE read to LLR latencies
# ============================================================================
"""Measures the two latency bounds from the log of the latency workload."""

import argparse
import fnmatch
import re
import sys

BEAT = re.compile(r"^BEAT (\S+) (\d+) (\d+) ([0-9a-fA-FxXzZ]+)\s*$")
MACRO = re.compile(r"^MACRO (\S+) (.+?) ([RW]) ([0-9a-fA-FxXzZ]+) ([0-9a-fA-FxXzZ]+)\s*$")
GRANT = re.compile(r"^GRANT nprb=(\d+) prb1=(\d+) prb2=(\d+) first=(\d+) symbols=(\d+) dmrs=([0-9a-fA-F]+) "
                   r"qm=(\d+) zc=(\d+)\s*$")


class LogError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_log(path):
    log = {"period": None, "grant": None, "beats": [], "accesses": [], "done": None}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise LogError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("BEAT "):
                match = BEAT.match(line)
                if not match:
                    raise LogError(f"unparsed line {line[:80]!r}")
                log["beats"].append((float(match.group(1)), int(match.group(2)), int(match.group(3)),
                                     match.group(4).lower()))
            elif line.startswith("MACRO "):
                match = MACRO.match(line)
                if not match:
                    raise LogError(f"unparsed line {line[:80]!r}")
                path_name = match.group(2).replace("\\", "").replace(" ", "")
                log["accesses"].append((float(match.group(1)), path_name, match.group(3),
                                        match.group(4).lower(), match.group(5).lower()))
            elif line.startswith("PERIOD "):
                log["period"] = float(line.split()[1])
            elif line.startswith("GRANT "):
                match = GRANT.match(line)
                if not match:
                    raise LogError(f"unparsed line {line[:80]!r}")
                log["grant"] = [int(value) for value in match.groups()[:5]] + \
                    [int(match.group(6), 16), int(match.group(7)), int(match.group(8))]
            elif line.startswith("DONE "):
                log["done"] = line
    for key in ("period", "grant", "done"):
        if log[key] is None:
            raise LogError(f"the log has no {key.upper()} line")
    return log


def cycles(later, earlier, period):
    return round((later - earlier) / period)


def branches(word):
    """The four 32-bit branch words of an RE, in order of value."""
    word = word.rjust(32, "0")
    return sorted(word[index:index + 8] for index in range(0, 32, 8))


def measure(log, carrier, buffer_pattern, bank_pattern):
    period = log["period"]
    nprb, prb1, prb2, first, symbols, dmrs, qm, _ = log["grant"]
    width = 12 * nprb
    hop_split = first + symbols // 2

    # Macros of the carrier by role and index
    paths = {path for _, path, _, _, _ in log["accesses"] if carrier in path}
    buffer_macros = sorted((path for path in paths if fnmatch.fnmatchcase(path, buffer_pattern)), key=natural)
    bank_macros = sorted((path for path in paths if fnmatch.fnmatchcase(path, bank_pattern)), key=natural)
    if len(buffer_macros) != 4:
        raise LogError(f"{len(buffer_macros)} RE-buffer macros of {carrier} seen, 4 expected")
    if len(bank_macros) != 2:
        raise LogError(f"{len(bank_macros)} LLR banks of {carrier} seen, 2 expected")

    # West pin to RE-buffer write, granted beats in order against writes in order
    granted = []
    for time, symbol, subcarrier, data in log["beats"]:
        start = 12 * (prb1 if symbol < hop_split else prb2)
        if first <= symbol < first + symbols and start <= subcarrier < start + width:
            granted.append((time, symbol, subcarrier - start, data))
    writes = []
    reads = {}
    for time, path, kind, address, data in log["accesses"]:
        if path in buffer_macros:
            word = 256 * buffer_macros.index(path) + int(address, 16)
            if kind == "W":
                writes.append((time, word, data))
            else:
                reads.setdefault(word, []).append(time)
    if len(writes) != len(granted):
        raise LogError(f"{len(granted)} granted beats but {len(writes)} RE-buffer writes")
    west = []
    for (beat_time, symbol, subcarrier, beat_data), (write_time, word, write_data) in zip(granted, writes):
        if branches(beat_data) != branches(write_data) or word != 72 * symbol + subcarrier:
            raise LogError(f"the write of word {word} at {write_time} ns does not hold the beat of symbol "
                           f"{symbol}, RE {subcarrier}")
        west.append(cycles(write_time, beat_time, period))

    # LLR positions as first written, from a shadow of both banks
    shadow = {}
    first_written = {}
    for time, path, kind, address, data in log["accesses"]:
        if path not in bank_macros or kind != "W":
            continue
        word = bank_macros.index(path) + 2 * int(address, 16)
        data = data.rjust(16, "0")
        old = shadow.get(word, "0" * 16)
        for byte in range(8):
            new_value = data[14 - 2 * byte:16 - 2 * byte]
            old_value = old[14 - 2 * byte:16 - 2 * byte]
            if old_value == "00" and new_value not in ("00",) and "x" not in new_value:
                first_written.setdefault(8 * word + byte, time)
        shadow[word] = data

    # RE-buffer read to LLR write, for every data RE of the slot
    data_symbols = [symbol for symbol in range(first, first + symbols) if not dmrs >> symbol & 1]
    per_re = len(data_symbols) * width
    read_to_llr = []
    unmeasured = 0
    for index, symbol in enumerate(data_symbols):
        for subcarrier in range(width):
            j = index * width + subcarrier
            word = 72 * symbol + subcarrier
            write_time = next((time for time, address, _ in writes if address == word), None)
            read_time = next((time for time in reads.get(word, []) if write_time is not None and time > write_time),
                             None)
            positions = [i * per_re + j for i in range(qm)]
            if read_time is None:
                raise LogError(f"data RE {j} (word {word}) was never read after its write")
            if any(position not in first_written for position in positions):
                unmeasured += 1
                continue
            read_to_llr.append(cycles(max(first_written[position] for position in positions), read_time, period))
    stray = [position for position in first_written if position >= qm * per_re]
    if stray:
        raise LogError(f"{len(stray)} LLR positions beyond the slot's {qm * per_re} were written, such as {stray[0]}")
    return west, read_to_llr, unmeasured, per_re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the latency workload with +macro_log")
    parser.add_argument("--carrier", default="g_carrier[0].u_carrier", help="path of the measured partition")
    parser.add_argument("--buffer-macros", default="*re_buffer*", help="paths of the RE-buffer macros")
    parser.add_argument("--bank-macros", default="*llr*", help="paths of the LLR banks")
    parser.add_argument("--west-max", type=int, required=True, help="cycles from west pin to RE-buffer write")
    parser.add_argument("--llr-max", type=int, required=True, help="cycles from RE-buffer read to LLR write")
    parser.add_argument("--unmeasured-max", type=float, default=2.0,
                        help="percent of data REs that may have an LLR of zero")
    args = parser.parse_args()

    try:
        log = read_log(args.log)
        west, read_to_llr, unmeasured, per_re = measure(log, args.carrier, args.buffer_macros, args.bank_macros)
    except LogError as error:
        print(f"latency_bounds: FAIL, {error}")
        return 1

    rows = [("west pin to RE-buffer write", west, args.west_max),
            ("RE-buffer read to LLR write", read_to_llr, args.llr_max)]
    print(f"{'bound':<30} {'REs':>6} {'least':>6} {'most':>6} {'limit':>6}  result")
    failed = 0
    for name, values, limit in rows:
        if not values:
            print(f"{name:<30} {0:>6} {'-':>6} {'-':>6} {limit:>6}  FAIL (nothing measured)")
            failed += 1
            continue
        verdict = "pass" if max(values) <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:<30} {len(values):>6} {min(values):>6} {max(values):>6} {limit:>6}  {verdict}")
    share = 100.0 * unmeasured / per_re
    print(f"note: {unmeasured} of {per_re} data REs ({share:.1f}%) have an LLR of zero and are not measured")
    print(f"note: {log['done']}")
    if share > args.unmeasured_max:
        print(f"latency_bounds: FAIL, more than {args.unmeasured_max}% of the data REs unmeasured")
        return 1
    if not log["done"].startswith("DONE packet"):
        print("latency_bounds: FAIL, the packet of the measured carrier never left")
        return 1
    print(f"latency_bounds: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
