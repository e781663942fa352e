import pytest

from model.modulation_model import (
    EngineConfig, coefficient, main_term_beat, reference_tap, rne, sat, saturation_flags, simulate, table_word,
)

OVERSHOOT_XOVER = [-8192, 16384, 24576, 32768]
SMOOTH_XOVER = [6554, 13107, 19661, 26214]


def constant_table(sample):
    return [table_word(sample)] * 256


def square_table(level):
    return [table_word(level if i < 128 else -level) for i in range(256)]


def test_rne_ties_to_even():
    assert [rne(v, 1) for v in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [rne(v, 1) for v in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    assert [rne(v, 2) for v in (6, 10, -6, -10)] == [2, 2, -2, -2]
    assert [rne(v, 2) for v in (5, 7, -5, -7, -11)] == [1, 2, -1, -2, -3]
    assert rne(-12345, 0) == -12345

    assert sat(1 << 17, 18) == 131071
    assert sat(-(1 << 17) - 1, 18) == -131072
    assert sat(-5, 18) == -5


def test_coefficient_saturation():
    assert coefficient(0x7FFFF) == 131071
    assert coefficient(0x7FFFE) == 131071
    assert coefficient(0x7FFFD) == 131071
    assert coefficient(-0x80000) == -131072

    # a preloaded 0x7FFFF reference tap must pass the input, not invert it
    taps = 6
    preload = [0] * taps
    preload[reference_tap(taps)] = 0x7FFFF
    config = EngineConfig(equalizer_taps=taps, table=constant_table(50000), deviation=0x1FFFF, taps=preload)
    result = simulate(config, 120)
    steady = result.dds[-1][0]
    assert 0 < steady < 1 << 17
    assert steady == rne(131071 * result.streams["x"][0], 17)


def test_overshoot_guard_bits():
    step = 21
    events = [(step, "deviation", 0x1FFFF), (step + 20, "deviation", 0), (step + 40, "deviation", -0x20000)]
    config = EngineConfig(table=constant_table(131071), xover=OVERSHOOT_XOVER)
    result = simulate(config, step + 100, events=events)
    low = result.streams["low"]

    # the seventh sample after each step sees taps c0 to c6 only, 17/16 of full scale
    assert result.streams["x"][step] == 131070
    assert low[step + 6] == 68 * 131070
    assert low[step + 6] > (1 << 23) - 1
    assert low[step + 46] == -68 * 131071
    assert max(abs(value) for value in low) < 1 << 26

    overshoot = (step + 6 - 3) // 4
    assert result.sdm[overshoot] == (1 << 23) - 1
    assert result.sdm[overshoot + 1] == 64 * 131070
    assert result.sdm[overshoot + 10] == -(1 << 23)
    assert result.sdm[overshoot + 11] == -64 * 131071


def pm_run(deviation, pm_mode):
    # the phase puts each edge two samples before a decimated sample, so the middle taps c2 to c5
    # fall into one difference
    config = EngineConfig(table=square_table(117965), frequency=1 << 26, phase=2 << 26, deviation=deviation,
                          xover=SMOOTH_XOVER, pm_mode=pm_mode)
    return simulate(config, 1200).sdm


def running_sum(values):
    total = 0
    sums = []
    for value in values:
        total += value
        sums.append(total)
    return sums


def test_pm_running_sum():
    assert running_sum(pm_run(0x4000, True)) == pm_run(0x4000, False)

    frequency_samples = pm_run(0x1FFFF, False)
    phase_samples = pm_run(0x1FFFF, True)
    limit = (1 << 23) - 1
    assert max(abs(value) for value in frequency_samples) < limit
    assert max(abs(value) for value in phase_samples) >= limit

    sent = running_sum(phase_samples)
    behind = [q for q in range(len(sent)) if sent[q] != frequency_samples[q]]
    assert behind
    assert all(sent[q + 1] == frequency_samples[q + 1] for q in behind)

    # a plain saturated difference keeps the loss until the opposite edge
    plain = [sat(value - previous, 24) for value, previous in zip(frequency_samples, [0] + frequency_samples)]
    plain_sum = running_sum(plain)
    assert all(plain_sum[q + 4] != frequency_samples[q + 4] for q in behind if q + 4 < len(sent))


@pytest.mark.parametrize("taps", [4, 6, 8])
@pytest.mark.parametrize("delay", [8, 23])
def test_main_term_latency(taps, delay):
    sample = 30
    events = [
        (sample, "deviation", 0x8000), (sample + 1, "deviation", 0),
        (sample, "am_carrier", 0x10000),
    ]
    config = EngineConfig(equalizer_taps=taps, table=constant_table(20000), delay=delay, am_carrier=0)
    result = simulate(config, sample + delay + 60, events=events)

    offsets = [offset for offset, _ in result.dds]
    amplitudes = [amplitude for _, amplitude in result.dds]
    beat = main_term_beat(sample, delay, taps)
    assert beat == sample + 15 + delay + (taps - 1) // 2
    assert not any(offsets[:beat]) and not any(amplitudes[:beat])
    assert offsets[beat] == result.streams["x"][sample] == rne(20000 * 0x8000, 17)
    assert not any(offsets[beat + 1:])
    assert amplitudes[beat] == 32768


@pytest.mark.parametrize("latency", [0, 5, 17])
def test_update_first_multiplies(latency):
    beat = 60
    config = EngineConfig(table=constant_table(40000), deviation=0x1FFFF, cal_latency=latency, cal_step=2)
    quiet = simulate(config, 150)
    updated = simulate(config, 150, errors={beat: 100})

    first = next(j for j in range(150) if quiet.dds[j] != updated.dds[j])
    assert first == beat + latency + 8

    stimulus = quiet.streams["dl"][beat - 11]
    assert updated.capture == [(100, stimulus)]
    assert updated.taps[0] == stimulus


def test_delay_write_zero_fill():
    taps, stop, delay = 6, 80, 13
    config = EngineConfig(equalizer_taps=taps, table=constant_table(30000), deviation=0x1FFFF)
    result = simulate(config, 160, events=[(stop, "delay", delay)])
    offsets = [offset for offset, _ in result.dds]

    first = stop + 5 + reference_tap(taps)
    assert offsets[first - 1] != 0
    assert not any(offsets[first:first + delay])
    assert offsets[first + delay] != 0


def test_tap_write_while_stopped():
    stop = 70
    config = EngineConfig(table=constant_table(30000), deviation=0x1FFFF)
    quiet = simulate(config, 120)
    written = simulate(config, 120, events=[(stop, "tap", (0, 0x10000))])

    first = next(j for j in range(120) if quiet.dds[j] != written.dds[j])
    assert first == stop + 4


def test_errors_near_stop_rejected():
    config = EngineConfig(table=constant_table(30000), deviation=0x1FFFF, cal_latency=4)
    with pytest.raises(ValueError):
        simulate(config, 100, errors={93: 1})


def region_table(regions):
    words = [table_word(sample) for count, sample in regions for _ in range(count)]
    assert len(words) == 256
    return words


def region_run(regions, **settings):
    # one table step per sample, so each region gives a run of equal samples
    config = EngineConfig(table=region_table(regions), frequency=1 << 24, am_carrier=1 << 16, **settings)
    return simulate(config, 256)


@pytest.mark.parametrize("sample, rounded, clamped", [
    (-(1 << 17) + 2, 131070, False), (-(1 << 17) + 1, 131071, False), (-(1 << 17), 131072, True),
    ((1 << 17) - 1, -131071, False),
])
def test_offset_clamp(sample, rounded, clamped):
    result = region_run([(256, sample)], deviation=-(1 << 17))
    assert set(result.streams["x_rounded"]) == {rounded}
    assert result.streams["x"][0] == sat(rounded, 18)
    assert all(flag == clamped for flag in result.deviation_clamped)
    assert not any(result.equalizer_clamped)


@pytest.mark.parametrize("sample, rounded, clamped", [
    (2, -1, True), (0, 0, False), (-2, 1, False),
    (-(1 << 17) + 4, 65534, False), (-(1 << 17) + 2, 65535, False), (-(1 << 17), 65536, True),
])
def test_am_clamp(sample, rounded, clamped):
    config = EngineConfig(table=constant_table(sample), am_depth=-(1 << 17), am_carrier=0)
    result = simulate(config, 64)
    assert set(result.streams["am_rounded"]) == {rounded}
    assert all(flag == clamped for flag in result.deviation_clamped)


@pytest.mark.parametrize("sample, rounded, clamped", [
    (-131070, -131072, False), (-131071, -131073, True), (131069, 131071, False), (131070, 131072, True),
])
def test_equalizer_clamp(sample, rounded, clamped):
    # gain 131074 / 131072 through taps 0 and 1, the offset passing the table sample unchanged
    taps = [(1 << 19) - 4, 12, 0, 0, 0, 0]
    config = EngineConfig(table=constant_table(-sample), deviation=-(1 << 17), am_carrier=1 << 16, taps=taps)
    result = simulate(config, 120)
    assert not any(result.deviation_clamped)
    assert result.streams["e_rounded"][40] == rounded
    assert result.equalizer_clamped[60] == clamped


def test_equalizer_clamp_beat():
    # the flag is set by the advance that takes the output one beat before it reaches the DDS port
    taps = [(1 << 19) - 4, 12, 0, 0, 0, 0]
    config = EngineConfig(table=region_table([(128, 0), (128, -131070)]), frequency=1 << 24,
                          deviation=-(1 << 17), am_carrier=1 << 16, taps=taps)
    result = simulate(config, 256)
    first_clamp = result.equalizer_clamped.index(True)
    first_full = next(j for j, (offset, _) in enumerate(result.dds) if offset == 131071)
    assert first_clamp == first_full - 1
    assert all(result.equalizer_clamped[first_clamp:])


def test_saturation_flags():
    result = region_run([(32, 0), (8, -(1 << 17)), (216, 0)], deviation=-(1 << 17))
    first = result.deviation_clamped.index(True)
    last = len(result.deviation_clamped) - result.deviation_clamped[::-1].index(True)
    assert (first, last) == (32, 40)

    assert saturation_flags(result, first) == (False, False)
    assert saturation_flags(result, first + 1) == (True, False)
    assert saturation_flags(result, 256) == (True, False)
    assert saturation_flags(result, 256, clears=[(last, last)]) == (False, False)
    assert saturation_flags(result, 256, clears=[(last - 1, last - 1)]) == (True, False)
    assert saturation_flags(result, last - 1, clears=[(last, last)]) == (True, False)
    with pytest.raises(ValueError):
        saturation_flags(result, 257)
