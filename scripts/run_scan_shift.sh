#!/usr/bin/env bash
# usage: scripts/run_scan_shift.sh [--scan-enable-low] [--expect CHAIN=LENGTH] [--keep-spares] [--used LIST] [database.odb]
#   --scan-enable-low  shifts with scan_enable low, so every chain must fail
#   --expect           replaces the traced length of one chain, so that chain must fail
#   --keep-spares      counts the spare flops as scan flops, so the chain trace must fail
#   --used             the ECO stage's list of used spares, whose registers on a chain count as scan flops
# The work folder is build/scan unless SCAN_WORK names another.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

db=build/flow/results/ihp-sg13g2/modulation_engine/base/3_3_place_gp.odb
plusargs=()
spare_pattern='spare_*'
used=
declare -A override
while [ $# -gt 0 ]; do
  case $1 in
    --scan-enable-low) plusargs+=(+scan_enable_low) ;;
    --expect)
      [[ ${2:-} =~ ^([0-9]+)=([0-9]+)$ ]] || { echo "SCAN FAIL --expect needs CHAIN=LENGTH"; exit 2; }
      override[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      shift ;;
    --keep-spares) spare_pattern= ;;
    --used)
      [ -n "${2:-}" ] || { echo "SCAN FAIL --used needs a file"; exit 2; }
      used=$2
      shift ;;
    -*) echo "SCAN FAIL unknown option $1"; exit 2 ;;
    *) db=$1 ;;
  esac
  shift
done

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=($sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
for file in "$db" "$lib" "${sram_models[@]}" tests/models/sg13g2_slgcp_1.sv; do
  [ -f "$file" ] || { echo "SCAN FAIL missing $file"; exit 1; }
done

start=$(date +%s)
out=${SCAN_WORK:-build/scan}/$(basename "$(dirname "$db")")/$(basename "$db" .odb)
rm -rf $out/modulation_engine.v $out/chains.txt $out/used.txt $out/cell_check_run.log $out/run.log
mkdir -p $out

# used spares
if [ -n "$used" ]; then
  openroad -python -no_splash -exit scripts/spare_use.py --odb "$db" --used "$used" --out $out/used.txt \
    > $out/used.log 2>&1 || { cat $out/used.log; echo "SCAN FAIL list of used spares"; exit 1; }
  grep "used spares in" $out/used.log
fi

# netlist and chain trace
SCAN_DB=$db SCAN_DIR=$out SCAN_SPARE_PATTERN=$spare_pattern SCAN_USED=${used:+$out/used.txt} openroad -no_splash -exit tests/scan_shift/write_netlist.tcl > $out/netlist.log 2>&1 \
  || { cat $out/netlist.log; echo "SCAN FAIL netlist or chain trace"; exit 1; }
grep -E "spare flops left out|scan flops are on a chain|chain lengths" $out/netlist.log
cat $out/chains.txt

# expected lengths from the trace
chains=0
while read -r chain length latches rest; do
  [ "$chain" = chain ] && continue
  plusargs+=(+length$chain=${override[$chain]:-$length})
  chains=$((chains + 1))
  wanted=$([ $chain -eq 7 ] && echo 1 || echo 0)
  [ $latches -eq $wanted ] || { echo "SCAN FAIL chain $chain has $latches lockup latches"; exit 1; }
done < $out/chains.txt
[ $chains -eq 8 ] || { echo "SCAN FAIL $chains chains traced"; exit 1; }

# The clock gates have no function in the Liberty, so read_liberty skips them and the project's
# own model of sg13g2_slgcp_1 stands in.
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 \
  || { cat $out/cells.log; echo "SCAN FAIL cell models"; exit 1; }

# flop, lockup latch and clock gate models
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module cell_check_tb -Mdir $out/cell_check -o cell_check \
  tests/scan_shift/cell_check_tb.sv tests/models/sg13g2_slgcp_1.sv $out/cells.v > $out/cell_check.log 2>&1 \
  || { tail -40 $out/cell_check.log; echo "SCAN FAIL verilator build of the cell check"; exit 1; }
$out/cell_check/cell_check | tee $out/cell_check_run.log
grep -q "^CELL PASS$" $out/cell_check_run.log || { echo "SCAN FAIL cell models"; exit 1; }

# simulation build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
  --top-module scan_shift_tb -Mdir $out/obj -o scan_shift -j 4 \
  tests/scan_shift/scan_shift_tb.sv tests/models/sg13g2_slgcp_1.sv $out/cells.v \
  $out/modulation_engine.v "${sram_models[@]}" > $out/build.log 2>&1 \
  || { tail -40 $out/build.log; echo "SCAN FAIL verilator build"; exit 1; }

$out/obj/scan_shift "${plusargs[@]}" | tee $out/run.log
echo "run time $(( $(date +%s) - start )) s"

[ $(grep -cE '^chain [0-7] length ([0-9]+|none) expected [0-9]+$' $out/run.log) -eq 8 ] \
  || { echo "SCAN FAIL unparsed chain lines"; exit 1; }
if grep -q "SCAN FAIL" $out/run.log; then exit 1; fi
grep -q "^FIGURE scan_chains_passed 8$" $out/run.log && grep -q "^SCAN PASS$" $out/run.log \
  || { echo "SCAN FAIL no pass line"; exit 1; }
