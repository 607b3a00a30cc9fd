# ==============================================================================
# vt_share.py: share of SLVT cells in a database
# ==============================================================================

# Run as: openroad -python -exit scripts/vt_share.py DATABASE [MAX_PERCENT]
# Counts placed standard cells without taps, fillers and end caps, by the
# flavour suffix of the master name, and fails above the limit (default 28).

import sys

import odb

database_path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"vt_share: no block in {database_path}")

counts = {"L": 0, "R": 0, "SL": 0}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    if flavour not in counts:
        sys.exit(f"vt_share: unknown flavour of {master.getName()}")
    counts[flavour] += 1

total = sum(counts.values())
if total == 0:
    sys.exit("vt_share: no standard cells")
share = 100.0 * counts["SL"] / total
print(f"vt_share: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
if share >= limit:
    print(f"FAIL  SLVT {share:.1f}% of cells, under {limit:.1f}% required")
    sys.exit(1)
print(f"ok    SLVT {share:.1f}% of cells, under {limit:.1f}%")
