#!/bin/bash
# Scan shift simulation of a gate netlist through every chain, in Verilator
set -euo pipefail

netlist=$1
out=$2
threads=${3:-2}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PLATFORM_DIR:?PLATFORM_DIR is not set}

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL (1 failed)"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
rm -rf "$out"
mkdir -p "$out"

lef="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/fakeram_256x64.lef $kit/lef/fakeregfile_64x64.lef"
liberty=""
for vt in R L SL; do
  lef="$lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for vt in RVT LVT SLVT; do
  liberty="$liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
  liberty="$liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  liberty="$liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
  liberty="$liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
  liberty="$liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done

# Chains

# The trace gives each chain's length and inversions; its own verdict is the
# scan check's, so only a chain that can't be traced stops the run here.
python3 "$root/checks/scan.py" "$netlist" --lef $lef --list "$out/chains.args" > "$out/trace.log" || true
[ "$(wc -l < "$out/chains.args")" -eq 16 ] || fail "chains not traced (see $out/trace.log)"
if grep -q 'length[0-9]*=0 ' "$out/chains.args"; then
  fail "a chain has no flop: $(grep -m1 'chains scan_in' "$out/trace.log")"
fi

# Cells

# The kit's own Verilog models need primitives that are not shipped, and cover
# RVT only, so every cell is modelled from its Liberty function instead.
python3 "$root/checks/liberty_cells.py" "$netlist" --liberty $liberty --lef $lef \
  --skip fakeram_256x64 fakeregfile_64x64 --out "$out/cells.v" || fail "no cell models"

# Build and run

verilator --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/tb/scan_shift_tb.sv" "$root"/tb/models/fakeram_256x64.sv "$root"/tb/models/fakeregfile_64x64.sv \
  "$out/cells.v" "$netlist" > "$out/build.log" 2>&1 || fail "build failed (see $out/build.log)"

"$out/obj/Vscan_shift_tb" $(cat "$out/chains.args") +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$out/run.log"
grep -q '^scan_shift: PASS' "$out/run.log"
