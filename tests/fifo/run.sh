#!/bin/sh
# Build and run the Gray FIFO unit test at depths 8, 10 and 12
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/rxb/build/fifo_test}
mkdir -p "$build"

# packages first, then the library and the clock gate model
sources="$(ls "$root"/rtl/lib/*_pkg.sv) $(ls "$root"/rtl/lib/*.sv | grep -v '_pkg\.sv$')"
if [ -f "$root/tb/cells/ICGx1_ASAP7_75t_L.v" ]; then
  sources="$sources $root/tb/cells/ICGx1_ASAP7_75t_L.v"
fi

echo "building in $build"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module rxb_gray_fifo_tb \
  --Mdir "$build/obj" -o fifo_test "$root/tests/fifo/rxb_gray_fifo_tb.sv" $sources > "$build/build.log" 2>&1 || {
  grep -E '^%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "FIFO test: build failed"
  exit 1
}

echo "running"
"$build/obj/fifo_test" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"

if grep -q 'ERROR' "$build/run.log"; then
  echo "FIFO test: failed"
  exit 1
fi
if ! grep -q '^3 passed, 0 failed$' "$build/run.log"; then
  echo "FIFO test: no result line"
  exit 1
fi
echo "FIFO test: passed"
