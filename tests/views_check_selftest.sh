#!/usr/bin/env bash
# the views read-back on bad copies of its own inputs, where it must fail
set -u
set -f
check_dir=$1
gds=$2
here="$(cd "$(dirname "$0")" && pwd)"
check="python3 $here/../scripts/views_check.py"
work="$check_dir/selftest"
rm -rf "$work"
mkdir -p "$work"
failed=0
tests=0

expect_fail() {
    local name=$1
    shift
    tests=$((tests + 1))
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [ $got -ne 0 ] && grep -q '^views check: .* FAIL$' "$work/$name.log"; then
        echo "PASS  $name: $(grep '^views check: ' "$work/$name.log" | grep -v 'PASS$\|FAIL$' | tail -1)"
    else
        echo "FAIL  $name: exit $got, expected the check to fail (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

for file in "$check_dir/read_back_slow/arcs.txt" "$check_dir/flat_slow/arcs.txt" "$check_dir/read_back_slow/dump.txt" "$gds"; do
    if [ ! -s "$file" ]; then
        echo "FAIL  views check self-test: no $file"
        exit 1
    fi
done

# port arcs: no tolerance, and one arc missing
expect_fail arcs_no_tolerance $check arcs --view "$check_dir/read_back_slow/arcs.txt" \
    --flat "$check_dir/flat_slow/arcs.txt" --corner slow --tolerance 0
sed 1d "$check_dir/flat_slow/arcs.txt" > "$work/flat_short.txt"
expect_fail arcs_missing $check arcs --view "$check_dir/read_back_slow/arcs.txt" \
    --flat "$work/flat_short.txt" --corner slow --tolerance 1000

# abstract: M1 obstructed inside the keep-out, an input on the east edge
cp "$check_dir/read_back_slow/dump.txt" "$work/dump_keepout.txt"
read -r width height < <(awk '$1 == "size" { print $2, $3 }' "$work/dump_keepout.txt")
awk -v w="$width" -v h="$height" 'BEGIN { printf "obstruction M1 %.3f %.3f %.3f %.3f\n", w - 10, h - 10, w - 5, h - 5 }' \
    >> "$work/dump_keepout.txt"
expect_fail abstract_keepout $check layout --dump "$work/dump_keepout.txt" $LAYOUT_ARGS
awk -v w="$width" '$1 == "pin" && $2 == "in_valid" { $6 = w - 0.084; $8 = w } { print }' \
    "$check_dir/read_back_slow/dump.txt" > "$work/dump_side.txt"
expect_fail abstract_pin_side $check layout --dump "$work/dump_side.txt" $LAYOUT_ARGS

# GDS: a shape on M1 inside the keep-out
"$KLAYOUT_PYTHON" - "$gds" "$work/keepout_shape.gds" <<'EOF' > "$work/keepout_shape.log" 2>&1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
top.shapes(layout.layer(19, 0)).insert(db.DBox(box.right - 10, box.top - 10, box.right - 9, box.top - 9))
layout.write(sys.argv[2])
EOF
if [ ! -s "$work/keepout_shape.gds" ]; then
    tests=$((tests + 1))
    echo "FAIL  gds_keepout: no bad copy of $gds (log $work/keepout_shape.log)"
    failed=$((failed + 1))
else
    expect_fail gds_keepout "$KLAYOUT_PYTHON" "$here/../scripts/views_check.py" gds --gds "$work/keepout_shape.gds" $GDS_ARGS
    rm -f "$work/keepout_shape.gds"
fi

echo "$((tests - failed)) passed, $failed failed"
exit $failed
