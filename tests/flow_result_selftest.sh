#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="$root/scripts/check_flow_result.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# case FIGURES DRC PENDING EXPECTED: EXPECTED is 0 for a pass, 1 for a failure
run() {
    local name=$1 figures=$2 drc=$3 pending=$4 expected=$5
    printf '%b' "$figures" > "$work/figures.rpt"
    printf '%b' "$drc" > "$work/drc.rpt"
    printf '%b' "$pending" > "$work/pending"
    python3 "$check" --level cpr_partition --figures "$work/figures.rpt" --drc "$work/drc.rpt" \
        --pending "$work/pending" > "$work/out.txt" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status, expected $expected"
        cat "$work/out.txt"
        failed=$((failed + 1))
    fi
}

clean='6_final slow setup: worst slack 2.00 ps, tns 0.00 ps\n6_final slow hold: worst slack 9.00 ps, tns 0.00 ps\n6_final fast setup: worst slack 90.00 ps, tns 0.00 ps\n6_final fast hold: worst slack 1.00 ps, tns 0.00 ps\n'
late='6_final slow setup: worst slack -0.76 ps, tns -1.10 ps\n6_final slow hold: worst slack 9.00 ps, tns 0.00 ps\n6_final fast setup: worst slack 90.00 ps, tns 0.00 ps\n6_final fast hold: worst slack 1.00 ps, tns 0.00 ps\n'
partial='6_final slow setup: worst slack 2.00 ps, tns 0.00 ps\n'
violation='violation type: Short\n    srcs: net1 net2\n'

run clean "$clean" '' '' 0
run negative_slack "$late" '' '' 1
run negative_slack_listed "$late" '' 'flow_slack_cpr_partition  -0.76 ps at SS after routing\n' 0
run other_level_listed "$late" '' 'flow_slack_cpr_top  not this level\n' 1
run missing_figure "$partial" '' '' 1
run router_violation "$clean" "$violation" '' 1
run empty_report "$clean" '' '' 0
rm -f "$work/drc.rpt"
python3 "$check" --level cpr_partition --figures "$work/figures.rpt" --drc "$work/none.rpt" --pending "$work/pending" > /dev/null 2>&1
if [ $? -eq 1 ]; then echo "PASS  unreadable_drc"; passed=$((passed + 1)); else echo "FAIL  unreadable_drc"; failed=$((failed + 1)); fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
