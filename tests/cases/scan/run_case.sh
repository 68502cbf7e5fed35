#!/usr/bin/env bash
# A lane netlist with one scan flop cut out of its chain, which the scan shift check must fail.
# Run from anywhere: tests/cases/scan/run_case.sh [NETLIST]
set -u
cd "$(dirname "$0")/../../.."
netlist=${1:-build/pme_lane/final.v}
out=${OUT_DIR:-build/scan_dev/cases}
chain=${CHAIN:-1}
mkdir -p "$out"

# The good netlist first, so that the fault is seen to turn the check
scripts/scan_shift.sh --out "$out/good" --netlist pme_lane="$netlist" pme_lane > "$out/good.log"
good=$?
echo "good netlist: exit $good ($out/good.log)"

# The flop halfway along the chain takes its own D as scan input, as it had
# before stitching
cells=(--cells "$out/good/cells/cells.v" --cells tb/cells/ICGx1_ASAP7_75t_R.v)
for file in rtl/macros/*.v; do
    cells+=(--cells "$file")
done
if ! python3 tests/cases/scan/break_chain.py "$netlist" "$out/broken_si.v" --chain "$chain" "${cells[@]}"; then
    echo "MISS, case not made"
    exit 1
fi
scripts/scan_shift.sh --out "$out/broken" --netlist pme_lane="$out/broken_si.v" pme_lane > "$out/broken.log"
broken=$?
echo "broken netlist: exit $broken ($out/broken.log)"
grep -E '^(PASS|FAIL) ' "$out/broken.log"

verdict=ok
if [ $good != 0 ]; then
    verdict="unproven, the good netlist fails too"
elif [ $broken = 0 ]; then
    verdict="MISS, exit 0"
elif ! grep -q "^FAIL pme_lane scan_out\[$chain\] " "$out/broken.log"; then
    verdict="MISS, chain $chain passes"
elif [ "$(grep -c '^FAIL pme_lane scan_out' "$out/broken.log")" != 1 ]; then
    verdict="MISS, other chains fail as well"
fi
echo "broken scan input: $verdict"
[ "$verdict" = ok ]
