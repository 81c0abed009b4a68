#!/usr/bin/env python3
"""Run-time copy of the platform"""

import argparse
import csv
import os
from pathlib import Path

GENERATED = {"setRC.tcl"}


def rc_script(table):
    """Return the set_layer_rc and set_wire_rc lines of a layer RC table."""
    lines = []
    with table.open() as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            layer = row["layer"]
            values = f"-resistance {float(row['r_kohm_per_um']):.6g} -capacitance {max(float(row['c_ff_per_um']), 1e-10):.6g}"
            lines.append(f"# {layer}: {row['source']}")
            if layer in ("signal", "clock"):
                lines.append(f"set_wire_rc -{layer} {values}")
            else:
                lines.append(f"set_layer_rc -layer {layer} {values}")
    return "\n".join(lines) + "\n"


def level_script(table):
    """Return the set_wire_rc lines of each level, chosen by the design name of the session."""
    levels = {}
    with table.open() as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            levels.setdefault(row["level"], []).append(row)
    lines = ["# Signal and clock wires at placement, by level",
             "set rc_level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : {}}]"]
    for level, rows in levels.items():
        lines.append(f"if {{$rc_level eq \"{level}\"}} {{")
        for row in rows:
            lines.append(f"  # {row['wire']}: {row['source']}")
            lines.append(f"  set_wire_rc -{row['wire']} -resistance {float(row['r_kohm_per_um']):.6g} "
                         f"-capacitance {float(row['c_ff_per_um']):.6g}")
        lines.append("}")
    return "\n".join(lines) + "\n"


def level_layers(level, table):
    """Return the set_layer_rc lines of a level's own table, for the sessions of that design that price global routes.

    Such a session sets LZD_RC_STAGE to global_route before it sources this script; the stages before global route,
    the clock tree's among them, keep the table's rows.
    """
    lines = [f"# Layer RC of {level} for global routes, from {table}",
             "set rc_level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : {}}]",
             "set rc_stage [expr {[info exists ::env(LZD_RC_STAGE)] ? $::env(LZD_RC_STAGE) : {}}]",
             f"if {{$rc_level eq \"{level}\" && $rc_stage eq \"global_route\"}} {{"]
    with table.open() as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            if row["layer"] in ("signal", "clock"):
                continue
            lines.append(f"  # {row['layer']}: {row['source']}")
            lines.append(f"  set_layer_rc -layer {row['layer']} -resistance {float(row['r_kohm_per_um']):.6g} "
                         f"-capacitance {max(float(row['c_ff_per_um']), 1e-10):.6g}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--placement", type=Path, help="signal and clock rows of each level")
    parser.add_argument("--level-table", nargs="*", default=[], metavar="LEVEL=TABLE",
                        help="a level's own layer rows, which its sessions take in place of the table's")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # link every entry of the installed platform but the generated ones
    args.out.mkdir(parents=True, exist_ok=True)
    for entry in sorted(args.platform.iterdir()):
        link = args.out / entry.name
        if entry.name in GENERATED:
            continue
        if link.is_symlink() or link.exists():
            link.unlink()
        os.symlink(entry, link)

    # keep the platform's via resistances, which the table does not fit
    vias = [line for line in (args.platform / "setRC.tcl").read_text().splitlines() if line.startswith("set_layer_rc -via")]

    # write the wire values of the table
    text = "# Layer RC from " + str(args.table) + "\n" + rc_script(args.table) + "\n".join(vias) + "\n"

    # Sessions without a level's design name keep the table's rows
    if args.placement:
        text += level_script(args.placement)
    for entry in args.level_table:
        level, _, table = entry.partition("=")
        if not level or not table:
            raise SystemExit(f"kit: --level-table {entry!r} is not LEVEL=TABLE")
        text += level_layers(level, Path(table))
    (args.out / "setRC.tcl").write_text(text)
    print(f"kit: platform copy in {args.out}, RC from {args.table.name}")


if __name__ == "__main__":
    main()
