# Reference model checks

import argparse
import math
import sys

import numpy as np

import hilbert_design
import make_cases
import pnc_model as model

SAMPLE_RATE = make_cases.SAMPLE_RATE
LSB_PER_RADIAN = 65536 / (2 * math.pi)
TONE_AMPLITUDE = make_cases.LEVEL * make_cases.FULL_SCALE

BALANCE_LIMIT = 0.005
QUADRATURE_LIMIT = 0.05
ROUNDING_LSB = 4.0
ALIAS_LIMIT_DB = 66.0
GROUP_DELAY_TOLERANCE = 0.5

LISTED_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

misses = []


def report(name, passed, text):
    print(f"  {'pass' if passed else 'MISS'}  {name}: {text}")
    if not passed:
        misses.append(name)


def tone(frequency, length):
    times = np.arange(length)
    return np.round(TONE_AMPLITUDE * np.cos(2 * math.pi * frequency * times / SAMPLE_RATE)).astype(np.int64)


def fit_phasor(signal, frequency, first):
    # Fit a complex tone and an offset by least squares
    times = np.arange(first, len(signal))
    omega = 2 * math.pi * frequency / SAMPLE_RATE
    basis = np.column_stack([np.cos(omega * times), np.sin(omega * times), np.ones(len(times))])
    coefficients, *_ = np.linalg.lstsq(basis, signal[first:].astype(float), rcond=None)
    return complex(coefficients[0], -coefficients[1])


def check_atan():
    print("ATAN table")
    table = model.atan_table()
    report("atan_table", table == LISTED_ATAN and table == model.ATAN, f"computed {table}")


def measure_balance(frequency):
    aux = tone(frequency, 12000)
    i_full, q_full = model.hilbert_iq(aux)
    i_phasor = fit_phasor(i_full, frequency, model.T_SETTLE)
    q_phasor = fit_phasor(q_full, frequency, model.T_SETTLE)
    return abs(q_phasor) / abs(i_phasor) - 1.0, i_phasor, q_phasor


def check_balance():
    print("I/Q gain balance through hilbert_iq")
    for frequency in (hilbert_design.BAND_LOW, hilbert_design.BAND_HIGH):
        balance, i_phasor, q_phasor = measure_balance(frequency)
        lag = -math.degrees(math.remainder(np.angle(q_phasor) - np.angle(i_phasor), 2 * math.pi))
        report(f"balance_{frequency / 1e6:.3f}MHz", abs(balance) <= BALANCE_LIMIT,
               f"|Q|/|I| - 1 = {100 * balance:+.3f} % (limit {100 * BALANCE_LIMIT:.1f} %), |I| = {abs(i_phasor):.0f}")
        report(f"quadrature_{frequency / 1e6:.3f}MHz", abs(lag - 90.0) <= QUADRATURE_LIMIT,
               f"Q lags I by {lag:.3f} deg (limit 90 +- {QUADRATURE_LIMIT} deg)")

    # Sweep the band for the worst case
    frequencies = np.linspace(hilbert_design.BAND_LOW, hilbert_design.BAND_HIGH, 46)
    balances = [measure_balance(frequency)[0] for frequency in frequencies]
    worst = int(np.argmax(np.abs(balances)))
    report("balance_band", abs(balances[worst]) <= BALANCE_LIMIT,
           f"worst |Q|/|I| - 1 over {len(frequencies)} tones in the band = {100 * balances[worst]:+.3f} % "
           f"at {frequencies[worst] / 1e6:.3f} MHz (limit {100 * BALANCE_LIMIT:.1f} %)")


def aux_increment(parameters):
    rng = np.random.default_rng(parameters["seed"])
    adc_words, ramp_rate = make_cases.synthesise(parameters, rng)
    aux, _ = model.split_adc_words(adc_words)
    phase = model.cordic_phase(*model.hilbert_iq(aux))
    return model.phase_unwrap(phase, ramp_rate)


def interpolator_images(frequency):
    # Sum the images of a tone after the CIC interpolator, relative to the tone
    def gain(at):
        ratio = at / SAMPLE_RATE
        return abs(math.sin(math.pi * ratio * model.AUX_DECIMATION) / (model.AUX_DECIMATION * math.sin(math.pi * ratio))) ** 3

    spacing = SAMPLE_RATE / model.AUX_DECIMATION
    images = [gain(frequency + k * spacing) for k in range(-model.AUX_DECIMATION // 2 + 1, model.AUX_DECIMATION // 2 + 1) if k != 0]
    return sum(images) / gain(frequency)


def check_increment():
    # Bound d(t) by the phase errors at t and t - 256 from the imbalance limit and the images
    # An imbalance e moves the phase by up to e/2 and an image of relative level r by up to r,
    # so the difference of two phases moves by up to e + 2r.
    print("Increment error, pure beat and exact ramp")
    for name in ("band_low", "band_high"):
        parameters = dict(make_cases.CASES[name], length=12000)
        increment = aux_increment(parameters)
        peak = int(np.abs(increment[model.T_SETTLE:]).max())
        balance_lsb = BALANCE_LIMIT * LSB_PER_RADIAN
        image_lsb = 2 * interpolator_images(parameters["beat"]) * LSB_PER_RADIAN
        limit = balance_lsb + image_lsb + ROUNDING_LSB
        report(f"increment_{name}", peak <= limit,
               f"beat {parameters['beat'] / 1e6:.3f} MHz, peak |d| = {peak} LSB after T_SETTLE "
               f"(limit {limit:.0f} LSB = {balance_lsb:.0f} from the 0.5 % imbalance, "
               f"{image_lsb:.0f} from the interpolator images, {ROUNDING_LSB:.0f} rounding)")


def residual_error(rule, truth, start):
    # Remove the constant offset and fold to one turn
    error = (rule[start:] - truth[start:]) / LSB_PER_RADIAN
    error = np.remainder(error - np.median(error) + math.pi, 2 * math.pi) - math.pi
    return float(np.sqrt(np.mean((error - error.mean()) ** 2)))


def check_residual():
    print("Residual phase, chain input rule against f * d(t)")
    window = 4
    parameters = {
        "length": 60000, "seed": 201, "beat": 0.45e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(window + 1.0, 0.5, 0.0)],
    }
    grid, walk = make_cases.laser_samples(parameters, np.random.default_rng(parameters["seed"]))
    times = np.arange(parameters["length"]) - model.GROUP_DELAY
    start = model.T_SETTLE + model.REFERENCE_DELAY * (window + 1)

    def laser(at):
        return np.interp(at, grid, walk)

    # Compare the model increments with the true laser phase difference
    increment = aux_increment(parameters)
    ideal_phase = (laser(times) - laser(times - model.REFERENCE_DELAY)) * LSB_PER_RADIAN
    ideal_phase = ideal_phase - ideal_phase[model.T_SETTLE]
    ideal = model.wrap(np.round(ideal_phase).astype(np.int64), 16)
    ideal[:model.T_SETTLE] = 0
    tracking = residual_error(increment.astype(float), ideal_phase, start)
    slips = np.round((model.accumulate(model.difference(increment, 16), 32) - ideal_phase)[start:] / 65536)
    print(f"  info  increment tracking error {tracking:.3f} rad rms, "
          f"{int(np.count_nonzero(np.diff(slips)))} cycle slip(s) in {parameters['length'] - start} samples "
          f"at {parameters['linewidth'] / 1e3:.0f} kHz linewidth")

    variance = 2 * math.pi * parameters["linewidth"] / SAMPLE_RATE * model.REFERENCE_DELAY
    for frac in (0x8000, 0xE666):
        fraction = frac / 65536
        near = times - model.REFERENCE_DELAY * window
        far = times - model.REFERENCE_DELAY * (window + fraction)
        truth = (laser(near) - laser(far)) * LSB_PER_RADIAN
        figures = []
        for source in (ideal, increment):
            chain = model.phase_history(source, window)
            figures.append(residual_error(model.lane_residual(chain, frac), truth, start))
            figures.append(residual_error(model.lane_residual(source, frac), truth, start))
        theory_chain = math.sqrt(variance * fraction * (1 - fraction))
        theory_old = math.sqrt(variance * (fraction + fraction ** 2))
        report(f"residual_f{fraction:.2f}", figures[0] < figures[1] and figures[2] < figures[3],
               f"rms error from d(t - N*256) against f*d(t): {figures[0]:.3f} against {figures[1]:.3f} rad "
               f"with exact increments (theory {theory_chain:.3f} against {theory_old:.3f}), "
               f"{figures[2]:.3f} against {figures[3]:.3f} rad with model increments")


def lane_phasor(reflector_range, n0, beat_frequency):
    parameters = {
        "n0": n0, "frac": 0, "length": 12000, "seed": 301, "beat": beat_frequency, "linewidth": 0.0,
        "adc_noise": 0.0, "reflectors": [(reflector_range, 1.0, 0.3)],
    }
    rng = np.random.default_rng(parameters["seed"])
    adc_words, ramp_rate = make_cases.synthesise(parameters, rng)
    writes = make_cases.register_writes(parameters, ramp_rate)
    lane = model.run_sweep_detail(adc_words, writes, make_cases.LANES)["lanes"][0]
    output = (lane["y_i"] + 1j * lane["y_q"]).astype(complex)[lane["m_first"]:]

    # Project on the folded frequency with a Hann window
    beat = ramp_rate * SAMPLE_RATE / 2 ** 32
    output_rate = SAMPLE_RATE / model.LANE_DECIMATION
    offset = (reflector_range - (n0 + 0.5)) * beat
    folded = math.remainder(offset, output_rate)
    samples = np.arange(len(output))
    hann = np.hanning(len(output))
    projection = np.sum(hann * output * np.exp(-2j * math.pi * folded / output_rate * samples)) / hann.sum()
    return abs(projection), offset, folded


def cic_response(frequency):
    ratio = frequency / SAMPLE_RATE
    value = math.sin(math.pi * ratio * model.LANE_DECIMATION) / (model.LANE_DECIMATION * math.sin(math.pi * ratio))
    return abs(value) ** 4


def check_alias():
    print("Alias rejection of the lane CIC and deskew")
    n0 = make_cases.CASES["alias"]["n0"]
    beat = make_cases.CASES["alias"]["beat"]
    reference, reference_offset, _ = lane_phasor(n0 + 0.25, n0, beat)
    for alias_range in (n0 + 4.25, n0 + 4.5):
        alias, offset, folded = lane_phasor(alias_range, n0, beat)
        rejection = 20 * math.log10(reference / alias)
        expected = 20 * math.log10(cic_response(reference_offset) / cic_response(offset))
        report(f"alias_range_{alias_range:.2f}", rejection >= ALIAS_LIMIT_DB,
               f"reflector at {offset / 1e6:.3f} MHz from the lane centre folds to {folded / 1e6:+.3f} MHz, "
               f"rejection {rejection:.1f} dB (CIC alone {expected:.1f} dB, limit {ALIAS_LIMIT_DB:.0f} dB)")


def check_group_delay():
    print("Group delay of the auxiliary path")
    frequencies = np.linspace(hilbert_design.BAND_LOW, hilbert_design.BAND_HIGH, 11)
    omegas = 2 * math.pi * frequencies / SAMPLE_RATE
    phases = []
    for frequency, omega in zip(frequencies, omegas):
        i_full, q_full = model.hilbert_iq(tone(frequency, 12000))
        times = np.arange(model.T_SETTLE, len(i_full))
        analytic = (i_full[model.T_SETTLE:] + 1j * q_full[model.T_SETTLE:]).astype(complex)
        phases.append(float(np.angle(np.mean(analytic * np.exp(-1j * omega * times)))))

    # Take the slope over steps small enough to unwrap
    slope = np.polyfit(omegas, np.unwrap(phases), 1)[0]
    group_delay = -slope
    for frequency, omega, phase in zip(frequencies[::5], omegas[::5], phases[::5]):
        excess = math.remainder(-phase - omega * group_delay, 2 * math.pi) / omega
        print(f"  info  phase delay at {frequency / 1e6:.3f} MHz: {group_delay + excess:.3f} samples")
    report("group_delay", abs(group_delay - model.GROUP_DELAY) <= GROUP_DELAY_TOLERANCE,
           f"G = {group_delay:.3f} samples from the phase slope over the band (specification: {model.GROUP_DELAY})")


def linear_span(offset):
    # Follow an impulse through the filter structure without rounding
    length = 2000
    impulse = np.zeros(length)
    impulse[offset] = 1.0
    box = np.ones(model.AUX_DECIMATION)
    smooth = np.convolve(np.convolve(np.convolve(impulse, box), box), box)[:length]
    y = smooth[model.AUX_DECIMATION - 1::model.AUX_DECIMATION]
    q = np.convolve(y, np.array(model.HILBERT, dtype=float))[:len(y)]
    i = np.convolve(y, np.array(model.MATCHED, dtype=float))[:len(y)]
    last = 0
    for x in (i, q):
        stuffed = np.zeros(length)
        stuffed[model.AUX_DECIMATION - 1::model.AUX_DECIMATION] = x
        out = np.convolve(np.convolve(np.convolve(stuffed, box), box), box)[:length]
        last = max(last, int(np.nonzero(np.abs(out) > 1e-9)[0].max()))
    return last - offset


def exact_span(offset):
    # Union of the supports of a positive and a negative impulse
    last = 0
    for value in (8191, -8192):
        aux = np.zeros(2000, dtype=np.int64)
        aux[offset] = value
        i_full, q_full = model.hilbert_iq(aux)
        last = max(last, int(np.nonzero((i_full != 0) | (q_full != 0))[0].max()))
    return last - offset


def check_span():
    print("Dependency span of IQ[t] on a[]")
    offsets = range(700, 700 + model.AUX_DECIMATION)
    linear = max(linear_span(offset) for offset in offsets)
    exact = max(exact_span(offset) for offset in offsets)
    span = max(linear, exact)
    report("dependency_span", span < model.T_SETTLE,
           f"IQ[t] depends on a[t - {span}] .. a[t] (structural {linear}, bit-exact impulse {exact}), "
           f"T_SETTLE = {model.T_SETTLE}, margin {model.T_SETTLE - span} samples")


def perturb(taps, name, argument):
    # Change one tap alone, which also breaks the symmetry
    tap, change = (int(part) for part in argument.split(":"))
    taps[tap] += change
    print(f"{name} tap {tap} changed by {change} for this run")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model checks.")
    parser.add_argument("--perturb-tap", metavar="TAP:CHANGE", help="add CHANGE to Hilbert tap TAP of 0..30")
    parser.add_argument("--perturb-matched-tap", metavar="TAP:CHANGE", help="add CHANGE to matched tap TAP of 0..30")
    arguments = parser.parse_args()
    if arguments.perturb_tap:
        perturb(model.HILBERT, "Hilbert", arguments.perturb_tap)
    if arguments.perturb_matched_tap:
        perturb(model.MATCHED, "Matched", arguments.perturb_matched_tap)

    check_atan()
    check_balance()
    check_increment()
    check_residual()
    check_alias()
    check_group_delay()
    check_span()

    if misses:
        print(f"FAIL: {len(misses)} check(s) missed: {', '.join(misses)}")
        sys.exit(1)
    print("PASS: all model checks")


if __name__ == "__main__":
    main()
