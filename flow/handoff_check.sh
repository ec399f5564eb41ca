#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh : hand-off SDC read back in every mode
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export HANDOFF_SIGNOFF=${HANDOFF_SIGNOFF:-build/signoff}
export THREADS=${THREADS:-4}
STA=${STA:-sta}
jobs=${CHECK_JOBS:-2}
time_limit=${CHECK_TIME_LIMIT:-1800}
levels=${CHECK_LEVELS:-"ime_slice anteater_ime"}
modes=${CHECK_MODES:-"func shift"}
corners=${CHECK_CORNERS:-"SS TT FF"}
check_dir=${CHECK_DIR:-$HANDOFF_DIR/readback}

mkdir -p "$check_dir"

# ----------------------------------------------------------------------------
# One sta session per level, mode and corner
# ----------------------------------------------------------------------------
# A session that stops early leaves no result line, so the cause from its log
# is written in its place.
run() {
    local level=$1 mode=$2 corner=$3
    local run=${level}_${mode}_${corner,,}
    local result=$check_dir/$run.txt
    mkdir -p "$check_dir/$run"
    rm -f "$result"
    LEVEL=$level MODE=$mode CORNER=$corner RESULT_FILE=$result REPORT_DIR=$check_dir/$run \
        timeout "$time_limit" "$STA" -no_splash -exit flow/handoff_check.tcl \
        > "$check_dir/$run/sta.log" 2>&1
    local status=$?
    local last
    last=$(tail -n 1 "$result" 2>/dev/null)

    # Every name in the hand-off SDC must match, so any warning fails the run.
    local warning
    warning=$(grep -m 1 -E '^(Warning|Error)' "$check_dir/$run/sta.log")
    if [ -n "$warning" ] && [[ $last == result* ]]; then
        sed -i '$d' "$result"
        printf 'FAIL  %s: %s\nresult FAIL\n' "$run" "$warning" >> "$result"
        last="result FAIL"
    fi
    if [ "$last" != "result FAIL" ] && [ "$last $status" != "result PASS 0" ]; then
        {
            if [ "$status" -eq 124 ]; then
                echo "FAIL  $run: sta ran past $time_limit s"
            else
                echo "FAIL  $run: sta stopped with status $status"
            fi
            grep -m 1 '^Error' "$check_dir/$run/sta.log" | sed 's/^/FAIL  /'
            echo "result FAIL"
        } >> "$result"
    fi
}

for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            run "$level" "$mode" "$corner" &
        done
    done
done
wait

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
table=$check_dir/readback.txt
verdict=PASS
{
    printf '%-12s %-5s %-6s %-5s %10s %10s %10s  %s\n' level mode corner check sign-off read-back difference result
    for level in $levels; do
        for mode in $modes; do
            for corner in $corners; do
                result=$check_dir/${level}_${mode}_${corner,,}.txt
                grep -v '^result' "$result" 2>/dev/null || echo "FAIL  ${level} $mode $corner: no result"
                [ "$(tail -n 1 "$result" 2>/dev/null)" = "result PASS" ] || verdict=FAIL
            done
        done
    done
    echo "READBACK $verdict"
} > "$table"
cat "$table"
[ "$verdict" = PASS ]
