# Unit boundary vectors

import argparse
import pathlib

import make_cases
import pnc_model as model

UNITS_DIRECTORY = make_cases.REPOSITORY / "build" / "model" / "units"

SHARED_SIGNALS = [
    ("aux", "aux", 14),
    ("main", "main", 14),
    ("hilbert_i", "hilbert_i", 16),
    ("hilbert_q", "hilbert_q", 16),
    ("cordic_phase", "phase", 16),
    ("increment", "increment", 16),
    ("main_aligned", "main_aligned", 14),
    ("chain0", "chain0", 16),
]

LANE_SIGNALS = [
    ("chain_in", 16),
    ("chain_out", 16),
    ("estimate", 16),
    ("residual", 16),
    ("nco", 16),
    ("theta", 16),
    ("rotated_i", 18),
    ("rotated_q", 18),
    ("cic_i", 18),
    ("cic_q", 18),
]


def write_vector(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    path.write_text("".join(f"{int(value) & mask:0{digits}X}\n" for value in values))


def dump_case(name, directory):
    adc_words, writes = make_cases.build_case(name)
    detail = model.run_sweep_detail(adc_words, writes, make_cases.LANES)
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)

    # Write the shared datapath signals
    for file_name, key, bits in SHARED_SIGNALS:
        write_vector(folder / f"{file_name}.hex", detail[key], bits)

    # Write each lane
    for lane, result in enumerate(detail["lanes"]):
        for key, bits in LANE_SIGNALS:
            write_vector(folder / f"lane{lane}_{key}.hex", result[key], bits)
        output = ((result["y_i"] & 0xFFFF) << 16) | (result["y_q"] & 0xFFFF)
        write_vector(folder / f"lane{lane}_output.hex", output, 32)
    print(f"{name}: {len(adc_words)} samples, {len(detail['lanes'][0]['y_i'])} lane outputs, written to {folder}")


def main():
    parser = argparse.ArgumentParser(description="Write per-unit vectors of a case for unit testbenches.")
    parser.add_argument("--output", type=pathlib.Path, default=UNITS_DIRECTORY)
    parser.add_argument("cases", nargs="*", default=["short"])
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in make_cases.CASES:
            raise SystemExit(f"unknown case {name}, known: {', '.join(make_cases.CASES)}")
        dump_case(name, arguments.output)


if __name__ == "__main__":
    main()
