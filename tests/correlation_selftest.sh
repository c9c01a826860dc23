#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases="$root/tests/cases/correlation"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME EXPECTED COMMAND...: EXPECTED is 0 for a pass, 1 for a figure
# out of bound, 2 for a figure that can't be made
expect() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$work/out.txt" 2>&1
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

# endpoint slack tables: COUNT endpoints, slack = index + OFFSET, and
# optionally one endpoint moved by SHIFT
slacks() {
    local count=$1 offset=$2 shift=${3:-0}
    awk -v count="$count" -v offset="$offset" -v shift="$shift" 'BEGIN {
        print "check\tscene\tendpoint\tslack_ps"
        for (i = 1; i <= count; i++) {
            slack = i + offset + (i == 7 ? shift : 0)
            printf "setup\tslow\tr%d/D\t%.3f\n", i, slack
            printf "setup\tfast\tr%d/D\t%.3f\n", i, slack + 80
            printf "hold\tfast\tr%d/D\t%.3f\n", i, 30 - i / 100 + offset
        }
    }'
}

correlate() {
    python3 "$root/scripts/correlate_rc.py" --lengths "$1" --segments "$2" --layer-rc "$3" \
        --routing-layers "M2 M3" --grt-slack "$4" --rcx-slack "$5" --report "$work/correlation.rpt"
}

slacks 1200 0 > "$work/extracted.tsv"
slacks 1200 -6 > "$work/estimated.tsv"
slacks 1200 -6 27 > "$work/one_optimistic.tsv"
slacks 1200 -6 -21 > "$work/one_pessimistic.tsv"
slacks 600 -6 > "$work/few.tsv"
sed 's/^\(setup\tslow\tr9\/D\t\).*/\1late/' "$work/estimated.tsv" > "$work/unparsed.tsv"
sed 's/^n2\tSIGNAL\tM3\t20.0000\t1\t600.0000\t2.000000/n2\tSIGNAL\tM3\t20.0000\t1\t600.0000\t2.400000/' \
    "$cases/segments.tsv" > "$work/m3_heavy.tsv"
cut -f1-6 "$cases/segments.tsv" > "$work/no_cap.tsv"
sed 's/2\.000000$/2000.000000/' "$cases/lengths.tsv" > "$work/units.tsv"
printf 'n5\tSIGNAL\tM2\t1.0000\t1\t40.0000\t0.200000\n' | cat "$cases/segments.tsv" - > "$work/extra_net.tsv"
{ cat "$cases/layer_rc.tcl"; echo 'source $::env(PLATFORM_DIR)/setRC.tcl'; } > "$work/sourcing.tcl"
grep -v 'layer M3' "$cases/layer_rc.tcl" > "$work/no_m3.tcl"

expect clean 0 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect layer_out_of_bound 1 correlate "$cases/lengths.tsv" "$work/m3_heavy.tsv" "$cases/layer_rc.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect endpoint_optimistic 1 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/one_optimistic.tsv" "$work/extracted.tsv"
expect endpoint_pessimistic 1 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/one_pessimistic.tsv" "$work/extracted.tsv"
expect too_few_endpoints 2 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/few.tsv" "$work/extracted.tsv"
expect unparsed_slack 2 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/unparsed.tsv" "$work/extracted.tsv"
expect missing_column 2 correlate "$cases/lengths.tsv" "$work/no_cap.tsv" "$cases/layer_rc.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect estimate_not_layer_sum 2 correlate "$work/units.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect layouts_differ 2 correlate "$cases/lengths.tsv" "$work/extra_net.tsv" "$cases/layer_rc.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect values_not_plain 2 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$work/sourcing.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect layer_without_value 2 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$work/no_m3.tcl" \
    "$work/estimated.tsv" "$work/extracted.tsv"
expect missing_file 2 correlate "$cases/lengths.tsv" "$cases/segments.tsv" "$cases/layer_rc.tcl" \
    "$work/none.tsv" "$work/extracted.tsv"

# stage margins: the stage loses 6 ps on every endpoint against sign-off, and
# 37 ps on r7, so the setup margin is 37 ps
margins() {
    python3 "$root/scripts/stage_margins.py" --run case --stage "grt=$1" --signoff "$2" --report "$work/margins.rpt"
}
slacks 1200 6 > "$work/stage.tsv"
slacks 1200 6 31 > "$work/stage_outlier.tsv"
expect margin_of_worst_loss 0 margins "$work/stage_outlier.tsv" "$work/extracted.tsv"
expect margin_is_37_ps 0 grep -q '^case  grt         setup          37.00         37' "$work/margins.rpt"
expect margin_without_signoff 2 margins "$work/stage.tsv" "$work/none.tsv"

# the same against a sign-off run's own tables, which must have timed the
# layout that is named
printf 'check\tscene\tendpoint\tslack_ps\nsetup\tslow\tr1/D\t60\nsetup\tslow\tr2/D\t150\nsetup\tslow\tout\t190\nhold\tfast\tr1/D\t14\nhold\tfast\tr2/D\t12\nhold\tfast\tout\t20\n' \
    > "$work/small_stage.tsv"
run_margins() {
    python3 "$root/scripts/stage_margins.py" --run case --stage "grt=$work/small_stage.tsv" --signoff-run "$1" \
        --layout "$2" --report "$work/margins.rpt" "${@:3}"
}
cp -r "$cases/signoff_run" "$work/broken_run"
printf 'slack\tmax\tsetup\t0\tlate\tr3/D\tr2\n' >> "$work/broken_run/timing/func/SS/sta.tsv"
sed 's/correlation_case/other_case/' "$cases/final.def" > "$work/other.def"
expect signoff_run 0 run_margins "$cases/signoff_run" "$cases/final.def"
expect signoff_run_setup_margin 0 grep -q '^case  grt         setup          30.00         30  register data$' "$work/margins.rpt"
expect signoff_run_hold_margin 0 grep -q '^case  grt         hold           10.00         10  register data$' "$work/margins.rpt"
expect signoff_run_other_layout 2 run_margins "$cases/signoff_run" "$work/other.def"
expect signoff_run_unparsed 2 run_margins "$work/broken_run" "$cases/final.def"

# margins written from a run, and that run held to them: it passes, and a
# sign-off that fails an endpoint which met its margin at the stage fails it
cp -r "$cases/signoff_run" "$work/failing_run"
sed -i 's/^\(slack\tmax\tsetup\t0\t\)0.050000\(\tr1\/D\)/\1-0.005000\2/' "$work/failing_run/timing/func/SS/sta.tsv"
expect margins_written 0 run_margins "$cases/signoff_run" "$cases/final.def" --write "$work/margins.tsv"
expect margins_by_class 0 grep -q "^grt$(printf '\t')setup$(printf '\t')register data$(printf '\t')30$" "$work/margins.tsv"
expect margins_held 0 run_margins "$cases/signoff_run" "$cases/final.def" --margins "$work/margins.tsv"
expect margins_escaped 1 run_margins "$work/failing_run" "$cases/final.def" --margins "$work/margins.tsv"
printf 'grt\tsetup\tregister data\t30\ngrt\thold\tregister data\t10\n' > "$work/short_margins.tsv"
expect margins_class_missing 0 run_margins "$cases/signoff_run" "$cases/final.def" --margins "$work/short_margins.tsv"
expect margins_class_takes_stage 0 grep -q 'margin 30 ps (the stage largest, class not measured)' "$work/margins.rpt"
printf 'cts\tsetup\tregister data\t30\n' > "$work/other_stage_margins.tsv"
expect margins_stage_missing 2 run_margins "$cases/signoff_run" "$cases/final.def" --margins "$work/other_stage_margins.tsv"

# the final stage against sign-off's timer, corner by corner
printf 'check\tscene\tendpoint\tslack_ps\nsetup\tslow\tr1/D\t51\nsetup\tslow\tr2/D\t121\nsetup\tslow\tout\t200\nhold\tslow\tr1/D\t20\nhold\tslow\tr2/D\t30\nhold\tslow\tout\t40\nsetup\tfast\tr1/D\t150\nsetup\tfast\tr2/D\t220\nsetup\tfast\tout\t300\nhold\tfast\tr1/D\t4\nhold\tfast\tr2/D\t10\nhold\tfast\tout\t17\n' \
    > "$work/final_slack.tsv"
sed 's/^\(setup\tslow\tr2\/D\t\)121/\1130/' "$work/final_slack.tsv" > "$work/final_off.tsv"
grep -v fast "$work/final_slack.tsv" > "$work/final_slow_only.tsv"
final_slack() {
    python3 "$root/scripts/slack_against_signoff.py" --flow "$1" --signoff-run "$cases/signoff_run" \
        --layout "$cases/final.def" --pair slow=func/SS --pair fast=func/FF --bound 5 --report "$work/final.rpt"
}
expect final_slack 0 final_slack "$work/final_slack.tsv"
expect final_slack_beyond 1 final_slack "$work/final_off.tsv"
expect final_slack_missing_scene 2 final_slack "$work/final_slow_only.tsv"

# the fit: the layer values of the cases come back from their own tables
expect fit 0 python3 "$root/scripts/fit_layer_rc.py" --lengths "$cases/lengths.tsv" \
    --segments "$cases/segments.tsv" --platform "$cases/layer_rc.tcl" --source "the correlation cases" \
    --out "$work/fitted.tcl" --report "$work/fit.rpt"
expect fit_values 0 grep -q '^set_layer_rc -layer M3 -resistance 3.00000E-02 -capacitance 1.00000E-01$' \
    "$work/fitted.tcl"
expect fit_generator_named 0 grep -q '^# generated by scripts/fit_layer_rc.py from the correlation cases$' \
    "$work/fitted.tcl"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
