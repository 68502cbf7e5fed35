#!/bin/bash
# Faulty copies of the placed lane, each of which the floorplan check must catch.
# Run from the repository root, like the flow.
set -u
here=$(dirname "$0")
check_script=$here/../../../scripts/check_floorplan.tcl
level=pme_lane
good_db=${GOOD_DB:-build/$level/place.odb}
good_settings=${GOOD_SETTINGS:-flow/$level.tcl}
out_dir=${OUT_DIR:-build/checks_dev/cases}
threads=${THREADS:-4}
mkdir -p "$out_dir"

check() {
    LEVEL=$level CHECK_DB=$1 CHECK_SETTINGS=$2 CHECK_FLOORPLAN_DB=$(dirname "$good_db")/floorplan.odb \
        openroad -exit -no_init -threads "$threads" "$check_script" 2>&1 |
        grep -E '^(PASS|FAIL|NOTE|INFO) |^       |^check_floorplan'
    return "${PIPESTATUS[0]}"
}

# Each case writes a database or a settings file or both; what it leaves
# out is taken from the good input
make_case() {
    local case=$1 db settings
    db=$out_dir/$case.odb
    settings=$out_dir/$case.settings.tcl
    rm -f "$db" "$settings"
    if [ "$case" = missing_database ]; then
        check "$db" "$good_settings" > "$out_dir/$case.log"
        echo $? > "$out_dir/$case.status"
        return
    fi
    if ! CASE=$case OUT_DIR=$out_dir GOOD_DB=$good_db GOOD_SETTINGS=$good_settings \
        openroad -exit -no_init -threads "$threads" "$here/make_case.tcl" > "$out_dir/$case.make.log" 2>&1 ||
        { [ ! -e "$db" ] && [ ! -e "$settings" ]; }; then
        echo "could not make the case, see $out_dir/$case.make.log" > "$out_dir/$case.log"
        echo made-not > "$out_dir/$case.status"
        return
    fi
    [ -e "$db" ] || db=$good_db
    [ -e "$settings" ] || settings=$good_settings
    check "$db" "$settings" > "$out_dir/$case.log"
    echo $? > "$out_dir/$case.status"
}

# The good input first, so that each fault is seen to turn its check
check "$good_db" "$good_settings" > "$out_dir/good.log"
echo "good: exit $? ($out_dir/good.log)"

misses=0
made=" good "
while read -r case expected name reference; do
    [ -z "$case" ] || [[ "$case" == \#* ]] && continue
    if [[ "$made" != *" $case "* ]]; then
        make_case "$case"
        made="$made$case "
    fi
    status=$(cat "$out_dir/$case.status")
    line=$(grep -E "^$expected +$name " "$out_dir/$case.log" | head -1)
    reference=${reference:-good}
    reference_line=$(grep -E "^(PASS|FAIL) +$name " "$out_dir/$reference.log" | head -1)
    verdict=ok
    if [ "$status" = made-not ]; then
        verdict="MISS, case not made"
    elif [ -z "$line" ]; then
        verdict=MISS
    elif [ "$expected" = FAIL ] && [ "$status" = 0 ]; then
        verdict="MISS, exit 0"
    elif [ "$expected" = FAIL ] && [[ "$reference_line" == FAIL* ]]; then
        verdict="unproven, $name fails on $reference too"
    fi
    [ "$verdict" = ok ] || misses=$((misses + 1))
    printf '%-22s %-4s %-20s exit %-3s %s\n' "$case" "$expected" "$name" "$status" "$verdict"
    [ -n "$line" ] && echo "    $line"
done < "$here/cases.txt"

echo "$misses cases missed"
[ "$misses" = 0 ]
