#!/bin/bash
# Rename unit bench: builds with Verilator at each width given and runs every test
set -u
cd "$(dirname "$0")/../.."
widths=${WIDTHS:-5 8}
out=${RENAME_BUILD:-build/rename/tb}
status=0
for width in $widths; do
  dir=$out/w$width
  mkdir -p "$dir"

  # Set the width in a copy of the package
  sed "s/localparam int RENAME_WIDTH = [0-9]*;/localparam int RENAME_WIDTH = $width;/" rtl/hy_pkg.sv > "$dir/hy_pkg.sv"
  if ! grep -q "RENAME_WIDTH = $width;" "$dir/hy_pkg.sv"; then
    echo "rename: W=$width: no RENAME_WIDTH line to set"
    status=1
    continue
  fi

  # Build the bench with the clock-gate cell model
  echo "rename: W=$width: building"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rename_tb \
      -Mdir "$dir/obj" "$dir/hy_pkg.sv" rtl/hy_clock_gate.sv tb/ICGx1_ASAP7_75t_R.sv rtl/hy_rename_tag_decode.sv \
      rtl/hy_rename_map_read.sv rtl/hy_free_list.sv rtl/hy_ref_count.sv rtl/hy_map_table.sv rtl/hy_rename_release.sv \
      rtl/hy_pred_rank.sv rtl/hy_rename_prep.sv rtl/hy_rename.sv rtl/hy_dispatch_out.sv rtl/hy_rename_core.sv \
      tests/rename/rename_tb.sv \
      > "$dir/build.log" 2>&1; then
    echo "rename: W=$width: build failed, see $dir/build.log"
    status=1
    continue
  fi

  # Run each test, and a second seed of the random ones
  for run in "+test=throughput" "+test=moves" "+test=noelim" "+test=redirect" "+test=slowcommit" \
      "+test=redirect +seed=2" "+test=moves +seed=3"; do
    log="$dir/$(echo "$run" | tr ' +=' '___').log"
    timeout 300 "$dir/obj/Vrename_tb" $run > "$log" 2>&1
    verdict=$(grep -E "^[01] passed, [01] failed" "$log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict"
    errors=$(grep -cE "^ERROR|%Error|Assertion failed" "$log")
    if [ "$verdict" = "1 passed, 0 failed" ] && [ "$errors" -eq 0 ]; then
      echo "rename: W=$width $run: PASS $(grep -E '^throughput:' "$log")"
    else
      echo "rename: W=$width $run: FAIL ($verdict, $errors error lines, see $log)"
      grep -E "^ERROR|%Error|Assertion failed" "$log" | head -5 | sed 's/^/    /'
      status=1
    fi
  done
done
exit $status
