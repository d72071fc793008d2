#!/usr/bin/env bash
# Directed stall search and four-credit wait counts, after run.sh, from the repository root
# Arguments name revision and window depth, for example: eco_24 base_24 ref_24 base_10 eco_10
set -euo pipefail

out=${OUT:-build/credit_mixed}
here=runs/credit_mixed

for variant in "$@"; do
  revision=${variant%_*}
  depth=${variant##*_}
  dir=$out/search/$variant
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$out/src/$revision" "$dir/src"

  # The search test, and the wait counter where the arbiter has the ECO's signals
  cp "$here/stall_search.svh" "$dir/src/tb/"
  if [ "$revision" = base ]; then
    : > "$dir/src/tb/wait_monitor.svh"
  else
    cp "$here/wait_monitor.svh" "$dir/src/tb/"
  fi
  python3 - "$dir/src/tb/atu_tb.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
case = '      "credit_mixed":    test_credit_mixed();\n'
include = '  `include "atu_tb_credit_mixed.svh"\n'
assert case in text and include in text
text = text.replace(case, case + '      "stall_search":    test_stall_search();\n')
text = text.replace(include, include + '  `include "stall_search.svh"\n  `include "wait_monitor.svh"\n')
open(path, "w").write(text)
PY

  # Window depth
  sed -i "s/localparam int WINDOW_DEPTH = 24;/localparam int WINDOW_DEPTH = $depth;/" "$dir/src/rtl/common/atu_pkg.sv"
  grep -q "WINDOW_DEPTH = $depth;" "$dir/src/rtl/common/atu_pkg.sv"

  sed "s#$out/src/$revision/#$dir/src/#g" "$out/$revision.json" > "$dir/design.json"
  plusargs=""
  [ "$revision" = base ] || plusargs="+revision=signed_zero +credit_eco"
  make --no-print-directory bench-verilator BENCH_DESIGN="$dir/design.json" BENCH_DIR="$dir/bench" \
    BENCH_REVISION="$plusargs" \
    BENCH_TESTS="stall_search stall_search+trace credit_stall credit_mixed+seed=1 credit_mixed+seed=2 credit_mixed+seed=3" || true
  grep -h "^SEARCH\|^WAITS" "$dir"/bench/verilator.stall_search.log "$dir"/bench/verilator.credit_mixed*.log
done
