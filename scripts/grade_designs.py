#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_designs.py  Design files of a speed grade
# ----------------------------------------------------------------------------
# grade_designs.py SOURCE OUT PERIOD_NS GRADE SETTINGS_FOLDER NAME...
#
# Writes OUT/NAME for each design file NAME of the patched copy in SOURCE
# (whose files already name the copy's sources), with the core clock clk at
# PERIOD_NS, the grade's SDCs (LEVEL_GRADE_MODE.sdc beside LEVEL_MODE.sdc) and
# the grade's settings folder.
# Everything else (sources, bench, model, goal) stays the copy's.

import json
import sys
from pathlib import Path


def main():
    source, out, period, grade, settings = sys.argv[1:6]
    period = float(period)
    for name in sys.argv[6:]:
        design = json.loads(Path(source, name).read_text())
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            sys.exit(f"grade_designs.py: {source}/{name} has {len(clocks)} clocks named clk")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        flow = design["flow"]
        flow["config"] = f"{settings}/{Path(flow['config']).name}"
        flow["sdc"] = [str(Path(sdc).with_name(Path(sdc).name.replace("_func.", f"_{grade}_func.")
                                                .replace("_shift.", f"_{grade}_shift.")))
                       for sdc in flow["sdc"]]
        for sdc in flow["sdc"] + [flow["config"]]:
            if not Path(sdc).is_file():
                sys.exit(f"grade_designs.py: {sdc} named by {out}/{name} does not exist")
        target = Path(out, name)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
