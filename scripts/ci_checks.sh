#!/usr/bin/env bash
# Checks run on every landing; the last line counts the steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
# Sign-off runs one after another, so each may use most of the machine
SIGNOFF_JOBS=${SIGNOFF_JOBS:-12}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
    fi
}

# Reference model and the generated cases
step model make model

# Lane through placement, with the flow's own checks on constraints,
# macros and supplies; manager and top synthesized
step lane_place make -f flow/flow.mk detail_place LEVEL=pme_lane
step manager_synth make -f flow/flow.mk synth LEVEL=pme_manager
step top_synth make -f flow/flow.mk synth LEVEL=pme_top

# Floorplan and scan targets on the placed lane, and the check's own bad inputs
step lane_floorplan_check env LEVEL=pme_lane openroad -exit -no_init -threads "$THREADS" scripts/check_floorplan.tcl
step floorplan_check_cases bash tests/cases/floorplan/run_cases.sh

# Sign-off: function at every level, constraints early on what was built
for level in pme_lane pme_manager pme_top; do
    step "${level}_function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants \
        -j "$SIGNOFF_JOBS" --out "build/signoff/ci_$level"
done
step pme_lane_early signoff run signoff/pme_lane.toml --early build/pme_lane/place.odb \
    --out build/signoff/early_pme_lane
step pme_manager_early signoff run signoff/pme_manager.toml --early build/pme_manager/synth.v \
    --out build/signoff/early_pme_manager
step pme_top_early signoff run signoff/pme_top.toml --early build/pme_top/synth.v \
    --out build/signoff/early_pme_top

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
