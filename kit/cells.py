#!/usr/bin/env python3
"""Cell lists of the kit"""

import argparse
import gzip
import re
import sys
from pathlib import Path

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9]+?)(?P<drive>x\d+(?:p\d+)?|xp\d+)(?P<variant>f|DC)?_ASAP7_75t_(?P<vt>SL|L|R)$")

# Sequential cells that synthesis and repair must not pick, with the reason for each.
BARRED_SEQUENTIAL = [
    ("DFFHQx4_*", "no scan twin, so plain flops map to DFFHQN and are swapped for SDFH"),
    ("DFFLQ*", "falling edge; every register of the design is on the rising edge"),
    ("DHL*", "latch; the design has none outside the clock gate cells"),
    ("DLL*", "latch; the design has none outside the clock gate cells"),
    ("ASYNC_DFFH*", "asynchronous reset; only the reset synchronizers have one"),
    ("DFFASRHQN*", "instantiated by the reset synchronizer wrapper only"),
    ("SDF*", "put in by the scan swap after the floorplan"),
    ("ICG*", "instantiated by the clock gate wrapper only"),
]


def liberty_files(platform, corner, vts):
    """Return the platform's Liberty files of one corner for the given thresholds."""
    folder = platform / "lib" / "NLDM"
    files = []
    for vt in vts:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            # keep one release of each group: the platform's config names the 2021 and 2022 ones
            found = [f for f in found if "250407" not in f.name]
            if len(found) != 1:
                sys.exit(f"error: expected one {group} {vt} {corner} library in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def read_cells(path):
    """Return {cell: area} of one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    name = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name:
                cells[name] = float(match.group(1))
                name = None
    return cells


def drive_value(drive):
    text = drive[1:].replace("p", ".")
    return float("0" + text) if text.startswith(".") else float(text)


def classify(name, weakest):
    """Return the reason a cell is removed, or None when it stays."""
    for pattern, reason in BARRED_SEQUENTIAL:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return reason
    match = CELL_NAME.match(name)
    if not match:
        return None
    if match["family"].startswith("HB"):
        return "delay cell"
    if drive_value(match["drive"]) < weakest:
        return f"drive below x{weakest:g}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--clock-vt", default="LVT")
    parser.add_argument("--weakest", type=float, default=0.5, help="least drive that stays")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # read the slow corner's cells
    print(f"kit: reading {len(args.vt) * len(GROUPS)} slow-corner libraries")
    cells = {}
    for path in liberty_files(args.platform, "SS", args.vt):
        cells.update(read_cells(path))

    # sort cells into kept and removed
    kept, removed = [], []
    for name in sorted(cells):
        reason = classify(name, args.weakest)
        (removed if reason else kept).append((name, reason))

    # clock tree cells
    suffix = VT_SUFFIX[args.clock_vt]
    clock_buffers, clock_inverters = [], []
    for name, _ in kept:
        match = CELL_NAME.match(name)
        if not match or match["vt"] != suffix:
            continue
        if match["family"] == "BUF" and drive_value(match["drive"]) >= 2:
            clock_buffers.append(name)
        elif match["family"] in ("INV", "CKINVDC") and drive_value(match["drive"]) >= 2:
            clock_inverters.append(name)

    # write the lists
    (args.out / "cells.txt").write_text("".join(f"{name}\t{cells[name]:g}\n" for name, _ in kept))
    (args.out / "removed.txt").write_text("".join(f"{name}\t{reason}\n" for name, reason in removed))
    (args.out / "clock_buffers.txt").write_text("".join(f"{name}\n" for name in clock_buffers))
    (args.out / "clock_inverters.txt").write_text("".join(f"{name}\n" for name in clock_inverters))

    # write the make fragment that the flow includes
    lines = [
        "KIT_DONT_USE := " + " ".join(name for name, _ in removed),
        "KIT_CLOCK_BUFFERS := " + " ".join(clock_buffers),
        "KIT_CLOCK_INVERTERS := " + " ".join(clock_inverters),
    ]
    for corner in ("SS", "TT", "FF"):
        files = liberty_files(args.platform, corner, args.vt)
        lines.append(f"KIT_LIBS_{corner} := " + " ".join(str(f) for f in files))
    (args.out / "cells.mk").write_text("\n".join(lines) + "\n")

    print(f"kit: {len(kept)} cells kept, {len(removed)} removed, "
          f"{len(clock_buffers)} clock buffers and {len(clock_inverters)} clock inverters in {args.clock_vt}")


if __name__ == "__main__":
    main()
