#!/bin/bash
# usage: d0_unit_proof.sh WORK_DIR C0_RTL D0_RTL TIMEOUT_S UNIT:METHOD[:DEPTH]
# METHOD is prove (PDR, unbounded) or bmc (bounded to DEPTH cycles from reset). The verdict line goes to
# stdout and to WORK_DIR/UNIT/verdict. Exit code 0 when the result is at least the expected one,
# 1 on a difference, 2 when the check gave a weaker result or could not run.
set -u
work_dir=$1
c0_rtl=$2
d0_rtl=$3
limit=$4
IFS=: read -r unit method depth <<< "$5"
work=$work_dir/$unit
formal=$(dirname "$0")

verdict() {
  echo "$unit: $1" | tee "$work/verdict"
  echo "$2" > "$work/status"
  exit "$2"
}

rm -rf "$work"
mkdir -p "$work/c0" "$work/d0"

# sources of both revisions, D0's modules renamed with a prefix
for dir in "$c0_rtl" "$d0_rtl"; do
  ls "$dir"/cwe_*.sv > /dev/null 2>&1 || verdict "cannot run, no sources in $dir" 2
done
cp "$c0_rtl"/*.sv "$c0_rtl"/*.svh "$work/c0/" || verdict "cannot run, C0 sources not copied" 2
cp "$d0_rtl"/*.sv "$d0_rtl"/*.svh "$work/d0/" || verdict "cannot run, D0 sources not copied" 2
modules=$(sed -n -E 's/^module ([a-z0-9_]+).*/\1/p' "$work"/d0/*.sv)
for module in $modules; do
  sed -i -E "s/\b$module\b/d0_$module/g" "$work"/d0/*.sv
done
for module in $modules; do
  ! grep -q -E "(^|[^_])\b$module\b" "$work"/d0/*.sv || verdict "cannot run, $module left unrenamed in the D0 copy" 2
done

for file in sg13g2_slgcp_1.sv d0_macro_cut.sv d0_macro_pins.svh d0_"$unit"_miter.sv d0_"$unit".sby; do
  cp "$formal/$file" "$work/" || verdict "cannot run, $formal/$file missing" 2
done

# The bounded depth stands in the proof file and must be the one that the table expects.
case $method in
  prove) ;;
  bmc)
    found=$(sby --dumpcfg "$work/d0_$unit.sby" bmc 2> /dev/null | awk '$1 == "depth" {print $2}')
    [ "$found" = "$depth" ] || verdict "cannot run, bmc depth in d0_$unit.sby is '$found', table expects $depth" 2
    ;;
  *) verdict "cannot run, unknown method '$method'" 2 ;;
esac

# sby exits 0 on a pass, 2 on a counterexample, and 4, 8, 16 or 32 when the engine gave no answer, ran
# out of time or failed; timeout exits 124.
started=$(date +%s)
(cd "$work" && TMPDIR=/tmp timeout "$limit" sby -f d0_"$unit".sby "$method" > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - started ))
log=$work/sby.log

case $status in
  0)
    grep -q "DONE (PASS, rc=0)" "$log" || verdict "undecided, no PASS line after $seconds s, log in $log" 2
    if [ "$method" = prove ]; then
      engine=$(sed -n -E 's/.*summary: engine_0 \((.*)\) returned (PASS|pass).*/\1/p' "$log" | head -1)
      how="PDR"
      grep -q "successful proof by k-induction" "$log" && how="k-induction"
      verdict "proven by $how ($engine), unbounded, in $seconds s" 0
    fi
    verdict "bounded, equal for $depth cycles from reset, in $seconds s" 0
    ;;
  2)
    where=$(sed -n -E 's/.*failed assertion .* at ([^ ]+) step ([0-9]+).*/\1 in cycle \2/p' "$log" | head -1)
    trace=$(sed -n -E 's/.*counterexample trace[^:]*: (.*)/\1/p' "$log" | head -1)
    verdict "difference at ${where:-an unnamed assertion}, trace $work/${trace:-none}, after $seconds s" 1
    ;;
  124) verdict "undecided, time-out at $limit s" 2 ;;
  *) verdict "undecided, sby exit $status after $seconds s, log in $log" 2 ;;
esac
