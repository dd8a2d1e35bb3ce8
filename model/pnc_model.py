# Datapath reference model

import math

import numpy as np

from hilbert_design import hilbert_taps, matched_taps

REFERENCE_DELAY = 256
T_SETTLE = 640
GROUP_DELAY = 285
HISTORY_LENGTH = 64
AUX_DECIMATION = 16
LANE_DECIMATION = 32
DESKEW_TAPS = 8
INVALID_CODE = 0x80008000

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
HILBERT = hilbert_taps()
MATCHED = matched_taps()

ADDRESS_ID = 0x00
ADDRESS_N0 = 0x01
ADDRESS_FRAC = 0x02
ADDRESS_RAMP_RATE = 0x03


def address_freq(lane):
    return 0x10 + 16 * lane


def address_tap(lane, tap):
    return 0x18 + 16 * lane + tap


def atan_table():
    return [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def wrap(value, bits):
    # Reduce to signed two's complement, works on ints and int64 arrays
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, low, high):
    return np.clip(value, low, high)


def delay(signal, samples):
    # Shift later in time, zeros before the start
    out = np.zeros_like(signal)
    if samples < len(signal):
        out[samples:] = signal[:len(signal) - samples]
    return out


def difference(signal, bits):
    # Subtract the previous sample, zero before the start
    return wrap(signal - delay(signal, 1), bits)


def accumulate(signal, bits):
    # Running sum with wrapping, exact because wrapping is modular
    return wrap(np.cumsum(signal), bits)


def split_adc_words(adc_words):
    words = np.asarray(adc_words, dtype=np.int64)
    aux = wrap(words & 0x3FFF, 14)
    main = wrap((words >> 15) & 0x3FFF, 14)
    return aux, main


# Hilbert filter

def hilbert_decimate(aux):
    # Run the order-3 CIC decimator by 16 with 26-bit state
    i1 = accumulate(aux, 26)
    i2 = accumulate(i1, 26)
    i3 = accumulate(i2, 26)
    v = i3[AUX_DECIMATION - 1::AUX_DECIMATION]
    c1 = difference(v, 26)
    c2 = difference(c1, 26)
    c3 = difference(c2, 26)
    return c3 >> 10


def hilbert_fir(y):
    # Form Q from the 31-tap Hilbert FIR and I from the matched 31-tap FIR
    outputs = []
    for taps in (MATCHED, HILBERT):
        full = np.convolve(y, np.array(taps, dtype=np.int64))[:len(y)]
        outputs.append(saturate(full >> 15, -32768, 32767))
    return outputs[0], outputs[1]


def hilbert_interpolate(x, length):
    # Run the order-3 CIC interpolator by 16 with 28-bit state
    g1 = difference(x, 28)
    g2 = difference(g1, 28)
    g3 = difference(g2, 28)
    stuffed = np.zeros(length, dtype=np.int64)
    stuffed[AUX_DECIMATION - 1::AUX_DECIMATION] = g3
    j1 = accumulate(stuffed, 28)
    j2 = accumulate(j1, 28)
    j3 = accumulate(j2, 28)
    return wrap(j3 >> 8, 16)


def hilbert_iq(aux):
    aux = np.asarray(aux, dtype=np.int64)
    y = hilbert_decimate(aux)
    i_decimated, q_decimated = hilbert_fir(y)
    i_full = hilbert_interpolate(i_decimated, len(aux))
    q_full = hilbert_interpolate(q_decimated, len(aux))
    return i_full, q_full


# Vectoring CORDIC

def cordic_phase(i_full, q_full):
    x0 = np.asarray(i_full, dtype=np.int64) << 2
    y0 = np.asarray(q_full, dtype=np.int64) << 2

    # Fold the left half plane
    negative = x0 < 0
    x = wrap(np.where(negative, -x0, x0), 20)
    y = wrap(np.where(negative, -y0, y0), 20)
    z = np.where(negative, 0x8000, 0).astype(np.int64)

    # Rotate toward the x axis
    for i in range(16):
        up = y >= 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y_next = np.where(up, y - (x >> i), y + (x >> i))
        z = wrap(np.where(up, z + ATAN[i], z - ATAN[i]), 16)
        x = wrap(x_next, 20)
        y = wrap(y_next, 20)
    return z


# Phase unwrap and ramp removal

def phase_unwrap(phase, ramp_rate):
    phase = np.asarray(phase, dtype=np.int64)
    length = len(phase)
    unwrapped = accumulate(difference(phase, 16), 32)
    increment = np.zeros(length, dtype=np.int64)
    if length <= T_SETTLE + 1:
        return increment

    # Load the ramp offset at T_SETTLE, then step by the rate
    steps = np.arange(length - T_SETTLE, dtype=np.int64)
    ramp = wrap((int(unwrapped[T_SETTLE]) << 16) + steps * ramp_rate, 48)
    increment[T_SETTLE + 1:] = wrap(unwrapped[T_SETTLE + 1:] - (ramp[1:] >> 16), 16)
    return increment


def main_align(main):
    return delay(np.asarray(main, dtype=np.int64), GROUP_DELAY)


def phase_history(increment, n0):
    return delay(increment, REFERENCE_DELAY * n0)


# Window lane

def lane_estimate(increment, chain_in):
    # Add one reference delay back in each column of 256 samples
    length = len(increment)
    rows = -(-length // REFERENCE_DELAY)
    change = np.zeros(rows * REFERENCE_DELAY, dtype=np.int64)
    change[:length] = increment - chain_in
    columns = change.reshape(rows, REFERENCE_DELAY)
    estimate = wrap(np.cumsum(columns, axis=0), 16)
    return estimate.reshape(-1)[:length]


def lane_residual(chain_in, frac):
    unwrapped = accumulate(difference(chain_in, 16), 24)
    return wrap((unwrapped * frac) >> 16, 16)


def lane_nco(length, freq):
    t = np.arange(length, dtype=np.int64)
    return ((t * freq) & 0xFFFFFFFF) >> 16


def lane_rotate(main_aligned, angle):
    x0 = np.asarray(main_aligned, dtype=np.int64) << 2
    zero = np.zeros_like(x0)

    # Select the quadrant
    quadrant = angle >> 14
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, zero, -x0], zero)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [zero, x0, zero], -x0)
    x = wrap(x, 18)
    y = wrap(y, 18)
    z = angle & 0x3FFF

    # Rotate by the remaining angle
    for i in range(14):
        up = z >= 0
        x_next = np.where(up, x - (y >> i), x + (y >> i))
        y_next = np.where(up, y + (x >> i), y - (x >> i))
        z = wrap(np.where(up, z - ATAN[i], z + ATAN[i]), 16)
        x = wrap(x_next, 18)
        y = wrap(y_next, 18)
    return x, y


def lane_decimate(rotated):
    # Run the order-4 CIC decimator by 32 with 38-bit state
    state = np.asarray(rotated, dtype=np.int64)
    for _ in range(4):
        state = accumulate(state, 38)
    comb = state[LANE_DECIMATION - 1::LANE_DECIMATION]
    for _ in range(4):
        comb = difference(comb, 38)
    return comb >> 20


def lane_deskew(w_i, w_q, taps):
    acc_i = np.zeros(len(w_i), dtype=np.int64)
    acc_q = np.zeros(len(w_i), dtype=np.int64)
    for j, (tap_i, tap_q) in enumerate(taps):
        delayed_i = delay(w_i, j)
        delayed_q = delay(w_q, j)
        acc_i += tap_i * delayed_i - tap_q * delayed_q
        acc_q += tap_i * delayed_q + tap_q * delayed_i
    y_i = saturate(acc_i >> 15, -32767, 32767)
    y_q = saturate(acc_q >> 15, -32767, 32767)
    return y_i, y_q


def window_lane(increment, chain_in, main_aligned, frac, freq, taps):
    length = len(increment)
    estimate = lane_estimate(increment, chain_in)
    chain_out = delay(chain_in, REFERENCE_DELAY)
    residual = lane_residual(chain_in, frac)
    nco = lane_nco(length, freq)
    theta = wrap(estimate + residual + nco, 16)
    angle = (-theta) & 0xFFFF
    rotated_i, rotated_q = lane_rotate(main_aligned, angle)
    w_i = lane_decimate(rotated_i)
    w_q = lane_decimate(rotated_q)
    y_i, y_q = lane_deskew(w_i, w_q, taps)
    return {
        "chain_in": chain_in,
        "chain_out": chain_out,
        "estimate": estimate,
        "residual": residual,
        "nco": nco,
        "theta": theta,
        "rotated_i": rotated_i,
        "rotated_q": rotated_q,
        "cic_i": w_i,
        "cic_q": w_q,
        "y_i": y_i,
        "y_q": y_q,
    }


# Registers and validity

def register_file(writes, lanes):
    registers = {ADDRESS_ID: 0x4E504300 + lanes, ADDRESS_N0: 1, ADDRESS_FRAC: 0, ADDRESS_RAMP_RATE: 0}
    for lane in range(lanes):
        registers[address_freq(lane)] = 0
        for tap in range(DESKEW_TAPS):
            registers[address_tap(lane, tap)] = 0x40000000 if tap == 0 else 0
    items = writes.items() if hasattr(writes, "items") else writes
    for address, data in items:
        if address in registers and address != ADDRESS_ID:
            registers[address] = data & 0xFFFFFFFF
    return registers


def effective_n0(value):
    n0 = value & 0x7F
    return min(max(n0, 1), HISTORY_LENGTH)


def m_first(n0, lane):
    return 30 + 8 * (n0 + lane)


def lane_settings(registers, lane):
    freq = registers[address_freq(lane)]
    taps = []
    for tap in range(DESKEW_TAPS):
        word = registers[address_tap(lane, tap)]
        taps.append((wrap(word >> 16, 16), wrap(word & 0xFFFF, 16)))
    return freq, taps


def output_words(y_i, y_q, first):
    words = ((y_i & 0xFFFF) << 16) | (y_q & 0xFFFF)
    words[:first] = INVALID_CODE
    return [int(word) for word in words]


# Sweep

def run_sweep_detail(adc_words, registers, lanes=3):
    settings = register_file(registers, lanes)
    n0 = effective_n0(settings[ADDRESS_N0])
    frac = settings[ADDRESS_FRAC] & 0xFFFF
    ramp_rate = wrap(settings[ADDRESS_RAMP_RATE], 32)

    aux, main = split_adc_words(adc_words)
    i_full, q_full = hilbert_iq(aux)
    phase = cordic_phase(i_full, q_full)
    increment = phase_unwrap(phase, ramp_rate)
    main_aligned = main_align(main)
    chain = phase_history(increment, n0)
    detail = {
        "n0": n0,
        "aux": aux,
        "main": main,
        "hilbert_i": i_full,
        "hilbert_q": q_full,
        "phase": phase,
        "increment": increment,
        "main_aligned": main_aligned,
        "chain0": chain,
        "lanes": [],
    }
    for lane in range(lanes):
        freq, taps = lane_settings(settings, lane)
        result = window_lane(increment, chain, main_aligned, frac, freq, taps)
        result["m_first"] = m_first(n0, lane)
        result["words"] = output_words(result["y_i"], result["y_q"], result["m_first"])
        detail["lanes"].append(result)
        chain = result["chain_out"]
    return detail


def run_sweep(adc_words, registers, lanes=3):
    detail = run_sweep_detail(adc_words, registers, lanes)
    return [lane["words"] for lane in detail["lanes"]]
