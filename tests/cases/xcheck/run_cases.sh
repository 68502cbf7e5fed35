#!/bin/bash
# RTL copies with a control flop's reset removed, each of which the four-state
# check must fail. Run from the repository root.
set -u
here=$(dirname "$0")
out_root=${OUT_DIR:-build/checks/xcheck_cases}
mkdir -p "$out_root"

misses=0
while read -r case expected; do
    [ -z "$case" ] || [[ "$case" == \#* ]] && continue
    folder=$out_root/$case
    rm -rf "$folder"
    mkdir -p "$folder"
    rtl=rtl
    if [ "$case" != good ]; then
        cp -r rtl "$folder/rtl"
        rtl=$folder/rtl
        if ! patch -s -p1 -d "$rtl" < "$here/$case.patch" > "$folder/patch.log" 2>&1; then
            printf '%-20s %-4s MISS, patch does not apply (%s)\n' "$case" "$expected" "$folder/patch.log"
            misses=$((misses + 1))
            continue
        fi
    fi
    RTL_DIR=$rtl OUT_DIR=$folder bash scripts/run_xcheck.sh > "$folder/check.log" 2>&1
    status=$?
    line=$(grep -E '^(PASS|FAIL) xcheck' "$folder/check.log" | head -1)
    verdict=ok
    if [ -z "$line" ]; then
        verdict=MISS
    elif [ "$expected" = PASS ] && { [ "$status" != 0 ] || [[ "$line" != PASS* ]]; }; then
        verdict=MISS
    elif [ "$expected" = FAIL ] && { [ "$status" = 0 ] || [[ "$line" != FAIL* ]]; }; then
        verdict=MISS
    fi
    [ "$verdict" = ok ] || misses=$((misses + 1))
    printf '%-20s %-4s exit %-3s %s\n' "$case" "$expected" "$status" "$verdict"
    echo "    $line"
    grep '^unknown at' "$folder/check.log" | head -2 | sed 's/^/    /'
done < "$here/cases.txt"

echo "$misses cases missed"
[ "$misses" = 0 ]
