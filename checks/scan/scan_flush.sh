#!/usr/bin/env bash
set -euo pipefail

level=$1
out=$2
shift 2
netlists=("$@")
top=brc_$level
jobs=${CHECK_JOBS:-2}

trap 'status=$?; [ $status -eq 0 ] || echo "SCAN FLUSH FAIL ($top)"' EXIT

for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "scan flush: no netlist $netlist"
    exit 1
  fi
done
liberty=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

rm -rf "$out"
mkdir -p "$out"

# CELL MODELS AND NETLIST GRAPH
LIBERTY="$liberty" CELL_MODELS="$out/cells.v" \
  yosys -q -l "$out/cells.log" -c checks/scan/cell_models.tcl
LIBERTY="$liberty" NETLISTS="${netlists[*]}" TOP="$top" NETLIST_JSON="$out/netlist.json" \
  yosys -q -l "$out/netlist.log" -c checks/scan/netlist_json.tcl

# CHAINS
python3 checks/scan/scan_chains.py --json "$out/netlist.json" --level "$level" --out "$out" \
  | tee "$out/chains.log"

# SIMULATION
echo "scan flush: building the simulation of $top"
timeout 900 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -CFLAGS -O0 -Mdir "$out/obj" -I"$out" \
  "$out/cells.v" tb/models/icgx1_model.sv tb/macros/fakeregfile_128x64.sv "${netlists[@]}" \
  checks/scan/scan_flush_tb.sv --top-module scan_flush_tb -o scan_flush \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

timeout 300 "$out/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/run.log" 2>&1 || { cat "$out/run.log"; exit 1; }
grep -v '^- ' "$out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "SCAN FLUSH PASS" ]
echo "SCAN FLUSH PASS ($top)"
