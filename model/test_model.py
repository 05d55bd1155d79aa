import random

import numpy as np
import pytest

import make_cases
import sct_model as model


def power_of_j(exponent):
    return [1, 1j, -1, -1j][exponent % 4]


def empty_slot():
    shape = (model.SLOT_CHIPS, model.ANTENNAS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)


def put(real, imag, chip, antenna, value):
    real[chip, antenna] += int(value.real)
    imag[chip, antenna] += int(value.imag)


def random_config(seed):
    generator = random.Random(seed)
    return model.Config(0x20, 3, 0x10, generator.getrandbits(16), [generator.getrandbits(32) for _ in range(4)])


def random_symbols(seed):
    generator = random.Random(seed)
    return [[generator.randrange(4) for _ in range(model.SYMBOLS)] for _ in range(model.USERS)]


# code chips

def test_data_exponent_by_hand():
    # user 3, chip 5, symbol 2, scramble bit 5 set: ovsf(3, 5) = 1, so the code bit is 0
    assert model.data_exponent(3, 5, 2, 1 << 5) == 3
    assert model.data_exponent(3, 5, 2, 0) == 1
    assert model.data_exponent(0, 16, 1, 0) == 1
    assert model.data_exponent(15, 15, 0, 0) == 3


def test_midamble_exponent_by_hand():
    config = model.Config(midamble=(0b10, 0, 0, 1 << 31))
    assert model.midamble_exponent(0, 0, config) == 0
    assert model.midamble_exponent(0, 1, config) == 3
    assert model.midamble_exponent(0, 127, config) == 1
    assert model.midamble_exponent(15, 7, config) == 1


def test_walsh_codes_orthogonal():
    scramble = 0xB5C3
    for symbol in range(4):
        for first in range(model.USERS):
            for second in range(model.USERS):
                total = sum(power_of_j(model.data_exponent(first, n, symbol, scramble))
                            * power_of_j(model.data_exponent(second, n, symbol, scramble)).conjugate()
                            for n in range(16, 32))
                assert total == (16 if first == second else 0)


def test_midamble_users_are_shifts():
    config = random_config(3)
    codes = model.midamble_exponents(config)
    for user in range(model.USERS - 1):
        for n in range(model.MID_WINDOW_CHIPS):
            assert codes[user + 1, n] % 4 == codes[user, (n + 8) % model.MID_WINDOW_CHIPS] % 4


def test_lane_sign_and_swap():
    real, imag = empty_slot()
    real[0, 0] = 3
    imag[0, 0] = 5
    expected = {0: (3, 5), 1: (5, -3), 2: (-3, -5), 3: (-5, 3)}
    for symbol, value in expected.items():
        symbols = [[symbol] * model.SYMBOLS for _ in range(model.USERS)]
        est_real, est_imag = model.refined_estimates(real, imag, model.data_exponents(symbols, 0))
        assert (est_real[0, 0, 0], est_imag[0, 0, 0]) == value


# estimates

def test_midamble_single_path_scaled_by_128():
    config = random_config(11)
    codes = model.midamble_exponents(config)
    for user, delay in [(0, 0), (6, 3), (15, 7)]:
        gains = [complex(40 - 9 * a, 3 * a - 17) for a in range(model.ANTENNAS)]
        real, imag = empty_slot()
        for chip in range(352, 496):
            code = power_of_j(codes[user, (chip - model.MID_WINDOW_START) % model.MID_WINDOW_CHIPS])
            for antenna, gain in enumerate(gains):
                put(real, imag, chip + delay, antenna, gain * code)
        est_real, est_imag = model.midamble_estimates(real, imag, codes)
        for antenna, gain in enumerate(gains):
            assert est_real[antenna, user, delay] == 128 * gain.real
            assert est_imag[antenna, user, delay] == 128 * gain.imag


def test_refined_single_path_scaled_by_704():
    config = random_config(12)
    symbols = random_symbols(12)
    codes = model.data_exponents(symbols, config.scramble)
    for user, delay in [(1, 0), (9, 5), (14, 7)]:
        gains = [complex(25 * a - 90, 60 - 11 * a) for a in range(model.ANTENNAS)]
        real, imag = empty_slot()
        for field, start in enumerate(model.FIELD_STARTS):
            for n in range(model.FIELD_CHIPS):
                code = power_of_j(codes[user, field, n])
                for antenna, gain in enumerate(gains):
                    put(real, imag, start + n + delay, antenna, gain * code)
        est_real, est_imag = model.refined_estimates(real, imag, codes)
        for antenna, gain in enumerate(gains):
            assert est_real[antenna, user, delay] == 704 * gain.real
            assert est_imag[antenna, user, delay] == 704 * gain.imag


def test_aligned_users_do_not_interfere():
    config = random_config(13)
    symbols = random_symbols(13)
    codes = model.data_exponents(symbols, config.scramble)
    gains = {2: complex(300, -100), 7: complex(-50, 220), 13: complex(8, 8)}
    real, imag = empty_slot()
    for user, gain in gains.items():
        for field, start in enumerate(model.FIELD_STARTS):
            for n in range(model.FIELD_CHIPS):
                put(real, imag, start + n + 4, 3, gain * power_of_j(codes[user, field, n]))
    est_real, est_imag = model.refined_estimates(real, imag, codes)
    for user in range(model.USERS):
        gain = gains.get(user, 0)
        assert complex(est_real[3, user, 4], est_imag[3, user, 4]) == 704 * gain


def test_estimates_match_direct_sums():
    config = random_config(14)
    symbols = random_symbols(14)
    generator = np.random.default_rng(14)
    real = generator.integers(-2048, 2048, (model.SLOT_CHIPS, model.ANTENNAS))
    imag = generator.integers(-2048, 2048, (model.SLOT_CHIPS, model.ANTENNAS))
    data = model.data_exponents(symbols, config.scramble)
    midamble = model.midamble_exponents(config)
    refined_real, refined_imag = model.refined_estimates(real, imag, data)
    mid_real, mid_imag = model.midamble_estimates(real, imag, midamble)
    for antenna, user, tap in [(0, 0, 0), (7, 15, 7), (2, 9, 3), (5, 4, 6)]:
        def sample(chip):
            return complex(int(real[chip, antenna]), int(imag[chip, antenna]))

        refined = sum(sample(start + n + tap) * power_of_j(data[user, field, n]).conjugate()
                      for field, start in enumerate(model.FIELD_STARTS) for n in range(model.FIELD_CHIPS))
        mid = sum(sample(368 + (n + tap) % 128) * power_of_j(midamble[user, n]).conjugate() for n in range(128))
        assert complex(refined_real[antenna, user, tap], refined_imag[antenna, user, tap]) == refined
        assert complex(mid_real[antenna, user, tap], mid_imag[antenna, user, tap]) == mid


# thresholding

def test_high_part_floors():
    values = np.array([-1, -256, -257, 255, 256, (1 << 23) - 1, -(1 << 23)])
    assert list(model.high_part(values)) == [-1, -1, -2, 0, 1, 32767, -32768]


def power_grid(powers):
    # every antenna gets the same estimates, one per listed power, the rest zero
    squares = {0: (0, 0), 197: (14, 1), 200: (14, 2), 202: (11, 9)}
    est_real = np.zeros((model.ANTENNAS, model.USERS, model.TAPS), dtype=np.int64)
    est_imag = np.zeros_like(est_real)
    for index, power in enumerate(powers):
        i_part, q_part = squares[power]
        est_real[:, 0, index] = -(i_part << 8)
        est_imag[:, 0, index] = q_part << 8
    return est_real, est_imag


def test_threshold_boundary():
    est_real, est_imag = power_grid([197, 200, 202])
    kept_real, kept_imag, kept, noise = model.threshold(est_real, est_imag, [160] * 8, 0x14)
    assert list(kept[0, 0, :3]) == [False, True, True]
    assert kept_real[0, 0, 0] == 0 and kept_imag[0, 0, 0] == 0
    assert kept_real[0, 0, 1] == -(14 << 8)
    assert noise == [(197 + 200 + 202) // 128] * 8

    # (161 x 1.25) floors to 201, which drops 200, and (162 x 1.25) floors to 202, which keeps 202
    _, _, kept, _ = model.threshold(est_real, est_imag, [161] * 8, 0x14)
    assert list(kept[0, 0, :3]) == [False, False, True]
    _, _, kept, _ = model.threshold(est_real, est_imag, [162] * 8, 0x14)
    assert list(kept[0, 0, :3]) == [False, False, True]


def test_threshold_first_run_keeps_all():
    est_real, est_imag = power_grid([0, 197])
    _, _, kept, _ = model.threshold(est_real, est_imag, [0] * 8, 0xFF)
    assert kept.all()


def test_noise_kept_per_kind():
    config = model.Config(thresh=0xFF)
    tracker = model.Tracker(config)
    generator = np.random.default_rng(5)
    real = generator.integers(-500, 500, (model.SLOT_CHIPS, model.ANTENNAS))
    imag = generator.integers(-500, 500, (model.SLOT_CHIPS, model.ANTENNAS))
    tracker.midamble_run(0, real, imag)
    assert tracker.noise[model.REFINED] == [0] * 8
    midamble_noise = list(tracker.noise[model.MIDAMBLE])
    assert min(midamble_noise) > 0

    decisions = model.pack_decisions(0, 0xFFFF, random_symbols(5))
    tracker.refined_run(real, imag, decisions)
    assert tracker.last["kept"].all()
    assert tracker.noise[model.MIDAMBLE] == midamble_noise

    tracker.midamble_run(1, real, imag)
    assert tracker.last["threshold_noise"] == midamble_noise
    assert not tracker.last["kept"].all()


# covariance

def taps_with(values):
    taps = [[(0, 0)] * model.TAPS for _ in range(model.ANTENNAS)]
    for (antenna, tap), value in values.items():
        taps[antenna][tap] = value
    return taps


def test_covariance_by_hand():
    entries = {entry: (0, 0) for entry in model.ENTRIES}
    entries[(0, 0)] = (5000, 0)
    entries[(0, 1)] = (-77, 33)
    entries[(1, 1)] = (8, 0)
    entries[(2, 7)] = (-1, 1)
    taps = taps_with({(0, 0): (1000, -300), (1, 0): (-200, 700), (0, 1): (50, 60)})
    updated = model.covariance_update(entries, taps, 3)
    assert updated[(0, 0)] == (5445, 0)
    assert updated[(0, 1)] == (-468, -596)
    assert updated[(1, 1)] == (524, 0)
    assert updated[(2, 7)] == (0, 1)
    assert all(updated[entry] == (0, 0) for entry in model.ENTRIES
               if entry not in [(0, 0), (0, 1), (1, 1), (2, 7)])


def test_covariance_saturates():
    entries = {entry: (0, 0) for entry in model.ENTRIES}
    entries[(3, 3)] = (8388000, 0)
    entries[(3, 4)] = (-8388000, 0)
    taps = taps_with({(3, 0): (20000, 20000), (4, 0): (-20000, -20000)})
    updated = model.covariance_update(entries, taps, 15)
    assert updated[(3, 3)] == (8388607, 0)
    assert updated[(3, 4)] == (-8388608, 0)


def test_covariance_forgets_fully_at_shift_zero():
    entries = {entry: (1234, -56) for entry in model.ENTRIES}
    taps = taps_with({(0, 0): (2048, 0)})
    updated = model.covariance_update(entries, taps, 0)
    assert updated[(0, 0)] == (4096, 0)
    assert updated[(5, 6)] == (0, 0)


def test_covariance_entry_order():
    assert model.ENTRIES[:9] == [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (0, 6), (0, 7), (1, 1)]
    assert model.ENTRIES[-1] == (7, 7) and len(model.ENTRIES) == 36


# direction tracking

def covariance_of(values):
    entries = {entry: (0, 0) for entry in model.ENTRIES}
    entries.update(values)
    return entries


def test_normalise_by_hand():
    vector, valid, path = model.direction_update(covariance_of({(0, 0): (1000, 0)}), model.start_vector(), 16)
    assert vector == [(16383, 0)] + [(0, 0)] * 7
    assert valid and path == model.TRACKED

    vector, valid, _ = model.direction_update(covariance_of({(0, 0): (1, 0)}), model.start_vector(), 1)
    assert vector[0] == (16384, 0) and valid

    entries = covariance_of({(0, 0): (3, 0), (0, 1): (0, -2), (1, 1): (5, 0)})
    start = [(16384, 0), (0, -16384)] + [(0, 0)] * 6
    vector, valid, _ = model.direction_update(entries, start, 1)
    assert vector[:2] == [(5461, 0), (0, -16384)]

    start = [(16384, 0), (0, 16384)] + [(0, 0)] * 6
    vector, valid, _ = model.direction_update(entries, start, 1)
    assert vector[:2] == [(11702, 0), (0, 16383)]


def test_below_floor_keeps_vector():
    start = [(1000 * a, -7 * a) for a in range(model.ANTENNAS)]
    vector, valid, path = model.direction_update(covariance_of({(0, 0): (1, 0)}), start, 2)
    assert vector == start and not valid and path == model.KEPT

    vector, valid, path = model.direction_update(covariance_of({}), start, 0)
    assert vector == start and not valid and path == model.KEPT


def alternating_covariance(scale):
    return covariance_of({(i, j): (scale * (-1) ** (i + j), 0) for i, j in model.ENTRIES})


def test_restart_from_strongest_antenna():
    ones = [(16384, 0)] * model.ANTENNAS
    entries = alternating_covariance(100)
    vector, valid, path = model.direction_update(entries, ones, 16)
    assert path == model.RESTARTED and valid
    assert vector == [(16383, 0), (-16384, 0)] * 4

    vector, valid, path = model.direction_update(entries, vector, 16)
    assert path == model.TRACKED and valid

    entries[(3, 3)] = (101, 0)
    vector, _, path = model.direction_update(entries, ones, 16)
    assert path == model.RESTARTED
    assert vector[3] == (16383, 0) and vector[2] == (-16222, 0)

    vector, valid, path = model.direction_update(alternating_covariance(15), ones, 16)
    assert vector == ones and not valid and path == model.KEPT


def test_restart_through_tracker():
    config = model.Config(thresh=0, cov_shift=0, dir_floor=64)
    tracker = model.Tracker(config)
    tracker.vectors[4] = [(16384, 0)] * model.ANTENNAS
    real, imag = empty_slot()
    symbols = random_symbols(21)
    codes = model.data_exponents(symbols, 0)
    for field, start in enumerate(model.FIELD_STARTS):
        for n in range(model.FIELD_CHIPS):
            for antenna in range(model.ANTENNAS):
                value = (-1) ** antenna * complex(256, 256) * power_of_j(codes[4, field, n])
                put(real, imag, start + n, antenna, value)
    records = tracker.refined_run(real, imag, model.pack_decisions(0, 1 << 4, symbols))
    assert tracker.last["paths"][4] == model.RESTARTED
    assert tracker.last["valid"] == 1 << 4
    vector = tracker.vectors[4]
    assert all((real > 16000) == (antenna % 2 == 0) and abs(real) > 16000 for antenna, (real, _) in enumerate(vector))
    assert records[257 + 8] == model.pack_parts(vector[:4])
    assert records[257 + 9] == model.pack_parts(vector[4:])
    assert records[289] & 0xFFFF == 1 << 4


def test_absent_user_decays():
    shift = 3
    taps = [[((-1) ** tap * (900 - 40 * antenna), 300 + 20 * tap) if tap < 3 else (0, 0)
             for tap in range(model.TAPS)] for antenna in range(model.ANTENNAS)]
    silent = [[(0, 0)] * model.TAPS for _ in range(model.ANTENNAS)]
    entries = covariance_of({})
    vector = model.start_vector()
    for _ in range(4):
        entries = model.covariance_update(entries, taps, shift)
        vector, valid, _ = model.direction_update(entries, vector, 128)
    assert valid

    history = []
    for _ in range(100):
        previous = entries
        entries = model.covariance_update(entries, silent, shift)
        for entry in model.ENTRIES:
            assert abs(entries[entry][0]) <= abs(previous[entry][0])
            assert abs(entries[entry][1]) <= abs(previous[entry][1])
        vector, valid, path = model.direction_update(entries, vector, 128)
        history.append((vector, valid))

    # positive parts stop below 2^s, since the shift floors
    for real, imag in entries.values():
        assert 0 <= real < 1 << shift and 0 <= imag < 1 << shift
    first_invalid = [valid for _, valid in history].index(False)
    assert 5 < first_invalid < 90
    assert all(not valid and vector == history[first_invalid][0] for vector, valid in history[first_invalid:])


# records and framing

def test_sample_word_layout():
    real = np.zeros((1, model.ANTENNAS), dtype=np.int64)
    imag = np.zeros((1, model.ANTENNAS), dtype=np.int64)
    real[0, 2] = -1
    imag[0, 2] = 5
    real[0, 7] = -2048
    imag[0, 7] = 2047
    word = model.pack_samples(real, imag)[0]
    assert word == (0x005FFF << 48) | (0x7FF800 << 168)
    back_real, back_imag = model.unpack_samples([word])
    assert (back_real == real).all() and (back_imag == imag).all()


def test_decision_word_layout():
    symbols = [[0] * model.SYMBOLS for _ in range(model.USERS)]
    symbols[3][5] = 2
    symbols[15][0] = 3
    words = model.pack_decisions(0x1234, 0xA5A5, symbols)
    assert words[0] == 0xA5A51234
    assert words[3] == 2 << 38
    assert words[1] == 3 << 30
    assert model.unpack_decisions(words) == (0x1234, 0xA5A5, symbols)


def test_record_layout():
    assert model.record_header(0x1234, 1, 0xBEEF) == 0xBEEF00011234
    assert model.record_trailer(0x0F0F, 0xFFFF, 0x0102) == 0x0102FFFF0F0F
    assert model.pack_parts([(1, -1), (-32768, 32767), (0, 0), (0x1234, 0)]) == \
        (0xFFFF0001 | 0x7FFF8000 << 32 | 0x1234 << 96)

    tracker = model.Tracker(model.Config())
    real, imag = empty_slot()
    real[368, 5] = 1000
    midamble = tracker.midamble_run(70000, real, imag)
    assert len(midamble) == 257
    assert midamble[0] == (70000 & 0xFFFF) | 0xFFFF << 32
    assert [word >> 128 for word in midamble] == [0] * 256 + [1]
    est_real, est_imag = tracker.last["estimates"]
    data = [word & ((1 << 128) - 1) for word in midamble]
    for user in range(model.USERS):
        for tap in range(model.TAPS):
            low = data[1 + 16 * user + 2 * tap]
            high = data[2 + 16 * user + 2 * tap]
            assert low == 0
            assert high & ~(0xFFFFFFFF << 32) == 0
            assert signed_part(high, 32) == int(est_real[5, user, tap]) >> 8
            assert signed_part(high, 48) == int(est_imag[5, user, tap]) >> 8
            assert signed_part(high, 32) != 0 or signed_part(high, 48) != 0

    decisions = model.pack_decisions(9, 0x0003, random_symbols(9))
    refined = tracker.refined_run(real, imag, decisions)
    assert len(refined) == 290
    assert refined[0] == 9 | 1 << 16 | 0x0003 << 32
    assert [word >> 128 for word in refined] == [0] * 289 + [1]
    assert refined[257 + 2 * 7] == 16384 and refined[257 + 2 * 7 + 1] == 0
    assert refined[289] == 0x0003 << 16 | 9 << 32 | 1 << 128


def signed_part(word, position):
    return model.signed(word >> position, 16)


def test_run_order_and_counts():
    config = model.Config()
    real, imag = empty_slot()
    sample_words = model.pack_samples(np.tile(real, (3, 1)), np.tile(imag, (3, 1)))
    decisions = [model.pack_decisions(0, 1, random_symbols(1)), None, model.pack_decisions(2, 1, random_symbols(2))]
    records, _ = model.run_case(config, sample_words, decisions)
    assert len(records) == 3 * 257 + 2 * 290
    starts = [0, 257, 547, 804, 1061]
    assert [(records[i] & 0x1FFFF) for i in starts] == [0, 1 << 16 | 0, 1, 2, 1 << 16 | 2]


# committed vectors

@pytest.mark.parametrize("index", range(len(make_cases.CASES)))
def test_cases_match_generator(index):
    name, builder = make_cases.CASES[index]
    scene, trace, clipped, files = make_cases.simulate(index, builder)
    directory = make_cases.CASES_DIR / name
    for file_name, (values, digits) in files.items():
        path = directory / file_name
        assert path.exists(), f"{path} missing, run make_cases.py"
        assert path.read_text() == make_cases.hex_text(values, digits), f"{path} is stale"
    if name == "dir_restart":
        make_cases.check_dir_restart(scene, trace)
    if name == "threshold":
        make_cases.check_threshold(trace)
    if name == "levels":
        make_cases.check_levels(scene, trace, clipped)
