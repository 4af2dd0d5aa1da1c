# ------------------------------------------------------------------
# eco_design.py      Design file of the patched source copy
# ------------------------------------------------------------------
"""Writes the design file of the release 1.5 sources: every RTL, bench
and model path of designs/LEVEL.json is taken from the patched copy."""
import json
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), sys.argv[2].rstrip("/")
design = json.loads(source.read_text())


def moved(path):
    if not Path(copy, path).exists():
        sys.exit(f"eco_design: {path} is not in {copy}")
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc") or []]
bench["data"] = [moved(path) for path in bench.get("data") or []]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
