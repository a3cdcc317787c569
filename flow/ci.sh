#!/bin/sh
# CI test sequence, independent steps side by side, every step counted in the summary line
set -u
logs=${CI_LOGS:-build/ci}
jobs=${CI_JOBS:-$(nproc 2>/dev/null || getconf _NPROCESSORS_ONLN 2>/dev/null || echo 2)}
limit=${CI_STEP_LIMIT:-3600}
export CI_LOGS="$logs" CI_JOBS="$jobs" CI_STEP_LIMIT="$limit"

# One lane runs its steps in order and skips those after a failure
if [ "${1:-}" = --lane ]; then
    shift
    # The unit testbenches and the planted faults run their own checks side by side,
    # so each takes about half of the jobs less one and the other lanes keep theirs.
    inner=$(( (jobs - 2) / 2 ))
    [ "$inner" -lt 1 ] && inner=1
    blocked=""
    for step in "$@"; do
        log=$logs/$step.log
        start=$(date +%s)
        if [ -n "$blocked" ]; then
            echo "not run, because $blocked failed" > "$log"
            status=not-run
        else
            timeout "$limit" make --no-print-directory "$step" JOBS="$inner" > "$log" 2>&1
            status=$?
        fi
        seconds=$(( $(date +%s) - start ))
        case $status in
            0) verdict=passed ;;
            124) verdict="FAILED (over $limit s)" ;;
            not-run) verdict="FAILED (not run)" ;;
            *) verdict="FAILED (exit $status)" ;;
        esac
        [ "$status" = 0 ] || blocked=$step
        echo "$seconds $verdict" > "$logs/$step.result"
        echo "=== $step $verdict in $seconds s"
    done
    exit 0
fi

# Longest steps first, so that the short ones fill in behind them
steps=${*:-"unit-test mutants synth pack top-smoke lint model-test flow-test pins"}
mkdir -p "$logs"
for step in $steps; do
    rm -f "$logs/$step.result"
done

# Packing reads the synthesized netlist, so it runs after synthesis in one lane
has() {
    case " $steps " in *" $1 "*) return 0 ;; esac
    return 1
}
lanes=""
for step in $steps; do
    if [ "$step" = pack ] && has synth; then
        continue
    fi
    if [ "$step" = synth ] && has pack; then
        step=synth:pack
    fi
    lanes="$lanes $step"
done

echo "=== $(echo $steps | wc -w) steps, $jobs jobs, logs in $logs/"
started=$(date +%s)
printf '%s\n' $lanes | tr ':' ' ' | xargs -P "$jobs" -L 1 sh "$0" --lane

# Summary
passed=0
failed=0
failures=""
for step in $steps; do
    seconds=- verdict="FAILED (no verdict)"
    [ -f "$logs/$step.result" ] && read -r seconds verdict < "$logs/$step.result"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "=== last lines of $logs/$step.log"
        tail -n 30 "$logs/$step.log" 2>/dev/null
    fi
done
for step in $steps; do
    seconds=- verdict="FAILED (no verdict)"
    [ -f "$logs/$step.result" ] && read -r seconds verdict < "$logs/$step.result"
    printf '%-12s %6s s  %s\n' "$step" "$seconds" "$verdict"
done

echo "wall time $(( $(date +%s) - started )) s"
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
