# ============================================================================
# channel.py : msg3 transmitter and channel for test stimulus
# ============================================================================

import numpy as np

try:
    from . import pusch_model as pm
except ImportError:
    import pusch_model as pm

# Pilot amplitude per part, relative to the data amplitude. msg3 sends the
# DMRS 3 dB above the data (TS 38.214, section 6.2.2), which is a gain of 1
# on each part of (a + jb), and the PRB estimate is then the channel seen by
# a unit-power data RE divided by 16.
MATCHED_PILOT_GAIN = 1.0


# ----------------------------------------------------------------------------
# Modulation
# ----------------------------------------------------------------------------

def modulate(bits, qm):
    """QPSK and 16QAM of TS 38.211, sections 5.1.2 and 5.1.3."""
    b = 1 - 2 * np.asarray(bits, dtype=np.int64).reshape(-1, qm)
    if qm == 2:
        return (b[:, 0] + 1j * b[:, 1]) / np.sqrt(2)
    return (b[:, 0] * (2 - b[:, 2]) + 1j * b[:, 1] * (2 - b[:, 3])) / np.sqrt(10)


def interleave(coded, qm):
    """Bit interleaver of TS 38.212, section 5.4.2.2: f(i + j Qm) = e(i E/Qm + j)."""
    coded = np.asarray(coded)
    return coded.reshape(qm, -1).T.reshape(-1)


def rate_match_positions(params, rep):
    k = np.arange(params.coded_bits)
    return pm.cb_position(k, rep, params.zc, params.filler_start, params.filler_count)


def random_codeword(params, rng):
    """Circular buffer of Ncb bits with the filler positions at 0."""
    word = rng.integers(0, 2, params.ncb, dtype=np.int64)
    word[params.filler_start:params.filler_start + params.filler_count] = 0
    return word


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def random_channel(rng, grid_prbs, kind="flat"):
    shape = (4, 1) if kind == "flat" else (4, grid_prbs)
    gain = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    return np.broadcast_to(gain, (4, grid_prbs)).copy()


def channel_response(channel, rng, grid_prbs):
    if isinstance(channel, str):
        channel = random_channel(rng, grid_prbs, channel)
    channel = np.asarray(channel, dtype=complex).reshape(4, -1)
    if channel.shape[1] == 12 * grid_prbs:
        return channel
    return np.repeat(np.broadcast_to(channel, (4, grid_prbs)), 12, axis=1)


def noise_variance(amplitude, snr_db):
    """Complex noise variance per RE and branch in LSB^2."""
    return amplitude ** 2 / 10 ** (snr_db / 10)


def sigma2_register(amplitude, snr_db):
    """The sigma2 register: the noise variance in the units of the estimate E."""
    return int(round(noise_variance(amplitude, snr_db) / 256))


# ----------------------------------------------------------------------------
# Slot
# ----------------------------------------------------------------------------

def make_slot(params, rep, grid_prbs, rng, channel="flat", snr_db=None, phase=0.0,
              slope=0.0, amplitude=600.0, bits=None, codeword=None,
              pilot_gain=MATCHED_PILOT_GAIN, fill=True):
    p = params
    nsc = 12 * grid_prbs
    width = 12 * p.nprb
    qm = p.qm
    c = p.data_res
    tx = np.zeros((pm.SYMBOLS_PER_SLOT, nsc), dtype=complex)
    granted = np.zeros((pm.SYMBOLS_PER_SLOT, nsc), dtype=bool)

    # Coded bits in rate-matching order
    if bits is not None:
        coded = np.asarray(bits, dtype=np.int64)
    elif codeword is not None:
        coded = np.asarray(codeword, dtype=np.int64)[rate_match_positions(p, rep)]
    else:
        coded = rng.integers(0, 2, qm * c, dtype=np.int64)
    if len(coded) != qm * c:
        raise ValueError(f"{len(coded)} coded bits for {qm * c} positions")

    # Scramble and modulate
    scramble = pm.gold(pm.data_c_init(p.rnti, p.data_id), qm * c)
    points = modulate(interleave(coded, qm) ^ scramble, qm) if c else np.zeros(0)

    # Data REs, symbol-major
    j = 0
    for hop in (0, 1):
        first = 12 * p.hop_prb(hop)
        for l in p.hop_symbols(hop):
            granted[l, first:first + width] = True
        for l in p.data_symbols(hop):
            tx[l, first:first + width] = amplitude * points[j:j + width]
            j += width

    # DMRS pilots on even subcarriers, odd ones left empty
    slot = p.slot_number(rep)
    for hop in (0, 1):
        first = 12 * p.hop_prb(hop)
        for l in p.dmrs_symbols(hop):
            a, b = pm.dmrs_signs(slot, l, p.dmrs_id, p.hop_prb(hop), p.nprb)
            tx[l, first:first + width:2] = amplitude * pilot_gain * (a + 1j * b)

    # Channel, common phase and slope
    response = channel_response(channel, rng, grid_prbs)
    rotation = np.exp(1j * (phase + slope * np.arange(nsc)))
    rx = tx[:, :, None] * (response.T * rotation[:, None])[None, :, :]

    # Other REs carry unrelated signal so that extraction is exercised
    if fill:
        other = ~granted
        count = int(other.sum()) * 4
        junk = amplitude * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        rx[other] = junk.reshape(-1, 4)

    if snr_db is not None:
        sigma = np.sqrt(noise_variance(amplitude, snr_db) / 2)
        rx = rx + sigma * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))

    # Quantize with saturation
    parts = np.stack((rx.real, rx.imag), axis=-1)
    grid = np.clip(np.rint(parts), -32768, 32767).astype(np.int64)
    return grid.tolist(), [int(v) for v in coded]
