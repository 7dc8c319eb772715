#!/bin/bash
# usage: run_method.sh BUILD_DIR TIMEOUT_S NAME:PATCH:PROOF:MODULE
set -u
build=$1
limit=$2
IFS=: read -r name patch proof module <<< "$3"
work=$build/$name

rm -rf "$work"
mkdir -p "$work/orig" "$work/mutant"
cp -r rtl "$work/orig/rtl"
cp -r rtl "$work/mutant/rtl"
if [ "$patch" != "-" ]; then
  patch -s -p1 -d "$work/mutant" < "$patch" || { echo "mutant $name: $patch does not apply"; exit 2; }
fi
if [ "$module" != "-" ]; then
  file=$work/mutant/rtl/$module.sv
  grep -q "^module $module\b" "$file" || { echo "mutant $name: $file declares no module $module"; exit 2; }
  sed -i -E "s/^module $module\b/module mutant_$module/" "$file"
fi
cp tests/formal/*.sv tests/formal/"$proof".sby "$work/"

# sby exits 0 on a proof, 2 on a counterexample, and 4, 8 or 16 when the engine gave no answer, ran out
# of time or failed; timeout exits 124 and counts as no answer.
started=$(date +%s)
(cd "$work" && TMPDIR=/tmp timeout "$limit" sby -f "$proof".sby > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - started ))
case $status in
  0) verdict=proven; code=0 ;;
  2) verdict="counterexample"; code=1 ;;
  124) verdict="undecided (time-out at $limit s)"; code=2 ;;
  *) verdict="undecided (sby exit $status)"; code=2 ;;
esac
grep -q "DONE (PASS, rc=0)" "$work/sby.log" || [ $code -ne 0 ] || { verdict="undecided (no PASS line)"; code=2; }

# A bounded search proves nothing beyond its depth, so its pass is named as such. It keeps exit code 0,
# which makes a bounded job on an observable mutant fail mutant-methods-bad when it finds nothing.
if [ $code -eq 0 ] && grep -q "^mode bmc" "tests/formal/$proof.sby"; then
  verdict="no counterexample to depth $(awk '$1 == "depth" {print $2}' "tests/formal/$proof.sby") (bounded)"
fi
echo "mutant $name ($proof): $verdict after $seconds s, log in $work/sby.log"
exit $code
