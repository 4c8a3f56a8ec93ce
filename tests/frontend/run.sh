#!/bin/bash
# Front-end unit bench: builds with Verilator at each width given and runs every test
set -u
cd "$(dirname "$0")/../.."
widths=${WIDTHS:-8 7 6 5}
out=${FRONTEND_BUILD:-build/f/tb}
status=0
for width in $widths; do
  dir=$out/w$width
  mkdir -p "$dir"
  sed "s/localparam int RENAME_WIDTH = [0-9]*;/localparam int RENAME_WIDTH = $width;/" rtl/hy_pkg.sv > "$dir/hy_pkg.sv"
  if ! grep -q "RENAME_WIDTH = $width;" "$dir/hy_pkg.sv"; then
    echo "frontend: W=$width: no RENAME_WIDTH line to set"
    status=1
    continue
  fi
  echo "frontend: W=$width: building"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module frontend_tb \
      -Mdir "$dir/obj" -Itests/frontend -Itests/frontend/stub "$dir/hy_pkg.sv" rtl/hy_frontend_pkg.sv \
      tests/frontend/stub/hy_clock_gate.sv rtl/hy_predecode.sv rtl/hy_decode.sv rtl/hy_fetch_in.sv rtl/hy_iq.sv \
      rtl/hy_fuse.sv rtl/hy_compact.sv rtl/hy_frontend.sv tests/frontend/frontend_tb.sv > "$dir/build.log" 2>&1; then
    echo "frontend: W=$width: build failed, see $dir/build.log"
    status=1
    continue
  fi
  runs="+test=decode +test=nofusion +test=random +test=stream +test=squash +test=reset +test=bist"
  if [ "$width" -eq 8 ]; then
    runs="$runs +test=fusion"
  fi
  for run in $runs "+test=random +seed=2" "+test=squash +at=9 +seed=3" "+test=reset +at=50 +seed=4"; do
    log="$dir/$(echo "$run" | tr ' +=' '___').log"
    timeout 120 "$dir/obj/Vfrontend_tb" $run +quiet > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict"
    echo "frontend: W=$width $run: $verdict"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status
