import heapq
from bisect import bisect_right
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
SAMPLE_MIN = -131072
SAMPLE_MAX = 131071
AM_SCALE_MAX = 65535
COEFFICIENT_MAX = 131071
RESET_REFERENCE_ACCUMULATOR = 0x7FFFC
COMPLEMENT_ALIGNMENT = 4
BEAT_OFFSET = 11
EQUALIZER_LAG = BEAT_OFFSET - 1

FRONT_END_REGISTERS = ("frequency", "phase", "deviation", "am_depth", "am_carrier", "table_select", "table")
BACK_END_REGISTERS = ("xover", "pm_mode", "delay", "tap", "output_shift")


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def coefficient(accumulator):
    return min(rne(accumulator, 2), COEFFICIENT_MAX)


def reference_tap(taps):
    return (taps - 1) // 2


def reset_accumulators(taps):
    accumulators = [0] * taps
    accumulators[reference_tap(taps)] = RESET_REFERENCE_ACCUMULATOR
    return accumulators


def table_word(sample, slope=0):
    return ((sample & 0x3FFFF) << 14) | (slope & 0x3FFF)


def table_entries(words):
    if len(words) != 256:
        raise ValueError(f"a table holds 256 words, got {len(words)}")
    return [(signed(word >> 14, 18), signed(word, 14)) for word in words]


def main_term_beat(sample, delay, taps):
    return sample + 15 + delay + reference_tap(taps)


def sample_clamped(rounded):
    return not SAMPLE_MIN <= rounded <= SAMPLE_MAX


def am_clamped(rounded):
    return not 0 <= rounded <= AM_SCALE_MAX


def saturation_flags(result, beats, clears=()):
    """STATUS.DEVIATION_SATURATED and EQUALIZER_SATURATED once `beats` back-end beats have passed.

    Each clear is a pair (deviation beat, equalizer beat) of the first beats whose clamps the
    clear leaves standing: the beats that meet the clear in its cycle, or the next ones.
    """
    deviation_from = 0
    equalizer_from = 0
    for deviation_beat, equalizer_beat in clears:
        if deviation_beat <= beats:
            deviation_from = max(deviation_from, deviation_beat)
        if equalizer_beat <= beats:
            equalizer_from = max(equalizer_from, equalizer_beat)
    if beats > len(result.deviation_clamped):
        raise ValueError(f"the run holds {len(result.deviation_clamped)} beats, not {beats}")
    return (any(result.deviation_clamped[deviation_from:beats]),
            any(result.equalizer_clamped[equalizer_from:beats]))


def clamp_runs(clamped):
    runs = []
    for beat, value in enumerate(clamped):
        if not value:
            continue
        if runs and runs[-1][1] == beat:
            runs[-1][1] = beat + 1
        else:
            runs.append([beat, beat + 1])
    return [tuple(run) for run in runs]


@dataclass
class EngineConfig:
    equalizer_taps: int = 6
    table: list = field(default_factory=lambda: [0] * 256)
    frequency: int = 0
    phase: int = 0
    deviation: int = 0
    am_depth: int = 0
    am_carrier: int = 0x1FFFF
    xover: list = field(default_factory=lambda: [0, 0, 0, 0])
    taps: list | None = None
    pm_mode: bool = False
    output_shift: int = 0
    delay: int = 8
    cal_latency: int = 0
    cal_step: int = 8
    table_select: int = 0


@dataclass
class SimulationResult:
    dds: list
    sdm: list
    taps: list
    capture: list
    coefficients_history: list
    streams: dict
    deviation_clamped: list
    equalizer_clamped: list


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} to {high}")


def _check_config(config):
    _check_range("equalizer_taps", config.equalizer_taps, 4, 8)
    _check_range("output_shift", config.output_shift, 0, 14)
    _check_range("delay", config.delay, 8, 512)
    _check_range("cal_latency", config.cal_latency, 0, 31)
    _check_range("cal_step", config.cal_step, 0, 15)
    _check_range("table_select", config.table_select, 0, 1)
    if len(config.xover) != 4:
        raise ValueError("xover takes four coefficients c0 to c3")
    if config.taps is not None and len(config.taps) != config.equalizer_taps:
        raise ValueError(f"taps needs {config.equalizer_taps} accumulators")


def _split_events(events, n_samples, taps):
    front_end = {}
    xover_changes = []
    pm_changes = []
    delay_changes = []
    tap_writes = []
    shift_changes = []
    stops = {n_samples}

    for sequence, (stop, name, value) in enumerate(sorted(events, key=lambda event: event[0])):
        _check_range(f"event time of {name}", stop, 0, n_samples)
        stops.add(stop)
        if name in FRONT_END_REGISTERS:
            front_end.setdefault(stop, []).append((name, value))
        elif name == "xover":
            if len(value) != 4:
                raise ValueError("xover takes four coefficients c0 to c3")
            xover_changes.append((stop - 1, tuple(signed(code, 18) for code in value)))
        elif name == "pm_mode":
            pm_changes.append((stop - 5, bool(value)))
        elif name == "delay":
            _check_range("delay", value, 8, 512)
            delay_changes.append((stop - 6, value, stop - 6))
        elif name == "tap":
            index, accumulator = value
            _check_range("tap index", index, 0, taps - 1)
            tap_writes.append((stop - 7, 1, sequence, index, signed(accumulator, 20)))
        elif name == "output_shift":
            _check_range("output_shift", value, 0, 14)
            shift_changes.append((stop, value))
        else:
            raise ValueError(f"unknown register {name!r}")

    return front_end, xover_changes, pm_changes, delay_changes, tap_writes, shift_changes, sorted(stops)


def _front_end(config, n_samples, front_end_events, second_table):
    tables = [None, None]
    active = config.table_select
    tables[active] = table_entries(config.table)
    if second_table is not None:
        tables[1 - active] = table_entries(second_table)

    phase = config.phase & MASK32
    frequency = config.frequency & MASK32
    deviation = signed(config.deviation, 18)
    am_depth = signed(config.am_depth, 18)
    am_carrier = signed(config.am_carrier, 18)
    entries = tables[active]

    waveform = [0] * n_samples
    offset = [0] * n_samples
    am_scale = [0] * n_samples
    offset_rounded = [0] * n_samples
    am_rounded = [0] * n_samples
    for n in range(n_samples):
        for name, value in front_end_events.get(n, ()):
            if name == "frequency":
                frequency = value & MASK32
            elif name == "phase":
                phase = value & MASK32
            elif name == "deviation":
                deviation = signed(value, 18)
            elif name == "am_depth":
                am_depth = signed(value, 18)
            elif name == "am_carrier":
                am_carrier = signed(value, 18)
            elif name == "table_select":
                _check_range("table_select", value, 0, 1)
                if tables[value] is None:
                    raise ValueError(f"table {value} selected before it was loaded")
                active = value
                entries = tables[active]
            else:
                index, words = value
                _check_range("table index", index, 0, 1)
                if index == active:
                    raise ValueError(f"table {index} is active at sample {n} and cannot be written")
                tables[index] = table_entries(words)

        sample, slope = entries[phase >> 24]
        fraction = (phase >> 8) & 0xFFFF
        w = sat(sample + rne(slope * fraction, 16), 18)
        waveform[n] = w
        offset_rounded[n] = rne(w * deviation, 17)
        am_rounded[n] = rne(am_carrier * (1 << 17) + w * am_depth, 18)
        offset[n] = sat(offset_rounded[n], 18)
        am_scale[n] = min(max(am_rounded[n], 0), AM_SCALE_MAX)
        phase = (phase + frequency) & MASK32

    return waveform, offset, am_scale, offset_rounded, am_rounded


def _crossover(config, offset, xover_changes):
    n_samples = len(offset)

    # products per input sample, each with the coefficients that met it in the broadcast register
    products = [(0, 0, 0, 0)] * 7
    current = tuple(signed(code, 18) for code in config.xover)
    pointer = 0
    for i in range(n_samples):
        while pointer < len(xover_changes) and xover_changes[pointer][0] <= i:
            current = xover_changes[pointer][1]
            pointer += 1
        x = offset[i]
        products.append((current[0] * x, current[1] * x, current[2] * x, current[3] * x))

    low = [0] * n_samples
    complement = [0] * n_samples
    for n in range(n_samples):
        newest = n + 7
        total = (products[newest][0] + products[newest - 1][1] + products[newest - 2][2]
                 + products[newest - 3][3] + products[newest - 4][3] + products[newest - 5][2]
                 + products[newest - 6][1] + products[newest - 7][0])
        low[n] = rne(total, 11)
        aligned = offset[n - COMPLEMENT_ALIGNMENT] if n >= COMPLEMENT_ALIGNMENT else 0
        complement[n] = sat(rne(aligned * 64 - low[n], 6), 18)

    return low, complement


def _sigma_delta(config, low, pm_changes):
    n_samples = len(low)
    samples = []
    running = 0
    pm_mode = bool(config.pm_mode)
    pointer = 0

    # sample n reaches the port register at advance n + 5
    for n in range(3, n_samples - 5, 4):
        while pointer < len(pm_changes) and pm_changes[pointer][0] <= n:
            pm_mode = pm_changes[pointer][1]
            pointer += 1
        value = sat(low[n], 24)
        if pm_mode:
            sent = sat(value - running, 24)
            running += sent
        else:
            sent = value
            running = value
        samples.append(sent)

    return samples


def _delay_line(config, complement, am_scale, delay_changes):
    n_samples = len(complement)
    delayed = [0] * n_samples
    delayed_am = [0] * n_samples
    delay = config.delay
    start = 0
    pointer = 0

    for i in range(n_samples):
        while pointer < len(delay_changes) and delay_changes[pointer][0] <= i:
            _, delay, start = delay_changes[pointer]
            pointer += 1
        source = i - delay
        if source >= start and source >= 0:
            delayed[i] = complement[source]
            if source >= COMPLEMENT_ALIGNMENT:
                delayed_am[i] = am_scale[source - COMPLEMENT_ALIGNMENT]

    return delayed, delayed_am


def _check_errors(errors, stops, n_samples, latency):
    for beat in errors:
        _check_range("error beat", beat, 0, n_samples - 1)
        stop = stops[bisect_right(stops, beat)]
        if beat + latency + 3 > stop - 1:
            raise ValueError(
                f"the update from beat {beat} would land after the stop at {stop} samples, "
                "where the held stimulus line decides it")


def _equalizer(config, delayed, errors, tap_writes, error_function=None, beat_value=None, check=None):
    taps = config.equalizer_taps
    reference = reference_tap(taps)
    step = config.cal_step
    latency = config.cal_latency
    n_samples = len(delayed)
    n_outputs = max(n_samples - BEAT_OFFSET, 0)

    if config.taps is None:
        accumulators = reset_accumulators(taps)
    else:
        accumulators = [signed(code, 20) for code in config.taps]

    actions = [(beat + latency - 3, 0, beat, None, signed(error, 16)) for beat, error in sorted(errors.items())]
    actions += tap_writes
    heapq.heapify(actions)

    capture = []

    def apply(action):
        _, kind, beat, index, value = action
        if kind == 1:
            accumulators[index] = value
            return
        i = beat - BEAT_OFFSET
        for k in range(taps):
            sample = delayed[i - k] if i - k >= 0 else 0
            if step <= 2:
                update = sample << (2 - step)
            else:
                update = rne(sample, step - 2)
            if value >= 0:
                accumulators[k] = sat(accumulators[k] + update, 20)
            else:
                accumulators[k] = sat(accumulators[k] - update, 20)
        capture.append((value, delayed[i - reference] if i - reference >= 0 else 0))

    # a closed-loop error of beat m lands at index m + L - 3, always after the output that produced it
    def feed_back(beat, offset, amplitude):
        error = error_function(beat, offset, amplitude)
        if error is not None:
            check({beat: error})
            heapq.heappush(actions, (beat + latency - 3, 0, beat, None, signed(error, 16)))

    if error_function is not None:
        for beat in range(min(BEAT_OFFSET, n_samples)):
            feed_back(beat, 0, 0)

    # coefficients in effect while each dl sample sits in the broadcast register
    held = [None] * (n_outputs + 1)
    history = []
    current = None
    equalized = [0] * n_outputs
    rounded = [0] * (n_outputs + 1) if n_samples > BEAT_OFFSET - 1 else []
    for i in range(n_outputs):
        changed = current is None
        while actions and actions[0][0] <= i:
            apply(heapq.heappop(actions))
            changed = True
        if changed:
            current = tuple(coefficient(accumulator) for accumulator in accumulators)
            history.append((i, current))
        held[i] = current

        rounded[i] = rne(sum(held[i - k][k] * delayed[i - k] for k in range(min(taps, i + 1))), 17)
        equalized[i] = sat(rounded[i], 18)
        if error_function is not None:
            feed_back(i + BEAT_OFFSET, *beat_value(i + BEAT_OFFSET, equalized[i]))

    # the last beat's advance already computes the next output, which the clamp flag sees
    if rounded:
        i = n_outputs
        while actions and actions[0][0] <= i:
            apply(heapq.heappop(actions))
            current = tuple(coefficient(accumulator) for accumulator in accumulators)
            history.append((i, current))
        if current is None:
            current = tuple(coefficient(accumulator) for accumulator in accumulators)
        held[i] = current
        rounded[i] = rne(sum(held[i - k][k] * delayed[i - k] for k in range(min(taps, i + 1))), 17)

    while actions:
        action = heapq.heappop(actions)
        apply(action)
        history.append((max(action[0], n_outputs), tuple(coefficient(a) for a in accumulators)))

    return equalized, rounded, accumulators, capture, history


def _dds_beats(config, equalized, delayed_am, shift_changes, n_samples):
    reference = reference_tap(config.equalizer_taps)
    beats = []
    shift = config.output_shift
    pointer = 0

    for j in range(n_samples):
        while pointer < len(shift_changes) and shift_changes[pointer][0] <= j:
            shift = shift_changes[pointer][1]
            pointer += 1
        n = j - BEAT_OFFSET
        if n < 0:
            beats.append((0, 0))
            continue
        amplitude = delayed_am[n - reference] if n - reference >= 0 else 0
        beats.append(((equalized[n] << shift) & MASK32, amplitude))

    return beats


def simulate(config, n_samples, errors=None, events=None, second_table=None, error_function=None):
    """Run the engine for n_samples advances from a core reset.

    errors maps a beat m to its accepted error (continuous run). events holds
    (N, name, value) register writes made while stopped after N samples.
    error_function(m, offset, amplitude), if given, is called with every beat as it
    leaves the DDS port and returns the accepted error of that beat or None, which
    closes the calibration loop through the model.
    """
    _check_config(config)
    errors = dict(errors or {})
    taps = config.equalizer_taps

    front_end, xover_changes, pm_changes, delay_changes, tap_writes, shift_changes, stops = \
        _split_events(events or [], n_samples, taps)
    _check_errors(errors, stops, n_samples, config.cal_latency)

    waveform, offset, am_scale, offset_rounded, am_rounded = _front_end(config, n_samples, front_end, second_table)
    low, complement = _crossover(config, offset, xover_changes)
    sdm = _sigma_delta(config, low, pm_changes)
    delayed, delayed_am = _delay_line(config, complement, am_scale, delay_changes)

    def beat_value(beat, equalized_sample):
        shift = config.output_shift
        for change, value in shift_changes:
            if change <= beat:
                shift = value
        n = beat - BEAT_OFFSET
        amplitude = delayed_am[n - reference_tap(taps)] if n - reference_tap(taps) >= 0 else 0
        return (equalized_sample << shift) & MASK32, amplitude

    def check(new_errors):
        _check_errors(new_errors, stops, n_samples, config.cal_latency)

    equalized, equalizer_rounded, accumulators, capture, history = _equalizer(
        config, delayed, errors, tap_writes, error_function, beat_value, check)
    dds = _dds_beats(config, equalized, delayed_am, shift_changes, n_samples)

    # beat j of the back end delivers x[j] and am[j], and its advance computes e_out[j - 10]
    deviation_clamped = [sample_clamped(offset_rounded[j]) or am_clamped(am_rounded[j]) for j in range(n_samples)]
    equalizer_clamped = [j >= EQUALIZER_LAG and sample_clamped(equalizer_rounded[j - EQUALIZER_LAG])
                         for j in range(n_samples)]

    streams = {
        "w": waveform, "x": offset, "am": am_scale, "low": low, "comp": complement,
        "dl": delayed, "dla": delayed_am, "e_out": equalized,
        "x_rounded": offset_rounded, "am_rounded": am_rounded, "e_rounded": equalizer_rounded,
    }
    return SimulationResult(dds, sdm, accumulators, capture, history, streams, deviation_clamped,
                            equalizer_clamped)


if __name__ == "__main__":
    import time

    print("rne ties", [rne(v, 1) for v in (-3, -1, 1, 3, 5)], "expect [-2, 0, 0, 2, 2]")
    print("coefficient", coefficient(0x7FFFF), coefficient(0x7FFFE), coefficient(-0x80000))

    table = [table_word(40000)] * 256
    for taps in (4, 6, 8):
        for delay in (8, 37):
            config = EngineConfig(equalizer_taps=taps, table=table, delay=delay)
            first = 20
            events = [(first, "deviation", 0x1FFFF), (first + 1, "deviation", 0)]
            result = simulate(config, first + 80 + delay, events=events)
            beat = next(j for j, (value, _) in enumerate(result.dds) if value)
            expected = main_term_beat(first, delay, taps)
            print(f"main term T={taps} D={delay}: beat {beat}, expected {expected}",
                  "ok" if beat == expected else "MISMATCH")

    words = [table_word(signed(round(60000 * ((i * 7919) % 256 - 128) / 128), 18), (i * 37) % 2000 - 1000)
             for i in range(256)]
    config = EngineConfig(equalizer_taps=8, table=words, frequency=0x01234567, deviation=0x1C000,
                          am_depth=0x8000, xover=[-2000, 6000, 20000, 41000], cal_step=6, cal_latency=9)
    errors = {m: (1 if (m * 2654435761) & 0x100 else -1) * 100 for m in range(40, 99_900, 3)}
    started = time.perf_counter()
    result = simulate(config, 100_000, errors=errors)
    elapsed = time.perf_counter() - started
    print(f"100000 samples at 8 taps: {elapsed:.2f} s, {len(result.sdm)} sdm samples, taps {result.taps}")
