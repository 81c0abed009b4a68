"""Before-and-after table of an ECO from two sign-off reports"""

import argparse
import json
import sys
from pathlib import Path

ROWS = [
    ("Cells added", "cells_added", 1, "", 0),
    ("Cells removed", "cells_removed", 1, "", 0),
    ("Cells resized", "cells_resized", 1, "", 0),
    ("Cells moved", "cells_moved", 1, "", 0),
    ("Nets rerouted", "nets_rerouted", 1, "", 0),
    ("Placed cells", "placed_cells", 1, "", 0),
    ("Setup slack, func, SS", "setup_slack_func_SS_ns", 1000, "ps", 1),
    ("Hold slack, func, SS", "hold_slack_func_SS_ns", 1000, "ps", 1),
    ("Setup slack, func, FF", "setup_slack_func_FF_ns", 1000, "ps", 1),
    ("Hold slack, func, FF", "hold_slack_func_FF_ns", 1000, "ps", 1),
    ("Setup slack, shift, SS", "setup_slack_shift_SS_ns", 1000, "ps", 1),
    ("Hold slack, shift, SS", "hold_slack_shift_SS_ns", 1000, "ps", 1),
    ("Setup slack, shift, FF", "setup_slack_shift_FF_ns", 1000, "ps", 1),
    ("Hold slack, shift, FF", "hold_slack_shift_FF_ns", 1000, "ps", 1),
    ("IR drop", "ir_drop_pct", 1, "%", 3),
    ("DRC violations", "drc_violations", 1, "", 0),
    ("Router violations", "router_violations", 1, "", 0),
    ("Power on the workload", "power_mw", 1, "mW", 3),
    ("Cell area", "cell_area_um2", 1, "um2", 2),
    ("Wire length", "wire_length_um", 1, "um", 0),
    ("Vias", "vias", 1, "", 0),
]


def figures(path):
    report = json.loads(Path(path).read_text())
    return report.get("verdict"), report.get("figures", {})


def cell(value, scale, unit, digits):
    if value is None:
        return "not run"
    if isinstance(value, (int, float)):
        return f"{value * scale:+,.{digits}f} {unit}".strip() if unit == "ps" else f"{value * scale:,.{digits}f} {unit}".strip()
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off report of the base")
    parser.add_argument("--after", required=True, help="sign-off report of the ECO")
    parser.add_argument("--before-name", default="base")
    parser.add_argument("--after-name", default="ECO")
    args = parser.parse_args()

    before_verdict, before = figures(args.before)
    after_verdict, after = figures(args.after)
    print(f"before-after: {args.before_name} {before_verdict}, {args.after_name} {after_verdict}", file=sys.stderr)
    rows = [("Figure", args.before_name, args.after_name)]
    for label, key, scale, unit, digits in ROWS:
        start = before.get(key, 0 if key.startswith(("cells_", "nets_")) else None)
        rows.append((label, cell(start, scale, unit, digits), cell(after.get(key), scale, unit, digits)))
    widths = [max(len(row[k]) for row in rows) for k in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(rows[0], widths)))
    print(rule)
    for row in rows[1:]:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
