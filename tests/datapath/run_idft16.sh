#!/bin/sh
# unit bench of bwe_idft16 against the arithmetic of the specification
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_datapath/idft
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out" --top-module idft16_tb \
  "$root/tests/datapath/bwe_reference_pkg.sv" "$root/tests/datapath/idft16_tb.sv" \
  "$root/rtl/bwe_idft16.v" "$root/rtl/bwe_radix4.v" "$root/rtl/bwe_twiddle.v" \
  "$root/rtl/bwe_clock_gate.v" "$kit" > "$out.build.log" 2>&1 || { tail -40 "$out.build.log"; exit 1; }

"$out/Vidft16_tb" +stall=0 +gap=0
"$out/Vidft16_tb" +stall=30 +gap=40
"$out/Vidft16_tb" +stall=60 +gap=10
