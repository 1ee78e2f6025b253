import math

import numpy as np

# SLOT AND GRID
SLOT_SAMPLES = 2880
SAMPLE_RATE = 6.912e6
NCO_BITS = 24
NCO_HZ = SAMPLE_RATE / 2 ** NCO_BITS
LANES = 16
COARSE_BASE = -131070
COARSE_STEP = 17476
FINE_STEP = 1165
GFSK_SPAN = 2502
P32_BITS = 416

FIR_TAPS = np.array([1, -20, -65, -67, 112, 520, 977, 1180,
                     977, 520, 112, -67, -65, -20, 1], dtype=np.int64)

SFIELD = {0: 0xAAAAE98A, 1: 0x55551675}


def word_bits(word, count=32):
    return np.array([(word >> (count - 1 - i)) & 1 for i in range(count)], dtype=np.int64)


def decimation(burst_type):
    return {0: 0, 1: 0, 2: 2, 3: 1}[burst_type]


def fft_points(burst_type):
    return {2: 64, 3: 128}[burst_type]


def stream_length(burst_type):
    return SLOT_SAMPLES >> decimation(burst_type)


def effective_symbols(field):
    return min(max(field, 2), 9)


def effective_count(field):
    return 4 if field == 0 else field


def measurement_span(burst_type, symbols):
    if burst_type < 2:
        return GFSK_SPAN
    n = fft_points(burst_type)
    return 7 * n // 4 + symbols * (n + n // 8)


# GFSK WAVEFORM
def gaussian_pulse(tau, bt=0.5):
    """Frequency pulse of one bit, in bits of time, unit area, cut at three bits."""
    k = math.pi * bt * math.sqrt(2.0 / math.log(2.0))
    erf = np.vectorize(math.erf)
    value = 0.5 * (erf(k * (tau + 0.5)) - erf(k * (tau - 0.5)))
    return np.where(np.abs(tau) <= 1.5, value, 0.0)


def gfsk_frequency(bits, samples_per_bit=6, bt=0.5):
    """Normalized instantaneous frequency (+1 for a long run of ones) at sample midpoints."""
    count = len(bits) * samples_per_bit
    tau = (np.arange(count) + 0.5) / samples_per_bit
    symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
    freq = np.zeros(count)
    for index, symbol in enumerate(symbols):
        low = max(0, (index - 2) * samples_per_bit)
        high = min(count, (index + 3) * samples_per_bit)
        freq[low:high] += symbol * gaussian_pulse(tau[low:high] - index - 0.5, bt)
    return freq


def gfsk_phase(bits, index=0.5, bt=0.5, offset_hz=0.0, drift_hz=0.0):
    """Phase per sample, 0 at the first sample, with carrier offset and linear drift."""
    freq = gfsk_frequency(bits, bt=bt) * index * 1.152e6 / 2.0
    count = len(freq)
    freq = freq + offset_hz + drift_hz * (np.arange(count) + 0.5) / count
    phase = np.zeros(count)
    phase[1:] = np.cumsum(2.0 * math.pi * freq[:-1] / SAMPLE_RATE)
    return phase


def sign_template(reference):
    """Bits (ti, tq) of the conjugate sign template; values within 1e-9 of zero count as positive."""
    re = np.round(reference.real, 9)
    im = np.round(reference.imag, 9)
    return (re < 0).astype(np.int64), (im < 0).astype(np.int64)


# STF
def stf_pattern(points):
    spectrum = np.zeros(points, dtype=complex)
    for k in range(4, 7 * points // 16 + 1, 4):
        bit = (k // 4 - 1) % 10
        spectrum[k] = -1.0 if (0x2D3 >> bit) & 1 else 1.0
        spectrum[-k] = -1.0 if (0x1B5 >> bit) & 1 else 1.0
    pattern = np.fft.ifft(spectrum)[: points // 4]
    return pattern / np.max(np.abs(np.concatenate([pattern.real, pattern.imag])))


def stf_waveform(points):
    return np.tile(stf_pattern(points), 7)


# TEMPLATES
def template(burst_type):
    if burst_type == 0:
        return sign_template(np.exp(1j * gfsk_phase(word_bits(SFIELD[0]))))
    if burst_type == 1:
        ti, tq = template(0)
        return ti, 1 - tq
    return sign_template(stf_waveform(fft_points(burst_type)))


# OFDM WAVEFORM
def drs_values(points):
    """QPSK values of the DRS in subcarrier order -K/2 .. -1, 1 .. K/2."""
    count = 7 * points // 8
    state = [1] * 9
    bits = []
    for _ in range(2 * count):
        out = state[8] ^ state[4]
        bits.append(out)
        state = [out] + state[:8]
    bits = np.array(bits).reshape(count, 2)
    return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])


def subcarriers(points):
    half = 7 * points // 16
    return np.concatenate([np.arange(-half, 0), np.arange(1, half + 1)])


def ofdm_burst(points, symbols, rng, oversample):
    """STF and S symbols at `oversample` samples per decimated sample; symbol 0 is the DRS."""
    size = points * oversample
    stf = np.fft.ifft(_spread(_stf_spectrum(points), size)) * size / points
    parts = [np.tile(stf[: size // 4], 7)]
    carriers = subcarriers(points)
    data = [drs_values(points)]
    for _ in range(symbols - 1):
        data.append((rng.integers(0, 2, len(carriers)) * 2 - 1)
                    + 1j * (rng.integers(0, 2, len(carriers)) * 2 - 1))
    for values in data:
        spectrum = np.zeros(points, dtype=complex)
        spectrum[carriers % points] = values
        body = np.fft.ifft(_spread(spectrum, size)) * size / points
        prefix = body[-size // 8:]
        parts.append(np.concatenate([prefix, body]))
    level = np.sqrt(np.mean(np.abs(parts[-1]) ** 2) / np.mean(np.abs(parts[0]) ** 2))
    parts[0] = parts[0] * level
    return np.concatenate(parts), data


def _stf_spectrum(points):
    pattern = stf_pattern(points)
    return np.fft.fft(np.tile(pattern, 4))


def _spread(spectrum, size):
    points = len(spectrum)
    out = np.zeros(size, dtype=complex)
    out[: points // 2] = spectrum[: points // 2]
    out[size - points // 2:] = spectrum[points // 2:]
    return out


# SLOT BUILDER
def quantize(signal):
    re = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return re + 1j * im


def build_slot(burst, position, noise_rms, rng):
    slot = rng.normal(0.0, noise_rms, SLOT_SAMPLES) + 1j * rng.normal(0.0, noise_rms, SLOT_SAMPLES)
    end = min(SLOT_SAMPLES, position + len(burst))
    if end > position:
        slot[position:end] += burst[: end - position]
    return quantize(slot)


def gfsk_burst(burst_type, rng, amplitude, index=0.5, offset_hz=0.0, drift_hz=0.0, phase0=0.0):
    bits = np.concatenate([word_bits(SFIELD[burst_type]), rng.integers(0, 2, P32_BITS - 32)])
    phase = gfsk_phase(bits, index=index, offset_hz=offset_hz, drift_hz=drift_hz)
    return amplitude * np.exp(1j * (phase + phase0)), bits


def sign_burst(burst_type):
    """The template's own signs at full scale, so that every tap adds its largest term."""
    ti, tq = template(burst_type)
    return np.where(ti == 1, -32768, 32767) + 1j * np.where(tq == 1, -32768, 32767)


def slot_words(slot):
    re = slot.real.astype(np.int64) & 0xFFFF
    im = slot.imag.astype(np.int64) & 0xFFFF
    return (re << 16) | im


# STREAM
def decimate(slot, shift):
    if shift == 0:
        return slot.copy()
    factor = 1 << shift
    re = slot.real.astype(np.int64).reshape(-1, factor).sum(axis=1) >> shift
    im = slot.imag.astype(np.int64).reshape(-1, factor).sum(axis=1) >> shift
    return re + 1j * im


def wrap24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


# SEARCH
CUT_SHIFT = 4             # samples are cut to 12 bits
TABLE_SCALE = 1 << 9      # cos - sin and cos + sin of the octant, 1,024 points a turn
ACC_BITS = 22
SCALE_SHIFT = 7           # acc >>> 7 in lane units is the 16-bit sample's acc >>> 10


def lane_table():
    angle = np.arange(129) * math.pi / 512.0
    difference = np.round(TABLE_SCALE * (np.cos(angle) - np.sin(angle))).astype(np.int64)
    total = np.round(TABLE_SCALE * (np.cos(angle) + np.sin(angle))).astype(np.int64)
    return difference, total


TABLE_DIFFERENCE, TABLE_SUM = lane_table()


def lane_rotation(sample_i, sample_q, phase):
    """Rounded re + im and re - im of the cut samples rotated by exp(-j 2 pi phase / 2^24)."""
    point = ((phase >> 14) + ((phase >> 13) & 1)) & 1023
    octant = point >> 7
    odd = octant & 1
    index = np.where(odd == 1, 128 - (point & 127), point & 127)
    quadrant = ((octant >> 1) + odd) & 3
    factor_d = np.where(odd == 1, TABLE_SUM[index], TABLE_DIFFERENCE[index])
    factor_u = np.where(odd == 1, TABLE_DIFFERENCE[index], TABLE_SUM[index])
    plus = (sample_i * factor_d + sample_q * factor_u + 128) >> 8
    minus = (sample_i * factor_u - sample_q * factor_d + 128) >> 8

    # a quarter turn takes (plus, minus) to (-minus, plus)
    plus, minus = (np.select([quadrant == 0, quadrant == 1, quadrant == 2], [plus, -minus, -plus], minus),
                   np.select([quadrant == 0, quadrant == 1, quadrant == 2], [minus, plus, -minus], -plus))
    return plus, minus


def lane_terms(plus, minus, ti, tq):
    sign = 1 - 2 * ti
    same = ti == tq
    return np.where(same, sign * plus, sign * minus), np.where(same, -sign * minus, sign * plus)


def lane_magnitudes(stream, taps, offsets, first_offsets, incs, shift):
    """Magnitude of every (offset, hypothesis) exactly as the lanes form it; rows are offsets."""
    ti, tq = taps
    length = len(ti)
    offsets = np.asarray(offsets)
    sample_i = stream.real.astype(np.int64) >> CUT_SHIFT
    sample_q = stream.imag.astype(np.int64) >> CUT_SHIFT
    index = offsets[:, None] + np.arange(length)[None, :]
    position = (offsets - np.asarray(first_offsets))[:, None] + np.arange(length)[None, :]
    mags = np.zeros((len(offsets), len(incs)), dtype=np.int64)
    for lane, inc in enumerate(incs):
        step = (int(inc) << shift) & 0xFFFFFF
        plus, minus = lane_rotation(sample_i[index], sample_q[index], (position * step) & 0xFFFFFF)
        term_re, term_im = lane_terms(plus, minus, ti[None, :], tq[None, :])
        acc_re = term_re.sum(axis=1)
        acc_im = term_im.sum(axis=1)
        limit = 1 << (ACC_BITS - 1)
        if np.abs(acc_re).max() >= limit or np.abs(acc_im).max() >= limit:
            raise ValueError("lane sum outside %d bits" % ACC_BITS)
        a_i = acc_re >> SCALE_SHIFT
        a_q = acc_im >> SCALE_SHIFT
        mags[:, lane] = a_i * a_i + a_q * a_q
    return mags


def pass_winner(mags, offsets):
    """Chain winner: highest magnitude, lowest lane on a tie, earliest offset within a lane."""
    best = mags.max()
    lane = int(np.nonzero(mags.max(axis=0) == best)[0][0])
    row = int(np.nonzero(mags[:, lane] == best)[0][0])
    return int(offsets[row]), lane, int(best)


def coarse_search(stream, burst_type, win_start, win_count):
    shift = decimation(burst_type)
    offsets = np.arange(win_start, win_start + win_count)
    firsts = win_start + 4 * ((offsets - win_start) // 4)
    incs = [wrap24(COARSE_BASE + COARSE_STEP * lane) for lane in range(LANES)]
    return lane_magnitudes(stream, template(burst_type), offsets, firsts, incs, shift), offsets, incs


def fine_grid(coarse_freq):
    base = coarse_freq - 8 * FINE_STEP + FINE_STEP // 2
    return [wrap24(base + FINE_STEP * lane) for lane in range(LANES)]


def fine_search(stream, burst_type, win_start, win_count, coarse_offset, coarse_freq):
    shift = decimation(burst_type)
    first = min(max(coarse_offset - 1, win_start), win_start + win_count - 4)
    offsets = np.arange(first, first + 4)
    incs = fine_grid(coarse_freq)
    return lane_magnitudes(stream, template(burst_type), offsets, np.full(4, first), incs, shift), offsets, incs


# GFSK MEASUREMENT
def sat16(value):
    return np.clip(value, -32768, 32767)


def fir(samples):
    re = np.round(samples.real).astype(np.int64)
    im = np.round(samples.imag).astype(np.int64)
    out_re = sat16(np.convolve(re, FIR_TAPS)[: len(re)] >> 12)
    out_im = sat16(np.convolve(im, FIR_TAPS)[: len(im)] >> 12)
    return out_re + 1j * out_im


def trunc_div(num, den):
    return int(math.copysign(math.floor(abs(num) / den), num)) if den else 0


def gfsk_measure(slot, timing, freq, burst_type):
    filtered = fir(slot[timing: timing + GFSK_SPAN])
    disc = np.zeros(len(filtered))
    product = filtered[1:] * np.conj(filtered[:-1])

    # a half turn counts as +pi, also where the product's imaginary part is a negative zero
    disc[1:] = np.arctan2(product.imag + 0.0, product.real) * 2 ** 20 / (2 * math.pi)

    # offset removed after the discriminator, in 1/16 units
    f16 = disc[6 * np.arange(P32_BITS) + 10] - (wrap24(freq) >> 4)
    s = np.where(f16 >= 0, 1, -1)

    f0 = trunc_div(f16.sum(), P32_BITS)
    classes = np.full(P32_BITS, -1)
    for i in range(1, P32_BITS - 1):
        if s[i - 1] == s[i] == s[i + 1]:
            classes[i] = 0
        elif s[i - 1] == s[i + 1]:
            classes[i] = 1
        else:
            classes[i] = 2
    dev = []
    for c in range(3):
        members = classes == c
        dev.append(trunc_div(float((s[members] * (f16[members] - f0)).sum()), int(members.sum())))

    bits = np.arange(96, P32_BITS)
    d_bit = np.array([dev[c] if c >= 0 else 0 for c in classes[bits]])
    g = f16[bits] - s[bits] * d_bit
    centred = bits - bits.mean()
    slope = float((centred * (g - g.mean())).sum() / (centred * centred).sum())
    drift = trunc_div(slope * 319.0, 1)

    decisions = (s[:32] > 0).astype(np.int64)
    errors = int((decisions != word_bits(SFIELD[burst_type])).sum())
    return [f0, dev[0], dev[1], dev[2], drift, errors]


# OFDM MEASUREMENT
def ofdm_measure(stream, timing, freq, burst_type, symbols):
    points = fft_points(burst_type)
    shift = decimation(burst_type)
    carriers = subcarriers(points)
    bins = carriers % points
    count = len(carriers)

    def spectrum(symbol):
        start = 7 * points // 4 + symbol * (points + points // 8) + points // 16
        n = start + np.arange(points)
        phase = ((n * (wrap24(freq) << shift)) % (1 << NCO_BITS)) / 2 ** NCO_BITS
        window = stream[timing + n] * np.exp(-2j * math.pi * phase)
        return np.fft.fft(window)[bins]

    h = spectrum(0) * np.conj(drs_values(points)) / 2.0
    c = np.conj(h) / (np.abs(h) ** 2)
    symbol_evm = []
    error_sum = np.zeros(count)
    common = 0.0
    for symbol in range(1, symbols):
        z = spectrum(symbol) * c
        w = z * np.exp(-1j * common)
        common += np.angle(np.sum(w * np.conj(qpsk(w))))
        z = z * np.exp(-1j * common)
        error = np.abs(z - qpsk(z)) ** 2
        error_sum += error
        symbol_evm.append(error.sum() / (2 * count))
    carrier_evm = error_sum / (2 * (symbols - 1))
    q16 = lambda v: int(min(math.floor(v * 65536.0), 2 ** 32 - 1))
    return [q16(v) for v in symbol_evm], [q16(v) for v in carrier_evm]


def qpsk(z):
    return np.where(z.real >= 0, 1, -1) + 1j * np.where(z.imag >= 0, 1, -1)


# RECORD
DRIFT_FLOOR = 8


def search(slot, burst_type, win_start, win_count):
    """Coarse offset and lane, then fine offset, NCO units, lane and magnitude of a slot."""
    stream = decimate(slot, decimation(burst_type))
    mags, offsets, incs = coarse_search(stream, burst_type, win_start, win_count)
    coarse_offset, coarse_lane, _ = pass_winner(mags, offsets)
    coarse_freq = incs[coarse_lane]
    mags, offsets, incs = fine_search(stream, burst_type, win_start, win_count, coarse_offset, coarse_freq)
    timing, lane, mag = pass_winner(mags, offsets)
    return coarse_offset, coarse_lane, timing, incs[lane], lane, mag


def analyze(slot, burst_type, win_start, win_count_field, symbols_field):
    """Expected record of a slot, a list of (value, absolute tolerance, relative tolerance, signed)."""
    win_count = effective_count(win_count_field)
    symbols = effective_symbols(symbols_field)
    stream = decimate(slot, decimation(burst_type))
    coarse_offset, _, timing, freq, _, mag = search(slot, burst_type, win_start, win_count)
    return make_record(slot, stream, burst_type, win_start, win_count, symbols, coarse_offset, timing, freq, mag)


def make_record(slot, stream, burst_type, win_start, win_count, symbols,
                coarse_offset, timing, freq, mag):
    edge_first = timing == win_start
    edge_last = timing == win_start + win_count - 1
    overrun = timing + measurement_span(burst_type, symbols) > stream_length(burst_type)
    header = (0xA << 28) | (burst_type << 26) | (edge_first << 25) | (edge_last << 24) | (overrun << 23)
    record = [
        (header, 0, 0, False),
        ((coarse_offset << 16) | timing, 0, 0, False),
        (freq & 0xFFFFFFFF, 0, 0, True),
        (mag, 0, 0, False),
    ]
    if overrun:
        return record
    if burst_type < 2:
        f0, d_run, d_alt, d_edge, drift, errors = gfsk_measure(slot, timing, freq, burst_type)
        record += [(v & 0xFFFFFFFF, 2, 0.0, True) for v in (f0, d_run, d_alt, d_edge)]
        record.append((drift & 0xFFFFFFFF, max(DRIFT_FLOOR, abs(drift) // 100), 0.0, True))
        record.append((errors, 0, 0.0, False))
        return record
    points = fft_points(burst_type)
    symbol_evm, carrier_evm = ofdm_measure(stream, timing, freq, burst_type, symbols)
    record.append(((7 * points // 8) << 8 | symbols, 0, 0.0, False))
    record += [(v, 30, 0.10, False) for v in symbol_evm + carrier_evm]
    return record


def dect2020_burst(burst_type, symbols, rng, amplitude, offset_hz=0.0, echo=0.0, echo_delay=0,
                   phase0=0.0):
    """DECT-2020 burst at the stored rate, through a two-path channel, with a carrier offset."""
    points = fft_points(burst_type)
    wave, _ = ofdm_burst(points, symbols, rng, 1 << decimation(burst_type))
    wave = wave * amplitude / np.sqrt(np.mean(np.abs(wave) ** 2))
    if echo:
        delayed = np.concatenate([np.zeros(echo_delay, dtype=complex), wave[: len(wave) - echo_delay]])
        wave = wave + echo * np.exp(1j * rng.uniform(0, 2 * math.pi)) * delayed
    n = np.arange(len(wave))
    return wave * np.exp(1j * (2 * math.pi * offset_hz * n / SAMPLE_RATE + phase0))
