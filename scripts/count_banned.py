# ----------------------------------------------------------------------
# count_banned.py
# Banned cells in the ECO netlist and database
# ----------------------------------------------------------------------
# usage: openroad -python -exit scripts/count_banned.py BANNED NETLIST ODB
import re
import sys
from collections import Counter
from pathlib import Path

import odb


def fail(text):
    print(f"COUNT BANNED FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: count_banned.py BANNED NETLIST ODB")
banned_file, netlist, database = map(Path, sys.argv[1:])
for path in (banned_file, netlist, database):
    if not path.is_file():
        fail(f"{path} does not exist")

banned = set(banned_file.read_text().split())
if not banned:
    fail(f"{banned_file} lists no cell")

# Netlist instances
text = netlist.read_text()
masters = re.findall(r"^\s*(sky130_\w+)\s+\\?\S+\s*\(", text, re.M)
if not masters:
    fail(f"{netlist} holds no cell instance")
in_netlist = Counter(master for master in masters if master in banned)

# Database instances
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
instances = block.getInsts()
if not instances:
    fail(f"{database} holds no instance")
in_database = Counter(inst.getMaster().getName() for inst in instances if inst.getMaster().getName() in banned)

print(f"{'':32} {'netlist':>8} {'database':>9}")
for cell in sorted(banned):
    print(f"{cell:32} {in_netlist[cell]:8} {in_database[cell]:9}")
total_netlist, total_database = sum(in_netlist.values()), sum(in_database.values())
print(f"{'total':32} {total_netlist:8} {total_database:9}")
print(f"({len(masters)} netlist cells, {len(instances)} database instances)")

if total_netlist or total_database:
    fail(f"{total_netlist} banned instances in the netlist, {total_database} in the database")
print("COUNT BANNED PASS")
