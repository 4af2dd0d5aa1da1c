#!/usr/bin/env python3
# ------------------------------------------------------------------
# tm2_wide_space.py      The kit's rule TM2.bR on a level's GDS
# ------------------------------------------------------------------
# TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel
# run of more than 50.0 um, the space is at least 5.0 um. It is one of
# the kit's recommended rules. The kit's KLayout deck, which the
# sign-off command runs, reports no marker of it even on the bad input
# in tests/cases, so this check runs the project's own statement of
# the rule (tm2_wide_space.drc) and fails on any marker.
#
#   tm2_wide_space.py GDS TOP OUTDIR
#
# OUTDIR gets the deck's log (deck.log), its marker database
# (tm2.lyrdb) and the verdict (report.txt). The check fails unless the
# deck reached its end and its database was read, and on a cell with
# no TopMetal2 shape at all.
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

RULE = "TM2.bR"
MINUTES = 30


def fail(message):
    print(f"FAIL  {RULE}  {message}")
    sys.exit(1)


def deck():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_wide_space.drc")
    if not os.path.isfile(path):
        fail(f"cannot run: the deck {path} is missing")
    return path


def markers(lyrdb):
    """The centre of each marker of RULE in the database, in um."""
    try:
        tree = ET.parse(lyrdb)
    except (OSError, ET.ParseError) as problem:
        fail(f"cannot run: the marker database {lyrdb} was not read ({problem})")
    found = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != RULE:
            continue
        text = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
        if len(numbers) < 4 or len(numbers) % 2:
            fail(f"cannot run: a marker of {RULE} was not understood: {text!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return sorted(found)


def main():
    if len(sys.argv) != 4:
        fail("cannot run: usage tm2_wide_space.py GDS TOP OUTDIR")
    gds, top, out = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"cannot run: missing input {gds}")
    os.makedirs(out, exist_ok=True)
    # KLayout takes a relative report path from the deck's folder.
    log, lyrdb = os.path.join(out, "deck.log"), os.path.abspath(os.path.join(out, "tm2.lyrdb"))
    for stale in (log, lyrdb):
        if os.path.exists(stale):
            os.remove(stale)
    switches = {"input": os.path.abspath(gds), "topcell": top, "report": lyrdb}
    command = ["klayout", "-b", "-r", deck()]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=MINUTES * 60).returncode
    except FileNotFoundError:
        fail("cannot run: klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"cannot run: the deck took over {MINUTES} minutes; see {log}")
    text = open(log).read()
    if status != 0:
        fail(f"cannot run: the deck ended with status {status}; see {log}")
    for needed in (f"{RULE} deck completed",):
        if needed not in text:
            fail(f"cannot run: the deck's log lacks '{needed}'; see {log}")
    counted = re.search(r"^TM2\.bR: (\d+) TopMetal2 polygons", text, re.M)
    if not counted:
        fail(f"cannot run: the deck's log gives no polygon count; see {log}")
    if int(counted.group(1)) == 0:
        fail(f"cannot run: {top} in {gds} holds no TopMetal2 shape on 134/0")
    found = markers(lyrdb)
    where = " ".join(f"({x:.2f}, {y:.2f})" for x, y in found)
    with open(os.path.join(out, "report.txt"), "w") as report:
        report.write(f"{RULE} on {gds} ({top}): {len(found)} markers {where}\n")
    if found:
        fail(f"{len(found)} markers in {top}: {where}")
    print(f"PASS  {RULE}  0 markers in {top}")


if __name__ == "__main__":
    main()
