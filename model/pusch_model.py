# ============================================================================
# pusch_model.py : bit-accurate reference model of the carrier datapath
# ============================================================================

from dataclasses import dataclass, replace
from functools import lru_cache

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SYMBOLS_PER_SLOT = 14
WORDS_PER_SYMBOL = 72
RE_BUFFER_WORDS = 1024
STORE_POSITIONS = 4096
MAX_JOINED = 16
MAX_PRBS = 6
MAX_REPETITIONS = 16
FILLER_LLR = 127
GOLD_NC = 1600

# Two interleaver rows closer than this in the circular buffer share a word
# for the whole repetition, so a parameter set with such rows is refused.
ROW_GAP_MIN = 12

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_START = 9949
QUARTER_TURN = 16384
LS_GAIN = 683
QAM16_LEVEL = 2590

# Start of repetition rep in units of Zc, indexed by rep mod 4 (RV 0, 2, 3, 1).
# RV 1 of base graph 2 starts at 13 Zc (TS 38.212, Table 5.4.2.1-2, Ncb = 50 Zc).
K0_FACTORS = (0, 25, 43, 13)
RV_SEQUENCE = (0, 2, 3, 1)

# TS 38.214, Table 5.1.3.1-1, MCS 0 to 15: (Qm, target rate x 1024)
MCS_TABLE = (
    (2, 120), (2, 157), (2, 193), (2, 251),
    (2, 308), (2, 379), (2, 449), (2, 526),
    (2, 602), (2, 679), (4, 340), (4, 378),
    (4, 434), (4, 490), (4, 553), (4, 616),
)

# TS 38.214, Table 5.1.3.2-1
TBS_TABLE = (
    24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 120, 128, 136, 144,
    152, 160, 168, 176, 184, 192, 208, 224, 240, 256, 272, 288, 304, 320,
    336, 352, 368, 384, 408, 432, 456, 480, 504, 528, 552, 576, 608, 640,
    672, 704, 736, 768, 808, 848, 888, 928, 984, 1032, 1064, 1128, 1160,
    1192, 1224, 1256, 1288, 1320, 1352, 1416, 1480, 1544, 1608, 1672, 1736,
    1800, 1864, 1928, 2024, 2088, 2152, 2216, 2280, 2408, 2472, 2536, 2600,
    2664, 2728, 2792, 2856, 2976, 3104, 3240, 3368, 3496, 3624, 3752, 3824,
)

# TS 38.212, Table 5.3.2-1, all sets
LIFTING_SIZES = (
    2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 26,
    28, 30, 32, 36, 40, 44, 48, 52, 56, 60, 64, 72, 80, 88, 96, 104, 112, 120,
    128, 144, 160, 176, 192, 208, 224, 240, 256, 288, 320, 352, 384,
)

# TS 38.211, Table 6.4.1.1.3-6, mapping type A with intra-slot hopping.
# Duration of the hop -> DMRS offsets from the start of the hop for
# (first hop pos0, first hop pos1, second hop pos0, second hop pos1).
DMRS_HOPPING_TYPE_A = {
    2: {
        4: ((2,), (2,), (0,), (0,)),
        5: ((2,), (2,), (0,), (0, 4)),
        6: ((2,), (2,), (0,), (0, 4)),
        7: ((2,), (2, 6), (0,), (0, 4)),
    },
    3: {
        4: ((3,), (3,), (0,), (0,)),
        5: ((3,), (3,), (0,), (0, 4)),
        6: ((3,), (3,), (0,), (0, 4)),
        7: ((3,), (3,), (0,), (0, 4)),
    },
}


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def clamp127(value):
    return np.clip(value, -127, 127)


def wrap16(value):
    return ((int(value) + 0x8000) & 0xFFFF) - 0x8000


def shift_right(value, shift):
    # Shift by a signed amount, left where it is negative
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    right = np.right_shift(value, np.maximum(shift, 0))
    left = np.left_shift(value, np.maximum(-shift, 0))
    return np.where(shift >= 0, right, left)


# ----------------------------------------------------------------------------
# Gold sequence
# ----------------------------------------------------------------------------

def _m_sequence(start, taps, length):
    total = length + GOLD_NC + 31
    seq = np.zeros(total + 28, dtype=np.uint8)
    seq[:31] = start
    for m in range(0, total - 31, 28):
        block = np.zeros(28, dtype=np.uint8)
        for tap in taps:
            block ^= seq[m + tap:m + tap + 28]
        seq[m + 31:m + 59] = block
    return seq[GOLD_NC:GOLD_NC + length]


@lru_cache(maxsize=1)
def _x1(length):
    start = np.zeros(31, dtype=np.uint8)
    start[0] = 1
    return _m_sequence(start, (0, 3), length)


@lru_cache(maxsize=512)
def _gold_cached(c_init, length):
    start = np.array([(c_init >> i) & 1 for i in range(31)], dtype=np.uint8)
    x2 = _m_sequence(start, (0, 1, 2, 3), length)
    size = max(length, 8192)
    sequence = _x1(size)[:length] ^ x2
    sequence.setflags(write=False)
    return sequence


def gold(c_init, length):
    return _gold_cached(int(c_init) & 0x7FFFFFFF, int(length))


def dmrs_c_init(slot, symbol, n_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def data_c_init(rnti, n_id):
    return (rnti << 15) + n_id


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def cordic_vector(x, y):
    x, y = int(x), int(y)
    shift = max(0, max(abs(x), abs(y)).bit_length() - 15)
    x >>= shift
    y >>= shift
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, QUARTER_TURN
    elif x < 0:
        x, y, z = -y, x, -QUARTER_TURN
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle

    # z can reach +-34565 before the wrap, so an angle near pi reads negative
    return wrap16(z)


def cordic_phasor(phi):
    x, y, z = CORDIC_START, 0, wrap16(phi)
    if z > QUARTER_TURN:
        x, y, z = 0, CORDIC_START, z - QUARTER_TURN
    elif z < -QUARTER_TURN:
        x, y, z = 0, -CORDIC_START, z + QUARTER_TURN
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


# ----------------------------------------------------------------------------
# DMRS estimate and tracker
# ----------------------------------------------------------------------------

def dmrs_signs(slot, symbol, n_id, prb_start, nprb):
    first = 6 * prb_start
    c = gold(dmrs_c_init(slot, symbol, n_id), 2 * (first + 6 * nprb))
    pairs = c[2 * first:].astype(np.int64).reshape(-1, 2)
    return 1 - 2 * pairs[:, 0], 1 - 2 * pairs[:, 1]


def ls_products(pilots, a, b):
    pilots = np.asarray(pilots, dtype=np.int64)
    y_i, y_q = pilots[..., 0], pilots[..., 1]
    a = np.asarray(a)[:, None]
    b = np.asarray(b)[:, None]
    return a * y_i + b * y_q, a * y_q - b * y_i


def ls_estimate(symbols, signs):
    """symbols: per DMRS symbol of the hop, the hop's REs (12 nprb, 4, 2);
    signs: per symbol the (a, b) arrays. Returns E as (nprb, 4, 2)."""
    nprb = len(symbols[0]) // 12
    total = np.zeros((nprb, 4, 2), dtype=np.int64)
    for res, (a, b) in zip(symbols, signs):
        pilots = np.asarray(res, dtype=np.int64)[0::2]
        h_i, h_q = ls_products(pilots, a, b)
        total[..., 0] += h_i.reshape(nprb, 6, 4).sum(axis=1)
        total[..., 1] += h_q.reshape(nprb, 6, 4).sum(axis=1)
    d = 1 if len(symbols) >= 2 else 0
    return saturate((total * LS_GAIN) >> (17 + d), 12)


def slope_sum(estimate):
    e = np.asarray(estimate, dtype=np.int64)
    upper, lower = e[1:], e[:-1]
    s_i = (upper[..., 0] * lower[..., 0] + upper[..., 1] * lower[..., 1]).sum()
    s_q = (upper[..., 1] * lower[..., 0] - upper[..., 0] * lower[..., 1]).sum()
    return int(s_i), int(s_q)


def phase_sum(estimate, bundle):
    e = np.asarray(estimate, dtype=np.int64)
    b = np.asarray(bundle, dtype=np.int64)[0::12][:len(e)]
    c_i = (e[..., 0] * b[..., 0] + e[..., 1] * b[..., 1]).sum()
    c_q = (e[..., 1] * b[..., 0] - e[..., 0] * b[..., 1]).sum()
    return int(c_i), int(c_q)


def derotate(bundle, cp, sp):
    b = np.asarray(bundle, dtype=np.int64)
    b_i, b_q = b[..., 0], b[..., 1]
    return np.stack(((b_i * cp - b_q * sp) >> 14, (b_i * sp + b_q * cp) >> 14), axis=-1)


# ----------------------------------------------------------------------------
# MMSE scale and combining
# ----------------------------------------------------------------------------

def bundle_power(entry):
    b = np.asarray(entry, dtype=np.int64)
    return int((b[..., 0] ** 2 + b[..., 1] ** 2).sum())


def scale_word(power, r, sigma2):
    denominator = int(power) + r * r * int(sigma2)
    if denominator == 0:
        return 0
    e = denominator.bit_length() - 12
    normalized = denominator >> e if e >= 0 else denominator << -e
    recip = (1 << 24) // normalized
    thr = min(4095, ((int(power) >> 10) * recip * QAM16_LEVEL) >> (14 + e))
    return (recip & 0x3FFF) | ((e & 0x3F) << 14) | (thr << 20)


def unpack_scale(word):
    word = np.asarray(word, dtype=np.int64)
    recip = word & 0x3FFF
    e = (word >> 14) & 0x3F
    e = np.where(e >= 32, e - 64, e)
    thr = (word >> 20) & 0xFFF
    if word.ndim == 0:
        return int(recip), int(e), int(thr)
    return recip, e, thr


def combine_array(y, bundle, r, word):
    """y, bundle: (n, 4, 2) RE and bundle entries; word: (n,) scale words.
    Returns x as (n, 2)."""
    y = np.asarray(y, dtype=np.int64)
    b = np.asarray(bundle, dtype=np.int64)
    z_i = (b[..., 0] * y[..., 0] + b[..., 1] * y[..., 1]).sum(axis=-1)
    z_q = (b[..., 0] * y[..., 1] - b[..., 1] * y[..., 0]).sum(axis=-1)
    recip, e, _ = unpack_scale(word)
    m = r * recip
    x = [saturate(shift_right((part >> 12) * m, 4 + e), 16) for part in (z_i, z_q)]
    return np.stack(x, axis=-1)


def combine(y, bundle, r, word):
    x = combine_array([y], [bundle], r, [word])[0]
    return int(x[0]), int(x[1])


# ----------------------------------------------------------------------------
# Demapping and circular buffer
# ----------------------------------------------------------------------------

def soft_values(x, thr, qam16):
    x = np.asarray(x, dtype=np.int64)
    if not qam16:
        return x.copy()
    thr = np.asarray(thr, dtype=np.int64)[..., None]
    return np.concatenate((x, thr - np.abs(x)), axis=-1)


def llr_array(x, thr, qam16, gain):
    return clamp127((soft_values(x, thr, qam16) * int(gain)) >> 12)


def llr(x, thr, qam16, gain):
    return [int(v) for v in llr_array([x], [thr], qam16, gain)[0]]


def cb_position(k, rep, zc, fs, f):
    k = np.asarray(k, dtype=np.int64)
    ncb = 50 * zc
    k0 = K0_FACTORS[rep % 4] * zc
    nv = ncb - f
    v0 = k0 if k0 < fs else k0 - f
    v = (v0 + k) % nv
    p = np.where(v < fs, v, v + f)
    return int(p) if p.ndim == 0 else p


def row_spacing_ok(params):
    """Row spacing check of a parameter set, as the partition runs it on the
    register fields before a swap."""
    fields = CarrierParams.from_registers(params.registers())
    nprb = min(max(fields.nprb, 1), MAX_PRBS)
    end = fields.first_sym + fields.nsym
    data_symbols = sum(1 for l in range(SYMBOLS_PER_SLOT)
                       if fields.first_sym <= l < end and not (fields.dmrs_mask >> l) & 1)
    c = 12 * nprb * data_symbols
    nv = 50 * fields.zc - fields.filler_count
    if nv <= 0:
        nv = 1
    if c == 0:
        return True
    if nv < 2 * ROW_GAP_MIN:
        return False
    for k in range(1, fields.qm):
        distance = (k * c) % nv
        if distance < ROW_GAP_MIN or nv - distance < ROW_GAP_MIN:
            return False
    return True


def rate_match_index(n, qm, c):
    """Rate-matching index k of transmitted bit n (TS 38.212, section 5.4.2.2)."""
    n = np.asarray(n, dtype=np.int64)
    return (n % qm) * c + n // qm


def packet_beats(llrs):
    beats = []
    for start in range(0, len(llrs), 8):
        word = 0
        for m, value in enumerate(llrs[start:start + 8]):
            word |= (int(value) & 0xFF) << (8 * m)
        beats.append(word)
    return beats


def link_beats(llrs):
    padded = list(llrs) + [0] * (len(llrs) % 2)
    return [(int(padded[i]) & 0xFF) | ((int(padded[i + 1]) & 0xFF) << 8)
            for i in range(0, len(padded), 2)]


def stream_beats(carrier, llrs):
    beats = packet_beats(llrs)
    return [(data, index == len(beats) - 1, carrier) for index, data in enumerate(beats)]


def merge_by_carrier(packets):
    """packets: {carrier: [packet, ...]} -> {carrier: [(tdata, tlast), ...]}.
    The round robin interleaves carriers beat by beat, so the order is
    checked per TID."""
    merged = {}
    for carrier, sequence in packets.items():
        merged[carrier] = [(data, last) for packet in sequence
                           for data, last, _ in stream_beats(carrier, packet)]
    return merged


# ----------------------------------------------------------------------------
# Transport block and LDPC sizes
# ----------------------------------------------------------------------------

def transport_block_size(mcs, n_re):
    qm, rate = MCS_TABLE[mcs]
    n_info = n_re * rate * qm / 1024
    if n_info <= 0:
        raise ValueError("no data REs")
    if n_info > 3824:
        raise ValueError("TBS above 3824 needs more than one code block")
    n = max(3, int(np.floor(np.log2(n_info))) - 6)
    quantized = max(24, (1 << n) * int(n_info // (1 << n)))
    return next(tbs for tbs in TBS_TABLE if tbs >= quantized)


def ldpc_sizes(tbs):
    """Base graph 2, one code block, 16-bit CRC: (Zc, K', K)."""
    k_prime = tbs + 16
    if k_prime > 640:
        kb = 10
    elif k_prime > 560:
        kb = 9
    elif k_prime > 192:
        kb = 8
    else:
        kb = 6
    zc = next(z for z in LIFTING_SIZES if kb * z >= k_prime)
    return zc, k_prime, 10 * zc


def dmrs_mask_type_a(nsym, first_sym=0, l0=2, additional=True):
    half = nsym // 2
    mask = 0
    for hop, (start, length) in enumerate(((first_sym, half), (first_sym + half, nsym - half))):
        entry = DMRS_HOPPING_TYPE_A[l0].get(length)
        if entry is None:
            raise ValueError(f"no type A DMRS position for a {length}-symbol hop")
        for offset in entry[2 * hop + int(additional)]:
            mask |= 1 << (start + offset)
    return mask


# ----------------------------------------------------------------------------
# Parameter set
# ----------------------------------------------------------------------------

@dataclass
class CarrierParams:
    nprb: int = 6
    qam16: bool = False
    first_sym: int = 0
    nsym: int = 14
    reps: int = 1
    hop: bool = True
    prb1: int = 0
    prb2: int = 0
    dmrs_mask: int = 0x08C4
    dmrs_id: int = 0
    slot0: int = 0
    slot_step: int = 1
    slots_per_frame: int = 20
    rnti: int = 0
    data_id: int = 0
    zc: int = 32
    filler_start: int = 120
    filler_count: int = 136
    sigma2: int = 0
    llr_gain: int = 32
    thr_phase: int = 0xFFFF
    thr_settle: int = 0
    mcs: int = 0
    tbs: int = 168

    def registers(self):
        return {
            1: (self.nprb & 7) | (int(self.qam16) << 4) | ((self.first_sym & 0xF) << 8)
               | ((self.nsym & 0xF) << 12) | ((self.reps & 0x1F) << 16) | (int(self.hop) << 24),
            2: (self.prb1 & 0x1FF) | ((self.prb2 & 0x1FF) << 16),
            3: self.dmrs_mask & 0x3FFF,
            4: self.dmrs_id & 0xFFFF,
            5: (self.slot0 & 0x7F) | ((self.slot_step & 0x7F) << 8) | ((self.slots_per_frame & 0x7F) << 16),
            6: (self.rnti & 0xFFFF) | ((self.data_id & 0x3FF) << 16),
            7: self.zc & 0x1FF,
            8: (self.filler_start & 0x1FFF) | ((self.filler_count & 0x1FFF) << 16),
            9: (self.sigma2 & 0xFFFF) | ((self.llr_gain & 0xFF) << 16),
            10: (self.thr_phase & 0xFFFF) | ((self.thr_settle & 0xFFFF) << 16),
        }

    def grant_entry(self):
        prb = (self.prb1 & 0x1FF) | ((self.prb2 & 0x1FF) << 16)
        alc = ((self.nprb & 7) | ((self.first_sym & 0xF) << 8) | ((self.nsym & 0xF) << 12)
               | ((self.reps & 0x1F) << 16) | (int(self.hop) << 24))
        return prb, alc

    @classmethod
    def from_registers(cls, regs):
        grant, prb, slot, scramble = regs[1], regs[2], regs[5], regs[6]
        return cls(
            nprb=grant & 7, qam16=bool((grant >> 4) & 1), first_sym=(grant >> 8) & 0xF,
            nsym=(grant >> 12) & 0xF, reps=(grant >> 16) & 0x1F, hop=bool((grant >> 24) & 1),
            prb1=prb & 0x1FF, prb2=(prb >> 16) & 0x1FF,
            dmrs_mask=regs[3] & 0x3FFF, dmrs_id=regs[4] & 0xFFFF,
            slot0=slot & 0x7F, slot_step=(slot >> 8) & 0x7F,
            slots_per_frame=(slot >> 16) & 0x7F,
            rnti=scramble & 0xFFFF, data_id=(scramble >> 16) & 0x3FF,
            zc=regs[7] & 0x1FF,
            filler_start=regs[8] & 0x1FFF, filler_count=(regs[8] >> 16) & 0x1FFF,
            sigma2=regs[9] & 0xFFFF, llr_gain=(regs[9] >> 16) & 0xFF,
            thr_phase=regs[10] & 0xFFFF, thr_settle=(regs[10] >> 16) & 0xFFFF,
        )

    # Derived values
    @property
    def qm(self):
        return 4 if self.qam16 else 2

    @property
    def ncb(self):
        return 50 * self.zc

    @property
    def packet_length(self):
        return min(self.ncb, STORE_POSITIONS)

    def hop_symbols(self, hop):
        half = self.nsym // 2
        if hop == 0:
            return list(range(self.first_sym, self.first_sym + half))
        return list(range(self.first_sym + half, self.first_sym + self.nsym))

    def hop_prb(self, hop):
        return self.prb2 if hop == 1 and self.hop else self.prb1

    def dmrs_symbols(self, hop):
        return [l for l in self.hop_symbols(hop) if (self.dmrs_mask >> l) & 1]

    def data_symbols(self, hop=None):
        hops = (0, 1) if hop is None else (hop,)
        return [l for h in hops for l in self.hop_symbols(h) if not (self.dmrs_mask >> l) & 1]

    @property
    def data_res(self):
        return 12 * self.nprb * len(self.data_symbols())

    @property
    def coded_bits(self):
        return self.qm * self.data_res

    def slot_number(self, rep):
        return (self.slot0 + rep * self.slot_step) % self.slots_per_frame


def msg3_params(mcs, nprb, nsym=14, first_sym=0, dmrs_l0=2, additional=True, **values):
    """Parameter set of a msg3 grant: TBS (TS 38.214, section 5.1.3.2),
    one code block of base graph 2 (TS 38.212, sections 5.2.2 and 5.3.2)
    and DMRS symbols (TS 38.211, section 6.4.1.1.3)."""
    mask = values.pop("dmrs_mask", None)
    if mask is None:
        mask = dmrs_mask_type_a(nsym, first_sym, dmrs_l0, additional)
    ndmrs = bin(mask & (((1 << nsym) - 1) << first_sym)).count("1")
    n_re = nprb * min(156, 12 * nsym - 12 * ndmrs)
    tbs = transport_block_size(mcs, n_re)
    zc, k_prime, k = ldpc_sizes(tbs)
    qm = MCS_TABLE[mcs][0]
    values.setdefault("prb2", values.get("prb1", 0))
    return CarrierParams(
        nprb=nprb, qam16=(qm == 4), first_sym=first_sym, nsym=nsym, dmrs_mask=mask,
        zc=zc, filler_start=k_prime - 2 * zc, filler_count=k - k_prime,
        mcs=mcs, tbs=tbs, **values)


# ----------------------------------------------------------------------------
# Extraction and RE buffer
# ----------------------------------------------------------------------------

def re_buffer_address(symbol, re_index):
    return WORDS_PER_SYMBOL * symbol + re_index


def extract(grid, params):
    """Granted REs of every allocated symbol, as {symbol: (12 nprb, 4, 2)}."""
    width = 12 * params.nprb
    granted = {}
    for hop in (0, 1):
        first = 12 * params.hop_prb(hop)
        for l in params.hop_symbols(hop):
            symbol = np.asarray(grid[l], dtype=np.int64)
            if first + width > len(symbol):
                raise ValueError(f"grant beyond the carrier grid in symbol {l}")
            granted[l] = symbol[first:first + width]
    return granted


def ingest(grid, params):
    """RE buffer contents after a slot: (1024, 4, 2) words and a written mask."""
    words = np.zeros((RE_BUFFER_WORDS, 4, 2), dtype=np.int64)
    written = np.zeros(RE_BUFFER_WORDS, dtype=bool)
    for l, res in extract(grid, params).items():
        address = re_buffer_address(l, 0)
        words[address:address + len(res)] = res
        written[address:address + len(res)] = True
    return words, written


# ----------------------------------------------------------------------------
# Carrier partition
# ----------------------------------------------------------------------------

class Carrier:
    def __init__(self):
        self.store = np.zeros(STORE_POSITIONS, dtype=np.int64)
        self.params = None
        self.finished = 0
        self.sets_refused = 0
        self.set_refused_flag = False
        self.trace = {}
        self._clear_bundle()

    def _clear_bundle(self):
        self.bundle = [np.zeros((WORDS_PER_SYMBOL, 4, 2), dtype=np.int64) for _ in range(2)]
        self.scale = [np.zeros(WORDS_PER_SYMBOL, dtype=np.int64) for _ in range(2)]
        self.joined = [0, 0]
        self.previous_slope = [None, None]
        self.settled = False
        self.restarts = 0
        self.slope = 0
        self.phase = 0
        self.llr_dropped = 0
        self.next_rep = 0

    def start_bundle(self, params):
        # A set that fails the row spacing check never starts, and a bundle
        # still open is dropped as at any swap
        if not row_spacing_ok(params):
            self.drop_bundle()
            self.sets_refused += 1
            self.set_refused_flag = True
            return False

        # Fields are cut to their register widths, as the partition sees them,
        # and counts outside their ranges are taken as the nearest legal one
        fields = CarrierParams.from_registers(params.registers())
        self.params = replace(fields, nprb=min(max(fields.nprb, 1), MAX_PRBS),
                              reps=min(max(fields.reps, 1), MAX_REPETITIONS))
        self._clear_bundle()
        return True

    def drop_bundle(self):
        self.store[:] = 0
        self.params = None

    # Tracker, one hop estimate
    def _join(self, hop, estimate):
        p = self.params
        nsc = 12 * p.nprb
        bundle = self.bundle[hop]
        r = self.joined[hop]
        flat = np.repeat(estimate, 12, axis=0)

        slope = 0 if p.nprb == 1 else cordic_vector(*slope_sum(estimate))
        phi = cordic_vector(*phase_sum(estimate, bundle[:nsc])) if r > 0 else 0

        restart = r > 0 and self.settled and abs(phi) > p.thr_phase
        if restart or r == 0:
            bundle[:nsc] = flat
            self.joined[hop] = 1
            self.restarts += int(restart)
        else:
            cp, sp = cordic_phasor(phi)
            bundle[:nsc] = saturate(derotate(bundle[:nsc], cp, sp) + flat, 16)
            self.joined[hop] = min(r + 1, MAX_JOINED)

        previous = self.previous_slope[hop]
        if previous is not None and abs(wrap16(slope - previous)) <= p.thr_settle:
            self.settled = True
        self.previous_slope[hop] = slope
        self.slope = slope
        self.phase = phi

        r = self.joined[hop]
        for s in range(nsc):
            self.scale[hop][s] = scale_word(bundle_power(bundle[s]), r, p.sigma2)
        return {"estimate": estimate, "slope": slope, "phase": phi, "restart": restart,
                "joined": r, "bundle": bundle[:nsc].copy(), "scale": self.scale[hop][:nsc].copy()}

    def process_slot(self, grid, rep=None):
        p = self.params
        if p is None:
            return None
        if rep is None:
            rep = self.next_rep
        self.next_rep = rep + 1
        if rep >= p.reps:
            return None

        slot = p.slot_number(rep)
        words, _ = ingest(grid, p)
        nsc = 12 * p.nprb
        trace = {"rep": rep, "slot": slot, "hops": []}

        # Estimate, track and scale per hop
        for hop in (0, 1):
            dmrs = p.dmrs_symbols(hop)
            if not dmrs:
                trace["hops"].append(None)
                continue
            prb = p.hop_prb(hop)
            symbols = [words[re_buffer_address(l, 0):re_buffer_address(l, nsc)] for l in dmrs]
            signs = [dmrs_signs(slot, l, p.dmrs_id, prb, p.nprb) for l in dmrs]
            trace["hops"].append(self._join(hop, ls_estimate(symbols, signs)))

        # Combine the data REs in symbol order
        x_parts, thr_parts, addresses = [], [], []
        for hop in (0, 1):
            for l in p.data_symbols(hop):
                base = re_buffer_address(l, 0)
                y = words[base:base + nsc]
                x_parts.append(combine_array(y, self.bundle[hop][:nsc], self.joined[hop],
                                             self.scale[hop][:nsc]))
                thr_parts.append(unpack_scale(self.scale[hop][:nsc])[2])
                addresses.extend(range(base, base + nsc))
        c = p.data_res
        qm = p.qm
        if c == 0:
            x = np.zeros((0, 2), dtype=np.int64)
            thr = np.zeros(0, dtype=np.int64)
        else:
            x = np.concatenate(x_parts)
            thr = np.concatenate(thr_parts)

        # Demap and descramble
        demapped = llr_array(x, thr, p.qam16, p.llr_gain)
        scramble = gold(data_c_init(p.rnti, p.data_id), qm * c).reshape(c, qm)
        llrs = np.where(scramble == 1, -demapped, demapped)

        # De-interleave and combine in order of n
        k = np.arange(qm)[None, :] * c + np.arange(c)[:, None]
        positions = cb_position(k, rep, p.zc, p.filler_start, p.filler_count)
        self._soft_combine(positions.reshape(-1), llrs.reshape(-1))

        trace.update(addresses=addresses, x=x, thr=thr, demapped=demapped, llr=llrs,
                     positions=positions)
        self.trace = trace

        if rep == p.reps - 1:
            return self.readout()
        return None

    def _soft_combine(self, positions, llrs):
        kept = positions < STORE_POSITIONS
        self.llr_dropped += int((~kept).sum())
        positions, llrs = positions[kept], llrs[kept]
        if len(np.unique(positions)) == len(positions):
            self.store[positions] = clamp127(self.store[positions] + llrs)
            return
        for position, value in zip(positions, llrs):
            self.store[position] = clamp127(self.store[position] + value)

    def readout(self):
        p = self.params
        length = p.packet_length
        packet = self.store[:length].copy()
        end = min(p.filler_start + p.filler_count, length)
        if p.filler_start < end:
            packet[p.filler_start:end] = FILLER_LLR
        self.store[:] = 0
        self.finished += 1
        return [int(v) for v in packet]

    def registers(self):
        status = (int(self.set_refused_flag) << 2) | (int(self.settled) << 8)
        return {
            16: status,
            17: self.llr_dropped & 0xFFFF,
            18: (self.slope & 0xFFFF) | ((self.phase & 0xFFFF) << 16),
            19: (self.restarts & 0xFF) | ((self.finished & 0xFF) << 24),
            20: self.sets_refused & 0xFF,
        }


def run_bundle(params, grids):
    carrier = Carrier()
    carrier.start_bundle(params)
    packet = None
    for rep, grid in enumerate(grids):
        packet = carrier.process_slot(grid, rep)
    return packet, carrier
