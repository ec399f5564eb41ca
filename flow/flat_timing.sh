#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing in every mode and corner
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_DIR=${FLAT_DIR:-build/flat}
export FLAT_SIGNOFF=${FLAT_SIGNOFF:-build/signoff}
STA=${STA:-sta}
jobs=${FLAT_JOBS:-2}
time_limit=${FLAT_TIME_LIMIT:-1800}
modes="func shift"
corners="SS FF"

mkdir -p "$FLAT_DIR"

# ----------------------------------------------------------------------------
# One sta session per mode and corner
# ----------------------------------------------------------------------------
# A session that stops early leaves a summary without its result line, so the
# cause from the log is added there.
run() {
    local mode=$1 corner=$2
    local run=${mode}_${corner,,}
    local summary=$FLAT_DIR/summary_$run.txt
    local log=$FLAT_DIR/$run/sta.log
    local resources=$FLAT_DIR/$run/resources.txt
    mkdir -p "$FLAT_DIR/$run"
    rm -f "$summary" "$resources" "$FLAT_DIR/$run/slice_model.tsv" "$FLAT_DIR/$run/slice_ports.tsv"

    # sta reads a script as it runs it, so each session reads a copy of its own.
    cp flow/slice_port_timing.tcl flow/flat_timing.tcl "$FLAT_DIR/$run/"

    # Slice alone, its port nets under its own SDC
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RUN_DIR=$FLAT_DIR/$run \
        /usr/bin/time -q -a -o "$resources" -f "slice session  %e s  peak %M kB" timeout "$time_limit" \
        "$STA" -no_splash -exit "$FLAT_DIR/$run/slice_port_timing.tcl" > "$FLAT_DIR/$run/slice.log" 2>&1
    local slice_status=$?

    FLAT_MODE=$mode FLAT_CORNER=$corner \
        /usr/bin/time -q -a -o "$resources" -f "flat session   %e s  peak %M kB" timeout "$time_limit" \
        "$STA" -no_splash -exit "$FLAT_DIR/$run/flat_timing.tcl" > "$log" 2>&1
    local status=$?
    local result
    result=$(tail -n 1 "$summary" 2>/dev/null)
    if [ "$result" != "result FAIL" ] && [ "$result $status" != "result PASS 0" ]; then
        {
            if [ "$status" -eq 124 ]; then
                echo "FAIL  sta ran past $time_limit s"
            else
                echo "FAIL  sta stopped with status $status"
            fi
            grep -m 1 '^Error' "$log" | sed 's/^/FAIL  /'
            echo "result FAIL"
        } >> "$summary"
    fi
    if [ "$slice_status" -ne 0 ]; then
        {
            echo "FAIL  slice session stopped with status $slice_status"
            grep -m 1 '^Error' "$FLAT_DIR/$run/slice.log" | sed 's/^/FAIL  /'
            echo "result FAIL"
        } >> "$summary"
    fi
}

for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run "$mode" "$corner" &
    done
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=PASS
for mode in $modes; do
    for corner in $corners; do
        summary=$FLAT_DIR/summary_${mode}_${corner,,}.txt
        result=$(tail -n 1 "$summary" 2>/dev/null)
        printf '%-8s %-4s %s\n' "$mode" "$corner" "${result:-result FAIL (no summary)}"
        grep '^FAIL' "$summary" 2>/dev/null | sed 's/^/         /'
        sed 's/^/         /' "$FLAT_DIR/${mode}_${corner,,}/resources.txt" 2>/dev/null
        [ "$result" = "result PASS" ] || verdict=FAIL
    done
done
echo "FLAT $verdict"
[ "$verdict" = PASS ]
