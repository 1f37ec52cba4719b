# Step runner for the check scripts

# Run one step with a time limit, log it and record its result
run_step() {
    local name=$1
    local minutes=$2
    shift 2
    local start=$SECONDS
    echo "$step_prefix: $name ..."
    if timeout --kill-after=60 "$((minutes * 60))" "$@" >"$log_dir/$name.log" 2>&1; then
        echo passed >"$log_dir/status/$name"
        echo "$step_prefix: $name passed in $((SECONDS - start)) s, at $SECONDS s"
    else
        echo failed >"$log_dir/status/$name"
        echo "$step_prefix: $name FAILED in $((SECONDS - start)) s, at $SECONDS s, see $log_dir/$name.log"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Count the recorded results against the steps expected, and fail on a gap
count_steps() {
    local expected=$1
    local passed
    local failed
    passed=$(grep -lx passed "$log_dir"/status/* 2>/dev/null | wc -l)
    failed=$(grep -lx failed "$log_dir"/status/* 2>/dev/null | wc -l)
    if [ "$((passed + failed))" -ne "$expected" ]; then
        echo "$step_prefix: $((passed + failed)) of $expected steps reported a result"
        failed=$((failed + expected - passed - failed))
    fi
    echo "$step_prefix: all steps ended at $SECONDS s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
