#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
jobs=${JOBS:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

if [ ! -f "$cells" ]; then
    echo "FAIL  the kit's flip-flop models are not at $cells"
    echo "selftest: 0 passed, 1 failed"
    exit 1
fi

# variant NAME [FILE EDIT]: a copy of the RTL, with one file changed by sed
variant() {
    local name=$1 file=${2:-} edit=${3:-}
    mkdir -p "$work/$name"
    cp -r "$root/rtl" "$work/$name/rtl"
    if [ -n "$file" ]; then
        sed -i -e "$edit" "$work/$name/rtl/$file"
        if cmp -s "$root/rtl/$file" "$work/$name/rtl/$file"; then
            failed=$((failed + 1))
            echo "FAIL  $name: the edit changed nothing"
            return 1
        fi
    fi
    local rtl=("$work/$name/rtl/cpr_pkg.sv")
    for file in "$work/$name"/rtl/*.sv; do
        [ "$(basename "$file")" = cpr_pkg.sv ] || rtl+=("$file")
    done
    local bench=()
    while read -r file; do
        bench+=("$root/$file")
    done <"$root/tb/files.f"
    if ! verilator --binary --timing -Wno-fatal --top-module cpr_tb --build-jobs "$jobs" -Mdir "$work/$name/obj" \
        "${rtl[@]}" "$root/models/fakeregfile_128x64.v" "$cells" "${bench[@]}" -o cpr_tb \
        >"$work/$name.build.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name: the bench does not build"
        tail -20 "$work/$name.build.log" | sed 's/^/      /'
        return 1
    fi
}

# run NAME TEST EXPECTED: EXPECTED is pass, or mismatch for a run that must
# end in output mismatches
run() {
    local name=$1 test=$2 expected=$3
    local log="$work/$name.$test.log"
    (cd "$root" && "$work/$name/obj/cpr_tb" +test="$test" +period_ns=0.68966) >"$log" 2>&1
    local verdict
    verdict=$(grep -o 'BENCH [A-Z]*' "$log" | tail -1)
    if [ "$expected" = pass ] && [ "$verdict" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "ok    $name: $test passes"
    elif [ "$expected" = mismatch ] && [ "$verdict" = "BENCH FAIL" ] && grep -q '^MISMATCH' "$log" \
        && ! grep -q 'bench scenario' "$log"; then
        passed=$((passed + 1))
        echo "ok    $name: $test fails, $(grep 'output cycles mismatch' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $test expected $expected, got ${verdict:-no verdict}"
        grep -E '^(ERROR|MISMATCH)' "$log" | head -5 | sed 's/^/      /'
    fi
}

# the bench as it stands
if variant clean; then
    run clean drift pass
    run clean core_reset pass
fi

# in lane 7, the interpolation product 32 too high where a carry-save carry
# meets bit 4
if variant product_carry cpr_interpolator.sv \
    "s/assign carry_3 = majority(sum_2a, carry_2a, sum_2b);/assign carry_3 = lane != 7 ? majority(sum_2a, carry_2a, sum_2b) : ((sum_2a \& carry_2a) | (sum_2a \& sum_2b) | (carry_2a \& (sum_2b | PRODUCT_W'(16)))) << 1;/"; then
    run product_carry drift mismatch
fi

# the pilot marks in extraction without their reset
if variant marks_kept cpr_pilot_extract.sv "0,/if (!rst_core_n) begin/s//if (1'b0) begin/"; then
    run marks_kept core_reset mismatch
fi

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
