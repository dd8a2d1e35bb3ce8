#!/usr/bin/env python3
"""Signal routing layers of a routed DEF."""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"check_signal_layers: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_signal_layers.py ROUTED.def TOP_LAYER")
    path, top = sys.argv[1], sys.argv[2]
    if top not in LAYERS:
        fail(f"unknown layer {top}")
    limit = LAYERS.index(top)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Take the regular nets only; the supply grid is in SPECIALNETS
    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    print(f"check_signal_layers: reading {match.group(1)} nets of {path}")

    # Ports sit on the bond pads' top metal as pins, so only wires and vias count
    routed = 0
    above = []
    for net in match.group(2).split(";"):
        words = net.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [words[index + 1] for index, word in enumerate(words[:-1])
                  if word in ("ROUTED", "NEW", "FIXED", "COVER")]
        if not layers:
            continue
        routed += 1
        for layer in layers:
            if layer not in LAYERS:
                fail(f"net {words[1]} names unknown layer {layer}")
            if LAYERS.index(layer) > limit:
                above.append(f"{words[1]} on {layer}")
                break
    print(f"check_signal_layers: {routed} routed nets")
    if routed == 0:
        fail(f"no routed net in {path}")
    if above:
        fail(f"{len(above)} nets above {top}, first {above[0]}")
    print(f"check_signal_layers: PASS, no signal or clock wire above {top}")


if __name__ == "__main__":
    main()
