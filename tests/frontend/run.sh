#!/bin/sh
# builds and runs the frontend unit benches; any failure or missing output fails the run
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
BUILD=$ROOT/build/rtl_frontend
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL="rtl/bwe_clock_gate.v rtl/bwe_sync.v rtl/bwe_reset_sync.v rtl/bwe_cdc_fifo.v rtl/bwe_ingress.v rtl/bwe_parser.v rtl/bwe_regs.v rtl/bwe_dequant.v"
mkdir -p "$BUILD"
cat > "$BUILD/kit.vlt" <<'VLT'
`verilator_config
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -file "*/tb/macros/*"
VLT

status=0

build() {
  name=$1
  shift
  rm -rf "$BUILD/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --Mdir "$BUILD/$name" -o "$name" --top-module "$name" "$BUILD/kit.vlt" "$@" $KIT \
    > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name (see $BUILD/$name.build.log)"; return 1; }
}

# run NAME EXPECT [plusargs]: EXPECT is pass or fail
run() {
  name=$1
  expect=$2
  shift 2
  log="$BUILD/$name$(echo "$*" | tr -c 'a-z0-9' '_').log"
  "$BUILD/$name/$name" "$@" > "$log" 2>&1
  rc=$?
  passed=0
  if [ $rc -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then passed=1; fi
  if [ "$expect" = pass ] && [ $passed -eq 1 ]; then
    grep '^PASS\|^EDGES' "$log"
  elif [ "$expect" = fail ] && [ $passed -eq 0 ]; then
    echo "FAIL seen as required: $name $* ($(grep -m1 FAIL "$log"))"
  else
    echo "FAIL $name $* expected $expect (rc $rc, log $log)"
    tail -5 "$log"
    status=1
  fi
}

# the top with every unit, the macro models and the kit's cells
TOP=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/bwe_clock_gate.v'))")
TOP="rtl/bwe_clock_gate.v $TOP rtl/bwe_twiddle.v rtl/bwe_radix4.v rtl/bwe_write_queue.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v"

for bench in ${BENCHES:-dequant_tb fifo_tb parser_tb bwe_smoke_tb}; do
  if [ $bench = bwe_smoke_tb ]; then
    build $bench tests/frontend/$bench.sv $TOP || { status=1; continue; }
  else
    build $bench tests/frontend/$bench.sv $RTL || { status=1; continue; }
  fi
  case $bench in
    dequant_tb)
      run dequant_tb pass
      run dequant_tb fail +inject ;;
    fifo_tb)
      for seed in 1 2 3; do run fifo_tb pass +seed=$seed; done
      run fifo_tb pass +seed=4
      run fifo_tb fail +seed=1 +inject ;;
    parser_tb)
      run parser_tb pass
      run parser_tb fail +inject ;;
    bwe_smoke_tb)
      run bwe_smoke_tb pass
      run bwe_smoke_tb fail +inject ;;
  esac
done
exit $status
