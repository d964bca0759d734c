#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${RESET_XCHECK_WORK:-build/checks/reset_xcheck}

fail() {
  echo "reset_xcheck: FAIL, $*" >&2
  exit 1
}

# TOOLS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# SOURCES
# A file named on the command line replaces the design file with the same base name.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bamberg_mxu.json"))["files"]))')
[[ ${#sources[@]} -gt 0 ]] || fail "no sources in designs/bamberg_mxu.json"
for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [[ $(basename "${sources[$i]}") == $(basename "$replacement") ]]; then
      sources[$i]=$replacement
      found=1
    fi
  done
  [[ $found -eq 1 ]] || fail "$replacement replaces no design file"
done

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=(scripts/reset_xcheck.sv "${sources[@]}" tb/models/fakeram_256x64.sv "$cell_models")
for file in "${files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# COMPILE
mkdir -p "$work"
if ! iverilog -g2012 -s reset_xcheck -o "$work/reset_xcheck.vvp" "${files[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" >&2 || true
  fail "compile error"
fi

# SIMULATE
status=0
timeout 900 vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1 || status=$?
grep "^reset_xcheck\|^RESET XCHECK" "$work/sim.log" || true
[[ $status -ne 124 ]] || fail "simulation timed out"
[[ $status -eq 0 ]] || fail "vvp exit status $status"
grep -q "^RESET XCHECK PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
