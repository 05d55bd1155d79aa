import cmath
import math
import pathlib
import sys

import numpy as np

import sct_model as model

SEED = 20240611
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# gains are held as integers at 2^8 times the sample scale, so the stream is exact
GAIN_SCALE = 256


class Scene:
    def __init__(self, slots, config, noise):
        self.slots = slots
        self.config = config
        self.noise = noise
        self.present = [0] * slots
        self.decided = [False] * slots
        self.silent = []
        self.exact_slot = None
        self.gains = [np.zeros((model.USERS, model.ANTENNAS, model.TAPS), dtype=complex) for _ in range(slots)]


def steering(angle):
    return [cmath.exp(1j * math.pi * antenna * math.sin(angle)) for antenna in range(model.ANTENNAS)]


def place_user(scene, slot, user, amplitude, direction, delays, powers, phases):
    total = sum(powers)
    for delay, power, phase in zip(delays, powers, phases):
        path = amplitude * math.sqrt(power / total) * cmath.exp(1j * phase)
        for antenna in range(model.ANTENNAS):
            scene.gains[slot][user, antenna, delay] = path * direction[antenna]
    scene.present[slot] |= 1 << user


def random_midamble(rng):
    bits = rng.integers(0, 2, model.MID_WINDOW_CHIPS)
    return [sum(int(bits[32 * word + i]) << i for i in range(32)) for word in range(4)]


def random_config(rng, thresh, cov_shift, dir_floor):
    return model.Config(thresh, cov_shift, dir_floor, int(rng.integers(0, 1 << 16)), random_midamble(rng))


# scenes

def workload(rng):
    scene = Scene(4, random_config(rng, 0x20, 3, 0x100), noise=16.0)
    for user in range(model.USERS):
        amplitude = rng.uniform(90.0, 130.0)
        direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
        count = int(rng.integers(1, model.TAPS + 1))
        delays = sorted(int(d) for d in rng.choice(model.TAPS, count, replace=False))
        powers = [math.exp(-0.5 * position) for position in range(count)]
        phases = rng.uniform(0.0, 2 * math.pi, count)
        for slot in range(scene.slots):
            place_user(scene, slot, user, amplitude, direction, delays, powers, phases)
    scene.decided = [True, True, True, False]
    return scene


RESTART_USER = 5
JOINING_USER = 9
LEAVING_USER = 12


def dir_restart(rng):
    # a forgetting shift of 0 lets an absent user's covariance fall to zero in one slot
    scene = Scene(4, random_config(rng, 0x40, 0, 0x400), noise=1.0)
    amplitude = 400.0 * math.sqrt(2.0)
    delay = 2
    old_direction = [1.0] * model.ANTENNAS
    new_direction = [(-1.0) ** antenna for antenna in range(model.ANTENNAS)]
    joining_direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
    leaving_direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
    phase = math.pi / 4

    place_user(scene, 0, RESTART_USER, amplitude, old_direction, [delay], [1.0], [phase])
    place_user(scene, 0, LEAVING_USER, amplitude, leaving_direction, [delay], [1.0], [rng.uniform(0.0, 2 * math.pi)])
    joining_phase = rng.uniform(0.0, 2 * math.pi)
    for slot in range(1, scene.slots):
        place_user(scene, slot, JOINING_USER, amplitude, joining_direction, [delay], [1.0], [joining_phase])
    for slot in range(2, scene.slots):
        place_user(scene, slot, RESTART_USER, amplitude, new_direction, [delay], [1.0], [phase])
    scene.decided = [True] * scene.slots
    return scene


THRESHOLD_USERS = (0, 2, 5, 7, 11, 14)


def threshold(rng):
    scene = Scene(2, random_config(rng, 0x80, 2, 0x100), noise=12.0)
    for user in THRESHOLD_USERS:
        amplitude = rng.uniform(150.0, 250.0)
        direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
        count = int(rng.integers(1, 4))
        delays = sorted(int(d) for d in rng.choice(model.TAPS, count, replace=False))
        powers = [1.0, 0.3, 0.05][:count]
        phases = rng.uniform(0.0, 2 * math.pi, count)
        for slot in range(scene.slots):
            if slot == 0 or user != THRESHOLD_USERS[-1]:
                place_user(scene, slot, user, amplitude, direction, delays, powers, phases)
    scene.decided = [True] * scene.slots
    return scene


LEVELS_USERS = ((1, 9.0), (4, 14.0), (6, 22.0), (10, 30.0), (13, 40.0), (15, 55.0))
CLIPPED_USER = 8


def levels(rng):
    # weak users give covariance entries of a few units, which DIR_FLOOR 1 still tracks. Antenna 0
    # is silent, so the first update of every user finds R w = 0 and restarts.
    scene = Scene(4, random_config(rng, 0x10, 0, 1), noise=1.0)
    scene.silent = [0]
    scene.exact_slot = 1
    for user, amplitude in LEVELS_USERS:
        direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
        count = int(rng.integers(1, 4))
        delays = sorted(int(d) for d in rng.choice(model.TAPS, count, replace=False))
        powers = [math.exp(-0.5 * position) for position in range(count)]
        phases = rng.uniform(0.0, 2 * math.pi, count)
        for slot in range(scene.slots):
            place_user(scene, slot, user, amplitude, direction, delays, powers, phases)

    # far above full scale from slot 2, so most samples are clipped to -2048 or 2047, and the
    # noise estimates of slot 2 zero the weak users in slot 3
    direction = steering(rng.uniform(-math.pi / 3, math.pi / 3))
    phases = rng.uniform(0.0, 2 * math.pi, 2)
    for slot in range(2, scene.slots):
        place_user(scene, slot, CLIPPED_USER, 6000.0, direction, [0, 5], [1.0, 0.5], phases)
    scene.decided = [True] * scene.slots
    return scene


CASES = [("workload", workload), ("dir_restart", dir_restart), ("threshold", threshold), ("levels", levels)]


# transmitter and channel

def transmit(scene, rng, config):
    chips = scene.slots * model.SLOT_CHIPS
    real = np.zeros((model.USERS, chips), dtype=np.int64)
    imag = np.zeros((model.USERS, chips), dtype=np.int64)
    unit_real = np.array([1, 0, -1, 0], dtype=np.int64)
    unit_imag = np.array([0, 1, 0, -1], dtype=np.int64)
    midamble = model.midamble_exponents(config)
    symbols = []
    for slot in range(scene.slots):
        slot_symbols = rng.integers(0, 4, (model.USERS, model.SYMBOLS))
        codes = model.data_exponents(slot_symbols, config.scramble)
        mask = scene.present[slot]
        # absent users are reported as symbol 0
        symbols.append([[int(d) for d in slot_symbols[user]] if (mask >> user) & 1 else [0] * model.SYMBOLS
                        for user in range(model.USERS)])
        base = slot * model.SLOT_CHIPS
        for user in range(model.USERS):
            if not (mask >> user) & 1:
                continue
            exponents = np.zeros(model.SLOT_CHIPS, dtype=np.int64)
            active = np.zeros(model.SLOT_CHIPS, dtype=bool)
            for field, start in enumerate(model.FIELD_STARTS):
                exponents[start:start + model.FIELD_CHIPS] = codes[user, field]
                active[start:start + model.FIELD_CHIPS] = True
            # the 144-chip midamble is the window code extended cyclically by 16 chips
            for chip in range(model.FIELD_CHIPS, model.FIELD_STARTS[1]):
                exponents[chip] = midamble[user, (chip - model.MID_WINDOW_START) % model.MID_WINDOW_CHIPS]
                active[chip] = True
            real[user, base:base + model.SLOT_CHIPS] = np.where(active, unit_real[exponents], 0)
            imag[user, base:base + model.SLOT_CHIPS] = np.where(active, unit_imag[exponents], 0)
    return real, imag, symbols


def receive(scene, rng, chip_real, chip_imag):
    chips = scene.slots * model.SLOT_CHIPS
    acc_real = np.zeros((chips, model.ANTENNAS), dtype=np.int64)
    acc_imag = np.zeros((chips, model.ANTENNAS), dtype=np.int64)
    pad = model.TAPS - 1
    padded_real = np.concatenate([np.zeros((model.USERS, pad), dtype=np.int64), chip_real], axis=1)
    padded_imag = np.concatenate([np.zeros((model.USERS, pad), dtype=np.int64), chip_imag], axis=1)
    for slot in range(scene.slots):
        base = slot * model.SLOT_CHIPS
        span = slice(base, base + model.SLOT_CHIPS)
        for user in range(model.USERS):
            for delay in range(model.TAPS):
                gains = scene.gains[slot][user, :, delay]
                if not np.any(gains):
                    continue
                gain_real = np.array([round(GAIN_SCALE * g.real) for g in gains], dtype=np.int64)
                gain_imag = np.array([round(GAIN_SCALE * g.imag) for g in gains], dtype=np.int64)
                x_real = padded_real[user, base + pad - delay:base + pad - delay + model.SLOT_CHIPS][:, None]
                x_imag = padded_imag[user, base + pad - delay:base + pad - delay + model.SLOT_CHIPS][:, None]
                acc_real[span] += gain_real * x_real - gain_imag * x_imag
                acc_imag[span] += gain_real * x_imag + gain_imag * x_real
    noise_scale = scene.noise * GAIN_SCALE
    acc_real += np.rint(rng.normal(0.0, noise_scale, acc_real.shape)).astype(np.int64)
    acc_imag += np.rint(rng.normal(0.0, noise_scale, acc_imag.shape)).astype(np.int64)
    acc_real[:, scene.silent] = 0
    acc_imag[:, scene.silent] = 0
    real = (acc_real + GAIN_SCALE // 2) >> 8
    imag = (acc_imag + GAIN_SCALE // 2) >> 8
    clipped = int(np.sum((real < -2048) | (real > 2047)) + np.sum((imag < -2048) | (imag > 2047)))
    return np.clip(real, -2048, 2047), np.clip(imag, -2048, 2047), clipped


# thresholds met exactly

def threshold_hits(run, thresh):
    # taps whose power equals the threshold, and taps one below it
    power = model.tap_power(*run["raw"])
    equal = 0
    below = 0
    for antenna, noise in enumerate(run["threshold_noise"]):
        limit = (noise * thresh) >> 4
        if limit > 0:
            equal += int(np.sum(power[antenna] == limit))
            below += int(np.sum(power[antenna] == limit - 1))
    return equal, below


def exact_threshold(entry):
    # noise and powers do not depend on THRESH, so it can be chosen after the run: the value
    # nearest 1.0 at which both runs of the slot have a tap exactly at the threshold
    runs = [entry["midamble"], entry["refined"]]
    for thresh in sorted(range(1, 256), key=lambda value: (abs(value - 0x10), value)):
        hits = [threshold_hits(run, thresh) for run in runs]
        if all(equal > 0 for equal, _ in hits) and any(below > 0 for _, below in hits):
            return thresh
    raise ValueError("no THRESH puts a tap exactly at its threshold")


# case files

def simulate(seed_index, scene_builder):
    rng = np.random.default_rng([SEED, seed_index])
    scene = scene_builder(rng)
    chip_real, chip_imag, symbols = transmit(scene, rng, scene.config)
    real, imag, clipped = receive(scene, rng, chip_real, chip_imag)
    sample_words = model.pack_samples(real, imag)

    decisions = []
    for slot in range(scene.slots):
        if scene.decided[slot]:
            decisions.append(model.pack_decisions(slot, scene.present[slot], symbols[slot]))
        else:
            decisions.append(None)
    records, trace = model.run_case(scene.config, sample_words, decisions)
    if scene.exact_slot is not None:
        scene.config.thresh = exact_threshold(trace[scene.exact_slot])
        records, trace = model.run_case(scene.config, sample_words, decisions)

    files = {
        "config.hex": (scene.config.words(), 8),
        "samples.hex": (sample_words, 48),
        "decisions.hex": ([word for slot in decisions if slot for word in slot], 16),
        "decided.hex": ([int(flag) for flag in scene.decided], 2),
        "records.hex": (records, 33),
        "counts.hex": ([scene.slots, len(records)], 8),
    }
    return scene, trace, clipped, files


def hex_text(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(name, files):
    directory = CASES_DIR / name
    directory.mkdir(parents=True, exist_ok=True)
    for file_name, (values, digits) in files.items():
        (directory / file_name).write_text(hex_text(values, digits))


def zeroed(run):
    return int(np.sum(~run["kept"]))


def describe(run, paths):
    kept = run["kept"]
    return (f"zeroed {zeroed(run)}/1024 (paths kept {int(np.sum(kept & paths))}/{int(np.sum(paths))}, "
            f"others kept {int(np.sum(kept & ~paths))})")


def summary(name, scene, trace, clipped):
    lines = [f"{name}: {scene.slots} slots, {clipped} clipped samples"]
    for slot, entry in enumerate(trace):
        paths = np.abs(scene.gains[slot]).transpose(1, 0, 2) > 0
        text = f"  slot {slot}: midamble {describe(entry['midamble'], paths)}"
        if "refined" in entry:
            refined = entry["refined"]
            text += f", refined {describe(refined, paths)}, valid {refined['valid']:04x}"
            restarted = [user for user, path in enumerate(refined["paths"]) if path == model.RESTARTED]
            if restarted:
                text += f", restarted {restarted}"
        lines.append(text)
    return "\n".join(lines)


def check_dir_restart(scene, trace):
    paths = [entry["refined"]["paths"] for entry in trace]
    valid = [entry["refined"]["valid"] for entry in trace]
    assert [p[RESTART_USER] for p in paths] == [model.TRACKED, model.KEPT, model.RESTARTED, model.TRACKED]
    assert [p[JOINING_USER] for p in paths] == [model.KEPT, model.TRACKED, model.TRACKED, model.TRACKED]
    assert [p[LEAVING_USER] for p in paths] == [model.TRACKED, model.KEPT, model.KEPT, model.KEPT]
    assert all(v == scene.present[slot] for slot, v in enumerate(valid))

    old = trace[0]["vectors"][RESTART_USER]
    assert all(abs(real - 16384) < 256 and abs(imag) < 256 for real, imag in old)
    assert trace[1]["vectors"][RESTART_USER] == old
    new = trace[2]["vectors"][RESTART_USER]
    signs = {(real > 0) == (antenna % 2 == 0) for antenna, (real, imag) in enumerate(new)}
    assert len(signs) == 1 and all(abs(real) > 14000 for real, imag in new)
    assert trace[3]["vectors"][LEAVING_USER] == trace[0]["vectors"][LEAVING_USER]


def check_threshold(trace):
    assert zeroed(trace[0]["midamble"]) == 0 and zeroed(trace[0]["refined"]) == 0
    assert zeroed(trace[1]["midamble"]) > 0 and zeroed(trace[1]["refined"]) > 0
    kept = trace[1]["refined"]["kept"]
    assert np.any(kept) and not np.all(kept)


def check_levels(scene, trace, clipped):
    weak = [user for user, _ in LEVELS_USERS]
    paths = [entry["refined"]["paths"] for entry in trace]
    valid = [entry["refined"]["valid"] for entry in trace]
    assert all(paths[0][user] == model.RESTARTED for user in weak)
    assert all(paths[1][user] == model.TRACKED for user in weak)
    assert paths[2][CLIPPED_USER] == model.RESTARTED and paths[3][CLIPPED_USER] == model.TRACKED
    assert all(paths[3][user] == model.KEPT for user in weak)
    assert valid[:3] == scene.present[:3] and valid[3] == 1 << CLIPPED_USER

    # the products stay within a few bits of the normalised range, where every low bit counts
    largest = [entry["refined"]["norms"] for entry in trace]
    assert all(16 <= largest[1][user].bit_length() <= 21 for user in weak)
    assert all(largest[0][user] == 0 for user in weak)

    for kind in ("midamble", "refined"):
        equal, _ = threshold_hits(trace[1][kind], scene.config.thresh)
        assert equal > 0
    assert clipped > 0


def main():
    total = 0
    for index, (name, builder) in enumerate(CASES):
        scene, trace, clipped, files = simulate(index, builder)
        write_case(name, files)
        if name == "dir_restart":
            check_dir_restart(scene, trace)
        if name == "threshold":
            check_threshold(trace)
        if name == "levels":
            check_levels(scene, trace, clipped)
        print(summary(name, scene, trace, clipped))
        total += sum(path.stat().st_size for path in (CASES_DIR / name).iterdir())
    print(f"total {total} bytes")
    if total >= 2 * 1024 * 1024:
        sys.exit("test vectors exceed 2 MB")


if __name__ == "__main__":
    main()
