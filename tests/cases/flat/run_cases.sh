#!/bin/bash
# Faulty copies of the routed block's netlists and parasitics, each of which the flat run must fail.
# Run from the repository root, like the flow.
set -u
here=$(dirname "$0")
script=$here/../../../scripts/flat_timing.tcl
good_dir=${GOOD_INPUT:-build}
out_dir=${OUT_DIR:-build/flat_dev/cases}
corner=${CORNER:-ss}
threads=${THREADS:-4}
mkdir -p "$out_dir"

flat_run() {
    CORNER=$corner MODE=func FLAT_INPUT=$1 FLAT_OUT=$2 \
        sta -no_init -no_splash -exit -threads "$threads" "$script" > "$2.log" 2>&1
    echo $? > "$2.status"
}

# Each case is a folder of links to the good files, with one file edited or left out
make_case() {
    local case=$1 dir=$out_dir/$1/input level
    rm -rf "${out_dir:?}/$case"
    for level in pme_lane pme_manager pme_top; do
        mkdir -p "$dir/$level"
        ln -s "$(realpath "$good_dir/$level/final.v")" "$dir/$level/final.v"
        ln -s "$(realpath "$good_dir/$level/final.spef")" "$dir/$level/final.spef"
    done
    case $case in
    clock_pin_open)
        # u_lane2 keeps its clock pin, with nothing on it
        rm "$dir/pme_top/final.v"
        awk '/^ *pme_lane u_lane2 \(/ { inside = 1 }
            inside { n = gsub(/\.clk\([^)]*\)/, ".clk()"); done += n }
            inside && /\);/ { inside = 0 }
            { print }
            END { if (done != 1) exit 1 }' "$good_dir/pme_top/final.v" > "$dir/pme_top/final.v" || return 1
        ;;
    spef_missing)
        rm "$dir/pme_manager/final.spef"
        ;;
    port_net_unannotated)
        # The lane's clock port net is left out of its parasitics. The
        # extractor names nets through its name map, so the key is found first.
        rm "$dir/pme_lane/final.spef"
        awk 'FNR == NR { if ($2 == "clk" && $1 ~ /^\*[0-9]+$/) key = $1; next }
            $1 == "*D_NET" && ($2 == key || $2 == "clk") { skip = 1; done++ }
            !skip { print }
            skip && /^\*END/ { skip = 0 }
            END { if (done != 1) exit 1 }' "$good_dir/pme_lane/final.spef" "$good_dir/pme_lane/final.spef" \
            > "$dir/pme_lane/final.spef" || return 1
        ;;
    pclk_leaf_loaded)
        # One of the APB clock's leaf nets carries 0.5 pF more at its first node
        rm "$dir/pme_top/final.spef"
        awk 'FNR == NR { if ($2 == "clknet_2_3__leaf_pclk_regs" && $1 ~ /^\*[0-9]+$/) key = $1; next }
            $1 == "*D_NET" && $2 == key { inside = 1 }
            inside && started && !done { $3 = 0.5; done = 1 }
            inside && $1 == "*CAP" { started = 1 }
            { print }
            END { if (done != 1) exit 1 }' "$good_dir/pme_top/final.spef" "$good_dir/pme_top/final.spef" \
            > "$dir/pme_top/final.spef" || return 1
        ;;
    *)
        return 1
        ;;
    esac
}

# The good input first, so that each fault is seen to turn its check
good=${GOOD_LOG:-}
if [ -z "$good" ]; then
    mkdir -p "$out_dir/good"
    flat_run "$good_dir" "$out_dir/good/out"
    good=$out_dir/good/out.log
fi
echo "good: $(tail -n 1 "$good") ($good)"

misses=0
made=" "
while read -r case expected name; do
    [ -z "$case" ] || [[ "$case" == \#* ]] && continue
    if [[ "$made" != *" $case "* ]]; then
        if make_case "$case"; then
            flat_run "$out_dir/$case/input" "$out_dir/$case/out"
        else
            echo made-not > "$out_dir/$case/out.status"
            : > "$out_dir/$case/out.log"
        fi
        made="$made$case "
    fi
    status=$(cat "$out_dir/$case/out.status")
    line=$(grep -E "^$expected +$name " "$out_dir/$case/out.log" | head -1)
    verdict=ok
    if [ "$status" = made-not ]; then
        verdict="MISS, case not made"
    elif [ -z "$line" ]; then
        verdict=MISS
    elif [ "$status" = 0 ]; then
        verdict="MISS, exit 0"
    elif grep -qE "^FAIL +$name " "$good"; then
        verdict="unproven, $name fails on the good input too"
    fi
    [ "$verdict" = ok ] || misses=$((misses + 1))
    printf '%-22s %-4s %-22s exit %-3s %s\n' "$case" "$expected" "$name" "$status" "$verdict"
    [ -n "$line" ] && echo "    $line"
done < "$here/cases.txt"

echo "$misses cases missed"
[ "$misses" = 0 ]
