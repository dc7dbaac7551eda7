#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_case.py  Final case of one bench run in a design file
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path


def main():
    name, test, case = sys.argv[1:4]
    path = Path(name)
    design = json.loads(path.read_text())
    plusargs = design["bench"]["plusargs"]
    runs = [index for index, run in enumerate(plusargs) if f"+test={test}" in run.split()]
    if len(runs) != 1:
        sys.exit(f"bench_case.py: {name} has {len(runs)} runs of +test={test}, not one")

    words = plusargs[runs[0]].split()
    if any(word.startswith("+case=") for word in words):
        sys.exit(f"bench_case.py: the run of +test={test} in {name} already names a case")
    folders = [word[len("+cases="):] for word in words if word.startswith("+cases=")]
    if len(folders) != 1 or not Path(folders[0], case, "config.hex").is_file():
        sys.exit(f"bench_case.py: the case folder of +test={test} in {name} has no case {case}")

    plusargs[runs[0]] = " ".join(words + [f"+case={case}"])
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
