#!/bin/bash
# Build the recovery testbench at each width and run its tests, from any folder
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${RESTORE_BUILD:-$root/build/recovery/restore}"
widths="${WIDTHS:-5 8}"
tests="${TESTS:-random full restore last_lane}"
seeds="${SEEDS:-1 2 3}"
cd "$root"

# The figure comes from the delivered width alone
figure_width=5
worst=0
figure_runs=0
status=0
for width in $widths; do
  dir="$build/w$width"
  mkdir -p "$dir"

  # Set the width in a copy of the package
  sed "s/localparam int RENAME_WIDTH = [0-9]*;/localparam int RENAME_WIDTH = $width;/" rtl/hy_pkg.sv > "$dir/hy_pkg.sv"
  if ! grep -q "localparam int RENAME_WIDTH = $width;" "$dir/hy_pkg.sv"; then
    echo "restore: W=$width: no RENAME_WIDTH line to set"
    status=1
    continue
  fi

  # Build
  echo "restore: W=$width: building in $dir"
  start=$(date +%s)
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module restore_tb -Mdir "$dir/obj" -o restore_tb \
      $(sed "s#^rtl/hy_pkg.sv\$#$dir/hy_pkg.sv#; \#^/#!s#^#$root/#" tests/restore/restore.f) > "$dir/build.log" 2>&1; then
    tail -30 "$dir/build.log"
    echo "restore: W=$width: build failed, see $dir/build.log"
    status=1
    continue
  fi
  echo "restore: W=$width: built in $(( $(date +%s) - start )) s"

  # Run each test and seed
  for test in $tests; do
    for seed in $seeds; do
      log="$dir/$test.$seed.log"
      start=$(date +%s%N)
      if timeout 900 "$dir/obj/restore_tb" +test=$test +seed=$seed > "$log" 2>&1 && grep -q "restore_tb: PASS" "$log"; then
        echo "restore: W=$width $test seed $seed passed in $(( ($(date +%s%N) - start) / 1000000 )) ms"
      else
        echo "restore: W=$width $test seed $seed FAILED, see $log"
        grep -m 5 -E "ERROR|Assertion|fatal" "$log" || tail -5 "$log"
        status=1
      fi
      figure=$(sed -n 's/^FIGURE restore_cycles //p' "$log")
      if [ "$width" -eq "$figure_width" ] && [ -n "$figure" ]; then
        figure_runs=$((figure_runs + 1))
        if [ "$figure" -gt "$worst" ]; then
          worst=$figure
        fi
      fi
    done
  done
done

# Restore figure
if ! echo " $widths " | grep -q " $figure_width "; then
  echo "restore: no W=$figure_width build, so no restore_cycles figure"
  exit $status
fi
if [ "$figure_runs" -eq 0 ]; then
  echo "restore: no W=$figure_width run gave restore_cycles"
  exit 1
fi
echo "FIGURE restore_cycles $worst"
if [ "$worst" -gt 4 ]; then
  echo "restore: restore_cycles $worst is over the limit of 4"
  status=1
fi
exit $status
