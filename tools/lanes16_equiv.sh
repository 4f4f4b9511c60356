#!/usr/bin/env bash
# Run from the top of the repository by make lanes16-equiv, which sets the LANES16_ variables.
set -u -o pipefail

verdict_given=0
fail() {
  echo "LANES16 EQUIV FAILED: $*"
  verdict_given=1
  exit 1
}
trap '[ $verdict_given = 1 ] || echo "LANES16 EQUIV FAILED: the run stopped early"' EXIT

for name in LANES16_BASE LANES16_RTL LANES16_DIR LANES16_WALL LANES16_THREADS LANES16_LIBS LANES16_MACROS SYNTH EQUIV; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done

repo=$(pwd -P)
base=$LANES16_BASE
wall=$LANES16_WALL
threads=$LANES16_THREADS
export LANES16_LIBS LANES16_THREADS

# INPUTS
for tool in "$SYNTH" "$EQUIV" python3 git timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for lib in $LANES16_LIBS; do
  [ -f "$lib" ] || fail "library $lib is missing"
done
[ -d "$LANES16_RTL" ] || fail "RTL folder $LANES16_RTL is missing"
current_rtl=$(cd "$LANES16_RTL" && pwd -P)
current_files=("$current_rtl"/*.sv)
[ -f "${current_files[0]}" ] || fail "no .sv files in $LANES16_RTL"
git -C "$repo" cat-file -e "$base^{commit}" 2> /dev/null || fail "commit $base is not in this clone"

mkdir -p "$LANES16_DIR" || fail "cannot make $LANES16_DIR"
work=$(cd "$LANES16_DIR" && pwd -P)
rm -rf "$work/base" "$work/refs" "$work/gates" "$work"/lower_* "$work"/prove_* "$work/registers.txt"
mkdir -p "$work/base" "$work/refs" "$work/gates"

echo "base: rtl/ of commit $(git -C "$repo" rev-parse --short "$base")"
echo "current: $current_rtl, ${#current_files[@]} files, read with ZCMP_LANES=16"
if [ "$current_rtl" = "$repo/rtl" ]; then
  echo "current: rtl/ of $(git -C "$repo" rev-parse --short HEAD) with $(git -C "$repo" status --porcelain -- rtl | wc -l) files changed in the work tree"
fi

# RELEASE 1.5
git -C "$repo" archive "$base" rtl | tar -x -C "$work/base" || fail "git archive of $base"
base_files=("$work/base/rtl"/*.sv)
[ -f "${base_files[0]}" ] || fail "commit $base holds no rtl/*.sv"

# REFERENCES
ref_options=(--top zcmp --threads "$threads" -D ZCMP_LANES=16)
for lib in $LANES16_LIBS; do
  ref_options+=(--lib "$lib")
done
for macro in $LANES16_MACROS; do
  ref_options+=(--blackbox "$macro")
done

for side in base current; do
  files_name="${side}_files[@]"
  "$SYNTH" ref "${ref_options[@]}" --findings "$work/refs/$side.findings" --json "$work/refs/$side.json" \
    -o "$work/refs/$side.v" "${!files_name}" > "$work/refs/$side.log" 2>&1 \
    || { tail -5 "$work/refs/$side.log"; fail "reference of $side RTL ($work/refs/$side.log)"; }
  [ -s "$work/refs/$side.v" ] && [ -f "$work/refs/$side.v.boxes" ] || fail "reference of $side RTL not written"
done

# GENERIC GATES
for side in base current; do
  files_name="${side}_files[@]"
  "$SYNTH" "$repo/tools/lanes16_equiv.tcl" "$work/gates/$side.gates.v" "${!files_name}" > "$work/gates/$side.log" 2>&1 \
    || { tail -5 "$work/gates/$side.log"; fail "gates of $side RTL ($work/gates/$side.log)"; }
  [ -s "$work/gates/$side.gates.v" ] || fail "gates of $side RTL not written"
done

failed=()

# REGISTER NAMES
python3 "$repo/tools/lanes16_equiv.py" registers "$work/refs/base.json" "$work/refs/current.json" \
  "$work/base/rtl" "$current_rtl" "$work/registers.txt" || failed+=(registers)

# PROOFS
# Each RTL is first proved against its own gates, which ties the gates to the RTL. The gates of
# each release are then proved against the reference of the other release.
liberty_list=$(printf "'%s', " $LANES16_LIBS)
liberty_list="[${liberty_list%, }]"

prove() {
  local job=$1 golden=$2 candidate=$3
  local job_dir=$work/$job
  mkdir -p "$job_dir/in"
  cp "$work/refs/$golden.v" "$job_dir/in/golden.v"
  cp "$work/refs/$golden.v.boxes" "$job_dir/in/golden.v.boxes"
  cp "$work/gates/$candidate.gates.v" "$job_dir/in/candidate.gates.v"
  cat > "$job_dir/job.yaml" << EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.gates.v', 'in/golden.v.boxes']
verilog_design1_top: 'zcmp'
verilog_design2_top: 'zcmp'
liberty_files: $liberty_list
mode: strict
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 's_axil_aclk']
control_rule: on
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
EOF
  local status=0
  (cd "$job_dir" && timeout $((wall + 300)) "$EQUIV" --config job.yaml > equiv.log 2>&1) || status=$?
  python3 "$repo/tools/lanes16_equiv.py" verdict "$job_dir" "$status" || { tail -3 "$job_dir/equiv.log"; failed+=("$job"); }
}

prove lower_base base base
prove lower_current current current
prove prove_current base current
prove prove_base current base

if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]}"
fi
verdict_given=1
echo "LANES16 EQUIV PASSED"
