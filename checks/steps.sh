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
