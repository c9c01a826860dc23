#!/usr/bin/env bash
# the SLVT share check on small layouts, where it must pass or fail as named
set -u
here="$(cd "$(dirname "$0")" && pwd)"
cases="$here/cases/slvt"
check="python3 $here/../scripts/check_slvt.py"
failed=0
expect() {
    local name=$1 want=$2
    shift 2
    $check "$@" > /dev/null 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "PASS  $name"
    else
        echo "FAIL  $name: exit $got, expected $want"
        failed=$((failed + 1))
    fi
}
expect one_third pass --def "$cases/good.def" --limit-pct 35
expect over_the_share fail --def "$cases/too_fast.def" --limit-pct 35
expect truncated fail --def "$cases/truncated.def" --limit-pct 35
expect missing fail --def "$cases/none.def" --limit-pct 35
exit $failed
