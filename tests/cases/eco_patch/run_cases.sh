#!/bin/bash
# small cases for scripts/eco_patch.py: the good one must pass, each bad one must exit 1 with a FAIL line
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
MAIN=$(cd "$HERE/../../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KINDS=sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_mux2_1,sg13g2_xnor2_1,sg13g2_buf_4
WORK=${WORK:?set WORK to a scratch folder}
NETLISTS=$WORK/netlists
python3 "$HERE/make_cases.py" "$NETLISTS" || { echo "FAIL: case netlists not written"; exit 1; }
passed=0
failed=0

run() {
  local label=$1 new=$2 expect=$3 reason=${4:-}
  mkdir -p "$WORK/$label"
  python3 "$MAIN/scripts/eco_patch.py" --old "$NETLISTS/old_final.v" --new "$NETLISTS/$new" --top eco_case \
    --liberty "$LIB" --kinds $KINDS --flop sg13g2_sdfrbpq_1 --hold scan_enable=0 --hold test_mode=0 \
    --work "$WORK/$label" --out "$WORK/$label/patch.json" > "$WORK/$label/run.log" 2>&1
  local code=$?
  if [ "$code" -eq "$expect" ] && { [ "$expect" -eq 0 ] || grep -q "^FAIL: .*$reason" "$WORK/$label/run.log"; }; then
    passed=$((passed + 1)); echo "ok   $label (exit $code)"
  else
    failed=$((failed + 1)); echo "BAD  $label (exit $code, expected $expect)"
  fi
  grep '^FAIL:' "$WORK/$label/run.log" | sed 's/^/     /'
}

check() {
  local label=$1 expect=$2 reason=$3
  shift 3
  mkdir -p "$WORK/$label"
  "$@" > "$WORK/$label/run.log" 2>&1
  local code=$?
  if [ "$code" -eq "$expect" ] && grep -q "^FAIL: .*$reason" "$WORK/$label/run.log"; then
    passed=$((passed + 1)); echo "ok   $label (exit $code)"
  else
    failed=$((failed + 1)); echo "BAD  $label (exit $code, expected $expect)"
  fi
  grep '^FAIL:' "$WORK/$label/run.log" | sed 's/^/     /'
}

run good new_synth.v 0
run bad_port new_bad_port.v 1 "has no net in the old netlist"
run bad_clock new_bad_clock.v 1 "clock endpoint .* changed"
check corrupt_cut 1 "does not match the new netlist" python3 "$HERE/corrupt_cut.py" --main "$MAIN" --work "$WORK/corrupt_cut" --netlists "$NETLISTS"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
