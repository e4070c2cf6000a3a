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
sessions=${SESSIONS:-4}
modes="func shift"
corners="slow typical fast"

# Stop if a view SDC was written from other constraints than those it is compared with, because
# every port slack would then differ by the change of period and budget.
export SDC_FUNC=${SDC_FUNC:-constraints/celle_alf_func.sdc}
export SDC_SHIFT=${SDC_SHIFT:-constraints/celle_alf_shift.sdc}
echo "read-back: views of $build, constraints $SDC_FUNC and $SDC_SHIFT"
for mode in $modes; do
    source_sdc=$SDC_FUNC
    [ $mode = shift ] && source_sdc=$SDC_SHIFT
    for corner in $corners; do
        sdc=$build/views/celle_alf_${mode}_$corner.sdc
        if [ ! -f "$sdc" ]; then
            echo "read-back: FAIL $sdc is missing"
            exit 1
        fi
        if ! grep -qF "from $source_sdc and" "$sdc"; then
            echo "read-back: FAIL $sdc was not written from $source_sdc"
            exit 1
        fi
    done
done

# Pass a session's log only if the constraints read without a message and check_setup found nothing.
clean_log() {
    local log=$1
    local messages
    messages=$(sed -n '/^read-back: sdc begin/,/^read-back: sdc end/p' "$log" | grep -v '^read-back:')
    messages+=$(sed -n '/^read-back: check_setup begin/,/^read-back: check_setup end/p' "$log" | grep -v '^read-back:')
    if ! grep -q '^read-back: check_setup end' "$log"; then
        messages+="the session stopped before check_setup"
    fi
    if [ -n "$messages" ]; then
        echo "read-back: FAIL messages in $log:"
        echo "$messages" | head -20
        return 1
    fi
}

# Run the sessions of a list side by side, at most $sessions at a time.
run_sessions() {
    local pids=() names=() index
    while read -r name command; do
        while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
            wait -n
        done
        bash -c "$command" < /dev/null > "$out/$name.log" 2>&1 &
        pids+=($!)
        names+=("$name")
    done
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "read-back: FAIL session ${names[$index]} stopped with an error"
            failed=1
        fi
    done
}

# Time the block's netlist in each mode and corner, under the view SDC and under the source
# constraints as sign-off reads them. SOURCE_READBACK names the read-back folder of other views of
# the same layout, whose source sessions are then taken instead of run again.
echo "read-back: timing the block netlist, $sessions sessions at a time"
# With REUSE=1, a session whose slack table is newer than its SDC, the netlist, the SPEF and
# block.tcl is not run again.
fresh() {
    local table=$1 file
    shift
    [ "$REUSE" = 1 ] && [ -f "$table" ] || return 1
    for file in "$@"; do
        [ "$table" -nt "$file" ] || return 1
    done
}
for mode in $modes; do
    for corner in $corners; do
        if fresh "$out/block_${mode}_$corner.txt" "$build/views/celle_alf_${mode}_$corner.sdc" "$build/views/celle_alf.v" \
                "$build/views/celle_alf_$corner.spef" $here/block.tcl; then
            echo "read-back: block_${mode}_$corner kept from an earlier run" >&2
        else
            echo "block_${mode}_$corner CORNER=$corner MODE=$mode sta -threads ${THREADS:-1} -no_init -no_splash -exit $here/block.tcl"
        fi
        source_sdc=$SDC_FUNC
        [ $mode = shift ] && source_sdc=$SDC_SHIFT
        if fresh "$out/block_source_${mode}_$corner.txt" "$source_sdc" "$build/views/celle_alf.v" \
                "$build/views/celle_alf_$corner.spef" $here/block.tcl; then
            echo "read-back: block_source_${mode}_$corner kept from an earlier run" >&2
        elif [ -n "$SOURCE_READBACK" ]; then
            cp "$SOURCE_READBACK/block_source_${mode}_$corner.txt" "$SOURCE_READBACK/block_source_${mode}_$corner.log" "$out/" || failed=1
            echo "read-back: block_source_${mode}_$corner taken from $SOURCE_READBACK" >&2
        else
            echo "block_source_${mode}_$corner CORNER=$corner MODE=$mode SDC=source sta -threads ${THREADS:-1} -no_init -no_splash -exit $here/block.tcl"
        fi
    done
done > "$out/block_sessions.txt"
run_sessions < "$out/block_sessions.txt"
for mode in $modes; do
    for corner in $corners; do
        for log in "$out/block_${mode}_$corner.log" "$out/block_source_${mode}_$corner.log"; do
            echo "read-back: $(basename "$log" .log)"
            grep -E '^read-back: (Warning|worst|crossing)' "$log"
            clean_log "$log" || failed=1
        done
    done
done
python3 $here/compare_sdc.py "$out" || failed=1

# read the abstract and the timing view of each corner under a top, as the chip will
echo "read-back: abstract and timing views in 6 sessions"
for mode in $modes; do
    for corner in $corners; do
        echo "model_${mode}_$corner CORNER=$corner MODE=$mode openroad -threads ${THREADS:-1} -no_init -no_splash -exit $here/model.tcl"
    done
done > "$out/model_sessions.txt"
run_sessions < "$out/model_sessions.txt"
for mode in $modes; do
    for corner in $corners; do
        log=$out/model_${mode}_$corner.log
        echo "read-back: abstract and timing view, $mode mode, $corner corner"
        sed -n '/^read-back: abstract/,$p' "$log" | grep -v '^read-back: sdc\|^read-back: check_setup'
        clean_log "$log" || failed=1
    done
done

echo "read-back: GDS against the abstract"
"${PYTHON_EXE:-python3}" $here/gds.py 2>&1 | tee "$out/gds.log" || failed=1

if [ $failed -ne 0 ]; then
    echo "read-back: FAILED"
    exit 1
fi
echo "read-back: passed"
