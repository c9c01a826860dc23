#!/usr/bin/env bash
set -u

script="$(cd "$(dirname "$0")" && pwd)/flat_timing.tcl"
modes="func shift"
threads=4
jobs=1
typical_only=""
block_spef=""
unconstrained_limit=0
sta_exe=${STA_EXE:-sta}

while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2 ;;
        --block) block=$2 ;;
        --netlists) netlists=$2 ;;
        --spef) spef=$2 ;;
        --block-spef) block_spef=$2 ;;
        --sdc) sdc=$2 ;;
        --slow-liberty) slow_liberty=$2 ;;
        --fast-liberty) fast_liberty=$2 ;;
        --typical-only) typical_only=$2 ;;
        --modes) modes=$2 ;;
        --threads) threads=$2 ;;
        --jobs) jobs=$2 ;;
        --unconstrained-limit) unconstrained_limit=$2 ;;
        --out) out=$2 ;;
        *) echo "flat timing: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2 || { echo "flat timing: $1 needs a value" >&2; exit 2; }
done
for name in top block netlists spef sdc slow_liberty fast_liberty out; do
    if [ -z "${!name:-}" ]; then
        echo "flat timing: --${name//_/-} is missing" >&2
        echo "usage: $0 --top NAME --block NAME --netlists 'TOP.v BLOCK.v' --spef TOP.spef" \
            "[--block-spef BLOCK.spef] --sdc FILE --slow-liberty 'FILES' --fast-liberty 'FILES' --out DIR" \
            "[--typical-only CELLS] [--modes 'func shift'] [--jobs N] [--threads N] [--unconstrained-limit N]" >&2
        exit 2
    fi
done
command -v "$sta_exe" > /dev/null || { echo "flat timing: no $sta_exe" >&2; exit 2; }
[ -x /usr/bin/time ] || { echo "flat timing: no /usr/bin/time" >&2; exit 2; }

for file in $netlists $spef $block_spef $sdc $slow_liberty $fast_liberty; do
    if [ ! -r "$file" ] || [ ! -f "$file" ]; then
        echo "flat timing: cannot read $file"
        echo "flat timing: FAIL"
        exit 1
    fi
done
echo "flat timing: $modes at SS and FF, $jobs sessions at a time of $threads threads each"
mkdir -p "$out"
sha256sum $netlists $spef $block_spef $sdc > "$out/inputs.txt"

# one session for each mode and corner
session() {
    local mode=$1 corner=$2 liberty=$3
    local session="$out/${mode}_$corner"
    rm -rf "$session"
    mkdir -p "$session"
    local started=$SECONDS
    FLAT_TOP=$top FLAT_BLOCK=$block FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session \
    FLAT_LIBERTY=$liberty FLAT_NETLISTS=$netlists FLAT_SPEF=$spef FLAT_BLOCK_SPEF=$block_spef \
    FLAT_SDC=$sdc FLAT_TYPICAL_ONLY=$typical_only FLAT_UNCONSTRAINED_LIMIT=$unconstrained_limit \
        /usr/bin/time -f "%e %M" -o "$session/resources.txt" \
        "$sta_exe" -no_init -no_splash -threads "$threads" -exit "$script" > "$session/session.log" 2>&1
    echo $? > "$session/exit"
    echo "flat timing $mode $corner: done in $((SECONDS - started)) s," \
        "peak $(tail -1 "$session/resources.txt" | awk '{ printf "%.1f", $2 / 1048576 }') GB"
}

for mode in $modes; do
    session "$mode" SS "$slow_liberty" &
    [ "$(jobs -rp | wc -l)" -ge "$jobs" ] && wait -n
    session "$mode" FF "$fast_liberty" &
    [ "$(jobs -rp | wc -l)" -ge "$jobs" ] && wait -n
done
wait

status=0
for mode in $modes; do
    for corner in SS FF; do
        session="$out/${mode}_$corner"
        code=$(cat "$session/exit" 2> /dev/null || echo none)
        if [ "$code" != 0 ] || ! grep -qx 'result pass' "$session/summary.txt" 2> /dev/null; then
            status=1
        fi
        if [ ! -f "$session/summary.txt" ]; then
            echo "flat timing $mode $corner: no result (exit $code), from $session/session.log:"
            grep -E '^(Error|flat timing)' "$session/session.log" | tail -5
        fi
    done
done

# The released test enables must leave each gate's rising clock arrival as in
# the functional mode, at the same corner.
compared=""
case " $modes " in *" func "*) case " $modes " in *" shift "*) compared="SS FF" ;; esac ;; esac
for corner in $compared; do
    functional="$out/func_$corner/clock_gates.txt"
    held="$out/shift_$corner/clock_gates.txt"
    if [ ! -f "$functional" ] || [ ! -f "$held" ]; then
        echo "flat timing: no clock gate arrivals to compare at $corner"
        status=1
        continue
    fi
    differences=$(join <(sort "$functional") <(sort "$held") | awk '
        $2 == "none" || $3 == "none" || $4 == "none" || $5 == "none" { print $1 " unclocked"; next }
        { d = $4 - $2; if (d < 0) d = -d; e = $5 - $3; if (e < 0) e = -e; if (d > 0.01 || e > 0.01) print $1 " " $2 "/" $3 " against " $4 "/" $5 }')
    if [ "$(wc -l < "$functional")" != "$(wc -l < "$held")" ] || [ -n "$differences" ]; then
        echo "flat timing: clock gate outputs at $corner differ between func and shift (max/min rising arrival, ps):"
        echo "${differences:-different gates}" | head -5
        status=1
    else
        echo "flat timing: $(wc -l < "$held") clock gate outputs at $corner, rising arrival equal in func and shift"
    fi
done

# results
value() { awk -v key="$2" '$1 == key { print $2 }' "$1/summary.txt" 2> /dev/null; }
echo
printf '%-6s %-6s %10s %12s %10s %12s %8s %14s %10s %6s %5s %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
    "hold TNS" failing unconstrained unclocked time GB result
for mode in $modes; do
    for corner in SS FF; do
        session="$out/${mode}_$corner"
        setup_failing=$(value "$session" setup_failing)
        hold_failing=$(value "$session" hold_failing)
        failing=$(( ${setup_failing:-0} + ${hold_failing:-0} ))
        read -r seconds kilobytes < <(tail -1 "$session/resources.txt" 2> /dev/null) || { seconds=""; kilobytes=""; }
        printf '%-6s %-6s %10s %12s %10s %12s %8s %14s %10s %6s %5s %s\n' "$mode" "$corner" \
            "$(value "$session" setup_wns)" "$(value "$session" setup_tns)" \
            "$(value "$session" hold_wns)" "$(value "$session" hold_tns)" "$failing" \
            "$(value "$session" unconstrained)" "$(value "$session" unclocked)" "${seconds%.*}" \
            "$(awk -v k="$kilobytes" 'BEGIN { if (k != "") printf "%.1f", k / 1048576 }')" \
            "$(value "$session" result | grep . || echo error)"
    done
done
echo "(ps; failing endpoints of setup and hold; unclocked registers; session time in s and peak memory)"

echo
echo "worst slack of the paths within the top, inside one $block and across its boundary (ps; none: no such"
echo "path among the worst endpoints ranked in each path group):"
printf '%-6s %-6s %-6s %10s %10s %10s\n' mode corner check top inside across
for mode in $modes; do
    for corner in SS FF; do
        for check in setup hold; do
            session="$out/${mode}_$corner"
            printf '%-6s %-6s %-6s %10s %10s %10s\n' "$mode" "$corner" "$check" "$(value "$session" ${check}_wns_top)" \
                "$(value "$session" ${check}_wns_inside)" "$(value "$session" ${check}_wns_across)"
        done
    done
done

echo
echo "worst paths across the boundary of $block (check, corner, slack, from -> to):"
for mode in $modes; do
    for corner in SS FF; do
        for check in setup hold; do
            [ -f "$out/${mode}_$corner/${check}_boundary.txt" ] || continue
            head -3 "$out/${mode}_$corner/${check}_boundary.txt" | sed "s/^/$mode /"
        done
    done
done

echo
echo "worst hold paths inside one $block (corner, slack, instance, from -> to):"
for mode in $modes; do
    for corner in SS FF; do
        [ -f "$out/${mode}_$corner/hold_inside.txt" ] || continue
        sort -g "$out/${mode}_$corner/hold_inside.txt" | head -3 | sed "s/^/$mode $corner /"
    done
done

echo
for mode in $modes; do
    for corner in SS FF; do
        sed -n "s/^problem /flat timing $mode $corner: /p" "$out/${mode}_$corner/summary.txt" 2> /dev/null
    done
done
if [ $status -ne 0 ]; then
    echo "flat timing: FAIL"
else
    echo "flat timing: PASS"
fi
exit $status
