#!/bin/sh
# weight banks unit: lint, then the testbench (seed from SEED, default 1)
set -e
cd "$(dirname "$0")/../.."
out=build/rtl_weights/sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="rtl/bwe_weights.v rtl/bwe_write_queue.v rtl/bwe_sram_1rw_256x64.v rtl/bwe_clock_gate.v"
mkdir -p $out

verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bwe_weights \
  tests/weights/lint.vlt $rtl tb/macros/fakeram_256x64.v $cells

verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module tb_weights \
  -Mdir $out tests/weights/lint.vlt tests/weights/tb_weights.sv $rtl tb/macros/fakeram_256x64.v $cells >$out/build.log 2>&1

$out/Vtb_weights +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee $out/run.log
grep -q "^PASS tb_weights" $out/run.log
