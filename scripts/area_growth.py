# ----------------------------------------------------------------------
# area_growth.py
# Standard-cell area growth of the ECO database
# ----------------------------------------------------------------------
# usage: openroad -python -exit scripts/area_growth.py INPUT_ODB ECO_ODB
import sys
from pathlib import Path

import odb

LIMIT_PCT = 3.0

# Fill, decap and taps are left out, as they only take up free space.
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(text):
    print(f"AREA GROWTH FAIL {text}")
    sys.exit(1)


def cell_area(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    area, count = 0.0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL or "decap" in master.getName():
            continue
        area += master.getWidth() * master.getHeight() / scale
        count += 1
    if count == 0:
        fail(f"{path} holds no standard cell")
    return area, count


if len(sys.argv) != 3:
    fail("usage: area_growth.py INPUT_ODB ECO_ODB")
before, before_count = cell_area(Path(sys.argv[1]))
after, after_count = cell_area(Path(sys.argv[2]))
growth = 100.0 * (after - before) / before

print(f"{'':10} {'cells':>8} {'area (um2)':>14}")
print(f"{'input':10} {before_count:8} {before:14.1f}")
print(f"{'ECO':10} {after_count:8} {after:14.1f}")
print(f"growth {growth:+.3f}% (limit +{LIMIT_PCT}%)")
if growth > LIMIT_PCT:
    fail(f"standard-cell area grows {growth:+.3f}%, over +{LIMIT_PCT}%")
print("AREA GROWTH PASS")
