#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-partition}
case "$level" in
    partition|top) ;;
    *) echo "usage: $0 [partition|top]"; exit 2 ;;
esac
# the cases set their own make variables, whatever the caller's make passed on
unset MAKEFLAGS MFLAGS MAKELEVEL SCAN_PLUSARGS RESET_PLUSARGS
work=${SIM_BUILD:-$root/build/sim}/selftest_reset_$level
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# run CASE EXPECTED PATTERN MAKE_ARGUMENTS..: EXPECTED is pass, or fail with PATTERN in the output
run() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    make -C "$root" --no-print-directory "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        echo "ok    $name passes"
        passed=$((passed + 1))
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: make exited $status, expected $expected"
        tail -15 "$work/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

run reset pass "" reset-sim-$level SIM_BUILD="$work"
run no_reset fail "RESET SIM FAIL" reset-sim-$level SIM_BUILD="$work" RESET_PLUSARGS=+skip_reset

echo "reset simulation selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
