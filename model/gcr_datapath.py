import math
from operator import mul

# SIZES
POINTS = 2048
HALF_POINTS = 1024
STAGES = 11
FIR_TAPS = 64
WINDOW_TAPS = 32
TAPS_PER_LANE = 8
HISTORY_DEPTH = 1024
DELAY_MIN = 3
DELAY_MAX = 992
SIGNS = (1, -1, 1, -1, -1, 1, -1, 1)
MAIN_TAP_LOW = 16384
MAIN_TAP_HIGH = 49152
FIR_RESPONSE_BASE = POINTS - FIR_TAPS


# ARITHMETIC
def rhu(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def split_word(word):
    return signed16(word), signed16(word >> 16)


def join_word(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def lane_tap(stored):
    return min(rhu(stored, 2), 8191)


def windows_for(lanes):
    return (lanes - 8) // 4


def taps_for(lanes):
    return TAPS_PER_LANE * lanes


BIT_REVERSE = [int(format(n, "011b")[::-1], 2) for n in range(POINTS)]


# TRANSFORM
class TransformResult:
    def __init__(self):
        self.capture = None
        self.forward = None
        self.product = None
        self.response = None
        self.exponent_forward = 0
        self.exponent_inverse = 0
        self.saturated = False
        self.product_saturated = False
        self.product_peak = 0
        self.forward_halving = []
        self.inverse_halving = []
        self.residual = False
        self.shift = 0
        self.kept = None
        self.kept_bins = 0
        self.gain_sum = 0
        self.gain_bias = 0
        self.gain_main = 0

    @property
    def scale(self):
        return self.exponent_forward + self.exponent_inverse

    @property
    def fraction(self):
        return RESIDUAL_FRACTION if self.residual else 0

    # v[n] in tap units; from revision 3 it may have fraction bits, and is then a float
    def value(self, index):
        if self.scale >= self.fraction:
            return self.response[index] << (self.scale - self.fraction)
        return math.ldexp(self.response[index], self.scale - self.fraction)

    @property
    def main_tap(self):
        return main_tap(self)

    @property
    def main_tap_register(self):
        return sat(main_tap(self), 18)

    @property
    def accepted(self):
        return main_tap_accepted(self)


# MAIN PATH
# Revisions 1 and 2 take the channel's whole response through the spectrum, with the main path at v[0]. From
# revision 3 a gain pass measures the main path's gain over the kept bins and the product takes it away, so the
# response is the residual echo with eight more fraction bits, and the main tap M comes from the gain pass.
RESIDUAL_REVISION = 3
RESIDUAL_FRACTION = 8
RESIDUAL_MIN_SHIFT = 8


def residual_product(revision):
    return revision >= RESIDUAL_REVISION


def shifted(value, step):
    return value << step if step >= 0 else value >> -step


def kept_bin(word, gain, shift, exponent_forward):
    if not word & 0xFFFFFFFF:
        return False
    level = shift + 4 - exponent_forward
    if level < 0:
        return gain >= 1
    return 4 * gain >= 1 << level


def gain_pass(real, imag, spectrum_words, shift, exponent_forward):
    gains = []
    kept = []
    for k in range(POINTS):
        qr, qi = split_word(spectrum_words[k])
        gain = real[k] * qr - imag[k] * qi
        gains.append(gain)
        kept.append(kept_bin(spectrum_words[k], gain, shift, exponent_forward))
    count = sum(kept)
    total = sum(gain for gain, keep in zip(gains, kept) if keep)
    bias = total // count if count else 0
    main = shifted(total, exponent_forward - shift)
    return gains, kept, count, total, bias, main


def main_tap(result):
    if result.residual:
        return result.gain_main
    return result.value(0)


def main_tap_accepted(result):
    if result.residual:
        count = result.kept_bins
        return result.shift >= RESIDUAL_MIN_SHIFT and count > 0 and 8 * count <= result.gain_main <= 24 * count
    return MAIN_TAP_LOW <= result.value(0) <= MAIN_TAP_HIGH


def twiddle_factors(twiddle_words):
    factors = []
    for k in range(HALF_POINTS):
        if k < 512:
            factors.append(split_word(twiddle_words[k]))
        else:
            real, imag = split_word(twiddle_words[k - 512])
            factors.append((imag, -real))
    return factors


def peak_of(real, imag):
    return max(max(map(abs, real)), max(map(abs, imag)))


def forward_transform(capture, factors, result):
    real = [0] * POINTS
    imag = [0] * POINTS
    for n in range(POINTS):
        real[BIT_REVERSE[n]] = capture[n]
    peak = max(map(abs, real))
    saturated = False
    for stage in range(STAGES):
        span = 1 << stage
        step = HALF_POINTS >> stage
        halve = peak > 16384
        result.forward_halving.append(halve)
        for group in range(0, POINTS, 2 * span):
            for i in range(span):
                wr, wi = factors[i * step]
                a = group + i
                b = a + span
                br = real[b]
                bi = imag[b]
                tr = (wr * br - wi * bi + 8192) >> 14
                ti = (wr * bi + wi * br + 8192) >> 14
                ar = real[a]
                ai = imag[a]
                xr = ar + tr
                xi = ai + ti
                yr = ar - tr
                yi = ai - ti
                if halve:
                    xr = (xr + 1) >> 1
                    xi = (xi + 1) >> 1
                    yr = (yr + 1) >> 1
                    yi = (yi + 1) >> 1
                if not (-32768 <= xr <= 32767 and -32768 <= xi <= 32767
                        and -32768 <= yr <= 32767 and -32768 <= yi <= 32767):
                    saturated = True
                    xr = sat(xr, 16)
                    xi = sat(xi, 16)
                    yr = sat(yr, 16)
                    yi = sat(yi, 16)
                real[a] = xr
                imag[a] = xi
                real[b] = yr
                imag[b] = yi
        peak = peak_of(real, imag)
    result.exponent_forward = sum(result.forward_halving)
    result.saturated |= saturated
    return real, imag


def spectrum_product(real, imag, spectrum_words, shift, result):
    out_real = [0] * POINTS
    out_imag = [0] * POINTS
    saturated = False
    bias = [0] * POINTS
    if result.residual:
        gains, kept, count, total, gain_bias, main = gain_pass(real, imag, spectrum_words, shift,
                                                              result.exponent_forward)
        result.kept = kept
        result.kept_bins = count
        result.gain_sum = total
        result.gain_bias = gain_bias
        result.gain_main = main
        bias = [gain_bias if keep else 0 for keep in kept]
        shift = max(shift - RESIDUAL_FRACTION, 0)
    for k in range(POINTS):
        qr, qi = split_word(spectrum_words[k])
        xr = real[k]
        xi = imag[k]
        pr = rhu(xr * qr - xi * qi - bias[k], shift)
        pi = rhu(xr * qi + xi * qr, shift)
        if not (-32768 <= pr <= 32767 and -32768 <= pi <= 32767):
            saturated = True
            pr = sat(pr, 16)
            pi = sat(pi, 16)
        out_real[k] = pr
        out_imag[k] = pi
    result.product_saturated = saturated
    result.saturated |= saturated
    result.product_peak = peak_of(out_real, out_imag)
    return out_real, out_imag


def inverse_transform(real, imag, factors, peak, result):
    real = list(real)
    imag = list(imag)
    saturated = False
    for stage in range(STAGES - 1, -1, -1):
        span = 1 << stage
        step = HALF_POINTS >> stage
        halve = peak > 16384
        result.inverse_halving.append(halve)
        for group in range(0, POINTS, 2 * span):
            for i in range(span):
                wr, wi = factors[i * step]
                a = group + i
                b = a + span
                ar = real[a]
                ai = imag[a]
                br = real[b]
                bi = imag[b]
                xr = ar + br
                xi = ai + bi
                dr = ar - br
                di = ai - bi
                yr = (wr * dr + wi * di + 8192) >> 14
                yi = (wr * di - wi * dr + 8192) >> 14
                if halve:
                    xr = (xr + 1) >> 1
                    xi = (xi + 1) >> 1
                    yr = (yr + 1) >> 1
                    yi = (yi + 1) >> 1
                if not (-32768 <= xr <= 32767 and -32768 <= xi <= 32767
                        and -32768 <= yr <= 32767 and -32768 <= yi <= 32767):
                    saturated = True
                    xr = sat(xr, 16)
                    xi = sat(xi, 16)
                    yr = sat(yr, 16)
                    yi = sat(yi, 16)
                real[a] = xr
                imag[a] = xi
                real[b] = yr
                imag[b] = yi
        peak = peak_of(real, imag)
    result.exponent_inverse = sum(result.inverse_halving)
    result.saturated |= saturated
    return [real[BIT_REVERSE[n]] for n in range(POINTS)]


def transform(capture, twiddle_words, spectrum_words, shift, residual=False):
    result = TransformResult()
    result.capture = list(capture)
    result.residual = residual
    result.shift = shift
    factors = twiddle_factors(twiddle_words)
    real, imag = forward_transform(capture, factors, result)
    result.forward = (real, imag)
    real, imag = spectrum_product(real, imag, spectrum_words, shift, result)
    result.product = (real, imag)
    result.response = inverse_transform(real, imag, factors, result.product_peak, result)
    return result


# TAP SOLVER
def place_windows(response, count):
    magnitude = [abs(v) for v in response[:HISTORY_DEPTH]]
    scores = {}
    running = sum(magnitude[DELAY_MIN:DELAY_MIN + WINDOW_TAPS])
    for start in range(DELAY_MIN, DELAY_MAX + 1):
        scores[start] = running
        if start + WINDOW_TAPS < HISTORY_DEPTH:
            running += magnitude[start + WINDOW_TAPS] - magnitude[start]
    chosen = []
    for _ in range(count):
        best = None
        for start in range(DELAY_MIN, DELAY_MAX + 1):
            if any(abs(start - other) < WINDOW_TAPS for other in chosen):
                continue
            if best is None or scores[start] > scores[best]:
                best = start
        chosen.append(best)
    return chosen


def response_index(tap, delays):
    if tap < FIR_TAPS:
        return FIR_RESPONSE_BASE + tap
    window, j = divmod(tap - FIR_TAPS, WINDOW_TAPS)
    return delays[window] + j


def update_taps(store, result, delays, mu):
    step = result.scale - result.fraction - mu
    response = result.response
    for tap in range(len(store)):
        store[tap] = sat(store[tap] - shifted(response[response_index(tap, delays)], step), 16)


# FILTER
class Filter:
    def __init__(self, lanes, samples):
        self.windows = windows_for(lanes)
        self.samples = samples
        self.active_fir = [0] * FIR_TAPS
        self.active_windows = [[0] * WINDOW_TAPS for _ in range(self.windows)]
        self.shadow_fir = [0] * FIR_TAPS
        self.shadow_windows = [[0] * WINDOW_TAPS for _ in range(self.windows)]
        self.delays = [DELAY_MIN + WINDOW_TAPS * w for w in range(self.windows)]
        self.shadow_delays = list(self.delays)
        self.restart_epoch(0)
        self.refresh()

    def restart_epoch(self, first):
        self.history_base = first - (HISTORY_DEPTH + WINDOW_TAPS + 64)
        self.history = [0] * (first - self.history_base)
        self.heads = [[0] * WINDOW_TAPS for _ in range(self.windows)]

    def video_reset(self, first):
        for w in range(self.windows):
            self.delays[w] = DELAY_MIN + WINDOW_TAPS * w
        self.shadow_delays = list(self.delays)
        self.clear_taps()
        self.restart_epoch(first)

    def clear_taps(self):
        self.active_fir = [0] * FIR_TAPS
        self.active_windows = [[0] * WINDOW_TAPS for _ in range(self.windows)]
        self.shadow_fir = [0] * FIR_TAPS
        self.shadow_windows = [[0] * WINDOW_TAPS for _ in range(self.windows)]
        self.refresh()

    def load_shadow(self, store, delays):
        self.shadow_fir = [lane_tap(t) for t in store[:FIR_TAPS]]
        self.shadow_windows = []
        for w in range(self.windows):
            base = FIR_TAPS + WINDOW_TAPS * w
            self.shadow_windows.append([lane_tap(t) for t in store[base:base + WINDOW_TAPS]])
        self.shadow_delays = list(delays)

    def load_shadow_zero(self, delays):
        self.shadow_fir = [0] * FIR_TAPS
        self.shadow_windows = [[0] * WINDOW_TAPS for _ in range(self.windows)]
        self.shadow_delays = list(delays)

    def swap(self):
        self.active_fir = self.shadow_fir
        self.active_windows = self.shadow_windows
        self.delays = list(self.shadow_delays)
        self.refresh()

    def refresh(self):
        self.fir_reversed = self.active_fir[::-1]
        self.fir_used = any(self.active_fir)
        self.windows_reversed = [taps[::-1] for taps in self.active_windows]
        self.windows_used = [any(taps) for taps in self.active_windows]
        for delay in self.delays:
            if not 3 <= delay <= 1023:
                raise ValueError("window delay %d cannot be computed causally" % delay)

    def step(self, m):
        samples = self.samples
        accumulator = samples[m] << 15
        if self.fir_used:
            accumulator += 4 * sum(map(mul, self.fir_reversed, samples[m + 1:m + 65]))
        history = self.history
        base = self.history_base
        for w in range(self.windows):
            heads = self.heads[w]
            heads.append(history[m - self.delays[w] - base])
            if self.windows_used[w]:
                accumulator += sum(map(mul, self.windows_reversed[w], heads[-WINDOW_TAPS:]))
        accumulator = wrap(accumulator, 30)
        rounded = (accumulator + 16384) >> 15
        output = sat(rounded, 10)
        history.append(sat((accumulator + 4096) >> 13, 12))
        return output, rounded != output

    def trim(self):
        keep = HISTORY_DEPTH + WINDOW_TAPS + 64
        if len(self.history) > 4 * keep:
            cut = len(self.history) - keep
            del self.history[:cut]
            self.history_base += cut
            for heads in self.heads:
                del heads[:len(heads) - WINDOW_TAPS]


# HOST TABLES
def host_twiddles():
    words = []
    for k in range(512):
        tr = round(16384 * math.cos(2 * math.pi * k / POINTS))
        ti = round(-16384 * math.sin(2 * math.pi * k / POINTS))
        words.append(join_word(tr, ti))
    return words


def host_spectrum(reference, threshold=1e-3, measure="peak"):
    import numpy
    spectrum = numpy.fft.fft(numpy.array(reference, dtype=float))
    magnitude = numpy.abs(spectrum)
    level = magnitude.max() if measure == "peak" else math.sqrt((magnitude ** 2).mean())
    used = magnitude > threshold * level
    inverse = numpy.zeros(POINTS, dtype=complex)
    inverse[used] = 1.0 / spectrum[used]
    largest = max(numpy.abs(inverse.real).max(), numpy.abs(inverse.imag).max())
    shift = int(math.floor(math.log2(32767.0 / largest))) - 1
    while True:
        scaled = inverse * 2.0 ** (shift + 1)
        real = numpy.round(scaled.real).astype(int)
        imag = numpy.round(scaled.imag).astype(int)
        if max(abs(real).max(), abs(imag).max()) <= 32767:
            break
        shift -= 1
    if not 0 <= shift <= 31:
        raise ValueError("spectrum shift %d out of range" % shift)
    return [join_word(int(r), int(i)) for r, i in zip(real, imag)], shift


def broadband_reference(length=900, amplitude=100, offset=64, seed=1, iterations=200, crest=1.4):
    # Alternate between a flat magnitude spectrum and a time signal limited
    # to its span and to a crest factor, so every bin keeps energy and the
    # spectrum shift can stay large.
    import numpy
    generator = numpy.random.default_rng(seed)
    phases = generator.uniform(0.0, 2.0 * math.pi, POINTS // 2 - 1)
    spectrum = numpy.ones(POINTS, dtype=complex)
    spectrum[1:POINTS // 2] = numpy.exp(1j * phases)
    spectrum[POINTS // 2 + 1:] = numpy.conj(spectrum[1:POINTS // 2][::-1])
    span = numpy.zeros(POINTS, dtype=bool)
    span[offset:offset + length] = True
    for _ in range(iterations + 1):
        signal = numpy.fft.ifft(spectrum).real
        signal[~span] = 0.0
        limit = crest * math.sqrt((signal[span] ** 2).mean())
        signal = numpy.clip(signal, -limit, limit)
        spectrum = numpy.exp(1j * numpy.angle(numpy.fft.fft(signal)))
    signal = numpy.round(signal / numpy.abs(signal).max() * amplitude).astype(int)
    return [int(v) for v in signal]
