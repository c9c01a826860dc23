#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="$root/scripts/flat_timing.sh"
cases="$root/tests/cases/flat_timing"
library="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
slow="$library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
fast="$library/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $library/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# case NAME EXPECTED PATTERN NETLISTS TOP_SPEF BLOCK_SPEF SDC: EXPECTED is 0 for a
# pass, 1 for a failure, whose report must then hold PATTERN
run() {
    local name=$1 expected=$2 pattern=$3 netlists=$4 top_spef=$5 block_spef=$6 sdc=$7
    "$check" --top "$top" --block "$block" --netlists "$netlists" --spef "$top_spef" \
        --block-spef "$block_spef" --sdc "$sdc" --slow-liberty "$slow" --fast-liberty "$fast" \
        --threads 1 --out "$work/$name" > "$work/$name.txt" 2>&1
    local status=$?
    if [ "$status" -ne "$expected" ]; then
        echo "FAIL  $name: exit $status, expected $expected"
        tail -20 "$work/$name.txt"
        failed=$((failed + 1))
    elif [ "$expected" -ne 0 ] && ! grep -rqE "$pattern" "$work/$name.txt" "$work/$name"; then
        echo "FAIL  $name: failed, but without '$pattern'"
        tail -20 "$work/$name.txt"
        failed=$((failed + 1))
    else
        echo "PASS  $name"
        passed=$((passed + 1))
    fi
}

top=flat_top
block=flat_block
netlists="$cases/top.v $cases/block.v"

# bad inputs, each made from the clean case
sed 's/input_buffer/entry_buffer/g' "$cases/block.spef" > "$work/other_block.spef"
sed 's/-period 500/-period 120/' "$cases/top.sdc" > "$work/short_period.sdc"
sed 's/-min 60/-min 0/' "$cases/top.sdc" > "$work/early_input.sdc"
grep -v dout "$cases/top.sdc" > "$work/open_output.sdc"
awk '/^\*D_NET hop_0 /{skip = 1} !skip {print} /^\*END/{skip = 0}' "$cases/top.spef" > "$work/no_hop.spef"

run clean 0 '' "$netlists" "$cases/top.spef" "$cases/block.spef" "$cases/top.sdc"
run block_parasitics_of_another_layout 1 'instance entry_buffer:A not found' \
    "$netlists" "$cases/top.spef" "$work/other_block.spef" "$cases/top.sdc"
run block_parasitics_missing 1 'cannot read .*missing.spef' \
    "$netlists" "$cases/top.spef" "$work/missing.spef" "$cases/top.sdc"
run top_parasitics_only 1 'comes from a netlist but has no parasitics' \
    "$netlists" "$cases/top.spef" "" "$cases/top.sdc"
run top_net_missing 1 'parasitics: 0 loaded drivers unannotated, 1 partly annotated' \
    "$netlists" "$work/no_hop.spef" "$cases/block.spef" "$cases/top.sdc"
run block_netlist_missing 1 'module flat_block not found' \
    "$cases/top.v" "$cases/top.spef" "$cases/block.spef" "$cases/top.sdc"
run impossible_clock 1 'setup: worst slack -' \
    "$netlists" "$cases/top.spef" "$cases/block.spef" "$work/short_period.sdc"
run hold_violation 1 'hold: worst slack -' \
    "$netlists" "$cases/top.spef" "$cases/block.spef" "$work/early_input.sdc"
run unconstrained_output 1 '1 unconstrained endpoints, limit 0' \
    "$netlists" "$cases/top.spef" "$cases/block.spef" "$work/open_output.sdc"

# clock gates, whose test enable the shift mode holds at the port
top=scan_top
block=scan_block
netlists="$cases/scan_top.v $cases/scan_block.v"
{ cat "$cases/scan_top.sdc"; echo 'set_case_analysis 1 [get_ports enable]'; } > "$work/enable_held.sdc"

run gated_scan 0 '' "$netlists" "$cases/scan_top.spef" "$cases/scan_block.spef" "$cases/scan_top.sdc"
run gate_enable_held 1 'clocks: 2 of 4 registers get no active clock edge' \
    "$netlists" "$cases/scan_top.spef" "$cases/scan_block.spef" "$work/enable_held.sdc"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
