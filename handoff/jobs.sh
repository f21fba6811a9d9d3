# ----------------------------------------------------------------------
# jobs.sh
# Tool runs in parallel batches, sourced by the hand-off scripts
# ----------------------------------------------------------------------
# Needs jobs (runs at a time) and work (log folder). Every job is one
# tool run at one thread. A batch fails when any of its jobs fails, after
# all have ended.

pids=()
labels=()

start() {
    local label=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    "$@" > "$work/$label.log" 2>&1 &
    pids+=($!)
    labels+=("$label")
}

finish() {
    local status=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "FAIL ${labels[$index]}, see $work/${labels[$index]}.log" >&2
            tail -n 5 "$work/${labels[$index]}.log" >&2
            status=1
        fi
    done
    pids=()
    labels=()
    return $status
}
