#!/bin/bash
# amaranth-dmr GDS antenna check self-test

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
python=${PYTHON_EXE:-python3}

# Gate centres of the three nets, as the case draws them
bad_net="(0.400, 0.250)"
diode_net="(0.400, 10.250)"
metal3_net="(0.400, 20.250)"

mkdir -p "$work"
rm -f "$work/antenna_long_wire.gds"

# Draw the case
echo "[selftest] drawing tests/cases/antenna_long_wire_gds.py"
if ! klayout -b -r "$root/tests/cases/antenna_long_wire_gds.py" -rd gds="$work/antenna_long_wire.gds" \
  > "$work/case.log" 2>&1 || [ ! -s "$work/antenna_long_wire.gds" ]; then
  tail -5 "$work/case.log"
  echo "[selftest] FAIL: the case drew no GDS"
  exit 1
fi

# Run the check, which must fail with violations
echo "[selftest] checking $work/antenna_long_wire.gds"
"$python" "$root/flow/scripts/antenna_gds.py" "$work/antenna_long_wire.gds" antenna_long_wire "$work/check" \
  > "$work/check.log" 2>&1 && status=0 || status=$?
sed 's/^/    /' "$work/check.log"
violations=$(grep '^\[antenna\] Ant\.' "$work/check.log")
elsewhere=$(echo "$violations" | grep -vF -e " at $bad_net um" -e " at $metal3_net um" | grep -v '^$')

# Judge the result
if [ $status -eq 0 ]; then
  echo "[selftest] FAIL: the check passed a gate on a 400 um Metal2 wire"
  exit 1
elif [ $status -ne 1 ]; then
  echo "[selftest] FAIL: the check could not run (status $status)"
  exit 1
elif ! echo "$violations" | grep -qF "Ant.b_Metal2 at $bad_net um"; then
  echo "[selftest] FAIL: no Ant.b_Metal2 violation at $bad_net um"
  exit 1
elif ! echo "$violations" | grep -qF "Ant.b_Metal2 at $metal3_net um"; then
  echo "[selftest] FAIL: no Ant.b_Metal2 violation at $metal3_net um, so the deck is no stricter than the kit's"
  exit 1
elif echo "$violations" | grep -qF " at $diode_net um"; then
  echo "[selftest] FAIL: the net with a diode on Metal1 was reported"
  exit 1
elif [ -n "$elsewhere" ]; then
  echo "[selftest] FAIL: violations away from the two bad nets"
  echo "$elsewhere" | sed 's/^/    /'
  exit 1
fi
echo "[selftest] PASS: $(echo "$violations" | wc -l) violations, all on the bad net at $bad_net um" \
  "and the Metal3 diode net at $metal3_net um, none on the Metal1 diode net"
