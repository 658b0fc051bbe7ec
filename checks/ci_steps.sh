#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh : run the CI steps in order and tally them
# ===========================================================================
# Each argument is "name=command". A step that fails is listed, and the steps
# after it still run unless they depend on its output (the command decides).
set -u

passed=0
failed=0
failed_names=()
log_dir=build/ci/logs
mkdir -p "$log_dir"

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    start=$(date +%s)
    echo "=== step $name: $command"
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        status=pass
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        status=FAIL
    fi
    tail -n 15 "$log_dir/$name.log"
    echo "=== step $name: $status in $(( $(date +%s) - start )) s"
done

[ ${#failed_names[@]} -gt 0 ] && echo "failed steps: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
