#!/bin/bash
# rerouting cases for route_held_nets on a routed database of an ORFS design
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
MAIN=$(cd "$HERE/../../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
DESIGN_CONFIG=${DESIGN_CONFIG:?set DESIGN_CONFIG to the design config.mk}
ODB=${ODB:?set ODB to a routed database}
SDC=${SDC:-${ODB%.odb}.sdc}
WORK=${WORK:?set WORK to a scratch folder}
MOVES=${MOVES:-2}
SPARES=${SPARES:-0}
REACH=${REACH:-20 60}
GDS=${GDS:-}
THREADS=${THREADS:-4}
PYTHON=${PYTHON_EXE:-python3}
LAYERS=Metal1,Via1,Metal2,Via2,Metal3
KEEP=Metal4,Via3,Via4,Metal5,TopVia1,TopMetal1
export TMPDIR=${TMPDIR:-/tmp}

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$DESIGN_CONFIG" WORK_HOME="$WORK" \
    FLOW_VARIANT=eco_route NUM_CORES="$THREADS" "$@"
}
RESULTS=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
DESIGN=$(orfs print-DESIGN_NAME | sed -n 's/^DESIGN_NAME: //p')
TECH_LEF=$(orfs print-TECH_LEF | sed -n 's/^TECH_LEF: //p')
if [ -z "$RESULTS" ] || [ -z "$DESIGN" ] || [ ! -f "$TECH_LEF" ]; then
  echo "FAIL: the flow gives no results folder, design name or technology LEF"
  exit 1
fi
mkdir -p "$RESULTS"
cp "$ODB" "$RESULTS/6_eco_input.odb" && cp "$SDC" "$RESULTS/6_eco_input.sdc" || { echo "FAIL: $ODB not copied"; exit 1; }
passed=0
failed=0

result() {
  local label=$1 ok=$2
  if [ "$ok" -eq 1 ]; then passed=$((passed + 1)); echo "ok   $label"; else failed=$((failed + 1)); echo "BAD  $label"; fi
}

reroute() {
  local label=$1
  local start=$SECONDS
  orfs run RUN_SCRIPT="$HERE/rewire.tcl" RUN_LOG_NAME_STEM="eco_route_$label" ECO_ROUTE_WORK="$WORK/$label" \
    ECO_ROUTE_CASE="$label" ECO_ROUTE_MOVES="$MOVES" ECO_ROUTE_SPARES="$SPARES" ECO_ROUTE_REACH="$REACH" \
    > "$WORK/$label.log" 2>&1
  local code=$?
  grep -h "FLW-0989\|FLW-0903\|FLW-0905\|ERROR" "$WORK/$label.log" | sed 's/^/     /'
  echo "     $label session: $((SECONDS - start)) s, exit $code"
  [ "$code" -eq 0 ] && grep -q "FLW-0989" "$WORK/$label.log"
}

compare() {
  python3 "$HERE/check_held.py" --before "$WORK/$1/before.def" --after "$WORK/$1/after.def" \
    --tech-lef "$TECH_LEF" --layers "$2" > "$WORK/$1/$3" 2>&1
}

# good case: the held nets keep their wiring, the rerouted ones stay on Metal2 and Metal3
rm -rf "$WORK/good" "$WORK/bad"
ok=0
reroute good && compare good $LAYERS held.log && ok=1
grep -h "^FAIL\|^PASS\|^NETS\|^SPECIALNETS" "$WORK/good/held.log" 2>/dev/null | sed 's/^/     /'
result good $ok

# the same wiring judged against Metal1 and Metal2 alone must fail on the Metal3 it uses
ok=0
compare good Metal1,Via1,Metal2 narrow.log
[ $? -eq 1 ] && grep -q "^FAIL: .* is routed on .*Metal3" "$WORK/good/narrow.log" && ok=1
result narrow_layers $ok

# bad case: a held net moved by one grid step must be found
ok=0
if reroute bad; then
  victim=$(sed -n 's/.*FLW-0905\] held net \(.*\) changed$/\1/p' "$WORK/bad.log")
  compare bad $LAYERS held.log
  code=$?
  grep -h "^FAIL" "$WORK/bad/held.log" | sed 's/^/     /'
  [ "$code" -eq 1 ] && [ -n "$victim" ] && grep -qF "FAIL: NETS $victim kept its connections and changed its wiring" \
    "$WORK/bad/held.log" && ok=1
fi
result bad $ok

# layers above Metal3 in the GDS of the good case, against the start GDS, and Metal2, which must differ
if [ -n "$GDS" ]; then
  ok=0
  cp "$WORK/good/after.def" "$RESULTS/6_final.def"
  start=$SECONDS
  orfs do-gds > "$WORK/gds.log" 2>&1 && \
    $PYTHON "$HERE/check_layers.py" --before "$GDS" --after "$RESULTS/6_final.gds" --top "$DESIGN" \
      --layers $KEEP --threads "$THREADS" > "$WORK/layers.log" 2>&1 && ok=1
  sed 's/^/     /' "$WORK/layers.log" 2>/dev/null
  echo "     GDS and comparison: $((SECONDS - start)) s"
  result gds_layers $ok
  ok=0
  $PYTHON "$HERE/check_layers.py" --before "$GDS" --after "$RESULTS/6_final.gds" --top "$DESIGN" \
    --layers Metal2 --threads "$THREADS" > "$WORK/layers_metal2.log" 2>&1
  [ $? -eq 1 ] && grep -q "^FAIL: layers changed: Metal2" "$WORK/layers_metal2.log" && ok=1
  result gds_metal2 $ok
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
