#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out_dir="${2:-build/fourstate/design}"
mkdir -p "$out_dir"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FOURSTATE FAIL: $tool is not installed"
    exit 2
  fi
done

# Design files, taken from the copy in RTL_DIR
mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir")
for file in "${files[@]}" "$rtl_dir"/macros/*.sv; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: missing $file"
    exit 2
  fi
done

# The bench comes first so that its timescale applies to the RTL as well.
if ! iverilog -g2012 -gsupported-assertions -s hxe_fourstate_tb -o "$out_dir/fourstate.vvp" \
    tests/fourstate/hxe_fourstate_tb.sv "${files[@]}" "$rtl_dir"/macros/*.sv tb/cells/*.sv \
    > "$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log"
  echo "FOURSTATE FAIL: compilation failed"
  exit 2
fi

status=0
timeout 300 vvp -n "$out_dir/fourstate.vvp" > "$out_dir/run.log" 2>&1 || status=$?
cat "$out_dir/run.log"
if [ "$status" -ne 0 ]; then
  echo "FOURSTATE FAIL: simulator exit status $status"
  exit 2
fi

if grep -q "^FOURSTATE PASS" "$out_dir/run.log" && ! grep -qE "^(ERROR|FATAL)" "$out_dir/run.log"; then
  exit 0
fi
exit 1
