# Test case generator

import argparse
import math
import pathlib

import numpy as np

import pnc_model as model

SAMPLE_RATE = 100.0e6
FULL_SCALE = 8191
LEVEL = 0.7
LANES = 3

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"

# Reflectors are (range in reference delays, share of the main level, phase in rad)
CASES = {
    "workload": {
        "n0": 64, "frac": 0x4000, "length": 40000, "seed": 101,
        "beat": 0.5e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(64.25, 0.22, 0.4), (65.25, 0.20, 2.1), (66.25, 0.18, -1.3),
                       (64.6, 0.12, 0.9), (66.9, 0.10, -2.7), (60.3, 0.18, 1.7)],
        "deskew": "droop",
    },
    "step_n0_1": {
        "n0": 1, "frac": 0, "length": 6000, "seed": 102,
        "beat": 0.6e6, "linewidth": 150e3, "adc_noise": 1.0,
        "reflectors": [(1.0, 0.3, 0.2), (2.0, 0.25, -0.8), (3.0, 0.25, 2.4), (1.5, 0.2, 1.1)],
    },
    "step_n0_64": {
        "n0": 64, "frac": 0, "length": 20000, "seed": 103,
        "beat": 0.4e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(64.0, 0.3, -0.5), (65.0, 0.25, 1.9), (66.0, 0.25, 0.3), (65.5, 0.2, -2.2)],
    },
    "fraction_05": {
        "n0": 4, "frac": 0x8000, "length": 8000, "seed": 104,
        "beat": 0.45e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(4.5, 0.4, 0.7), (5.5, 0.3, -1.4), (6.5, 0.3, 2.6)],
    },
    "fraction_09": {
        "n0": 4, "frac": 0xE666, "length": 8000, "seed": 105,
        "beat": 0.45e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(4.9, 0.4, -0.3), (5.9, 0.3, 1.2), (6.9, 0.3, -2.9)],
        "deskew": "droop",
    },
    "start_phase_pos": {
        "n0": 2, "frac": 0x4000, "length": 6000, "seed": 106,
        "beat": 0.56e6, "linewidth": 50e3, "adc_noise": 1.0,
        "load_phase": math.pi - 0.01, "ramp_error": 500.0,
        "reflectors": [(2.25, 0.4, 0.5), (3.25, 0.3, -1.0), (4.25, 0.3, 2.0)],
    },
    "start_phase_neg": {
        "n0": 2, "frac": 0x4000, "length": 6000, "seed": 107,
        "beat": 0.56e6, "linewidth": 50e3, "adc_noise": 1.0,
        "load_phase": -math.pi + 0.01,
        "reflectors": [(2.25, 0.4, -0.6), (3.25, 0.3, 1.3), (4.25, 0.3, -2.4)],
    },
    "band_low": {
        "n0": 2, "frac": 0, "length": 6000, "seed": 108,
        "beat": 0.2e6, "linewidth": 0.0, "adc_noise": 0.0,
        "reflectors": [(2.5, 1.0, 0.0)],
    },
    "band_high": {
        "n0": 2, "frac": 0, "length": 6000, "seed": 109,
        "beat": 0.735e6, "linewidth": 0.0, "adc_noise": 0.0,
        "reflectors": [(2.5, 1.0, 0.0)],
    },
    "alias": {
        "n0": 8, "frac": 0, "length": 8000, "seed": 110,
        "beat": 0.735e6, "linewidth": 50e3, "adc_noise": 1.0,
        "reflectors": [(12.25, 0.9, 0.8), (8.25, 0.1, -0.4)],
    },
    "short": {
        "n0": 1, "frac": 0, "length": 3000, "seed": 111,
        "beat": 0.55e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(1.0, 0.4, 1.0), (2.0, 0.3, -0.2), (3.0, 0.3, 2.2)],
    },
    "n0_above_64": {
        "n0": 100, "frac": 0x2000, "length": 20000, "seed": 112,
        "beat": 0.4e6, "linewidth": 100e3, "adc_noise": 1.0,
        "reflectors": [(64.25, 0.45, 0.6), (65.75, 0.45, -1.8), (66.3, 0.45, 2.9)],
        "deskew": "gain",
    },
    "aux_overdrive": {
        "n0": 2, "frac": 0x4000, "length": 6000, "seed": 113,
        "beat": 0.3e6, "linewidth": 50e3, "adc_noise": 1.0, "aux_level": 1.3,
        "reflectors": [(2.25, 0.4, 0.3), (3.25, 0.3, -1.1), (4.25, 0.3, 2.5)],
    },
    "unwrap_up": {
        "n0": 1, "frac": 0x5A3C, "length": 3000, "seed": 114,
        "beat": 0.55e6, "linewidth": 100e3, "adc_noise": 1.0, "ramp_word": 0xC0000000,
        "reflectors": [(1.5, 0.4, 0.9), (2.5, 0.3, -2.0), (3.5, 0.3, 1.4)],
    },
    "unwrap_down": {
        "n0": 1, "frac": 0xA5C3, "length": 3000, "seed": 115,
        "beat": 0.55e6, "linewidth": 100e3, "adc_noise": 1.0, "ramp_word": 0x40000000,
        "reflectors": [(1.5, 0.4, -0.7), (2.5, 0.3, 1.6), (3.5, 0.3, -2.6)],
    },
}


def rate_word(frequency):
    # Convert a frequency to Q16.16 phase LSB per sample
    return int(round(frequency / SAMPLE_RATE * 2.0 ** 32))


def laser_walk(rng, count, linewidth):
    # Draw a random-walk phase with the diffusion of a Lorentzian line
    if linewidth == 0.0:
        return np.zeros(count)
    step = math.sqrt(2.0 * math.pi * linewidth / SAMPLE_RATE)
    return np.cumsum(rng.normal(0.0, step, count))


def laser_samples(parameters, rng):
    # Sample the laser phase from the oldest delayed time on
    longest = max(reflector_range for reflector_range, _, _ in parameters["reflectors"])
    first = -int(math.ceil(model.REFERENCE_DELAY * max(longest, 1.0))) - 2
    grid = np.arange(first, parameters["length"], dtype=float)
    return grid, laser_walk(rng, len(grid), parameters["linewidth"])


def synthesise(parameters, rng, aux_offset=0.0):
    length = parameters["length"]
    ramp_rate = rate_word(parameters["beat"])
    beat = ramp_rate * SAMPLE_RATE / 2.0 ** 32 + parameters.get("ramp_error", 0.0)
    reflectors = parameters["reflectors"]
    grid, walk = laser_samples(parameters, rng)
    times = np.arange(length, dtype=float)

    def laser(at):
        return np.interp(at, grid, walk)

    # Form the auxiliary beat over one reference delay
    aux_phase = 2.0 * math.pi * beat * times / SAMPLE_RATE + laser(times) - laser(times - model.REFERENCE_DELAY)
    aux = parameters.get("aux_level", LEVEL) * FULL_SCALE * np.cos(aux_phase + aux_offset)

    # Sum the reflectors of the main beat
    main = np.zeros(length)
    for reflector_range, share, phase in reflectors:
        delay = model.REFERENCE_DELAY * reflector_range
        main_phase = 2.0 * math.pi * reflector_range * beat * times / SAMPLE_RATE + phase
        main += share * LEVEL * FULL_SCALE * np.cos(main_phase + laser(times) - laser(times - delay))

    # Add converter noise and quantise
    noise = parameters["adc_noise"]
    aux = np.round(aux + rng.normal(0.0, noise, length) if noise else aux)
    main = np.round(main + rng.normal(0.0, noise, length) if noise else main)

    # Clip to the 14-bit range and flag the clipped words as the converter does
    aux_ovr = ((aux < -8192) | (aux > 8191)).astype(np.int64)
    main_ovr = ((main < -8192) | (main > 8191)).astype(np.int64)
    aux = np.clip(aux, -8192, 8191).astype(np.int64)
    main = np.clip(main, -8192, 8191).astype(np.int64)
    words = (main_ovr << 29) | ((main & 0x3FFF) << 15) | (aux_ovr << 14) | (aux & 0x3FFF)
    return [int(word) for word in words], ramp_rate


def droop_taps():
    # Fit eight linear-phase taps to the inverse CIC droop and turn them by a fixed phase
    grid = np.linspace(0.0, 0.3, 200)
    ratio = np.sin(np.pi * grid) / (model.LANE_DECIMATION * np.sin(np.pi * np.maximum(grid, 1e-9) / model.LANE_DECIMATION))
    ratio[0] = 1.0
    inverse = 1.0 / ratio ** 4
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(grid, np.arange(4) + 0.5))
    half, *_ = np.linalg.lstsq(basis, inverse, rcond=None)
    real = np.concatenate([half[::-1], half])
    rotated = real * np.exp(0.6j)
    taps = []
    for value in rotated:
        tap_i = int(round(value.real * 16384))
        tap_q = int(round(value.imag * 16384))
        taps.append(((tap_i & 0xFFFF) << 16) | (tap_q & 0xFFFF))
    return taps


def gain_taps():
    # Give every tap the same complex weight, a DC gain of about 4.5 that saturates strong reflectors
    return [(0x4000 << 16) | 0x2000] * model.DESKEW_TAPS


def register_writes(parameters, ramp_rate):
    n0 = parameters["n0"]
    ramp_word = parameters.get("ramp_word", ramp_rate)
    writes = [(model.ADDRESS_N0, n0), (model.ADDRESS_FRAC, parameters["frac"]),
              (model.ADDRESS_RAMP_RATE, ramp_word & 0xFFFFFFFF)]

    # Centre each lane window on zero frequency, at the range that N0 acts as
    for lane in range(LANES):
        freq = int(round((model.effective_n0(n0) + lane + 0.5) * ramp_rate)) & 0xFFFFFFFF
        writes.append((model.address_freq(lane), freq))

    # Write every deskew tap so no earlier case leaks in
    if parameters.get("deskew") == "droop":
        taps = droop_taps()
    elif parameters.get("deskew") == "gain":
        taps = gain_taps()
    else:
        taps = [0x40000000] + [0] * (model.DESKEW_TAPS - 1)
    for lane in range(LANES):
        for tap, word in enumerate(taps):
            writes.append((model.address_tap(lane, tap), word))
    return writes


def loaded_phase(adc_words):
    aux, _ = model.split_adc_words(adc_words)
    return int(model.cordic_phase(*model.hilbert_iq(aux))[model.T_SETTLE])


def build_case(name):
    parameters = CASES[name]
    adc_words, ramp_rate = synthesise(parameters, np.random.default_rng(parameters["seed"]))

    # Turn the auxiliary beat so the phase at the offset load lands where asked
    # The sidebands outside the Hilbert band make the turn inexact, so it is repeated.
    if "load_phase" in parameters:
        target = round(parameters["load_phase"] * 65536 / (2 * math.pi))
        turn = 0.0
        for _ in range(4):
            turn += model.wrap(target - loaded_phase(adc_words), 16) * 2 * math.pi / 65536
            adc_words, ramp_rate = synthesise(parameters, np.random.default_rng(parameters["seed"]), turn)
    writes = register_writes(parameters, ramp_rate)
    return adc_words, writes


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def write_case(name, directory):
    parameters = CASES[name]
    adc_words, writes = build_case(name)
    lanes = model.run_sweep(adc_words, writes, LANES)
    length = parameters["length"]
    n0 = model.effective_n0(parameters["n0"])
    outputs = length // model.LANE_DECIMATION
    info = [length, outputs, LANES, model.REFERENCE_DELAY // LANES, n0, model.m_first(n0, 0)]

    # Write the case files
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "info.hex", info, 8)
    register_words = [(address << 32) | data for address, data in writes] + [0xFFFFFFFFFF]
    write_hex(folder / "registers.hex", register_words, 10)
    write_hex(folder / "adc.hex", adc_words, 8)
    for lane, words in enumerate(lanes):
        write_hex(folder / f"lane{lane}.hex", words[:outputs], 8)
    valid = [outputs - model.m_first(n0, lane) for lane in range(LANES)]
    print(f"{name}: L {length}, M {outputs}, N0 {n0}, valid outputs per lane {valid}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        write_case(name, arguments.output)


if __name__ == "__main__":
    main()
