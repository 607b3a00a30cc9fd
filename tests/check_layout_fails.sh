#!/usr/bin/env bash
# ==============================================================================
# check_layout_fails.sh: layout check rejects broken databases
# ==============================================================================

# Usage: tests/check_layout_fails.sh ROUTED_ODB WORK_DIR
set -euo pipefail

routed=$1
broken=$2
mkdir -p "$broken"

# Runs the check on a database, and passes only if the check fails on the
# expected item
expect_failure() {
  local name=$1 database=$2 item=$3
  local log=$broken/$name.log
  if openroad -python -exit scripts/check_layout.py "$database" >"$log" 2>&1; then
    echo "$name: the check passed a broken input"
    exit 1
  fi
  if ! grep -q "^FAIL $item:" "$log"; then
    echo "$name: the check failed, but not on '$item' (see $log)"
    exit 1
  fi
  echo "$name: rejected as expected"
}

# ==============================================================================
# Broken copies
# ==============================================================================

openroad -python -exit /dev/stdin >"$broken/build.log" 2>&1 <<EOF
import odb

def load():
    db = odb.read_db(odb.dbDatabase.create(), "$routed")
    return db, db.getChip().getBlock()

def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
            and not inst.getMaster().getType().startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"))]

# A signal wire from M6 up to M7 in the middle of the second band
db, block = load()
tech  = db.getTech()
m6    = tech.findLayer("M6")
m7    = tech.findLayer("M7")
via   = next(v for v in tech.getVias()
             if v.getBottomLayer().getName() == "M6" and v.getTopLayer().getName() == "M7")
core  = block.getCoreArea()
x     = min(block.findTrackGrid(m7).getGridX(), key=lambda t: abs(t - (core.xMin() + core.dx() * 3 // 8)))
y     = (core.yMin() + core.yMax()) // 2
wire  = odb.dbWire_create(odb.dbNet_create(block, "band_probe"))
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m6, "ROUTED")
encoder.addPoint(x - 2000, y)
encoder.addPoint(x, y)
encoder.addTechVia(via)
encoder.addPoint(x, y + 5000)
encoder.end()
odb.write_db(db, "$broken/band_wire.odb")

# Buffers renamed as hold repair names them until they pass 11% of the area
db, block = load()
cells = standard_cells(block)
total = sum(inst.getMaster().getArea() for inst in cells)
held  = sum(inst.getMaster().getArea() for inst in cells if inst.getName().startswith("hold"))
for number, inst in enumerate(inst for inst in cells if inst.getMaster().getName().startswith("BUF")):
    if held > 0.11 * total:
        break
    if not inst.getName().startswith("hold"):
        inst.rename(f"hold{900000 + number}")
        held += inst.getMaster().getArea()
odb.write_db(db, "$broken/hold_renamed.odb")

# Cells swapped to their SLVT twins until they pass 30% of the cells
db, block = load()
cells = standard_cells(block)
fast  = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
for inst in cells:
    if fast > 0.30 * len(cells):
        break
    name, flavour = inst.getMaster().getName().rsplit("_", 1)
    twin = db.findMaster(f"{name}_SL")
    if flavour != "SL" and twin is not None:
        inst.swapMaster(twin)
        fast += 1
odb.write_db(db, "$broken/slvt_swapped.odb")
EOF

expect_failure band_wire    "$broken/band_wire.odb"    m7_band_shapes
expect_failure hold_renamed "$broken/hold_renamed.odb" hold_buffer_area
expect_failure slvt_swapped "$broken/slvt_swapped.odb" slvt_share

# A database that does not exist
if openroad -python -exit scripts/check_layout.py "$broken/missing.odb" >"$broken/missing.log" 2>&1; then
  echo "missing: the check passed without a database"
  exit 1
fi
echo "missing: rejected as expected"
