"""Read the strict antenna deck's report and judge it.

usage: antenna_report.py REPORT.lyrdb RUN.log [--list N]

The strict deck (make antenna) is the kit's antenna deck with each layer's metal counted only
where no diode joins the gate at that layer or below, and no diode exempting a gate from the
ratio limit of 200 (rule Ant.b). Every item in its report is a gate over a limit, so any item
fails. A gate over the limit on several layers is one gate, reported with its lowest such layer
and its largest cumulative ratio.

The run fails as well when the report or the log is missing, when the log does not reach the
deck's last rule, when it holds an error, or when an item can't be read.
"""

import re
import sys
import xml.etree.ElementTree as ET

LAST_RULE = "Executing rule Ant.i"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_KEY = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ORDER = {name: index for index, name in enumerate(METALS + VIAS)}


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    listed = 20
    if "--list" in args:
        at = args.index("--list")
        listed = int(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        fail("usage: antenna_report.py REPORT.lyrdb RUN.log [--list N]")
    report, log = args

    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            log_text = handle.read()
    except OSError as error:
        fail(f"no log: {error}")
    if LAST_RULE not in log_text:
        fail(f"the log {log} does not reach the deck's last rule ('{LAST_RULE}')")
    for line in log_text.splitlines():
        if re.search(r"\bERROR\b|^\S*Error\b|RuntimeError", line):
            fail(f"the log holds an error: {line.strip()}")

    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} can't be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")

    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((text for text in values if text.startswith("polygon:")), None)
        match = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if not match:
            others.append((category, polygon))
            continue
        layer = match.group(2)
        if layer not in RATIO_KEY or polygon is None:
            fail(f"unread item: category {category}, values {values[:2]}")
        ratios = {}
        for text in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        if RATIO_KEY[layer] not in ratios:
            fail(f"item {category} at {polygon} lacks its ratio {RATIO_KEY[layer]}")
        ratio = ratios[RATIO_KEY[layer]]
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        if not points:
            fail(f"item {category} has no readable polygon: {polygon}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        key = (round(x, 3), round(y, 3))
        entry = gates.setdefault(key, {"first": layer, "ratio": 0.0, "rules": set()})
        if ORDER[layer] < ORDER[entry["first"]]:
            entry["first"] = layer
        entry["ratio"] = max(entry["ratio"], ratio)
        entry["rules"].add(category)

    print(f"antenna: {len(gates)} gates over a ratio limit, {len(others)} other items")
    ranked = sorted(gates.items(), key=lambda pair: -pair[1]["ratio"])
    for (x, y), entry in ranked[:listed]:
        print(f"  gate at ({x:.3f}, {y:.3f}) um: {entry['ratio']:.1f} from {entry['first']}, "
              f"rules {', '.join(sorted(entry['rules']))}")
    for category, polygon in others[:listed]:
        print(f"  {category}: {polygon}")
    if gates or others:
        fail(f"{len(gates)} gates over a ratio limit and {len(others)} other items in {report}")
    print("antenna: PASS no gate over a ratio limit")


if __name__ == "__main__":
    main()
