# ============================================================================
# views_gds.py  Readback of the GDS view against the abstract
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = 0


def record(line):
    print(line)
    with open(args.report, "a") as report:
        report.write(line + "\n")


def verdict(ok, what):
    global failures
    record(("pass  " if ok else "FAIL  ") + what)
    if not ok:
        failures += 1


record("")
record(f"Layout ({args.gds} in KLayout)")

try:
    layout = db.Layout()
    layout.read(args.gds)
except Exception as error:
    verdict(False, f"{args.gds} read error: {error}")
    sys.exit(1)

# Outline from the abstract
try:
    with open(args.lef) as lef:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
except OSError as error:
    size = None
    verdict(False, f"{args.lef} read error: {error}")
if size is None:
    verdict(False, f"no SIZE in {args.lef}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.top], f"top cells {tops}")
if args.top not in tops:
    sys.exit(1)
top = layout.cell(args.top)

box = top.dbbox()
record(f"      database unit {layout.dbu} um, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
record(f"      extent ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um")
tolerance = layout.dbu / 2
inside = box.left >= -tolerance and box.bottom >= -tolerance \
    and box.right <= width + tolerance and box.top <= height + tolerance
verdict(inside, f"extent within the abstract's outline {width:.3f} x {height:.3f} um")

# The SRAM abstracts come without layout, so their cells stay empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
record(f"      cells without layout: {' '.join(empty) if empty else 'none'}")

record(f"views_gds.py: {failures} failed" if failures else "views_gds.py: all passed")
sys.exit(1 if failures else 0)
