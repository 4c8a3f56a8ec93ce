#!/bin/bash
# Build the register port testbench and run it, from any folder
set -eu -o pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${REGPORT_BUILD:-$root/build/unit/regport}"
mkdir -p "$build"
cd "$root"

# Build
echo "regport: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module regport_tb -Mdir "$build/obj" -o regport_tb \
  $(sed "s#^#$root/#" tests/regport/regport.f) > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "regport: build failed"
  exit 1
}

# Run, showing the bench's headings as they come
log="$build/run.log"
status=0
"$build/obj/regport_tb" 2>&1 | tee "$log" | sed -u -n 's/^regport_tb: /regport: /p' || status=1
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
  echo "regport: passed"
else
  grep -m 10 -E "ERROR|Assertion|fatal" "$log" || tail -5 "$log"
  echo "regport: FAILED, see $log"
  exit 1
fi
