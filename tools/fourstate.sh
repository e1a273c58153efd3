#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# A patched copy of rtl/ and tb/ can stand in for the checkout.
root=$(realpath "${1:-.}")
out=${2:-build/xcheck}
sim=${SIM_EXE:-poppy}
mkdir -p "$out"

# FILES
# The clock gate wrapper names the kit's LVT cell, whose model the kit ships only as RVT,
# so a renamed copy of the sequential models is made in the output folder.
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -f "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || { echo "xcheck: FAIL cannot run: no kit models in $kit_models"; exit 1; }
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_lvt.v"

# Packages first, and the PLL's behavioural model in place of its empty stub.
{
  echo "$root/rtl/engine/wfa_pkg.sv"
  echo "$root/tb/models/pll_model_pkg.sv"
  ls "$root"/rtl/common/*.sv
  ls "$root"/rtl/engine/*.sv | grep -v '/wfa_pkg.sv$'
  ls "$root"/rtl/top/*.sv
  echo "$root/tb/models/pll_model.sv"
  ls "$root"/tb/models/fake*.sv
  echo "$root/tb/tb_pkg.sv"
  echo "$root/tb/tb_host.sv"
  echo "$root/tb/models/logic_cells.sv"
  echo "$root/tb/xcheck_tb.sv"
  echo "-v $out/seq_lvt.v"
} > "$out/files.f"

for file in $(grep -v '^-v ' "$out/files.f"); do
  [ -f "$file" ] || { echo "xcheck: FAIL cannot run: $file is missing"; exit 1; }
done

# RUN
# Registers start unknown, as in silicon, so any flop without a reset shows.
status=0
timeout 1200 "$sim" sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads "${SIM_THREADS:?}" \
  > "$out/sim.log" 2>&1 || status=$?

grep -E '^xcheck:|[Ee]rror' "$out/sim.log" | head -20 || true
if [ "$status" -eq 124 ]; then
  echo "xcheck: FAIL cannot run: the simulation ran past 1200 s"
  exit 1
elif [ "$status" -ne 0 ]; then
  grep -q '^xcheck: FAIL' "$out/sim.log" || echo "xcheck: FAIL cannot run: the simulator stopped with status $status, see $out/sim.log"
  exit 1
fi
grep -q '^xcheck: PASS' "$out/sim.log" || { echo "xcheck: FAIL no result line in $out/sim.log"; exit 1; }
