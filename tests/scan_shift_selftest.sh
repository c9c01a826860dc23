#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-partition}
case "$level" in
    partition) source_variable=SIM_PARTITION_SOURCE ;;
    top) source_variable=SIM_TOP_SOURCE ;;
    *) echo "usage: $0 [partition|top]"; exit 2 ;;
esac
# the cases set their own make variables, whatever the caller's make passed on
unset MAKEFLAGS MFLAGS MAKELEVEL SCAN_PLUSARGS RESET_PLUSARGS
work=${SIM_BUILD:-$root/build/sim}/selftest_scan_$level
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

finish() {
    echo "scan shift selftest: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

good="$work/good/$level"
run good pass "" scan-shift-$level SIM_BUILD="$work/good"
if [ ! -f "$good/chains.f" ] || [ ! -f "$good/chains.txt" ]; then
    echo "FAIL  no traced chains in $good"
    failed=$((failed + 1))
    finish
fi

# chain 0 expected one register longer than traced
length=$(sed -n 's/.*+chain_length_0=\([0-9]*\).*/\1/p' "$good/chains.f")
sed "s/+chain_length_0=$length /+chain_length_0=$((length + 1)) /" "$good/chains.f" > "$work/longer.f"
run longer_chain fail "chain 0: length $((length + 1)) traced, $length measured" \
    scan-shift-$level SIM_BUILD="$work/good" SCAN_PLUSARGS="$work/longer.f"

# a copy of the netlist in which one register of chain 1 takes the scan input
# of the register before it, which then drops off the chain
if ! python3 - "$good/netlist.v" "$good/chains.txt" "$work/reconnected.v" <<'EOF'
import re
import sys

netlist, chains, copy = sys.argv[1:]
order = [line.split(None, 2) for line in open(chains)]
names = [name.strip() for chain, position, name in order if chain == "1" and "/" not in name]
if len(names) < 3:
    sys.exit("chain 1 has fewer than three registers of this level")
skipped, target = names[len(names) // 2 - 1], names[len(names) // 2]
text = open(netlist).read()


def statement(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"no instance {name}")
    return start, text.index(";", start)


start, end = statement(skipped)
skipped_input = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
start, end = statement(target)
target_text = re.sub(r"\.SI\([^)]*\)", f".SI({skipped_input})", text[start:end])
open(copy, "w").write(text[:start] + target_text + text[end:])
print(f"{target}: SI from {skipped}'s scan input {skipped_input}")
EOF
then
    echo "FAIL  the reconnected netlist could not be written"
    failed=$((failed + 1))
    finish
fi
run reconnected_trace fail "scan registers on no chain" \
    scan-trace-$level SIM_BUILD="$work/reconnected" "$source_variable=$work/reconnected.v"
length=$(sed -n 's/.*+chain_length_1=\([0-9]*\).*/\1/p' "$good/chains.f")
run reconnected_shift fail "chain 1: length $length traced, $((length - 1)) measured" \
    scan-shift-$level SIM_BUILD="$work/reconnected" "$source_variable=$work/reconnected.v" SCAN_PLUSARGS="$good/chains.f"

finish
