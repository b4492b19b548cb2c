#!/usr/bin/env bash
# The four-state run must fail once the decision output register loses its reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${L1T_BUILD:-$root/build}/fourstate-negative"
rm -rf "$build"
mkdir -p "$build/rtl"

# Copy of the trigger block without the reset term, checked to differ by that line alone
source=rtl/shell/control/l1t_trigger.sv
mutant="$build/rtl/l1t_trigger.sv"
sed "/^ *decision_out <= 1'b0;$/d" "$root/$source" > "$mutant"
removed=$(diff "$root/$source" "$mutant" | grep -c '^<' || true)
added=$(diff "$root/$source" "$mutant" | grep -c '^>' || true)
if [ "$removed" -ne 1 ] || [ "$added" -ne 0 ]; then
  echo "FAIL negative: the edit of $source removed $removed and added $added lines, expected 1 and 0"
  exit 1
fi

# RTL list with the copy in place of the original
list="$build/rtl_files.txt"
sed "s|^$source\$|$mutant|" "$root/flow/rtl_files.txt" > "$list"
if [ "$(grep -cFx "$mutant" "$list" || true)" -ne 1 ]; then
  echo "FAIL negative: $source is not in flow/rtl_files.txt"
  exit 1
fi

set +e
L1T_BUILD="$build" timeout 1800 "$root/tb/run.sh" --variant barrel --test fourstate --sim icarus \
  --rtl-list "$list" --timeout-us 300 > "$build/run.txt" 2>&1
status=$?
set -e
cat "$build/run.txt"

# Only a finished run that reports the unknown decision pin counts
log="$build/tb/barrel/fourstate-icarus.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL negative: the four-state run passed without the decision output reset"
  exit 1
fi
if [ "$status" -eq 124 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
  echo "FAIL negative: the four-state run did not finish (exit $status)"
  exit 1
fi
if ! grep -q '^FAIL .*control outputs known: decision_out unknown in' "$log"; then
  echo "FAIL negative: the four-state run failed, but not on the decision pin"
  exit 1
fi
echo "PASS negative: the four-state run caught the decision output register without reset"
