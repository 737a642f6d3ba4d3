#!/usr/bin/env bash
set -euo pipefail

level=$1
out=$2
shift 2
netlists=("$@")
top=brc_$level

trap 'status=$?; [ $status -eq 0 ] || echo "RESET X FAIL ($top)"' EXIT

for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "reset x: no netlist $netlist"
    exit 1
  fi
done
liberty=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

rm -rf "$out"
mkdir -p "$out"

LIBERTY="$liberty" CELL_MODELS="$out/cells.v" \
  yosys -q -l "$out/cells.log" -c checks/scan/cell_models.tcl

# Flops and SRAM words start at X, as Icarus leaves them.
timeout 600 iverilog -g2012 -I checks/reset -s "reset_x_${level}_tb" -o "$out/reset_x.vvp" \
  "$out/cells.v" tb/models/icgx1_model.sv tb/macros/fakeregfile_128x64.sv "${netlists[@]}" \
  "checks/reset/reset_x_${level}_tb.sv" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

timeout 600 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || { cat "$out/run.log"; exit 1; }
cat "$out/run.log"
grep -qx "RESET X PASS" "$out/run.log"
echo "RESET X PASS ($top)"
