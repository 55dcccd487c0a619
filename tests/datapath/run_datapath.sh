#!/bin/sh
# datapath bench, scatter through column engine, against the specification's arithmetic
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_datapath/datapath
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out" --top-module datapath_tb \
  "$root/tests/datapath/bwe_reference_pkg.sv" "$root/tests/datapath/datapath_tb.sv" \
  "$root/rtl/bwe_scatter.v" "$root/rtl/bwe_row_engine.v" "$root/rtl/bwe_transpose.v" \
  "$root/rtl/bwe_column_engine.v" "$root/rtl/bwe_idft16.v" "$root/rtl/bwe_radix4.v" \
  "$root/rtl/bwe_twiddle.v" "$root/rtl/bwe_sram_1r1w_128x64.v" "$root/rtl/bwe_clock_gate.v" \
  "$root/tb/macros/fakeregfile_128x64.v" "$kit" > "$out.build.log" 2>&1 || { tail -40 "$out.build.log"; exit 1; }

"$out/Vdatapath_tb" +test=single
"$out/Vdatapath_tb" +test=random
"$out/Vdatapath_tb" +test=throughput
"$out/Vdatapath_tb" +test=random +ready=60 +beam_gap=30 +abort=30 +sram_scramble_idle
"$out/Vdatapath_tb" +test=single +ready=20 +sram_scramble_idle
