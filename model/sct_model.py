import numpy as np

SLOT_CHIPS = 864
FIELD_CHIPS = 352
FIELD_STARTS = (0, 496)
MID_WINDOW_START = 368
MID_WINDOW_CHIPS = 128
USERS = 16
TAPS = 8
ANTENNAS = 8
PAIRS = USERS * TAPS
SYMBOLS = 44
DEC_WORDS = 23
MID_RECORD_WORDS = 257
REFINED_RECORD_WORDS = 290

MIDAMBLE = 0
REFINED = 1

ENTRIES = [(i, j) for i in range(ANTENNAS) for j in range(i, ANTENNAS)]

# real and imaginary parts of conj(j^e)
CONJ_REAL = np.array([1, 0, -1, 0], dtype=np.int64)
CONJ_IMAG = np.array([0, -1, 0, 1], dtype=np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


class Config:
    def __init__(self, thresh=0x20, cov_shift=3, dir_floor=0x100, scramble=0, midamble=(0, 0, 0, 0)):
        self.thresh = thresh & 0xFF
        self.cov_shift = cov_shift & 0xF
        self.dir_floor = dir_floor & 0xFFFF
        self.scramble = scramble & 0xFFFF
        self.midamble = [word & 0xFFFFFFFF for word in midamble]

    def words(self):
        return [self.thresh, self.cov_shift, self.dir_floor, self.scramble] + list(self.midamble)

    def midamble_bit(self, index):
        return (self.midamble[index // 32] >> (index % 32)) & 1


# code chips

def ovsf(user, q):
    return bin(user & q).count("1") & 1


def data_exponent(user, n, symbol, scramble):
    q = n % 16
    return (symbol + 2 * (ovsf(user, q) ^ ((scramble >> q) & 1)) + n) % 4


def midamble_exponent(user, n, config):
    return (2 * config.midamble_bit((n + 8 * user) % MID_WINDOW_CHIPS) + n) % 4


def data_exponents(symbols, scramble):
    exponents = np.zeros((USERS, 2, FIELD_CHIPS), dtype=np.int64)
    for user in range(USERS):
        for field in range(2):
            for n in range(FIELD_CHIPS):
                symbol = symbols[user][22 * field + n // 16]
                exponents[user, field, n] = data_exponent(user, n, symbol, scramble)
    return exponents


def midamble_exponents(config):
    exponents = np.zeros((USERS, MID_WINDOW_CHIPS), dtype=np.int64)
    for user in range(USERS):
        for n in range(MID_WINDOW_CHIPS):
            exponents[user, n] = midamble_exponent(user, n, config)
    return exponents


# sample link words

def unpack_samples(words):
    real = np.zeros((len(words), ANTENNAS), dtype=np.int64)
    imag = np.zeros((len(words), ANTENNAS), dtype=np.int64)
    for chip, word in enumerate(words):
        for antenna in range(ANTENNAS):
            field = (word >> (24 * antenna)) & 0xFFFFFF
            real[chip, antenna] = signed(field, 12)
            imag[chip, antenna] = signed(field >> 12, 12)
    return real, imag


def pack_samples(real, imag):
    words = []
    for chip in range(len(real)):
        word = 0
        for antenna in range(ANTENNAS):
            i_part = int(real[chip][antenna])
            q_part = int(imag[chip][antenna])
            assert -2048 <= i_part < 2048 and -2048 <= q_part < 2048
            word |= (((q_part & 0xFFF) << 12) | (i_part & 0xFFF)) << (24 * antenna)
        words.append(word)
    return words


# decision words

def pack_decisions(slot, mask, symbols):
    words = [(slot & 0xFFFF) | ((mask & 0xFFFF) << 16)]
    for w in range(22):
        word = 0
        for j in range(2):
            for user in range(USERS):
                word |= (symbols[user][2 * w + j] & 3) << (2 * (16 * j + user))
        words.append(word)
    return words


def unpack_decisions(words):
    assert len(words) == DEC_WORDS
    slot = words[0] & 0xFFFF
    mask = (words[0] >> 16) & 0xFFFF
    symbols = [[0] * SYMBOLS for _ in range(USERS)]
    for w in range(22):
        for j in range(2):
            for user in range(USERS):
                symbols[user][2 * w + j] = (words[1 + w] >> (2 * (16 * j + user))) & 3
    return slot, mask, symbols


# estimates

def correlate(real, imag, rows, exponents):
    # rows: chip index per tap and code chip, exponents: one row of code exponents per user
    code_real = CONJ_REAL[exponents]
    code_imag = CONJ_IMAG[exponents]
    est_real = np.zeros((ANTENNAS, USERS, TAPS), dtype=np.int64)
    est_imag = np.zeros((ANTENNAS, USERS, TAPS), dtype=np.int64)
    for tap in range(TAPS):
        window_real = real[rows[tap]]
        window_imag = imag[rows[tap]]
        est_real[:, :, tap] = (code_real @ window_real - code_imag @ window_imag).T
        est_imag[:, :, tap] = (code_imag @ window_real + code_real @ window_imag).T
    limit = 1 << 23
    assert np.all(np.abs(est_real) < limit) and np.all(np.abs(est_imag) < limit)
    return est_real, est_imag


def refined_estimates(real, imag, exponents):
    n = np.arange(FIELD_CHIPS)
    rows = [np.concatenate([FIELD_STARTS[0] + n + tap, FIELD_STARTS[1] + n + tap]) for tap in range(TAPS)]
    return correlate(real, imag, rows, exponents.reshape(USERS, 2 * FIELD_CHIPS))


def midamble_estimates(real, imag, exponents):
    n = np.arange(MID_WINDOW_CHIPS)
    rows = [MID_WINDOW_START + (n + tap) % MID_WINDOW_CHIPS for tap in range(TAPS)]
    return correlate(real, imag, rows, exponents)


# thresholding

def high_part(estimate):
    return estimate >> 8


def tap_power(est_real, est_imag):
    return high_part(est_real) ** 2 + high_part(est_imag) ** 2


def threshold(est_real, est_imag, noise, thresh):
    power = tap_power(est_real, est_imag)
    kept = np.zeros(power.shape, dtype=bool)
    new_noise = []
    for antenna in range(ANTENNAS):
        limit = (noise[antenna] * thresh) >> 4
        kept[antenna] = power[antenna] >= limit
        new_noise.append(int(power[antenna].sum()) // PAIRS)
    return np.where(kept, est_real, 0), np.where(kept, est_imag, 0), kept, new_noise


# covariance

def covariance_update(entries, taps, shift):
    # entries: {(i, j): (re, im)} for i <= j, taps: [antenna][tap] of (re, im) 16-bit
    updated = {}
    for i, j in ENTRIES:
        sum_real = 0
        sum_imag = 0
        for tap in range(TAPS):
            a_real, a_imag = taps[i][tap]
            b_real, b_imag = taps[j][tap]
            sum_real += a_real * b_real + a_imag * b_imag
            sum_imag += a_imag * b_real - a_real * b_imag
        old_real, old_imag = entries[(i, j)]
        new_real = saturate(old_real - (old_real >> shift) + (sum_real >> 10), 24)
        new_imag = saturate(old_imag - (old_imag >> shift) + (sum_imag >> 10), 24)
        updated[(i, j)] = (new_real, new_imag)
    return updated


def covariance_element(entries, i, j):
    if i <= j:
        return entries[(i, j)]
    real, imag = entries[(j, i)]
    return real, -imag


# direction tracking

KEPT = "kept"
TRACKED = "tracked"
RESTARTED = "restarted"


def start_vector():
    return [(16384, 0)] + [(0, 0)] * (ANTENNAS - 1)


def largest_part(vector):
    return max(max(abs(real), abs(imag)) for real, imag in vector)


def normalise(vector):
    largest = largest_part(vector)
    length = largest.bit_length()
    if length >= 16:
        scaled = [(real >> (length - 16), imag >> (length - 16)) for real, imag in vector]
        largest >>= length - 16
    else:
        scaled = [(real << (16 - length), imag << (16 - length)) for real, imag in vector]
        largest <<= 16 - length
    assert (1 << 15) <= largest < (1 << 16)
    reciprocal = (1 << 30) // largest
    result = [((real * reciprocal) >> 16, (imag * reciprocal) >> 16) for real, imag in scaled]
    for real, imag in result:
        assert -32768 <= real < 32768 and -32768 <= imag < 32768
    return result


def power_step(entries, vector):
    product = []
    for i in range(ANTENNAS):
        real = 0
        imag = 0
        for j in range(ANTENNAS):
            r_real, r_imag = covariance_element(entries, i, j)
            w_real, w_imag = vector[j]
            real += r_real * w_real - r_imag * w_imag
            imag += r_real * w_imag + r_imag * w_real
        product.append((real, imag))
    return product


def direction_update(entries, vector, floor):
    product = power_step(entries, vector)
    largest = largest_part(product)

    # a zero product is never normalised, so w cannot become zero even with a floor of 0
    if largest >= max(floor << 14, 1):
        return normalise(product), True, TRACKED

    diagonal = [entries[(i, i)][0] for i in range(ANTENNAS)]
    strongest = max(diagonal)
    if strongest >= max(floor, 1):
        column = diagonal.index(strongest)
        restart = []
        for j in range(ANTENNAS):
            real, imag = covariance_element(entries, j, column)
            restart.append((real << 14, imag << 14))
        return normalise(restart), True, RESTARTED
    return list(vector), False, KEPT


# tap records

def pack_parts(values):
    word = 0
    for index, (real, imag) in enumerate(values):
        word |= (((imag & 0xFFFF) << 16) | (real & 0xFFFF)) << (32 * index)
    return word


def record_header(slot, kind, mask):
    return (slot & 0xFFFF) | (kind << 16) | ((mask & 0xFFFF) << 32)


def record_taps(taps):
    # taps: [antenna][user][tap] of (re, im) 16-bit
    words = []
    for user in range(USERS):
        for tap in range(TAPS):
            for half in range(2):
                antennas = range(4 * half, 4 * half + 4)
                words.append(pack_parts([taps[antenna][user][tap] for antenna in antennas]))
    return words


def record_vectors(vectors):
    words = []
    for user in range(USERS):
        for half in range(2):
            words.append(pack_parts(vectors[user][4 * half:4 * half + 4]))
    return words


def record_trailer(valid, mask, slot):
    return (valid & 0xFFFF) | ((mask & 0xFFFF) << 16) | ((slot & 0xFFFF) << 32)


def flag_last(words):
    return words[:-1] + [words[-1] | (1 << 128)]


def tap_values(est_real, est_imag):
    high_real = high_part(est_real)
    high_imag = high_part(est_imag)
    return [[[(int(high_real[a, u, k]), int(high_imag[a, u, k])) for k in range(TAPS)]
             for u in range(USERS)] for a in range(ANTENNAS)]


# tracker state and runs

class Tracker:
    def __init__(self, config):
        self.config = config
        self.noise = {MIDAMBLE: [0] * ANTENNAS, REFINED: [0] * ANTENNAS}
        self.covariance = [{entry: (0, 0) for entry in ENTRIES} for _ in range(USERS)]
        self.vectors = [start_vector() for _ in range(USERS)]
        self.midamble_codes = midamble_exponents(config)
        self.last = {}

    def estimate(self, kind, est_real, est_imag):
        kept_real, kept_imag, kept, noise = threshold(est_real, est_imag, self.noise[kind], self.config.thresh)
        self.last = {
            "kind": kind,
            "raw": (est_real, est_imag),
            "kept": kept,
            "threshold_noise": list(self.noise[kind]),
            "estimates": (kept_real, kept_imag),
        }
        self.noise[kind] = noise
        return tap_values(kept_real, kept_imag)

    def midamble_run(self, slot, real, imag):
        est_real, est_imag = midamble_estimates(real, imag, self.midamble_codes)
        taps = self.estimate(MIDAMBLE, est_real, est_imag)
        words = [record_header(slot, MIDAMBLE, 0xFFFF)] + record_taps(taps)
        assert len(words) == MID_RECORD_WORDS
        return flag_last(words)

    def refined_run(self, real, imag, decisions):
        slot, mask, symbols = unpack_decisions(decisions)
        codes = data_exponents(symbols, self.config.scramble)
        est_real, est_imag = refined_estimates(real, imag, codes)
        taps = self.estimate(REFINED, est_real, est_imag)

        zero = [(0, 0)] * TAPS
        for user in range(USERS):
            present = (mask >> user) & 1
            user_taps = [taps[antenna][user] if present else zero for antenna in range(ANTENNAS)]
            self.covariance[user] = covariance_update(self.covariance[user], user_taps, self.config.cov_shift)

        valid = 0
        paths = []
        norms = []
        for user in range(USERS):
            norms.append(largest_part(power_step(self.covariance[user], self.vectors[user])))
            vector, ok, path = direction_update(self.covariance[user], self.vectors[user], self.config.dir_floor)
            self.vectors[user] = vector
            valid |= int(ok) << user
            paths.append(path)
        self.last["paths"] = paths
        self.last["norms"] = norms
        self.last["valid"] = valid

        words = [record_header(slot, REFINED, mask)] + record_taps(taps) + record_vectors(self.vectors)
        words.append(record_trailer(valid, mask, slot))
        assert len(words) == REFINED_RECORD_WORDS
        return flag_last(words)


def run_case(config, sample_words, decisions):
    # decisions: one list of 23 words per slot, or None for a slot that is not refined
    tracker = Tracker(config)
    records = []
    trace = []
    for slot, slot_decisions in enumerate(decisions):
        real, imag = unpack_samples(sample_words[slot * SLOT_CHIPS:(slot + 1) * SLOT_CHIPS])
        records.extend(tracker.midamble_run(slot, real, imag))
        entry = {"midamble": tracker.last}
        if slot_decisions is not None:
            assert slot_decisions[0] & 0xFFFF == slot & 0xFFFF
            records.extend(tracker.refined_run(real, imag, slot_decisions))
            entry["refined"] = tracker.last
            entry["vectors"] = [list(vector) for vector in tracker.vectors]
        trace.append(entry)
    return records, trace
