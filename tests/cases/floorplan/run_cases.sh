#!/bin/bash
# Faulty copies of a level's database, each of which the floorplan check must catch.
# Run from the repository root, like the flow. LEVELS lists the levels whose
# cases run (the lane alone unless set), STAGE=final takes the finished
# databases, DB_ROOT a copy of build/ that the flow is not rewriting, and
# ONLY a list of cases.
set -u
here=$(dirname "$0")
check_script=$here/../../../scripts/check_floorplan.tcl
stage=${STAGE:-place}
db_root=${DB_ROOT:-build}
levels=${LEVELS:-pme_lane}
out_root=${OUT_DIR:-build/checks/floorplan_cases}
threads=${THREADS:-4}

check() {
    LEVEL=$level CHECK_DB=$1 CHECK_SETTINGS=$2 CHECK_FLOORPLAN_DB=$db_root/$level/floorplan.odb \
        CHECK_PARTITION_ROOT=$db_root CHECK_PARTITION_STAGE=$stage \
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

misses=0
skipped=0
made=" "
while read -r level case expected name reference; do
    [ -z "$level" ] || [[ "$level" == \#* ]] && continue
    [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $case "* ]] && continue
    if [[ " $levels " != *" $level "* ]]; then
        skipped=$((skipped + 1))
        continue
    fi
    out_dir=$out_root/$level
    good_db=$db_root/$level/$stage.odb
    good_settings=flow/$level.tcl
    mkdir -p "$out_dir"

    # The good input first, so that each fault is seen to turn its check
    if [[ "$made" != *" $level/good "* ]]; then
        check "$good_db" "$good_settings" > "$out_dir/good.log"
        echo "$level good: exit $? ($out_dir/good.log)"
        made="$made$level/good "
    fi
    if [[ "$made" != *" $level/$case "* ]]; then
        make_case "$case"
        made="$made$level/$case "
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
    printf '%-10s %-22s %-4s %-20s exit %-3s %s\n' "$level" "$case" "$expected" "$name" "$status" "$verdict"
    [ -n "$line" ] && echo "    $line"
done < "$here/cases.txt"

[ "$skipped" = 0 ] || echo "$skipped cases of levels other than $levels not run"
echo "$misses cases missed"
[ "$misses" = 0 ]
