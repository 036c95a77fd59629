# Steps of the CI and sign-off drivers: each runs a command into $out/NAME.log and counts it
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run whose last line is one of the given verdicts
verdict() {
    local accepted=$1
    local log=$2
    shift 2
    signoff run "$@" > "$log.full" 2>&1
    local status=$?
    cat "$log.full"
    tail -n 1 "$log.full" | grep -Eq "^SIGNOFF ($accepted)" && [ $status -eq 0 ]
}

summary() {
    if [ $failed -gt 0 ]; then
        echo "failed: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}

# A step in the background, beside the ones that follow; join_steps waits for them and counts them.
background=()
step_bg() {
    local name=$1
    (
        passed=0
        failed=0
        failures=()
        step "$@"
        echo "$passed $failed ${failures[*]}" > "$out/$name.count"
    ) &
    background+=("$name")
}

join_steps() {
    wait
    local name p f rest
    for name in "${background[@]}"; do
        if [ -s "$out/$name.count" ] && read -r p f rest < "$out/$name.count"; then
            passed=$((passed + p))
            failed=$((failed + f))
            [ -n "$rest" ] && failures+=("$rest")
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name (no result)"
        fi
        rm -f "$out/$name.count"
    done
    background=()
}
