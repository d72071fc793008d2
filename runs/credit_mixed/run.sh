#!/usr/bin/env bash
# Test credit_mixed in the base, the ECO revision and the first-add reference, from the repository root
set -euo pipefail

out=${OUT:-build/credit_mixed}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12"}
jobs=${JOBS:-4}
here=runs/credit_mixed

# Source copies
rm -rf "$out/src"
mkdir -p "$out/src/base"
cp -r rtl tb designs tests "$out/src/base/"
cp -r "$out/src/base" "$out/src/eco"
for patch in eco/signed_zero.patch eco/credit.patch eco/bench.patch; do
  patch -d "$out/src/eco" -p1 -s --no-backup-if-mismatch < "$patch"
done
cp -r "$out/src/eco" "$out/src/ref"
patch -d "$out/src/ref" -p1 -s --no-backup-if-mismatch < "$here/first_add.patch"

# Design descriptions naming the copies
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
def rewrite(design, old, new, name):
    with open(design) as f:
        text = f.read()
    if old:
        text = text.replace('"' + old, '"' + new)
    else:
        for folder in ("rtl/", "tb"):
            text = text.replace('"' + folder, '"' + new + folder)
    json.loads(text)
    with open(f"{out}/{name}.json", "w") as f:
        f.write(text)
rewrite("designs/atu_top.json", "", f"{out}/src/base/", "base")
rewrite("designs/atu_top_eco.json", "build/eco/src/", f"{out}/src/eco/", "eco")
rewrite("designs/atu_top_eco.json", "build/eco/src/", f"{out}/src/ref/", "ref")
PY

# Bench runs
tests=""
for seed in $seeds; do
  tests="$tests credit_mixed+seed=$seed"
done
tests="$tests credit_stall"
status=0
for revision in base eco ref; do
  plusargs=""
  [ "$revision" = base ] || plusargs="+revision=signed_zero +credit_eco"
  echo "== $revision"
  make --no-print-directory bench-verilator BENCH_DESIGN="$out/$revision.json" \
    BENCH_DIR="$out/bench/$revision" BENCH_JOBS="$jobs" BENCH_TESTS="$tests" \
    BENCH_REVISION="$plusargs" || status=1
done

# Cycles per seed
figure() {
  sed -n "s/^FIGURE $2 //p" "$out/bench/$1/verilator.$3.log" | tail -n 1
}
printf '\n%-6s %-14s %8s %8s %8s %9s %9s\n' seed figure base eco ref eco-base eco-ref
for name in credit_mixed_cycles credit_mixed_accept_cycles; do
  sum_base=0
  sum_eco=0
  sum_ref=0
  for seed in $seeds; do
    test="credit_mixed+seed=$seed"
    base=$(figure base $name "$test")
    eco=$(figure eco $name "$test")
    ref=$(figure ref $name "$test")
    printf '%-6s %-14s %8s %8s %8s %+9d %+9d\n' "$seed" "${name#credit_mixed_}" \
      "$base" "$eco" "$ref" $((eco - base)) $((eco - ref))
    sum_base=$((sum_base + base))
    sum_eco=$((sum_eco + eco))
    sum_ref=$((sum_ref + ref))
  done
  printf '%-6s %-14s %8s %8s %8s %+9d %+9d\n' all "${name#credit_mixed_}" \
    "$sum_base" "$sum_eco" "$sum_ref" $((sum_eco - sum_base)) $((sum_eco - sum_ref))
done
for revision in base eco ref; do
  printf 'credit_stall %-4s first %s later %s\n' "$revision" \
    "$(figure $revision credit_first_quad_cycles credit_stall)" \
    "$(figure $revision credit_later_quad_cycles credit_stall)"
done
exit $status
