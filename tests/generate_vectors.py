#!/usr/bin/env python3
import argparse
import dataclasses
import math
import random
import shutil
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.modulation_model import (  # noqa: E402
    EQUALIZER_LAG, SAMPLE_MAX, EngineConfig, clamp_runs, coefficient, rne, sat, saturation_flags, simulate,
)

MASK32 = 0xFFFFFFFF

CONTROL = 0x1004
FREQUENCY = 0x100C
PHASE = 0x1010
DEVIATION = 0x1014
AM_DEPTH = 0x1018
AM_CARRIER = 0x101C
OUTPUT_SHIFT = 0x1020
DELAY = 0x1024
CAL_LATENCY = 0x1028
CAL_STEP = 0x102C
XOVER = 0x1040
TAP = 0x1080

RUN = 1
PM_MODE = 2
CAL_ENABLE = 4
TABLE_SELECT = 8
CLEAR_SATURATION = 16

# word order of NAME.params.hex, mirrored by the P_* indices of the bench
HEADER = (
    "dds_count", "sdm_count", "setup_count", "table0", "table1", "control",
    "cal_mode", "cal_first", "cal_count", "cal_latency", "dds_tail", "sdm_tail",
    "extra_count", "dl_count", "aux_count", "candidate_dds_count", "candidate_sdm_count",
    "flag_horizon", "deviation_runs", "equalizer_runs", "equalizer_peak",
)

CAL_NONE = 0
CAL_FILE = 1
CAL_CLOSED = 2

TAIL_NONE = 0
TAIL_HOLD = 1

LOOP_REPLICA = (-0.015, 0.045, 0.17, 0.30)
OVERSHOOT = (-1 / 16, 1 / 8, 3 / 16, 1 / 4)
SMOOTH = (0.05, 0.10, 0.15, 0.20)

# beats past the horizon that the flag runs still cover, for the read windows of the bench
FLAG_MARGIN = 16
WORKLOAD_TAIL = 8192
CALIBRATION_TAIL = 512


def q17(value):
    return max(-(1 << 17), min((1 << 17) - 1, round(value * (1 << 17))))


def q19(value):
    return max(-(1 << 19), min((1 << 19) - 1, round(value * (1 << 19))))


def coefficients(values):
    return [q17(value) for value in values]


def pack(sample, slope=0):
    return ((sample & 0x3FFFF) << 14) | (slope & 0x3FFF)


def limit_slope(value):
    return max(-(1 << 13), min((1 << 13) - 1, value))


def sine_table(amplitude):
    samples = [q17(amplitude * math.sin(2 * math.pi * i / 256)) for i in range(256)]
    return [pack(samples[i], limit_slope(samples[(i + 1) % 256] - samples[i])) for i in range(256)]


def random_table(seed, amplitude):
    generator = random.Random(seed)
    samples = [q17(generator.uniform(-amplitude, amplitude)) for _ in range(256)]
    return [pack(samples[i], limit_slope(samples[(i + 1) % 256] - samples[i])) for i in range(256)]


def constant_table(sample):
    return [pack(sample)] * 256


def step_table(first, second):
    return [pack(first if i < 128 else second) for i in range(256)]


def ramp_table(start, step, slope):
    return [pack(sat(start + step * i, 18), slope) for i in range(256)]


def extreme_table(seed):
    generator = random.Random(seed)
    samples = ((1 << 17) - 1, -(1 << 17), (1 << 17) - 2, -(1 << 17) + 1, 0)
    slopes = ((1 << 13) - 1, -(1 << 13), 0, 1, -1)
    return [pack(generator.choice(samples), generator.choice(slopes)) for _ in range(256)]


def signed32(value):
    return value & MASK32


def reference_tap(taps):
    return (taps - 1) // 2


def shaped_taps(taps, shape):
    reference = reference_tap(taps)
    accumulators = [0] * taps
    for offset, value in shape.items():
        if 0 <= reference + offset < taps:
            accumulators[reference + offset] = q19(value)
    return accumulators


def unique_error(beat):
    return ((beat * 40503 + 12345) & 0xFFFF) - ((beat * 40503 + 12345) & 0x8000) * 2


def register_writes(config):
    writes = [
        (FREQUENCY, config.frequency), (PHASE, config.phase), (DEVIATION, config.deviation),
        (AM_DEPTH, config.am_depth), (AM_CARRIER, config.am_carrier), (OUTPUT_SHIFT, config.output_shift),
        (DELAY, config.delay), (CAL_LATENCY, config.cal_latency), (CAL_STEP, config.cal_step),
    ]
    writes += [(XOVER + 4 * k, value) for k, value in enumerate(config.xover)]
    if config.taps is not None:
        writes += [(TAP + 4 * k, value) for k, value in enumerate(config.taps)]
    writes.append((CONTROL, control_bits(config)))
    return [(address, signed32(value)) for address, value in writes]


def control_bits(config):
    return (PM_MODE if config.pm_mode else 0) | (TABLE_SELECT if config.table_select else 0)


def event_writes(name, value, control):
    if name == "frequency":
        return [(FREQUENCY, value)], control
    if name == "phase":
        return [(PHASE, value)], control
    if name == "deviation":
        return [(DEVIATION, value)], control
    if name == "am_depth":
        return [(AM_DEPTH, value)], control
    if name == "am_carrier":
        return [(AM_CARRIER, value)], control
    if name == "output_shift":
        return [(OUTPUT_SHIFT, value)], control
    if name == "delay":
        return [(DELAY, value)], control
    if name == "xover":
        return [(XOVER + 4 * k, code) for k, code in enumerate(value)], control
    if name == "tap":
        index, accumulator = value
        return [(TAP + 4 * index, accumulator)], control
    if name == "pm_mode":
        control = (control & ~PM_MODE) | (PM_MODE if value else 0)
        return [(CONTROL, control)], control
    if name == "table_select":
        control = (control & ~TABLE_SELECT) | (TABLE_SELECT if value else 0)
        return [(CONTROL, control)], control
    raise ValueError(f"no register write for {name}")


def closed_loop_error(reference, offset):
    output = offset - (1 << 32) if offset >> 31 else offset
    return sat(rne(reference - output, 2), 16)


def mean_magnitude(values):
    return sum(abs(value) for value in values) / max(len(values), 1)


class VectorSet:
    def __init__(self, taps, directory):
        self.taps = taps
        self.reference = reference_tap(taps)
        self.directory = directory
        self.tables = set()
        self.bytes = 0

    def write(self, name, words, digits):
        mask = (1 << (4 * digits)) - 1
        text = "// generated by tests/generate_vectors.py from the reference model\n"
        text += "".join(f"{word & mask:0{digits}x}\n" for word in words)
        (self.directory / name).write_text(text)
        self.bytes += len(text)

    def table(self, words):
        if words is None:
            return 0
        identity = zlib.crc32(b"".join(word.to_bytes(4, "little") for word in words)) | 1
        if identity not in self.tables:
            self.tables.add(identity)
            self.write(f"table_{identity:08x}.hex", words, 8)
        return identity

    def scenario(self, name, config, result, *, second_table=None, start=None, cal_mode=CAL_NONE,
                 cal_first=0, cal_words=(), dds=None, sdm=None, dds_tail=TAIL_NONE, sdm_tail=TAIL_NONE,
                 extra=(), dl=False, aux=(), candidate_dds=(), candidate_sdm=(), flags=None, horizon=None):
        if config.table_select:
            table0, table1 = second_table, config.table
        else:
            table0, table1 = config.table, second_table
        setup = register_writes(config)
        dds = [offset << 16 | amplitude for offset, amplitude in (result.dds if dds is None else dds)]
        sdm = list(result.sdm if sdm is None else sdm)
        if dl is True:
            dl = result.streams["dl"]
        dl_words = list(dl or [])
        if start is None:
            start = control_bits(config) | RUN
        flags = result if flags is None else flags
        if horizon is None:
            horizon = len(flags.deviation_clamped) - FLAG_MARGIN
        if horizon + FLAG_MARGIN > len(flags.deviation_clamped):
            raise ValueError(f"{name}: the flag horizon {horizon} needs {FLAG_MARGIN} more simulated beats")
        covered = horizon + FLAG_MARGIN
        deviation_runs = clamp_runs(flags.deviation_clamped[:covered])
        equalizer_runs = clamp_runs(flags.equalizer_clamped[:covered])
        # the largest equalizer output that any coefficients could give over these beats
        peak = config.equalizer_taps * max((abs(value) for value in flags.streams["dl"][:covered]), default=0)
        header = {
            "dds_count": len(dds), "sdm_count": len(sdm), "setup_count": len(setup),
            "table0": self.table(table0), "table1": self.table(table1), "control": start,
            "cal_mode": cal_mode, "cal_first": cal_first, "cal_count": len(cal_words),
            "cal_latency": config.cal_latency, "dds_tail": dds_tail, "sdm_tail": sdm_tail,
            "extra_count": len(extra), "dl_count": len(dl_words), "aux_count": len(aux),
            "candidate_dds_count": len(candidate_dds), "candidate_sdm_count": len(candidate_sdm),
            "flag_horizon": horizon, "deviation_runs": len(deviation_runs), "equalizer_runs": len(equalizer_runs),
            "equalizer_peak": peak,
        }
        self.write(f"{name}.params.hex", [header[key] for key in HEADER], 8)
        self.write(f"{name}.setup.hex", [word for pair in setup for word in pair], 8)
        self.write(f"{name}.dds.hex", dds, 12)
        self.write(f"{name}.sdm.hex", sdm, 6)
        flag_words = [beat for run in deviation_runs + equalizer_runs for beat in run]
        for suffix, words, digits in (("cal", cal_words, 8), ("extra", extra, 8), ("dl", dl_words, 8),
                                      ("flags", flag_words, 8),
                                      ("aux", aux, 8), ("candidate_dds", candidate_dds, 12),
                                      ("candidate_sdm", candidate_sdm, 6)):
            path = self.directory / f"{name}.{suffix}.hex"
            if words:
                self.write(path.name, [signed32(word) if digits == 8 else word for word in words], digits)
            elif path.exists():
                path.unlink()


def checkpoints(config, n_samples, errors, beats, events=None, second_table=None):
    words = [len(beats)]
    for beat in beats:
        early = {m: e for m, e in errors.items() if m + config.cal_latency + 3 < beat}
        late = [m for m in errors if beat - config.cal_latency - 40 <= m < beat + 40 * config.equalizer_taps + 20]
        if late:
            raise ValueError(f"errors at beats {late[:3]} sit in the tap read-back window at {beat}")
        taps = simulate(config, n_samples, errors=early, events=events, second_table=second_table).taps
        words += [beat] + taps
    return words


def mixed_peak(old, new, delayed, beats):
    bound = [max(abs(coefficient(a)), abs(coefficient(b))) for a, b in zip(old, new)]
    peak = 0
    for beat in beats:
        i = beat - EQUALIZER_LAG
        total = sum(bound[k] * abs(delayed[i - k]) for k in range(len(bound)) if i - k >= 0)
        peak = max(peak, rne(total, 17))
    return peak


def file_errors(errors, first, last):
    return [(1 << 16 | (errors[m] & 0xFFFF)) if m in errors else 0 for m in range(first, last)]


def periodic(sequence, length, period):
    return all(sequence[i] == sequence[i - period] for i in range(length - period, len(sequence)))


def workload(vectors):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=sine_table(0.95), frequency=0x0287A3B1, deviation=q17(0.8),
        am_depth=q17(0.3), am_carrier=q17(0.6), xover=coefficients(LOOP_REPLICA),
        taps=shaped_taps(taps, {-2: 0.002, -1: -0.01, 0: 0.985, 1: 0.012, 2: -0.003, 3: 0.001}),
        output_shift=6, delay=200, cal_latency=7, cal_step=10, table_select=1)
    n_samples = 8000
    generator = random.Random(7)
    first, last = 64, n_samples - 400
    errors = {m: max(-32768, min(32767, round(generator.gauss(150, 900)))) for m in range(first, last)}
    result = simulate(config, n_samples, errors=errors)
    extra = checkpoints(config, n_samples, errors, [n_samples - 300])

    # tap_pending and meetings keep the engine running on this set after the last compared beat
    flags = simulate(config, n_samples + WORKLOAD_TAIL, errors=errors)
    assert not any(flags.deviation_clamped) and not any(flags.equalizer_clamped)
    vectors.scenario("workload", config, result, start=RUN | CAL_ENABLE | TABLE_SELECT, cal_mode=CAL_FILE,
                     cal_first=first, cal_words=file_errors(errors, first, last), extra=extra, flags=flags)


def latency(vectors):
    taps = vectors.taps
    for delay in (8, 512):
        config = EngineConfig(
            equalizer_taps=taps, table=step_table(q17(0.5), 0), frequency=1 << 24,
            deviation=q17(0.75), am_depth=q17(0.5), am_carrier=0, delay=delay)
        n_samples = 15 + vectors.reference + delay + 600
        result = simulate(config, n_samples)
        first = next(j for j, (offset, _) in enumerate(result.dds) if offset)
        assert first == 15 + vectors.reference + delay
        assert all((offset != 0) == (amplitude != 0) for offset, amplitude in result.dds)
        vectors.scenario(f"latency_d{delay}", config, result, extra=[delay])


def resets(vectors):
    taps = vectors.taps
    preload = shaped_taps(taps, {-1: 0.05, 0: 0.9, 1: -0.08, 2: 0.02})
    config = EngineConfig(
        equalizer_taps=taps, table=sine_table(0.9), frequency=0x02468ACF, deviation=q17(0.7),
        am_depth=q17(0.25), am_carrier=q17(0.7), xover=coefficients(LOOP_REPLICA), taps=preload,
        output_shift=2, delay=512)
    n_samples = 15 + vectors.reference + 512 + 220
    vectors.scenario("resets_base", config, simulate(config, n_samples))

    config = EngineConfig(
        equalizer_taps=taps, table=sine_table(0.9), frequency=5 << 25, deviation=q17(0.6),
        am_depth=q17(0.2), am_carrier=q17(0.5), xover=coefficients(LOOP_REPLICA), taps=preload,
        output_shift=1, delay=40)
    length = 640
    longer = simulate(config, 3 * length)
    assert periodic(longer.dds, length, 128) and periodic(longer.sdm, length // 4 - 4, 32)
    result = simulate(config, length)
    vectors.scenario("resets_fabric", config, result, dds_tail=128, sdm_tail=32)


def calibration_reference(taps, fraction):
    reference = reference_tap(taps)
    centre = reference + fraction
    window = [0.54 + 0.46 * math.cos(math.pi * (k - centre) / taps) for k in range(taps)]
    shape = [(math.sin(math.pi * (k - centre)) / (math.pi * (k - centre))) * window[k] for k in range(taps)]
    scale = 0.95 / sum(shape)
    return [value * scale for value in shape]


def calibration_closed(vectors, latency, name):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=random_table(11, 0.8), frequency=97 << 24, deviation=q17(0.7),
        am_depth=q17(0.2), am_carrier=q17(0.6), xover=coefficients(LOOP_REPLICA), delay=24,
        cal_latency=latency, cal_step=9)
    n_samples = 4000
    first, last = 64, n_samples - 400
    quiet = simulate(config, n_samples)
    delayed = quiet.streams["dl"]
    target = calibration_reference(taps, 0.4)
    references = []
    for m in range(first, last):
        i = m - 11
        value = sum(target[k] * delayed[i - k] for k in range(taps) if i - k >= 0)
        references.append(sat(round(value), 18))

    def error_function(beat, offset, amplitude):
        if first <= beat < last:
            return closed_loop_error(references[beat - first], offset)
        return None

    result = simulate(config, n_samples, error_function=error_function)
    driven = [closed_loop_error(references[m - first], result.dds[m][0]) for m in range(first, last)]
    errors = dict(zip(range(first, last), driven))
    assert simulate(config, n_samples, errors=errors).dds == result.dds
    before, after = mean_magnitude(driven[:256]), mean_magnitude(driven[-256:])
    assert after * 4 < before, (before, after)
    extra = checkpoints(config, n_samples, errors, [n_samples - 300])
    vectors.scenario(name, config, result, start=RUN | CAL_ENABLE, cal_mode=CAL_CLOSED, cal_first=first,
                     cal_words=references, extra=extra)
    return before, after


def calibration_stop(vectors):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=random_table(23, 0.8), frequency=0x0B3C5D17, deviation=q17(0.75),
        am_depth=q17(0.3), am_carrier=q17(0.6), xover=coefficients(LOOP_REPLICA), delay=24,
        cal_latency=9, cal_step=7)
    latency_cycles = config.cal_latency
    first, stop_issue, candidates = 100, 260, 40
    resume = stop_issue + 100
    lowest = stop_issue - latency_cycles - 2
    second = 256 - (lowest - first + 1) + 24
    n_samples = resume + second + latency_cycles + 80
    everything = {m: unique_error(m) for m in range(first, n_samples - latency_cycles - 10)}
    cal_words = [1 << 16 | (everything[m] & 0xFFFF) if (m < stop_issue + 60 or resume <= m < resume + second)
                 else 0 for m in range(first, resume + second)]

    results, stop_taps, clamps = [], [], set()
    for last in range(lowest, lowest + candidates):
        errors = {m: everything[m] for m in list(range(first, last + 1)) + list(range(resume, resume + second))}
        results.append(simulate(config, n_samples, errors=errors))
        flags = simulate(config, n_samples + CALIBRATION_TAIL, errors=errors)
        clamps.add((tuple(flags.deviation_clamped), tuple(flags.equalizer_clamped)))
        early = {m: e for m, e in errors.items() if m <= last}
        stop_taps.append(simulate(config, last + latency_cycles + 8, errors=early).taps)
    divergent = next(j for j in range(n_samples) if any(r.dds[j] != results[0].dds[j] for r in results))
    assert all(r.sdm == results[0].sdm for r in results)
    assert len(clamps) == 1
    for index, result in enumerate(results):
        count = lowest + index - first + 1
        accepted = list(range(first, first + count)) + list(range(resume, resume + 256 - count))
        expected = [(everything[m], result.streams["dl"][m - 11 - vectors.reference]) for m in accepted]
        assert result.capture[:256] == expected

    extra = [stop_issue, lowest - first + 1, candidates, resume, divergent, n_samples - divergent]
    for index, result in enumerate(results):
        extra += stop_taps[index] + result.taps
    candidate_dds = [offset << 16 | amplitude for result in results for offset, amplitude in result.dds[divergent:]]
    vectors.scenario("calibration_stop", config, results[0], start=RUN | CAL_ENABLE, cal_mode=CAL_FILE,
                     cal_first=first, cal_words=cal_words, extra=extra, dl=True, candidate_dds=candidate_dds,
                     flags=flags)


def calibration_enable(vectors):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=random_table(31, 0.7), frequency=0x07654321, deviation=q17(0.8),
        am_depth=q17(0.1), am_carrier=q17(0.8), xover=coefficients(LOOP_REPLICA), delay=16,
        cal_latency=0, cal_step=4)
    first, clear_issue, candidates = 100, 260, 40
    preload_issue = clear_issue + 320
    enable_issue = preload_issue + 60 * taps + 120
    error_end = enable_issue + 260
    n_samples = error_end + 60
    everything = {m: unique_error(m) for m in range(first, error_end)}
    cal_words = file_errors(everything, first, error_end)
    preload = shaped_taps(taps, {-1: -0.1, 0: 0.7, 1: 0.3, 2: -0.05})

    lowest = clear_issue - 2
    cleared, clear_taps = [], []
    for last in range(lowest, lowest + candidates):
        errors = {m: everything[m] for m in range(first, last + 1)}
        result = simulate(config, preload_issue, errors=errors)
        cleared.append(result)
        clear_taps.append(result.taps)
    divergent = next(j for j in range(preload_issue) if any(r.dds[j] != cleared[0].dds[j] for r in cleared))

    resumed = EngineConfig(**{**config.__dict__, "taps": preload})
    quiet = simulate(resumed, n_samples)
    enable_lowest = enable_issue - 2
    final_taps, resumed_runs = [], []
    for start in range(enable_lowest, enable_lowest + candidates):
        errors = {m: everything[m] for m in range(start, error_end)}
        resumed_runs.append(simulate(resumed, n_samples + CALIBRATION_TAIL, errors=errors))
        final_taps.append(resumed_runs[-1].taps)

    # flags of the cleared runs up to the preload and of the resumed runs after it
    # Each TAP write of the preload meets a free beat, so up to the second start no mix of the cleared
    # and preloaded coefficients may let the equalizer clamp.
    flags = resumed_runs[0]
    window = range(preload_issue - 16, enable_issue)
    for old in clear_taps:
        assert mixed_peak(old, preload, flags.streams["dl"], window) <= SAMPLE_MAX
    before = {tuple(r.equalizer_clamped) for r in cleared}
    after = {tuple(r.equalizer_clamped[preload_issue:]) for r in resumed_runs}
    assert len(before) == 1 and len(after) == 1
    assert {tuple(r.deviation_clamped) for r in cleared} == {tuple(flags.deviation_clamped[:preload_issue])}
    equalizer = list(before.pop() + after.pop())
    assert not any(equalizer[j] for j in window)
    flags = dataclasses.replace(flags, equalizer_clamped=equalizer)

    extra = [clear_issue, lowest - first + 1, candidates, divergent, preload_issue - divergent,
             preload_issue, enable_issue, enable_lowest, error_end] + preload
    for index in range(candidates):
        extra += clear_taps[index] + final_taps[index]
    candidate_dds = [offset << 16 | amplitude for r in cleared for offset, amplitude in r.dds[divergent:]]
    aux = [offset << 16 | amplitude for offset, amplitude in quiet.dds]
    assert quiet.streams["dl"][:preload_issue] == cleared[0].streams["dl"]
    vectors.scenario("calibration_enable", config, cleared[0], start=RUN | CAL_ENABLE, cal_mode=CAL_FILE,
                     cal_first=first, cal_words=cal_words, extra=extra, dl=quiet.streams["dl"],
                     candidate_dds=candidate_dds, flags=flags)
    vectors.write("calibration_enable.resume.hex", aux, 12)


def saturation(vectors):
    taps = vectors.taps
    reference = vectors.reference

    config = EngineConfig(
        equalizer_taps=taps, table=constant_table(q17(0.9)), deviation=(1 << 17) - 1, delay=8,
        cal_latency=3, cal_step=0)
    n_samples = 1100
    positive = [0, 1, 0x7FFF, 5, 0, 300]
    negative = [-1, -0x8000, -7, -300]
    errors = {m: positive[m % len(positive)] for m in range(64, 124)}
    errors.update({m: negative[m % len(negative)] for m in range(560, 620)})
    result = simulate(config, n_samples, errors=errors)
    assert result.taps == [-(1 << 19)] * taps
    extra = checkpoints(config, n_samples, errors, [180, 680])
    assert extra[2:2 + taps] == [(1 << 19) - 1] * taps
    vectors.scenario("saturation_sign", config, result, start=RUN | CAL_ENABLE, cal_mode=CAL_FILE, cal_first=64,
                     cal_words=file_errors(errors, 64, 620), extra=extra)

    preload = [(1 << 19) - 1 - (k % 3) if k >= reference else -(1 << 19) + k for k in range(taps)]
    preload[0] = -(1 << 19)
    config = EngineConfig(
        equalizer_taps=taps, table=random_table(41, 0.9), frequency=0x03A5F00D, deviation=q17(0.9),
        am_depth=q17(0.4), am_carrier=q17(0.5), xover=coefficients(LOOP_REPLICA), taps=preload,
        output_shift=1, delay=16)
    result = simulate(config, 600)
    vectors.scenario("saturation_preload", config, result, extra=[1, 0] + preload)

    config = EngineConfig(
        equalizer_taps=taps, table=step_table(-(1 << 17), (1 << 17) - 1), frequency=1 << 24,
        phase=3 << 24, deviation=(1 << 17) - 1, am_depth=(1 << 17) - 1, am_carrier=0, xover=coefficients(OVERSHOOT), delay=8)
    result = simulate(config, 700)
    assert max(result.sdm) == (1 << 23) - 1 and min(result.sdm) == -(1 << 23)
    assert max(result.streams["low"]) > (1 << 23)
    vectors.scenario("saturation_overshoot", config, result)

    extremes = [(1 << 19) - 1, -(1 << 19), (1 << 19) - 2, -(1 << 19) + 1]
    config = EngineConfig(
        equalizer_taps=taps, table=extreme_table(43), frequency=0x01234567, deviation=-(1 << 17),
        am_depth=-(1 << 17), am_carrier=(1 << 17) - 1, xover=[-(1 << 17), (1 << 17) - 1, -(1 << 17), (1 << 17) - 1],
        taps=[extremes[k % 4] for k in range(taps)], output_shift=14, delay=512, cal_latency=31, cal_step=15)
    n_samples = 1400
    generator = random.Random(47)
    errors = {m: generator.choice((0x7FFF, -0x8000, 0, -1, 1)) for m in range(40, n_samples - 460)}
    result = simulate(config, n_samples, errors=errors)
    complement = result.streams["comp"]
    assert max(complement) == (1 << 17) - 1 and min(complement) == -(1 << 17)
    assert 0 in result.streams["dla"][600:] and 65535 in result.streams["dla"][600:]
    extra = checkpoints(config, n_samples, errors, [n_samples - 380])
    vectors.scenario("saturation_extremes", config, result, start=RUN | CAL_ENABLE, cal_mode=CAL_FILE,
                     cal_first=40, cal_words=file_errors(errors, 40, n_samples - 460), extra=extra)

    for step, latency_cycles in ((1, 1), (2, 16), (3, 2)):
        config = EngineConfig(
            equalizer_taps=taps, table=random_table(50 + step, 0.95), frequency=0x05F5E101, deviation=q17(0.95),
            am_depth=q17(0.5), am_carrier=q17(0.5), xover=coefficients(OVERSHOOT), delay=8,
            cal_latency=latency_cycles, cal_step=step)
        n_samples = 800
        generator = random.Random(step)
        errors = {m: generator.randrange(-0x8000, 0x8000) for m in range(40, n_samples - 440)}
        result = simulate(config, n_samples, errors=errors)
        extra = checkpoints(config, n_samples, errors, [n_samples - 380])
        vectors.scenario(f"saturation_step{step}", config, result, start=RUN | CAL_ENABLE, cal_mode=CAL_FILE,
                         cal_first=40, cal_words=file_errors(errors, 40, n_samples - 440), extra=extra)


def pm_mode(vectors):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=[pack(q17(0.9) if i < 128 else -q17(0.9)) for i in range(256)],
        frequency=1 << 26, phase=2 << 26, deviation=(1 << 17) - 1, am_depth=q17(0.5), am_carrier=q17(0.5),
        xover=coefficients(SMOOTH), pm_mode=True, delay=20)
    result = simulate(config, 2000)
    frequency = simulate(EngineConfig(**{**config.__dict__, "pm_mode": False}), 2000)
    limit = (1 << 23) - 1
    clipped = sum(1 for value in result.sdm if value in (limit, -limit - 1))
    assert clipped > 0
    vectors.scenario("pm_square", config, result, extra=[clipped], aux=frequency.sdm)

    config = EngineConfig(
        equalizer_taps=taps, table=sine_table(0.95), frequency=0x01B4E81B, deviation=q17(0.9),
        am_depth=q17(0.2), am_carrier=q17(0.7), xover=coefficients(LOOP_REPLICA),
        taps=shaped_taps(taps, {-1: 0.03, 0: 0.95, 1: 0.02}), pm_mode=True, output_shift=3, delay=100)
    result = simulate(config, 1500)
    frequency = simulate(EngineConfig(**{**config.__dict__, "pm_mode": False}), 1500)
    vectors.scenario("pm_sine", config, result, extra=[0], aux=frequency.sdm)


def candidate_window(config, n_samples, base_events, index, name, values, first_sample, count, second_table=None):
    runs = []
    for sample in range(first_sample, first_sample + count):
        events = list(base_events)
        events[index] = (sample, name, values)
        runs.append(simulate(config, n_samples, events=events, second_table=second_table))
    dds_low = next(j for j in range(n_samples) if any(r.dds[j] != runs[0].dds[j] for r in runs))
    dds_high = max(j for j in range(n_samples) if any(r.dds[j] != runs[0].dds[j] for r in runs)) + 1
    sdm_count = len(runs[0].sdm)
    differing = [q for q in range(sdm_count) if any(r.sdm[q] != runs[0].sdm[q] for r in runs)]
    sdm_low, sdm_high = (differing[0], differing[-1] + 1) if differing else (0, 0)
    assert dds_high < n_samples - 20 and sdm_high < sdm_count - 4
    for a in range(count):
        for b in range(a + 1, count):
            assert runs[a].dds[dds_low:dds_high] != runs[b].dds[dds_low:dds_high], (name, a, b)
    return runs, dds_low, dds_high, sdm_low, sdm_high


def registers(vectors):
    taps = vectors.taps
    table_a = random_table(61, 0.9)
    table_b = random_table(62, 0.9)
    config = EngineConfig(
        equalizer_taps=taps, table=table_a, frequency=0x25123457, deviation=q17(0.8), am_depth=q17(0.3),
        am_carrier=q17(0.6), xover=coefficients(LOOP_REPLICA), delay=8)
    n_samples = 1000
    swap_issue, swap_first = 200, 206
    xover_issue, xover_first = 560, 560
    new_xover = coefficients((LOOP_REPLICA[0], 0.11, LOOP_REPLICA[2], LOOP_REPLICA[3]))
    windows = [
        (1, "table_select", 1, swap_issue, swap_first, CONTROL, RUN | TABLE_SELECT),
        (1, "xover", new_xover, xover_issue, xover_first, XOVER + 4, new_xover[1]),
    ]
    nominal = [(swap_first + 20, "table_select", 1), (xover_first + 20, "xover", new_xover)]
    extra = [len(windows)]
    candidate_dds, candidate_sdm = [], []
    count = 40
    for index, (_, name, values, issue, first_sample, address, data) in enumerate(windows):
        runs, dds_low, dds_high, sdm_low, sdm_high = candidate_window(
            config, n_samples, nominal, index, name, values, first_sample, count, second_table=table_b)
        extra += [issue, first_sample, count, dds_low, dds_high, sdm_low, sdm_high,
                  len(candidate_dds), len(candidate_sdm), address, data]
        candidate_dds += [o << 16 | a for r in runs for o, a in r.dds[dds_low:dds_high]]
        candidate_sdm += [v for r in runs for v in r.sdm[sdm_low:sdm_high]]
    result = simulate(config, n_samples, events=nominal, second_table=table_b)
    vectors.scenario("registers_swap", config, result, second_table=table_b, extra=extra,
                     candidate_dds=candidate_dds, candidate_sdm=candidate_sdm)


def stop_pattern(vectors):
    taps = vectors.taps
    config = EngineConfig(
        equalizer_taps=taps, table=random_table(71, 0.85), frequency=0x0345ABCD, deviation=q17(0.85),
        am_depth=q17(0.35), am_carrier=q17(0.55), xover=coefficients(LOOP_REPLICA),
        taps=shaped_taps(taps, {-1: -0.04, 0: 0.9, 1: 0.1}), output_shift=4, delay=60)
    vectors.scenario("stop_pattern", config, simulate(config, 4000))


def stop_events(vectors):
    taps = vectors.taps
    reference = vectors.reference
    table_a = ramp_table(-100000, 777, 300)
    table_b = ramp_table(90000, -650, -200)
    config = EngineConfig(
        equalizer_taps=taps, table=table_a, phase=0x40123400, deviation=q17(0.7), am_depth=q17(0.3),
        am_carrier=q17(0.5), xover=coefficients(LOOP_REPLICA), taps=shaped_taps(taps, {-1: 0.1, 0: 0.8, 1: 0.05}),
        output_shift=1, delay=8)
    schedule = [
        [("delay", 512)],
        [("delay", 8)],
        [("deviation", q17(-0.5))],
        [("am_depth", q17(0.6))],
        [("am_carrier", q17(0.25))],
        [("xover", coefficients((0.01, 0.09, 0.15, 0.25)))],
        [("pm_mode", 1)],
        [("deviation", q17(0.9))],
        [("pm_mode", 0)],
        [("tap", (0, q19(0.2))), ("tap", (reference, q19(0.6))), ("tap", (taps - 1, q19(-0.15)))],
        [("output_shift", 9)],
        [("table_select", 1)],
        [("phase", 0x9ABC5600)],
        [("delay", 100), ("xover", coefficients(LOOP_REPLICA)), ("deviation", q17(0.6)), ("output_shift", 3)],
        [("frequency", 0x01234567)],
    ]
    delay = config.delay
    bases, settles = [], []
    position = 0
    settle = delay + 80
    for writes in schedule:
        position = (position + settle + 40 + 3) // 4 * 4
        bases.append(position)
        settles.append(settle)
        for name, value in writes:
            if name == "delay":
                delay = value
        settle = delay + 80
    n_samples = bases[-1] + 700

    runs = []
    for shift in range(4):
        events = [(base + shift, name, value) for base, writes in zip(bases, schedule) for name, value in writes]
        runs.append(simulate(config, n_samples, events=events, second_table=table_b))

    def sdm_before(stop):
        return len(range(3, stop - 5, 4))

    first_length = settles[0]
    dds = [runs[0].dds[j] for j in range(first_length)]
    sdm = [[] for _ in range(4)]
    first_sdm = sdm_before(first_length)
    for shift in range(4):
        assert runs[shift].dds[:bases[0] + shift] == runs[0].dds[:bases[0] + shift]
        sdm[shift] = list(runs[shift].sdm[:first_sdm])
    extra = [len(schedule), first_length, first_sdm]
    aux = []
    control = control_bits(config)
    for index, writes in enumerate(schedule):
        window = settles[index + 1] if index + 1 < len(schedule) else n_samples - bases[index] - 40
        words = []
        for name, value in writes:
            pairs, control = event_writes(name, value, control)
            words += pairs
        extra += [settles[index], len(words), len(aux) // 2, control, len(dds), window]
        aux += [word for pair in words for word in pair]
        stop = bases[index]
        reference_dds = runs[0].dds[stop:stop + window]
        for shift in range(4):
            run = runs[shift]
            begin = stop + shift
            assert run.dds[begin:begin + window] == reference_dds, (index, shift)
            if index + 1 < len(schedule):
                following = bases[index + 1] + shift
                tail = run.dds[begin + window - 1:following]
                assert all(beat == tail[0] for beat in tail), (index, shift)
            earlier = run.dds[begin - 30:begin]
            assert all(beat == earlier[0] for beat in earlier), (index, shift)
            low, high = sdm_before(begin), sdm_before(begin + window)
            if index + 1 < len(schedule):
                following = sdm_before(bases[index + 1] + shift)
                tail = run.sdm[high - 1:following]
                assert all(value == tail[0] for value in tail), (index, shift)
            extra += [len(sdm[shift]), high - low]
            sdm[shift] += run.sdm[low:high]
        dds += reference_dds
    offsets = [0]
    for shift in range(4):
        offsets.append(offsets[-1] + len(sdm[shift]))
    extra += offsets[:4]
    flat_sdm = [value for shift in range(4) for value in sdm[shift]]
    vectors.scenario("stop_events", config, runs[0], second_table=table_b, dds=dds, sdm=flat_sdm,
                     dds_tail=TAIL_HOLD, sdm_tail=TAIL_HOLD, extra=extra, aux=aux)


STEP_READ = 0
STEP_CLEAR = 1

# a step's transfer is issued within a few beats of its beat and is done well inside this window
STEP_WINDOW = 64
STEP_LEAD = 4
REGION_GAP = 100


def region_table(regions):
    words = [pack(sample) for count, sample in regions for _ in range(count)]
    assert len(words) == 256, len(words)
    return words


def clamp_regions(result):
    beats = sorted(j for j, (deviation, equalizer) in
                   enumerate(zip(result.deviation_clamped, result.equalizer_clamped)) if deviation or equalizer)
    regions = []
    for beat in beats:
        if regions and beat - regions[-1][1] < REGION_GAP:
            regions[-1][1] = beat + 1
        else:
            regions.append([beat, beat + 1])
    return regions


def flag_bits(flags):
    return int(flags[0]) | int(flags[1]) << 1


def flag_steps(result, program):
    """Turn (kind, region, side) steps into beats, each read with the flags that it must return.

    A read before a region is placed ahead of it, a read or clear after it follows it, and every
    step is checked to be decidable: no clamp may change the flags within its window.
    """
    regions = clamp_regions(result)
    steps = []
    clears = []
    for kind, region, side in program:
        start, end = regions[region]
        if side == "before":
            beat = start - STEP_WINDOW - 30
        elif kind == STEP_READ:
            beat = end + 20
        else:
            beat = end + 20 + STEP_WINDOW + 30
        assert not steps or beat > steps[-1][0] + STEP_WINDOW, (kind, region, side)
        window = range(beat - STEP_LEAD, beat + STEP_WINDOW)
        if kind == STEP_CLEAR:
            assert not any(result.deviation_clamped[j] or result.equalizer_clamped[j] for j in window)
            clears.append((beat, beat))
            steps.append((beat, kind, 0))
        else:
            values = {saturation_flags(result, j, clears) for j in window}
            assert len(values) == 1, (region, side, values)
            steps.append((beat, kind, flag_bits(values.pop())))
    return [len(steps)] + [word for step in steps for word in step]


def flag_bounds(vectors):
    taps = vectors.taps
    through = [(1 << 19) - 4, 12] + [0] * (taps - 2)
    one_by_one = 1 << 22
    cases = []

    # offset above full scale only: the most negative product rounds to -131071
    table = region_table([(32, (1 << 17) - 1), (64, -(1 << 17) + 2), (64, -(1 << 17) + 1), (4, -(1 << 17)),
                          (92, 0)])
    offset_program = [(STEP_READ, 0, "before"), (STEP_READ, 0, "after"), (STEP_CLEAR, 0, "after"),
                      (STEP_READ, 1, "after"), (STEP_CLEAR, 1, "after"), (STEP_READ, 2, "before"),
                      (STEP_READ, 2, "after")]
    for name, pm in (("flags_fm", False), ("flags_pm", True)):
        config = EngineConfig(equalizer_taps=taps, table=table, frequency=one_by_one, deviation=-(1 << 17),
                              am_depth=0, am_carrier=1 << 16, pm_mode=pm, delay=8)
        cases.append((name, config, 2 * 1024 + 900, offset_program, {"x_rounded": (-131071, 131070, 131071, 131072)}))

    # the AM scale at both ends, from the carrier minus the waveform
    two_ends = [(STEP_READ, 0, "before"), (STEP_READ, 0, "after"), (STEP_CLEAR, 0, "after"),
                (STEP_READ, 1, "before"), (STEP_READ, 1, "after"), (STEP_CLEAR, 1, "after"),
                (STEP_READ, 2, "after"), (STEP_CLEAR, 2, "after"), (STEP_READ, 3, "before"),
                (STEP_READ, 3, "after")]
    table = region_table([(64, -(1 << 17) + 4), (64, -(1 << 17) + 2), (4, -(1 << 17)), (60, -2), (60, 0), (4, 2)])
    config = EngineConfig(equalizer_taps=taps, table=table, frequency=one_by_one, deviation=0,
                          am_depth=-(1 << 17), am_carrier=0, delay=8)
    cases.append(("flags_am", config, 2 * 1024 + 200, two_ends,
                  {"am_rounded": (-1, 0, 1, 65534, 65535, 65536)}))

    # equalizer gain 131074 / 131072 on a constant input that the offset passes unchanged
    table = region_table([(64, -131068), (64, -131069), (4, -131070), (60, 131069), (60, 131070), (4, 131071)])
    config = EngineConfig(equalizer_taps=taps, table=table, frequency=one_by_one, deviation=-(1 << 17),
                          am_depth=0, am_carrier=1 << 16, taps=through, delay=8)
    cases.append(("flags_equalizer", config, 2 * 1024 + 250, two_ends,
                  {"e_rounded": (-131073, -131072, -131071, 131070, 131071, 131072)}))

    for name, config, n_samples, program, values in cases:
        result = simulate(config, n_samples)
        for stream, expected in values.items():
            present = set(result.streams[stream])
            assert all(value in present for value in expected), (name, stream)
        if name != "flags_equalizer":
            assert not any(result.equalizer_clamped)
        else:
            assert not any(result.deviation_clamped)
        extra = flag_steps(result, program)
        assert extra[-1] != 0 and extra[-4] == 0
        vectors.scenario(name, config, result, extra=extra)


def flag_events(vectors):
    taps = vectors.taps
    through = [(1 << 19) - 4, 12] + [0] * (taps - 2)

    # every beat clamps both the offset and the equalizer output
    config = EngineConfig(equalizer_taps=taps, table=constant_table(-(1 << 17)), deviation=-(1 << 17),
                          am_depth=0, am_carrier=1 << 16, taps=through, delay=8)
    result = simulate(config, 3000)
    assert all(result.deviation_clamped) and all(result.equalizer_clamped[40:])
    vectors.scenario("flags_stale", config, result)

    # a pair of clamping samples every 16, which the equalizer turns into one clamp
    table = [pack(-(1 << 17) if i in (0, 16) else 0) for i in range(256)]
    config = EngineConfig(equalizer_taps=taps, table=table, frequency=16 << 24, deviation=-(1 << 17),
                          am_depth=0, am_carrier=1 << 16, taps=through, delay=8)
    result = simulate(config, 12000)
    assert [int(value) for value in result.deviation_clamped[:16]] == [1, 1] + [0] * 14
    assert sum(result.equalizer_clamped[1600:1632]) == 2
    vectors.scenario("flags_meet", config, result)


BUILDERS = {
    "workload": workload,
    "latency": latency,
    "resets": resets,
    "calibration": lambda vectors: (calibration_closed(vectors, 5, "calibration_l5"),
                                    calibration_closed(vectors, 23, "calibration_l23"),
                                    calibration_stop(vectors), calibration_enable(vectors)),
    "saturation": saturation,
    "pm_mode": pm_mode,
    "registers": registers,
    "stop_start": lambda vectors: (stop_pattern(vectors), stop_events(vectors)),
    "flags": lambda vectors: (flag_bounds(vectors), flag_events(vectors)),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector sets from the reference model.")
    parser.add_argument("--taps", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--only", nargs="+", choices=sorted(BUILDERS))
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    for taps in arguments.taps:
        directory = arguments.output / f"t{taps}"
        if not arguments.only and directory.exists():
            shutil.rmtree(directory)
        directory.mkdir(parents=True, exist_ok=True)
        vectors = VectorSet(taps, directory)
        for name in arguments.only or BUILDERS:
            BUILDERS[name](vectors)
        print(f"t{taps}: {vectors.bytes / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
