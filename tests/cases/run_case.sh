# Shared case runner of the bad-input scripts

# Run one check and compare its verdict with the expected one
# expect is PASS, or a text that the log of a failing run must hold. The caller sets label, work, passed
# and failed.
run_case() {
    local name=$1 expect=$2
    shift 2
    local log=$work/$name.log
    CHECK_WORK=$work/$name "$@" >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -m1 ": FAIL" "$log" || true)
    if [ "$expect" = PASS ]; then
        if [ $status -eq 0 ] && [ -z "$verdict" ] && grep -q ": PASS" "$log"; then
            echo "$label: $name: passes as it should"
            passed=$((passed + 1))
            return
        fi
    elif [ $status -ne 0 ] && [ -n "$verdict" ] && grep -qF "$expect" "$log"; then
        echo "$label: $name: fails as it should ($(grep -m1 -F "$expect" "$log"))"
        passed=$((passed + 1))
        return
    fi
    echo "$label: $name: expected ${expect}, got status $status ${verdict:-without a FAIL line}, see $log"
    failed=$((failed + 1))
}
