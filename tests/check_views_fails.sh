#!/usr/bin/env bash
# ==============================================================================
# check_views_fails.sh: view checks reject broken views
# ==============================================================================

# Usage: tests/check_views_fails.sh VIEWS_DIR WORK_DIR
set -euo pipefail

views=$(cd "$1" && pwd)
broken=$2
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
# The wrapper is written by check_views.py
[ -f "$views/reports/wrapper.v" ] || { echo "no wrapper: run make check-views first"; exit 1; }
rm -rf "$broken"
mkdir -p "$broken"
broken=$(cd "$broken" && pwd)

# A copy of the views made of links, with FILE as a real file to be edited
copy_with() {
  local name=$1 file=$2
  cp -rs "$views" "$broken/$name"
  rm "$broken/$name/$file"
  cp "$views/$file" "$broken/$name/$file"
  echo "$broken/$name/$file"
}

# Passes only if the Liberty and LEF check fails on the expected item
expect_failure() {
  local name=$1 item=$2
  local log=$broken/$name.log
  if "$python" scripts/check_views.py "$broken/$name" >"$log" 2>&1; then
    echo "$name: the check passed a broken view"
    exit 1
  fi
  if ! grep -q "^FAIL $item:" "$log"; then
    echo "$name: the check failed, but not on '$item' (see $log)"
    exit 1
  fi
  echo "$name: rejected as expected"
}

# Passes only if OpenROAD fails to read the views at STEP
expect_load_failure() {
  local name=$1 step=$2
  local log=$broken/$name.log
  if VIEWS_OUT=$broken/$name PLATFORM_DIR=$platform CHECK_STEP=$step \
       openroad -no_splash -no_init -threads 1 -exit scripts/check_views_load.tcl >"$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    echo "$name: the $step step read a broken view"
    exit 1
  fi
  echo "$name: rejected as expected"
}

# ==============================================================================
# Liberty and LEF
# ==============================================================================

# The fast view with the slow clock-to-output, as a session with both corners
# loaded writes it
file=$(copy_with slow_fast_view lib/ucm_slice_func_ff.lib)
sed 's/library (ucm_slice_func_ss)/library (ucm_slice_func_ff)/' "$views/lib/ucm_slice_func_ss.lib" > "$file"
expect_failure slow_fast_view corner_order_func

# Every setup arc 25 ps longer, as a driving cell on the clock port makes them
file=$(copy_with driver_in_arcs lib/ucm_slice_func_ss.lib)
"$python" - "$file" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
def later(match):
    values = ",".join(f"{float(value) + 25:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'
pattern = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*)values\("([^"]*)"\)')
text, count = pattern.subn(later, text)
assert count > 300, count
open(path, "w").write(text)
EOF
expect_failure driver_in_arcs view_request_in_setup_ss

# A Liberty view without one of the scan outputs
file=$(copy_with missing_pin lib/ucm_slice_func_tt.lib)
"$python" - "$file" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r'\n\s*pin\("scan_out\[7\]"\) \{.*?\n    \}\n', "\n", text, count=1, flags=re.S)
assert count == 1
open(path, "w").write(text)
EOF
expect_failure missing_pin liberty_pins_func_tt

# An M7 obstruction in the second feedthrough band
file=$(copy_with band_obstruction lef/ucm_slice.lef)
sed -i '0,/^  OBS$/s//  OBS\n    LAYER M7 ;\n     RECT  130.000 100.000 131.000 101.000 ;/' "$file"
expect_failure band_obstruction lef_m7_bands

# A budget that the views miss: the result outputs given 900 ps in place of 530
file=$(copy_with budget_missed sdc/ucm_slice_func.sdc)
sed -i -E 's/^(set_output_delay) 530\.0000 (.*get_ports \{m_axis_res_)/\1 900.0000 \2/' "$file"
grep -q "^set_output_delay 900.0000 .*m_axis_res_" "$file"
expect_failure budget_missed budget_result_out_setup_ss

# A clk to lite_clk hold slack of -7.2 ps at FF, which leaves 12.8 ps of
# port skew on the late side
file=$(copy_with port_skew reports/timing_func_FF.tsv)
sed -i -E 's/^(clk_to_lite_clk_hold)\t.*/\1\t-7.2/' "$file"
grep -q "^clk_to_lite_clk_hold	-7.2$" "$file"
expect_failure port_skew port_skew_ff

# A view that is missing
cp -rs "$views" "$broken/missing_view"
rm "$broken/missing_view/lib/ucm_slice_shift_ff.lib"
if "$python" scripts/check_views.py "$broken/missing_view" >"$broken/missing_view.log" 2>&1; then
  echo "missing_view: the check passed without the shift view at FF"
  exit 1
fi
echo "missing_view: rejected as expected"

# ==============================================================================
# Read back by OpenROAD
# ==============================================================================

# An abstract that has lost a scan input, which the wrapper connects
file=$(copy_with lef_without_pin lef/ucm_slice.lef)
sed -i '/^  PIN scan_in\[3\]$/,/^  END scan_in\[3\]$/d' "$file"
expect_load_failure lef_without_pin wrapper

# A netlist with an instance of a cell that no library holds
file=$(copy_with unknown_cell verilog/ucm_slice.v)
sed -i -E '0,/^ [A-Za-z0-9]+_ASAP7_75t_(L|R|SL) /s//  NOSUCHCELL_ASAP7_75t_\1 /' "$file"
grep -q NOSUCHCELL "$file"
expect_load_failure unknown_cell netlist
