# Reference model self-test

import math
import sys

import numpy as np

import make_cases
import pnc_model as model

failures = []


def check(name, passed, text):
    print(f"  {'pass' if passed else 'FAIL'}  {name}: {text}")
    if not passed:
        failures.append(name)


def wrap(value, bits):
    return model.wrap(value, bits)


# Sample-by-sample reference of each recursion

def loop_hilbert(aux):
    length = len(aux)
    i1 = i2 = i3 = 0
    previous = [0, 0, 0]
    y = []
    for t in range(length):
        i1 = wrap(i1 + int(aux[t]), 26)
        i2 = wrap(i2 + i1, 26)
        i3 = wrap(i3 + i2, 26)
        if t % 16 == 15:
            c1 = wrap(i3 - previous[0], 26)
            c2 = wrap(c1 - previous[1], 26)
            c3 = wrap(c2 - previous[2], 26)
            previous = [i3, c1, c2]
            y.append(c3 >> 10)

    # Form I and Q with the serial pairing of the taps
    i_decimated = []
    q_decimated = []
    for n in range(len(y)):
        def sample(index):
            return y[index] if index >= 0 else 0
        total = sum(model.HILBERT[k] * (sample(n - k) - sample(n - 30 + k)) for k in range(15))
        q_decimated.append(min(max(total >> 15, -32768), 32767))
        total = model.MATCHED[15] * sample(n - 15)
        total += sum(model.MATCHED[k] * (sample(n - k) + sample(n - 30 + k)) for k in range(15))
        i_decimated.append(min(max(total >> 15, -32768), 32767))

    outputs = []
    for x in (i_decimated, q_decimated):
        combs = [0, 0, 0]
        j1 = j2 = j3 = 0
        out = []
        for t in range(length):
            s = 0
            if t % 16 == 15:
                n = t // 16
                g1 = wrap(x[n] - combs[0], 28)
                g2 = wrap(g1 - combs[1], 28)
                g3 = wrap(g2 - combs[2], 28)
                combs = [x[n], g1, g2]
                s = g3
            j1 = wrap(j1 + s, 28)
            j2 = wrap(j2 + j1, 28)
            j3 = wrap(j3 + j2, 28)
            out.append(wrap(j3 >> 8, 16))
        outputs.append(out)
    return outputs


def loop_cordic(i_value, q_value):
    x = int(i_value) << 2
    y = int(q_value) << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + model.ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - model.ATAN[i]
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 16)
    return z


def loop_unwrap(phase, ramp_rate):
    unwrapped = 0
    previous = 0
    ramp = 0
    out = []
    for t, p in enumerate(phase):
        unwrapped = wrap(unwrapped + wrap(int(p) - previous, 16), 32)
        previous = int(p)
        if t < model.T_SETTLE:
            out.append(0)
        elif t == model.T_SETTLE:
            ramp = unwrapped << 16
            out.append(0)
        else:
            ramp = wrap(ramp + ramp_rate, 48)
            out.append(wrap(unwrapped - (ramp >> 16), 16))
    return out


def loop_rotate(main_value, angle):
    x0 = int(main_value) << 2
    quadrant = angle >> 14
    x, y = [(x0, 0), (0, x0), (-x0, 0), (0, -x0)][quadrant]
    z = angle & 0x3FFF
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - model.ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + model.ATAN[i]
        x, y, z = wrap(x, 18), wrap(y, 18), wrap(z, 16)
    return x, y


def loop_lane(increment, chain_in, main_aligned, frac, freq, taps):
    length = len(increment)
    memory = [(0, 0)] * model.REFERENCE_DELAY
    unwrapped = 0
    previous_chain = 0
    integrators = [[0] * 4, [0] * 4]
    combs = [[0] * 4, [0] * 4]
    history = []
    chain_out = []
    outputs = []
    for t in range(length):
        # Read the word from one reference delay back
        old_chain, old_estimate = memory[t % model.REFERENCE_DELAY]
        estimate = wrap(old_estimate + int(increment[t]) - int(chain_in[t]), 16)
        memory[t % model.REFERENCE_DELAY] = (int(chain_in[t]), estimate)
        chain_out.append(old_chain)

        unwrapped = wrap(unwrapped + wrap(int(chain_in[t]) - previous_chain, 16), 24)
        previous_chain = int(chain_in[t])
        residual = wrap((unwrapped * frac) >> 16, 16)
        nco = ((t * freq) & 0xFFFFFFFF) >> 16
        theta = wrap(estimate + residual + nco, 16)
        rotated = loop_rotate(main_aligned[t], (-theta) & 0xFFFF)

        for part in range(2):
            value = rotated[part]
            for stage in range(4):
                integrators[part][stage] = wrap(integrators[part][stage] + value, 38)
                value = integrators[part][stage]
        if t % 32 == 31:
            w = []
            for part in range(2):
                value = integrators[part][3]
                for stage in range(4):
                    value, combs[part][stage] = wrap(value - combs[part][stage], 38), value
                w.append(value >> 20)
            history.insert(0, w)
            acc_i = acc_q = 0
            for j, (tap_i, tap_q) in enumerate(taps):
                if j < len(history):
                    w_i, w_q = history[j]
                    acc_i += tap_i * w_i - tap_q * w_q
                    acc_q += tap_i * w_q + tap_q * w_i
            outputs.append((min(max(acc_i >> 15, -32767), 32767), min(max(acc_q >> 15, -32767), 32767)))
    return chain_out, outputs


def test_loop_reference():
    print("Vectorised units against a sample-by-sample reference (case short)")
    adc_words, writes = make_cases.build_case("short")
    detail = model.run_sweep_detail(adc_words, writes, make_cases.LANES)
    settings = model.register_file(writes, make_cases.LANES)

    i_loop, q_loop = loop_hilbert(detail["aux"])
    check("hilbert_iq", list(detail["hilbert_i"]) == i_loop and list(detail["hilbert_q"]) == q_loop,
          f"{len(i_loop)} samples of I and Q")

    phase_loop = [loop_cordic(i, q) for i, q in zip(i_loop, q_loop)]
    check("cordic_phase", list(detail["phase"]) == phase_loop, f"{len(phase_loop)} phases")

    ramp_rate = wrap(settings[model.ADDRESS_RAMP_RATE], 32)
    increment_loop = loop_unwrap(phase_loop, ramp_rate)
    check("phase_unwrap", list(detail["increment"]) == increment_loop, f"ramp rate {ramp_rate}")

    chain = detail["chain0"]
    for lane, result in enumerate(detail["lanes"]):
        freq, taps = model.lane_settings(settings, lane)
        chain_out, outputs = loop_lane(detail["increment"], chain, detail["main_aligned"],
                                       settings[model.ADDRESS_FRAC], freq, taps)
        vector = list(zip(result["y_i"].tolist(), result["y_q"].tolist()))
        check(f"window_lane{lane}", vector == outputs and list(result["chain_out"]) == chain_out,
              f"{len(outputs)} outputs and the chain output")
        chain = result["chain_out"]


def test_estimate_and_delays():
    print("Estimate, history delay and lane chain delay (case fraction_05)")
    adc_words, writes = make_cases.build_case("fraction_05")
    detail = model.run_sweep_detail(adc_words, writes, make_cases.LANES)
    increment = detail["increment"]
    n0 = detail["n0"]
    active = int(np.count_nonzero(increment))
    print(f"  info  {active} non-zero increments, peak |d| {int(np.abs(increment).max())} LSB")
    check("history_delay", np.array_equal(detail["chain0"], model.delay(increment, 256 * n0)),
          f"chain0[t] = d[t - {256 * n0}]")
    for lane, result in enumerate(detail["lanes"]):
        window = n0 + lane
        direct = sum(model.delay(increment, 256 * i) for i in range(window))
        check(f"estimate_lane{lane}", np.array_equal(result["estimate"], model.wrap(direct, 16)),
              f"E[t] equals the sum of d[t - 256 i] for i < {window}")
        check(f"chain_delay_lane{lane}", np.array_equal(result["chain_out"], model.delay(increment, 256 * (window + 1))),
              f"chain_out[t] = d[t - {256 * (window + 1)}]")


def test_validity():
    print("Validity rule: outputs from M_FIRST on ignore the data before settling")
    adc_words, writes = make_cases.build_case("fraction_09")
    detail = model.run_sweep_detail(adc_words, writes, make_cases.LANES)
    settings = model.register_file(writes, make_cases.LANES)
    rng = np.random.default_rng(7)

    # Replace the forced zeros and the empty main delay by bounded random values
    # The values stay within a quarter turn, so the lane unwrap sees the same cycles.
    increment = detail["increment"].copy()
    increment[:model.T_SETTLE] = rng.integers(-16000, 16000, model.T_SETTLE)
    main_aligned = detail["main_aligned"].copy()
    main_aligned[:model.GROUP_DELAY] = rng.integers(-8192, 8192, model.GROUP_DELAY)
    chain = model.phase_history(increment, detail["n0"])
    for lane, result in enumerate(detail["lanes"]):
        freq, taps = model.lane_settings(settings, lane)
        changed = model.window_lane(increment, chain, main_aligned, settings[model.ADDRESS_FRAC], freq, taps)
        first = result["m_first"]
        same = np.array_equal(changed["y_i"][first:], result["y_i"][first:]) and \
            np.array_equal(changed["y_q"][first:], result["y_q"][first:])
        before = changed["y_i"][first - 1] != result["y_i"][first - 1] or \
            changed["y_q"][first - 1] != result["y_q"][first - 1]
        check(f"validity_lane{lane}", same and before,
              f"M_FIRST = {first}, outputs from {first} on unchanged, output {first - 1} changed")
        chain = changed["chain_out"]


def single_reflector(linewidth, frac):
    # Put one reflector at the lane 0 centre and its image on a CIC null
    n0 = 3
    reflector_range = n0 + 0.5
    beat = 3.125e6 / 2 / reflector_range
    parameters = {
        "n0": n0, "frac": frac, "length": 16000, "seed": 401, "beat": beat, "linewidth": linewidth,
        "adc_noise": 0.0 if linewidth == 0.0 else 1.0, "reflectors": [(reflector_range, 1.0, 0.5)],
    }
    adc_words, ramp_rate = make_cases.synthesise(parameters, np.random.default_rng(parameters["seed"]))
    writes = make_cases.register_writes(parameters, ramp_rate)
    detail = model.run_sweep_detail(adc_words, writes, make_cases.LANES)
    lane = detail["lanes"][0]
    first = lane["m_first"]
    compensated = (lane["y_i"] + 1j * lane["y_q"]).astype(complex)[first:]

    # Run the same lane without any phase estimate
    settings = model.register_file(writes, make_cases.LANES)
    freq, taps = model.lane_settings(settings, 0)
    zero = np.zeros_like(detail["increment"])
    plain = model.window_lane(zero, zero, detail["main_aligned"], 0, freq, taps)
    uncompensated = (plain["y_i"] + 1j * plain["y_q"]).astype(complex)[first:]
    return compensated, uncompensated


def phase_spread(samples):
    angles = np.angle(samples * np.conj(np.mean(samples / np.abs(samples))))
    return float(np.sqrt(np.mean(angles ** 2)))


def test_frame_sanity():
    print("Lane output of one reflector at the lane centre")
    compensated, _ = single_reflector(0.0, 0x8000)
    magnitude = np.abs(compensated)
    ripple = float(magnitude.std() / magnitude.mean())
    spread = phase_spread(compensated)
    check("noise_free_phasor", ripple < 0.01 and spread < 0.01,
          f"{len(compensated)} valid outputs, |y| {magnitude.mean():.0f} with {100 * ripple:.3f} % rms ripple, "
          f"phase spread {spread * 1e3:.2f} mrad rms")

    compensated, uncompensated = single_reflector(50e3, 0x8000)
    with_estimate = phase_spread(compensated)
    without_estimate = phase_spread(uncompensated)
    check("phase_noise_removed", with_estimate < 0.5 * without_estimate,
          f"50 kHz linewidth, phase spread {with_estimate:.3f} rad rms compensated, "
          f"{without_estimate:.3f} rad rms without the estimate")


def main():
    test_loop_reference()
    test_estimate_and_delays()
    test_validity()
    test_frame_sanity()
    if failures:
        print(f"FAIL: {len(failures)} self-test(s) failed: {', '.join(failures)}")
        sys.exit(1)
    print("PASS: model self-test")


if __name__ == "__main__":
    main()
