#!/bin/bash
# Build the recovery testbench and run its tests, from any folder
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${RESTORE_BUILD:-$root/build/recovery/restore}"
tests="${TESTS:-random full restore}"
seeds="${SEEDS:-1 2 3}"
mkdir -p "$build"
cd "$root"

# Build
echo "restore: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module restore_tb -Mdir "$build/obj" -o restore_tb \
  $(sed "s#^#$root/#" tests/restore/restore.f) > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "restore: build failed"
  exit 1
}

# Run each test and seed
worst=0
status=0
for test in $tests; do
  for seed in $seeds; do
    log="$build/$test.$seed.log"
    if "$build/obj/restore_tb" +test=$test +seed=$seed > "$log" 2>&1 && grep -q "restore_tb: PASS" "$log"; then
      echo "restore: $test seed $seed passed"
    else
      echo "restore: $test seed $seed FAILED, see $log"
      grep -m 5 -E "ERROR|Assertion|fatal" "$log" || tail -5 "$log"
      status=1
    fi
    figure=$(sed -n 's/^FIGURE restore_cycles //p' "$log")
    if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
      worst=$figure
    fi
  done
done
echo "FIGURE restore_cycles $worst"
if [ "$worst" -gt 4 ]; then
  echo "restore: restore_cycles $worst is over the limit of 4"
  status=1
fi
exit $status
