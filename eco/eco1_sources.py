#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_sources.py  Design files of the patched copy
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, folder):
    return f"{folder}/{path}" if path.startswith(COPIED) else path


def main():
    folder = sys.argv[1]
    for name in sys.argv[2:]:
        design = json.loads(Path(name).read_text())
        design["files"] = [moved(path, folder) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(path, folder) for path in bench["files"]]
        bench["data"] = [moved(path, folder) for path in bench["data"]]
        bench["plusargs"] = [f"{run} +cases={folder}/tests/cases/" for run in bench["plusargs"]]
        design["model"] = moved(design["model"], folder)
        Path(folder, name).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
