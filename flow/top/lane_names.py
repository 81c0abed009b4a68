#!/usr/bin/env python3
"""Lane instance names of the top's netlist

The top builds u_lane_6 and u_lane_7 inside generate blocks (g_lane_6, g_lane_7), so that LANES can be set from 6
to 8, and synthesis names them after the block (g_lane_6.u_lane_6). The floorplan, the router's bus plan, the
checks and sign-off find every lane as u_lane_N, so this step gives those two their plain names again, in place.
It fails unless the netlist then holds exactly u_lane_0 to u_lane_{N-1} of the lane's module, and no name of a lane
inside a generate block is left.
"""

import argparse
import re
import sys
from pathlib import Path

MODULE = "lzd_lane"
BLOCK_NAME = re.compile(r"^(\s*" + MODULE + r"\s+)\\g_lane_(\d+)\.u_lane_\2\s+\(", re.M)
INSTANCE = re.compile(r"^\s*" + MODULE + r"\s+(\\?\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    # Rename the lanes of the generate blocks
    text = args.netlist.read_text()
    text, renamed = BLOCK_NAME.subn(lambda match: f"{match.group(1)}u_lane_{match.group(2)} (", text)

    # Check the lanes' names
    names = INSTANCE.findall(text)
    expected = [f"u_lane_{index}" for index in range(len(names))]
    if sorted(names) != sorted(expected) or not 6 <= len(names) <= 8:
        print(f"lane names: FAIL, {args.netlist.name} has {' '.join(sorted(names)) or 'no lane'}")
        sys.exit(1)
    args.netlist.write_text(text)
    print(f"lane names: {len(names)} lanes, {renamed} renamed from their generate blocks")


if __name__ == "__main__":
    main()
