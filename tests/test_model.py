# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import math
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import channel as ch        # noqa: E402
from model import pusch_model as pm    # noqa: E402

GRID_PRBS = 20


# ----------------------------------------------------------------------------
# Gold sequence, TS 38.211 section 5.2.1
# ----------------------------------------------------------------------------

def gold_by_definition(c_init, length):
    total = length + 1600 + 31
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_gold_matches_definition():
    for c_init in (0, 1, 0x4601 * 32768 + 17, pm.dmrs_c_init(19, 13, 65535), (1 << 31) - 1):
        for length in (1, 31, 100, 3457):
            assert list(pm.gold(c_init, length)) == gold_by_definition(c_init, length)


def test_dmrs_c_init():
    # TS 38.211 section 6.4.1.1.1.1 with lambda = 0 and n_SCID = 0
    assert pm.dmrs_c_init(0, 2, 0) == 3 << 17
    assert pm.dmrs_c_init(1, 0, 1) == ((1 << 17) * 15 * 3 + 2)
    big = (1 << 17) * (14 * 19 + 14) * (2 * 65535 + 1) + 2 * 65535
    assert pm.dmrs_c_init(19, 13, 65535) == big % (1 << 31)


def test_data_c_init():
    # TS 38.211 section 6.3.1.1: c_init = n_RNTI 2^15 + n_ID
    assert pm.data_c_init(0x4601, 17) == 0x4601 * 32768 + 17


def test_dmrs_pilot_signs():
    a, b = pm.dmrs_signs(7, 11, 301, 10, 6)
    c = gold_by_definition(pm.dmrs_c_init(7, 11, 301), 2 * 96)
    assert list(a) == [1 - 2 * c[2 * m] for m in range(60, 96)]
    assert list(b) == [1 - 2 * c[2 * m + 1] for m in range(60, 96)]


# ----------------------------------------------------------------------------
# Sizes, TS 38.214 section 5.1.3 and TS 38.212 sections 5.2.2, 5.3.2
# ----------------------------------------------------------------------------

def test_tables():
    assert len(pm.TBS_TABLE) == 93 and pm.TBS_TABLE[-1] == 3824
    assert len(pm.LIFTING_SIZES) == 51 and pm.LIFTING_SIZES[-1] == 384
    assert pm.MCS_TABLE[0] == (2, 120) and pm.MCS_TABLE[9] == (2, 679)
    assert pm.MCS_TABLE[10] == (4, 340) and pm.MCS_TABLE[15] == (4, 616)


def test_tbs_examples():
    # MCS, data REs -> TBS, worked through TS 38.214 section 5.1.3.2
    cases = {(0, 240): 56, (4, 720): 432, (10, 720): 984, (10, 864): 1160,
             (15, 720): 1736, (0, 120): 24, (9, 864): 1160}
    for (mcs, n_re), tbs in cases.items():
        assert pm.transport_block_size(mcs, n_re) == tbs, (mcs, n_re)


def test_ldpc_sizes():
    # TBS -> (Zc, K', K) for one code block of base graph 2
    assert pm.ldpc_sizes(24) == (7, 40, 70)
    assert pm.ldpc_sizes(56) == (12, 72, 120)
    assert pm.ldpc_sizes(768) == (80, 784, 800)
    assert pm.ldpc_sizes(808) == (88, 824, 880)
    assert pm.ldpc_sizes(1160) == (120, 1176, 1200)
    assert pm.ldpc_sizes(1736) == (176, 1752, 1760)


def test_msg3_params():
    p = pm.msg3_params(10, 6)
    assert p.dmrs_mask == (1 << 2) | (1 << 6) | (1 << 7) | (1 << 11)
    assert p.data_res == 720 and p.tbs == 984 and p.zc == 104
    assert (p.filler_start, p.filler_count) == (1000 - 208, 1040 - 1000)
    p = pm.msg3_params(10, 6, additional=False)
    assert p.dmrs_mask == (1 << 2) | (1 << 7)
    assert p.data_res == 864 and p.tbs == 1160 and p.zc == 120 and p.ncb == 6000


def test_k0_per_redundancy_version():
    # TS 38.212 Table 5.4.2.1-2, base graph 2, Ncb = 50 Zc: RV 0, 2, 3, 1
    zc, k_prime = 120, 1176
    fs, f = k_prime - 2 * zc, 10 * zc - k_prime
    starts = [pm.cb_position(0, rep, zc, fs, f) for rep in range(4)]
    assert starts == [0, 25 * zc, 43 * zc, 13 * zc]
    assert starts == [0, 3000, 5160, 1560]


def test_filler_skip_and_wrap():
    zc, fs, f = 120, 936, 24
    nv = 50 * zc - f
    assert pm.cb_position(fs - 1, 0, zc, fs, f) == fs - 1
    assert pm.cb_position(fs, 0, zc, fs, f) == fs + f
    assert fs + f == 8 * zc
    assert pm.cb_position(nv - 1, 0, zc, fs, f) == 50 * zc - 1
    assert pm.cb_position(nv, 0, zc, fs, f) == 0


def test_bit_interleaver():
    # TS 38.212 section 5.4.2.2 with E = 8 and Qm = 4
    e = np.arange(8)
    assert list(ch.interleave(e, 4)) == [0, 2, 4, 6, 1, 3, 5, 7]
    assert list(pm.rate_match_index(np.arange(8), 4, 2)) == [0, 2, 4, 6, 1, 3, 5, 7]
    assert list(ch.interleave(np.arange(6), 2)) == [0, 3, 1, 4, 2, 5]


def test_modulation():
    # TS 38.211 sections 5.1.2 and 5.1.3
    assert np.allclose(ch.modulate([0, 1], 2), [(1 - 1j) / math.sqrt(2)])
    points = ch.modulate([0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 1], 4)
    assert np.allclose(points * math.sqrt(10), [1 + 1j, 3 + 3j, -3 + 1j, -1 - 3j])


# ----------------------------------------------------------------------------
# DMRS positions, TS 38.211 section 6.4.1.1.3 (Table 6.4.1.1.3-6)
# ----------------------------------------------------------------------------

def symbols_of(mask):
    return [l for l in range(14) if (mask >> l) & 1]


def test_dmrs_positions():
    assert symbols_of(pm.dmrs_mask_type_a(14)) == [2, 6, 7, 11]
    assert symbols_of(pm.dmrs_mask_type_a(14, additional=False)) == [2, 7]
    assert symbols_of(pm.dmrs_mask_type_a(12)) == [2, 6, 10]
    assert symbols_of(pm.dmrs_mask_type_a(10)) == [2, 5, 9]
    assert symbols_of(pm.dmrs_mask_type_a(8)) == [2, 4]
    assert symbols_of(pm.dmrs_mask_type_a(13)) == [2, 6, 10]
    assert symbols_of(pm.dmrs_mask_type_a(14, l0=3)) == [3, 7, 11]
    try:
        pm.dmrs_mask_type_a(6)
    except ValueError:
        return
    raise AssertionError("a 3-symbol hop has no type A position")


# ----------------------------------------------------------------------------
# Registers, Sanukite-PUSCH ports and registers, sections 3 and 4
# ----------------------------------------------------------------------------

def test_registers():
    p = pm.msg3_params(15, 6, reps=16, prb1=3, prb2=261, dmrs_id=0xBEEF, slot0=5,
                       slot_step=2, slots_per_frame=80, rnti=0x4601, data_id=1001,
                       sigma2=0x1234, llr_gain=200, thr_phase=0x2000, thr_settle=0x0100)
    regs = p.registers()
    assert regs[1] == 6 | (1 << 4) | (0 << 8) | (14 << 12) | (16 << 16) | (1 << 24)
    assert regs[2] == 3 | (261 << 16)
    assert regs[3] == 0x08C4
    assert regs[4] == 0xBEEF
    assert regs[5] == 5 | (2 << 8) | (80 << 16)
    assert regs[6] == 0x4601 | (1001 << 16)
    assert regs[7] == 176
    assert regs[8] == (1752 - 352) | (8 << 16)
    assert regs[9] == 0x1234 | (200 << 16)
    assert regs[10] == 0x2000 | (0x0100 << 16)
    assert pm.CarrierParams.from_registers(regs).registers() == regs
    assert p.grant_entry() == (3 | (261 << 16), 6 | (14 << 12) | (16 << 16) | (1 << 24))
    assert p.slot_number(15) == (5 + 30) % 80


# ----------------------------------------------------------------------------
# Arithmetic units, Sanukite-PUSCH specification sections 3.3 to 3.8
# ----------------------------------------------------------------------------

def test_cordic_vector():
    for turn in range(-32768, 32768, 1000):
        x = round(20000 * math.cos(turn * math.pi / 32768))
        y = round(20000 * math.sin(turn * math.pi / 32768))
        z = pm.cordic_vector(x, y)
        assert abs(pm.wrap16(z - turn)) <= 4, (turn, z)
    assert pm.cordic_vector(1 << 40, 0) == pm.cordic_vector(1 << 14, 0)
    assert pm.cordic_vector(0, 0) == sum(pm.CORDIC_ANGLES)


def test_cordic_phasor():
    for phi in range(-32768, 32768, 1000):
        cp, sp = pm.cordic_phasor(phi)
        assert abs(math.hypot(cp, sp) - 16384) <= 8
        assert abs(pm.wrap16(round(math.atan2(sp, cp) * 32768 / math.pi) - phi)) <= 6
    assert pm.cordic_phasor(16384) == pm.cordic_phasor(16384 + 65536)


def test_ls_estimate():
    a, b = pm.dmrs_signs(3, 2, 5, 0, 1)
    pilot = np.stack((a * 1000, b * 1000), axis=-1)
    res = np.zeros((12, 4, 2), dtype=np.int64)
    res[0::2] = pilot[:, None, :]
    # Six pilots of 2000 each give (12000 x 683) >> 17 = 62
    estimate = pm.ls_estimate([res], [(a, b)])
    assert estimate.shape == (1, 4, 2)
    assert np.all(estimate[..., 0] == 62) and np.all(estimate[..., 1] == 0)
    estimate = pm.ls_estimate([res, res], [(a, b), (a, b)])
    assert np.all(estimate[..., 0] == 62)
    res[0::2] = pilot[:, None, :] * 32
    assert np.all(pm.ls_estimate([res], [(a, b)])[..., 0] == 2000)
    res[0::2] = pilot[:, None, :] * 33
    assert np.all(pm.ls_estimate([res], [(a, b)])[..., 0] == 2047)
    res[0::2] = -pilot[:, None, :] * 34
    assert np.all(pm.ls_estimate([res], [(a, b)])[..., 0] == -2048)


def test_scale_word():
    assert pm.scale_word(0, 0, 0) == 0
    assert pm.unpack_scale(pm.scale_word(1 << 22, 1, 0)) == (8192, 11, 2590)
    assert pm.scale_word(1 << 22, 1, 0) == 8192 | (11 << 14) | (2590 << 20)
    assert pm.unpack_scale(pm.scale_word(100, 1, 0)) == (5242, -5, 0)
    assert pm.unpack_scale(pm.scale_word(3 << 20, 4, 1 << 16)) == (8192, 11, 1942)
    assert pm.unpack_scale(pm.scale_word(3 << 20, 4, 1 << 14)) == (5041, 10, 2390)


def test_combine_unit_gain_over_repetitions():
    # A RE equal to 16 times the estimate times a unit point gives 4096 times
    # the point whatever the number of joined repetitions.
    estimate = np.array([[600, -250], [-90, 410], [300, 300], [-512, 40]], dtype=np.int64)
    for r in (1, 2, 4, 9, 16):
        bundle = estimate * r
        word = pm.scale_word(pm.bundle_power(bundle), r, 0)
        for point in ((1, 1), (3, -1), (-1, -3)):
            y_i = 16 * (estimate[:, 0] * point[0] - estimate[:, 1] * point[1]) / math.sqrt(10)
            y_q = 16 * (estimate[:, 0] * point[1] + estimate[:, 1] * point[0]) / math.sqrt(10)
            y = np.rint(np.stack((y_i, y_q), axis=-1)).astype(np.int64)
            x = pm.combine(y, bundle, r, word)
            for got, want in zip(x, point):
                assert abs(got - 4096 * want / math.sqrt(10)) < 40, (r, point, x)
        assert pm.unpack_scale(word)[2] in (2589, 2590)


def test_combine_shift_and_saturation():
    assert pm.combine([[0, 0]] * 4, [[0, 0]] * 4, 1, 0) == (0, 0)
    y = [[30000, -30000]] * 4
    bundle = [[20, 0]] * 4
    word = pm.scale_word(pm.bundle_power(bundle), 1, 0)
    assert pm.combine(y, bundle, 1, word) == (32767, -32768)


def test_llr_demapping():
    assert pm.llr((2896, -2896), 0, False, 32) == [22, -23]
    assert pm.llr((1295, -3886), 2590, True, 64) == [20, -61, 20, -21]
    assert pm.llr((32767, -32768), 4095, True, 255) == [127, -127, -127, -127]
    assert pm.llr((5, -5), 0, False, 0) == [0, 0]


def test_packet_beats():
    llrs = [1, -1, 2, -2, 127, -127, 0, 3, -128 + 1, 5]
    beats = pm.packet_beats(llrs)
    assert len(beats) == 2
    assert beats[0] == int.from_bytes(bytes([1, 0xFF, 2, 0xFE, 0x7F, 0x81, 0, 3]), "little")
    assert beats[1] == 0x0581
    assert pm.link_beats([1, -1, 7]) == [0xFF01, 0x0007]
    stream = pm.stream_beats(5, llrs)
    assert [last for _, last, _ in stream] == [False, True]
    assert all(tid == 5 for _, _, tid in stream)


def test_re_buffer_addresses():
    assert pm.re_buffer_address(0, 0) == 0
    assert pm.re_buffer_address(13, 71) == 1007
    assert pm.re_buffer_address(12, 40) >> 8 == 3
    p = pm.msg3_params(4, 6, prb1=2, prb2=9)
    grid = np.arange(14 * 240 * 8).reshape(14, 240, 4, 2)
    words, written = pm.ingest(grid, p)
    assert written.sum() == 14 * 72
    assert np.array_equal(words[72 * 3 + 5], grid[3][24 + 5])
    assert np.array_equal(words[72 * 7 + 71], grid[7][108 + 71])
    p = pm.msg3_params(4, 2, nsym=9, first_sym=1, prb1=2, prb2=9, hop=False)
    words, written = pm.ingest(grid, p)
    assert written.sum() == 9 * 24 and not written[:72].any()
    assert np.array_equal(words[72 * 9 + 23], grid[9][24 + 23])
    assert p.hop_symbols(0) == [1, 2, 3, 4] and p.dmrs_symbols(1) == [5, 9]


# ----------------------------------------------------------------------------
# Carrier, end to end without noise
# ----------------------------------------------------------------------------

def run_noise_free(mcs, reps, seed, phase_step=0.3, **values):
    p = pm.msg3_params(mcs, 6, reps=reps, prb1=3, prb2=11, rnti=0x4601, data_id=17,
                       dmrs_id=301, slot0=5, llr_gain=16, **values)
    rng = np.random.default_rng(seed)
    codeword = ch.random_codeword(p, rng)
    response = ch.random_channel(rng, GRID_PRBS, "prb")
    carrier = pm.Carrier()
    carrier.start_bundle(p)
    packet = None
    for rep in range(reps):
        grid, coded = ch.make_slot(p, rep, GRID_PRBS, rng, channel=response, codeword=codeword,
                                   phase=phase_step * rep, slope=0.002)
        packet = carrier.process_slot(grid, rep)
        expected = np.array(coded).reshape(p.qm, -1).T
        llrs = carrier.trace["llr"]
        assert np.all((llrs > 0) == (expected == 0)) and np.all(llrs != 0), rep
        assert (packet is None) == (rep < reps - 1)
    return p, carrier, codeword, np.array(packet)


def check_packet(p, codeword, packet):
    length = p.packet_length
    assert len(packet) == length
    written = np.zeros(length, dtype=bool)
    for rep in range(p.reps):
        positions = ch.rate_match_positions(p, rep)
        written[positions[positions < length]] = True
    filler = np.zeros(length, dtype=bool)
    filler[p.filler_start:p.filler_start + p.filler_count] = True
    assert np.all((packet[written] > 0) == (codeword[:length][written] == 0))
    assert np.all(packet[filler] == 127)
    assert np.all(packet[~written & ~filler] == 0)


def test_end_to_end_qpsk():
    p, carrier, codeword, packet = run_noise_free(4, 8, 11)
    check_packet(p, codeword, packet)
    assert carrier.joined == [8, 8] and carrier.llr_dropped == 0


def test_end_to_end_16qam():
    p, carrier, codeword, packet = run_noise_free(15, 16, 12)
    check_packet(p, codeword, packet)
    assert carrier.joined == [16, 16]
    dropped = sum(int((ch.rate_match_positions(p, rep) >= 4096).sum()) for rep in range(16))
    assert carrier.llr_dropped == dropped > 0


def test_end_to_end_single_prb_one_hop_dmrs():
    p = pm.msg3_params(12, 1, nsym=10, reps=4, prb1=0, prb2=19, llr_gain=40)
    rng = np.random.default_rng(3)
    codeword = ch.random_codeword(p, rng)
    carrier = pm.Carrier()
    carrier.start_bundle(p)
    for rep in range(4):
        grid, _ = ch.make_slot(p, rep, GRID_PRBS, rng, channel="flat", codeword=codeword)
        packet = carrier.process_slot(grid, rep)
    assert carrier.slope == 0
    check_packet(p, codeword, np.array(packet))


def test_restart_on_phase_jump():
    p = pm.msg3_params(4, 6, reps=8, prb1=3, prb2=11, thr_phase=6000, thr_settle=200)
    rng = np.random.default_rng(5)
    codeword = ch.random_codeword(p, rng)
    response = ch.random_channel(rng, GRID_PRBS, "flat")
    carrier = pm.Carrier()
    carrier.start_bundle(p)
    for rep in range(8):
        phase = 0.2 * rep + (2.0 if rep >= 4 else 0.0)
        grid, coded = ch.make_slot(p, rep, GRID_PRBS, rng, channel=response, codeword=codeword,
                                   phase=phase, slope=0.003)
        packet = carrier.process_slot(grid, rep)
        assert carrier.settled == (rep >= 1)
        assert carrier.restarts == (2 if rep >= 4 else 0)
        expected = np.array(coded).reshape(p.qm, -1).T
        assert np.all((carrier.trace["llr"] > 0) == (expected == 0))
    assert carrier.joined == [4, 4]
    check_packet(p, codeword, np.array(packet))


def test_wrapped_buffer_combines_in_order():
    # Circular buffer shorter than E, so positions repeat within a repetition
    p = pm.CarrierParams(nprb=1, nsym=14, reps=2, dmrs_mask=0x0084, zc=4,
                         filler_start=20, filler_count=8, llr_gain=255, rnti=7)
    rng = np.random.default_rng(9)
    carrier = pm.Carrier()
    carrier.start_bundle(p)
    store = np.zeros(4096, dtype=np.int64)
    for rep in range(2):
        grid, _ = ch.make_slot(p, rep, GRID_PRBS, rng, snr_db=3.0)
        packet = carrier.process_slot(grid, rep)
        positions = carrier.trace["positions"].reshape(-1)
        assert len(np.unique(positions)) < len(positions)
        for position, value in zip(positions, carrier.trace["llr"].reshape(-1)):
            store[position] = min(127, max(-127, store[position] + value))
    expected = store[:200].copy()
    expected[20:28] = 127
    assert packet == list(expected)


def test_slots_after_bundle_discarded():
    p = pm.msg3_params(0, 2, reps=2)
    rng = np.random.default_rng(1)
    carrier = pm.Carrier()
    carrier.start_bundle(p)
    grids = [ch.make_slot(p, rep, GRID_PRBS, rng)[0] for rep in range(3)]
    assert carrier.process_slot(grids[0], 0) is None
    assert len(carrier.process_slot(grids[1], 1)) == p.packet_length
    assert carrier.process_slot(grids[2], 2) is None
    assert not carrier.store.any()


# ----------------------------------------------------------------------------
# Row spacing check at the swap
# ----------------------------------------------------------------------------

def spaced(qam16, nprb, zc, filler_count):
    mcs = 12 if qam16 else 4
    p = pm.msg3_params(mcs, nprb, dmrs_mask=0x08C4)
    return pm.replace(p, zc=zc, filler_count=filler_count, filler_start=8 * zc - zc // 2)


def test_row_spacing_refuses_close_rows():
    # 16QAM, five PRBs, 14 symbols: C = 600, Zc = 12 and F = 6 give Nv = 594
    assert not pm.row_spacing_ok(spaced(True, 5, 12, 6))
    # QPSK rows 0 and 1, ahead (Nv = 589, 588) and behind (Nv = 611, 612)
    assert not pm.row_spacing_ok(spaced(False, 5, 12, 11))
    assert pm.row_spacing_ok(spaced(False, 5, 12, 12))
    assert not pm.row_spacing_ok(spaced(False, 5, 13, 39))
    assert pm.row_spacing_ok(spaced(False, 5, 13, 38))
    # 16QAM rows 0 and 2 (2C mod Nv = 4 with Nv = 1196)
    assert not pm.row_spacing_ok(spaced(True, 5, 24, 4))
    # Nv below 24 is always refused, a set without data never
    assert not pm.row_spacing_ok(spaced(False, 1, 1, 30))
    assert pm.row_spacing_ok(pm.replace(spaced(False, 1, 12, 6), dmrs_mask=0x3FFF))


def test_row_spacing_accepts_every_supported_grant():
    for mcs in range(16):
        for nprb in range(1, 7):
            for length in range(2, 15):
                first_hop = length // 2
                for dmrs_first in (1, 2):
                    for dmrs_second in (1, 2):
                        if dmrs_first > first_hop or dmrs_second > length - first_hop:
                            continue
                        if length == dmrs_first + dmrs_second:
                            continue
                        mask = ((1 << dmrs_first) - 1) | (((1 << dmrs_second) - 1) << first_hop)
                        p = pm.msg3_params(mcs, nprb, nsym=length, dmrs_mask=mask)
                        assert pm.row_spacing_ok(p), (mcs, nprb, length, dmrs_first, dmrs_second)


def test_refused_set_gives_no_packet():
    good = pm.msg3_params(12, 5, reps=1)
    bad = spaced(True, 5, 12, 6)
    rng = np.random.default_rng(3)
    carrier = pm.Carrier()
    assert not carrier.start_bundle(bad)
    grid = ch.make_slot(good, 0, GRID_PRBS, rng)[0]
    assert carrier.process_slot(grid, 0) is None
    registers = carrier.registers()
    assert registers[16] & 0x4 and registers[20] == 1 and registers[19] >> 24 == 0
    assert carrier.start_bundle(good)
    assert len(carrier.process_slot(grid, 0)) == good.packet_length
    assert carrier.registers()[20] == 1


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
