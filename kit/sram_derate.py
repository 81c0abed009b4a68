#!/usr/bin/env python3
"""SRAM corner derate from the kit's own corner spread

The SRAM (fakeram_256x128) has a typical view only. Its delays and checks are scaled to the slow and the fast
corner by the ratio that the kit's reference flip-flop shows between its corner views: the clock-to-output delay of
DFFHQNx1_ASAP7_75t_R at the first entry of its table (smallest slew and load), rise and fall, SS over TT and FF over
TT. The flip-flop's own setup and hold tables cross zero and give no usable ratio, so the SRAM's checks follow the
delay ratio:

  late delay    SS ratio, the larger of rise and fall, times the 5% late on-chip variation, rounded up
  early delay   FF ratio, the smaller of rise and fall, times the 5% early on-chip variation, rounded down
  setup check   SS ratio, rounded up
  hold check    not derated: it keeps its typical value, which is larger than the FF ratio would make it

Without --check, the script prints the factors and the constraint lines. With --check, it reads each SDC given and
fails unless it holds exactly these lines for the SRAM and no other derate of it.
"""

import argparse
import math
import re
import sys
from pathlib import Path

REFERENCE = "DFFHQNx1_ASAP7_75t_R"
SRAM = "fakeram_256x128"
OCV = 0.05
LIBRARY = "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"


def cell_text(text, cell):
    """Return the body of one cell group of a Liberty file."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"sram derate: {cell} not found")
    return group_text(text, start)


def group_text(text, start):
    """Return a Liberty group from its name at start to its closing brace."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit("sram derate: a group has no closing brace")


def clock_to_output(path):
    """Return the first entry of the rise and fall clock-to-output tables of the reference flip-flop."""
    body = cell_text(path.read_text(), REFERENCE)
    found = {}
    for start in [match.start() for match in re.finditer(r"timing \(\) \{", body)]:
        text = group_text(body, start)
        kind = re.search(r"timing_type : (\w+)", text)
        if not kind or kind.group(1) != "rising_edge":
            continue
        for table in ("cell_rise", "cell_fall"):
            values = re.search(table + r" \(\w+\) \{.*?values \(\s*\\?\s*\"\s*([-\d.eE]+)", text, re.S)
            if values:
                found[table] = float(values.group(1))
    if set(found) != {"cell_rise", "cell_fall"}:
        sys.exit(f"sram derate: {path.name}: no rise and fall clock-to-output table for {REFERENCE}")
    return found


def factors(platform):
    """Return the derate factors and the ratios that they come from."""
    lib = Path(platform) / "lib" / "NLDM"
    delay = {corner: clock_to_output(lib / LIBRARY.format(corner=corner)) for corner in ("TT", "SS", "FF")}
    slow = max(delay["SS"][edge] / delay["TT"][edge] for edge in delay["TT"])
    fast = min(delay["FF"][edge] / delay["TT"][edge] for edge in delay["TT"])
    result = {
        "late_delay": math.ceil(slow * (1 + OCV) * 100) / 100,
        "early_delay": math.floor(fast * (1 - OCV) * 100) / 100,
        "late_check": math.ceil(slow * 100) / 100,
    }
    return result, slow, fast


def lines(result):
    """Return the constraint lines of the SRAM derate."""
    cells = f"[get_lib_cells */{SRAM}]"
    return [
        f"set_timing_derate -late {result['late_delay']:.2f} -cell_delay {cells}",
        f"set_timing_derate -early {result['early_delay']:.2f} -cell_delay {cells}",
        f"set_timing_derate -late {result['late_check']:.2f} -cell_check {cells}",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--check", nargs="+", type=Path, help="constraint files that must hold the lines")
    args = parser.parse_args()
    result, slow, fast = factors(args.platform)
    wanted = lines(result)
    if not args.check:
        print(f"clock-to-output of {REFERENCE}: SS/TT {slow:.3f}, FF/TT {fast:.3f}")
        print("\n".join(wanted))
        return
    failed = False
    for sdc in args.check:
        found = [line.strip() for line in sdc.read_text().splitlines()
                 if line.strip().startswith("set_timing_derate") and SRAM in line]
        if sorted(found) != sorted(wanted):
            failed = True
            print(f"sram derate: {sdc.name} holds {found or 'no SRAM derate'}, the kit's ratios give {wanted}")
        else:
            print(f"sram derate: {sdc.name} matches SS/TT {slow:.3f} and FF/TT {fast:.3f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
