#!/usr/bin/env bash
# Upolu-BRX four-state reset check
set -euo pipefail

cd "$(dirname "$0")/.."

# RTL_DIR points the check at another copy of rtl/
rtl_dir=${RTL_DIR:-rtl}
build_dir=${XCHECK_DIR:-build/reset_xcheck}

# find the tools
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_xcheck: $tool not found"
    echo "RESET XCHECK FAIL $tool not found"
    exit 1
  fi
done

# list the RTL in the order of design.json
mapfile -t rtl_files < <(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
rtl = [f for f in files if f.startswith("rtl/")]
if not rtl:
    sys.exit("design.json lists no RTL")
for f in rtl:
    print(sys.argv[1] + f[len("rtl"):])
' "$rtl_dir")
if [[ ${#rtl_files[@]} -eq 0 ]]; then
  echo "RESET XCHECK FAIL no RTL list from design.json"
  exit 1
fi
sources=("${rtl_files[@]}" sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.sv tests/reset_xcheck_tb.sv)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "RESET XCHECK FAIL missing $file"
    exit 1
  fi
done

# compile
mkdir -p "$build_dir"
rm -f "$build_dir/reset_xcheck.vvp" "$build_dir/sim.log"
echo "reset_xcheck: compiling ${#rtl_files[@]} RTL files from $rtl_dir"
if ! iverilog -g2012 -s reset_xcheck_tb -o "$build_dir/reset_xcheck.vvp" "${sources[@]}" > "$build_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$build_dir/compile.log" || true
  echo "RESET XCHECK FAIL compile error, see $build_dir/compile.log"
  exit 1
fi

# Run under a time limit, so that a hung simulation fails.
echo "reset_xcheck: simulating"
status=0
timeout 300 vvp -n "$build_dir/reset_xcheck.vvp" 2>&1 | tee "$build_dir/sim.log" || status=$?
last=$(grep -v '^\s*$' "$build_dir/sim.log" | tail -n 1 || true)
if [[ $status -ne 0 ]]; then
  echo "RESET XCHECK FAIL vvp exit $status"
  exit 1
fi
if [[ $last != "RESET XCHECK PASS" ]]; then
  [[ $last == "RESET XCHECK FAIL"* ]] || echo "RESET XCHECK FAIL no result line"
  exit 1
fi
