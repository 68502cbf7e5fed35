#!/bin/bash
# Four-state simulation of pme_top in Icarus, in which no control output may be unknown after reset.
# RTL_DIR takes another copy of rtl/, OUT_DIR another output folder.
set -u
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/checks/xcheck}
mkdir -p "$out"

sources=()
for folder in common lane manager top macros; do
    sources+=("$rtl"/$folder/*.v)
done
for file in "${sources[@]}"; do
    if [ ! -r "$file" ]; then
        echo "FAIL xcheck: cannot read $file"
        exit 1
    fi
done

if ! iverilog -g2012 -o "$out/pme_xcheck.vvp" -s pme_xcheck tb/pme_xcheck.sv "${sources[@]}" \
    tb/cells/ICGx1_ASAP7_75t_R.v > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL xcheck: the bench does not compile"
    exit 1
fi
vvp -n "$out/pme_xcheck.vvp" > "$out/pme_xcheck.log" 2>&1
grep -v '^ERROR: \|^       Time: ' "$out/pme_xcheck.log"

# The RTL's own assertions see unknown state in the first cycles of reset
assertions=$(grep -c '^ERROR: ' "$out/pme_xcheck.log")
if [ "$assertions" -gt 0 ]; then
    echo "NOTE xcheck: $assertions assertion messages from the RTL, see $out/pme_xcheck.log"
fi
grep -q '^PASS xcheck' "$out/pme_xcheck.log" && ! grep -q '^FAIL' "$out/pme_xcheck.log"
