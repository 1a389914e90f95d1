# Shared by the script tests under tests/cases: each run.sh sets "tool" to the command under
# test, sources this file, calls check once per case and ends with finish.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# $1 name, $2 expected exit status, $3 pattern the output must hold, then the arguments
check() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    $tool "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq "$expected" ] && grep -qE "$pattern" "$work/$name.log"; then
        echo "pass: $name (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name (exit $status, expected $expected and /$pattern/)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# $1 the label of the summary line
finish() {
    echo "$1$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
