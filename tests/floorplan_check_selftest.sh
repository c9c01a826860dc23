#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="$root/scripts/check_floorplan.py"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

if [ ! -f "$kit/asap7_tech_1x_201209.lef" ]; then
    echo "FAIL  the kit's LEF is not at $kit"
    echo "selftest: 0 passed, 1 failed"
    exit 1
fi
if ! python3 "$root/tests/cases/floorplan/make_cases.py" "$work"; then
    echo "FAIL  the cases could not be written"
    echo "selftest: 0 passed, 1 failed"
    exit 1
fi

partition_lefs=("$kit/asap7_tech_1x_201209.lef" "$kit/asap7sc7p5t_28_R_1x_220121a.lef" "$kit/fakeregfile_128x64.lef")
top_lefs=("$kit/asap7_tech_1x_201209.lef" "$kit/asap7sc7p5t_28_R_1x_220121a.lef" "$work/cpr_partition.lef")

# run LEVEL CASE EXPECTED [LEF..]: EXPECTED is pass, or the item that must fail
run() {
    local level=$1 case=$2 expected=$3
    shift 3
    local lefs=("$@")
    if [ ${#lefs[@]} -eq 0 ]; then
        if [ "$level" = partition ]; then lefs=("${partition_lefs[@]}"); else lefs=("${top_lefs[@]}"); fi
    fi
    local log="$work/$case.log"
    python3 "$check" --level "$level" --def "$work/$case.def" --config "$work/$case.mk" "${lefs[@]}" >"$log" 2>&1
    local status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "ok    $case passes"
    elif [ "$expected" != pass ] && [ $status -eq 1 ] && grep -q "^FAIL  $expected:" "$log"; then
        passed=$((passed + 1))
        echo "ok    $case fails $expected"
    else
        failed=$((failed + 1))
        echo "FAIL  $case: expected $expected, the check exited $status"
        sed 's/^/      /' "$log"
    fi
}

# broken LEVEL CASE EXPECTED SED [SED_ON_SETTINGS]: a copy of the level's layout, changed by sed
broken() {
    local level=$1 case=$2 expected=$3 edit=$4 settings=${5:-}
    sed -e "$edit" "$work/$level.def" >"$work/$case.def"
    if cmp -s "$work/$level.def" "$work/$case.def" && [ -z "$settings" ]; then
        failed=$((failed + 1))
        echo "FAIL  $case: the edit changed nothing"
        return
    fi
    if [ -n "$settings" ]; then
        sed -e "$settings" "$work/$level.mk" >"$work/$case.mk"
    else
        cp "$work/$level.mk" "$work/$case.mk"
    fi
    run "$level" "$case" "$expected"
}

run partition partition pass
run top top pass

# partition
broken partition partition_full utilization 's/DO 404 BY 1/DO 200 BY 1/'
broken partition partition_unplaced placed 's/clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 3510 ) N/clock_buffer BUFx2_ASAP7_75t_R + UNPLACED/'
broken partition partition_layer_setting setting_routing_layer '' 's/M5/M6/'
broken partition partition_utilization_setting setting_utilization '' 's/= 64/= 70/'
broken partition partition_north_pin pin_sides 's/PLACED ( 5500 42 ) N/PLACED ( 5500 39958 ) N/'
broken partition partition_neighbor_pin neighbor_pins 's/PLACED ( 21000 42 )/PLACED ( 3000 42 )/'
broken partition partition_sram_turned sram_pins 's/u_ram fakeregfile_128x64 + FIXED ( 14536 1620 ) N/u_ram fakeregfile_128x64 + FIXED ( 14536 1620 ) FN/'
broken partition partition_m6_strap routing_layers 's/NEW M5 120 + SHAPE STRIPE/NEW M6 120 + SHAPE STRIPE/'
broken partition partition_open_chain chain_count 's/( ff_2_0 QN ) ( ff_2_1 SI )/( ff_2_0 QN )/'
broken partition partition_sync_tail chain_clocks 's/ff_3_1/u_sync.stage1_q/g'
broken partition partition_loose_flop full_scan 's/^    - tap_0 .*/&\n    - loose SDFHx1_ASAP7_75t_R + PLACED ( 9000 4050 ) N ;/'
broken partition partition_plain_flop full_scan 's/^    - tap_0 .*/&\n    - plain DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 4050 ) N ;/'
broken partition partition_enable scan_enable 's/( PIN scan_en ) ( enable_buffer A )/( PIN rst_core_n ) ( enable_buffer A )/'
broken partition partition_unknown_statement input 's/^DIEAREA/FLOORPLAN 1 ;\nDIEAREA/'
cp "$work/partition.def" "$work/partition_no_lef.def"
cp "$work/partition.mk" "$work/partition_no_lef.mk"
run partition partition_no_lef input "$kit/asap7_tech_1x_201209.lef" "$work/missing.lef"

# top
broken top top_cell_in_keepout keepout_cells 's/head_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 )/head_0 SDFHx1_ASAP7_75t_R + PLACED ( 160000 80190 )/'
broken top top_rail_in_keepout keepout_wires 's/( 1080 1350 ) ( 198882 1350 )/( 1080 80190 ) ( 198882 80190 )/'
broken top top_via_in_keepout keepout_wires 's/NEW M8 1600 ( 180000 90000 ) VIA89/NEW M8 1600 ( 180000 90000 ) VIA78/'
broken top top_unplaced placed 's/fabric_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 10260 ) N/fabric_0 SDFHx1_ASAP7_75t_R/'
broken top top_open_m3 keepout_blockages '/LAYER M3 RECT/d'
broken top top_outline outline 's/DIEAREA ( 0 0 ) ( 200000 100000 )/DIEAREA ( 0 0 ) ( 200000 110000 )/'
broken top top_partition_turned partition_orientation 's/u_part_0 cpr_partition + FIXED ( 4000 62000 ) N/u_part_0 cpr_partition + FIXED ( 4000 62000 ) S/'
broken top top_wide_channel channels 's/u_part_1 cpr_partition + FIXED ( 41000 62000 )/u_part_1 cpr_partition + FIXED ( 43000 62000 )/'
broken top top_partition_east partition_region 's/u_part_5 cpr_partition + FIXED ( 115000 62000 )/u_part_5 cpr_partition + FIXED ( 128000 62000 )/'
broken top top_extra_partition partition_count 's/^    - head_0 .*/    - u_part_8 cpr_partition + FIXED ( 4000 2000 ) S ;\n&/'
broken top top_output_by_keepout pin_sides 's/PLACED ( 199958 30000 )/PLACED ( 199958 80000 )/'
broken top top_input_south pin_sides 's/PLACED ( 42 50000 )/PLACED ( 50000 42 )/'
broken top top_m8_signal routing_layers 's/+ ROUTED M7 ( 20000 12000 )/+ ROUTED M8 ( 20000 12000 )/'
broken top top_layer_setting setting_routing_layer '' 's/M7/M8/'
broken top top_mixed_chain chain_clocks 's/( head_3 CLK ) //; s/( PIN clk_fabric ) ( fabric_0 CLK )/& ( head_3 CLK )/'
broken top top_open_fabric_chain chain_count 's/( fabric_1 QN ) ( PIN scan_out\[4\] )/( fabric_1 QN )/'

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
