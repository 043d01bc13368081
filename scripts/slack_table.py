"""Worst setup and hold of two sign-off runs of one level, per mode and corner, as an RST table.

Usage: python3 scripts/slack_table.py TITLE LABEL_A REPORT_A LABEL_B REPORT_B

Each REPORT is the report.json of a sign-off run with its slack check. For each mode and corner the
table gives the lower of the register and port figures (setup and output_setup, hold and
output_hold) with the path that sets it. A run that times shift at WC, TC and BC, the kit's SS, TT
and FF libraries under their other names, gives its shift rows from those. A run without its slack
check, or without one of these items, stops the script with an error: no figure is left blank.
"""
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SAME_LIBRARIES = {"SS": "WC", "TT": "TC", "FF": "BC"}


def items(path):
    with open(path) as handle:
        report = json.load(handle)
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise SystemExit(f"{path}: no slack check")
    found = {}
    for item in slack["items"]:
        match = re.match(r"(-?[0-9.]+) ns \(at least 0\), (.*)$", item["text"])
        if not match:
            raise SystemExit(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        found[item["name"]] = (float(match.group(1)) * 1000.0, match.group(2))
    return found


def worst(found, path, kind, mode, corner):
    names = [f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"]
    if not any(name in found for name in names):
        other = SAME_LIBRARIES[corner]
        names = [f"{kind}/{mode}/{other}", f"output_{kind}/{mode}/{other}"]
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"{path}: no item {', '.join(missing)}")
    return min((found[name] for name in names), key=lambda entry: entry[0])


def cell(entry):
    value, path = entry
    return f"{value:+.1f} ps, ``{path}``"


def main(argv):
    if len(argv) != 6:
        raise SystemExit(__doc__)
    title, label_a, path_a, label_b, path_b = argv[1:]
    runs = [(path_a, items(path_a)), (path_b, items(path_b))]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - mode, corner, check", f"     - {label_a}", f"     - {label_b}"]
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                lines.append(f"   * - ``{mode}``, {corner}, {kind}")
                for path, found in runs:
                    lines.append(f"     - {cell(worst(found, path, kind, mode, corner))}")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv)
