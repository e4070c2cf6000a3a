#!/bin/bash
# Read-back of the hand-off views
#
# Run from the repository's root after make views: runs/views_readback/run.sh [BUILD]
# For the 1,250 MHz grade: SDC_FUNC=constraints/celle_alf_1250_func.sdc runs/views_readback/run.sh build/1250

set -o pipefail
build=${1:-build}
out=$build/readback
here=runs/views_readback
mkdir -p "$out"
export BUILD=$build OUT=$out
failed=0

# Stop if the view SDC was written from other functional constraints than those it is compared
# with, because every port slack would then differ by the change of period and budget.
export SDC_FUNC=${SDC_FUNC:-constraints/celle_alf_func.sdc}
echo "read-back: views of $build, functional constraints $SDC_FUNC"
if ! grep -qF "from $SDC_FUNC and" "$build/views/celle_alf_func.sdc"; then
    echo "read-back: FAIL $build/views/celle_alf_func.sdc was not written from $SDC_FUNC"
    exit 1
fi

# Pass a session's log only if the constraints read without a message and check_setup found nothing.
clean_log() {
    local log=$1
    local messages
    messages=$(sed -n '/^read-back: sdc begin/,/^read-back: sdc end/p' "$log" | grep -v '^read-back:')
    messages+=$(sed -n '/^read-back: check_setup begin/,/^read-back: check_setup end/p' "$log" | grep -v '^read-back:')
    if [ -n "$messages" ]; then
        echo "read-back: FAIL messages in $log:"
        echo "$messages" | head -20
        return 1
    fi
}

# Time the block's netlist under each view SDC, and under the functional source constraints at the
# corners where setup and hold bind. The sessions are single-threaded, so they run side by side.
echo "read-back: timing the block netlist in 7 sessions"
pids=()
for corner in slow typical fast; do
    CORNER=$corner MODE=func sta -no_init -no_splash -exit $here/block.tcl > "$out/block_func_$corner.log" 2>&1 &
    pids+=($!)
done
for corner in slow fast; do
    CORNER=$corner MODE=func SDC=source sta -no_init -no_splash -exit $here/block.tcl \
        > "$out/block_source_func_$corner.log" 2>&1 &
    pids+=($!)
    CORNER=$corner MODE=shift sta -no_init -no_splash -exit $here/block.tcl > "$out/block_shift_$corner.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

for log in "$out"/block_func_{slow,typical,fast}.log "$out"/block_shift_{slow,fast}.log "$out"/block_source_func_{slow,fast}.log; do
    echo "read-back: $(basename "$log" .log)"
    grep -E '^read-back: (Warning|worst)' "$log"
    clean_log "$log" || failed=1
done
python3 $here/compare_sdc.py "$out" || failed=1

# read the abstract and the timing view of each corner under a top, as the chip will
for corner in slow typical fast; do
    echo "read-back: abstract and timing view, $corner corner"
    log=$out/model_$corner.log
    CORNER=$corner openroad -no_init -no_splash -exit $here/model.tcl > "$log" 2>&1 || failed=1
    sed -n '/^read-back: abstract/,$p' "$log" | grep -v '^read-back: sdc'
    clean_log "$log" || failed=1
done

echo "read-back: GDS against the abstract"
"${PYTHON_EXE:-python3}" $here/gds.py 2>&1 | tee "$out/gds.log" || failed=1

if [ $failed -ne 0 ]; then
    echo "read-back: FAILED"
    exit 1
fi
echo "read-back: passed"
