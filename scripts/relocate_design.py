#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: relocate_design.py COPY_FOLDER")
    folder = Path(sys.argv[1])
    path = folder / "design.json"
    design = json.loads(path.read_text())

    # Point the sources, the bench and the model at the copy
    design["files"] = [str(folder / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(folder / name) for name in bench["files"]]
    bench["data"] = [str(folder / name) for name in bench["data"]]
    design["model"] = str(folder / design["model"])

    # Read the copy's vectors, since every run starts in the project root
    cases = folder / "tests" / "cases"
    bench["plusargs"] = [f"{line} +cases={cases}" for line in bench["plusargs"]]

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"relocate_design: {path} names {len(design['files'])} sources and "
          f"{len(bench['plusargs'])} bench runs in {folder}")


if __name__ == "__main__":
    main()
