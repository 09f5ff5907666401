#!/bin/bash
# Builds and runs the infrastructure unit tests in Verilator; exits non-zero on any failure.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/infra}
rtl=$root/rtl
models=$root/tb/models

command -v verilator >/dev/null || { echo "verilator not found"; exit 2; }
mkdir -p "$build" || exit 2

declare -A sources
sources[tb_handshake]="$rtl/mee_sync.sv $rtl/mee_handshake_sync.sv"
sources[tb_reset_ctrl]="$rtl/mee_sync.sv $rtl/mee_reset_sync.sv $rtl/mee_reset_ctrl.sv"
sources[tb_ring]="$rtl/mee_sync.sv $rtl/mee_reset_sync.sv $rtl/mee_reset_ctrl.sv $rtl/mee_handshake_sync.sv $rtl/mee_ring_node.sv $rtl/mee_regs.sv"
sources[tb_tap]="$rtl/mee_sync.sv $rtl/mee_reset_sync.sv $rtl/mee_handshake_sync.sv $rtl/mee_tap.sv $rtl/mee_regs.sv"
sources[tb_mbist]="$models/fakeram7_64x256.v $models/fakeram_256x64.v $models/fakeram7_256x34.v $models/fakeram_256x128.v $models/fakeram7_128x64.v $rtl/mee_sram_64x256.sv $rtl/mee_sram_256x64.sv $rtl/mee_sram_256x34.sv $rtl/mee_sram_256x128.sv $rtl/mee_sram_128x64.sv $rtl/mee_mbist.sv $rtl/mee_mbist_ctrl.sv $here/tb_mbist_slice.sv"

failed=0
for test in tb_handshake tb_reset_ctrl tb_ring tb_tap tb_mbist; do
  for file in ${sources[$test]} $here/$test.sv; do
    [ -f "$file" ] || { echo "missing $file"; exit 2; }
  done
  rm -rf "$build/$test"
  if ! verilator --binary --timing -j 3 --x-assign unique --x-initial unique -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
      --top-module $test -Mdir "$build/$test" ${sources[$test]} $here/$test.sv > "$build/$test.build.log" 2>&1; then
    echo "FAIL $test (build, see $build/$test.build.log)"
    failed=1
    continue
  fi
  # zero start state, then random start states
  for seed in 0 1 2 3; do
    if [ $seed -eq 0 ]; then
      start="+verilator+rand+reset+0"
    else
      start="+verilator+rand+reset+2 +verilator+seed+$seed"
    fi
    "$build/$test/V$test" $start > "$build/$test.$seed.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^PASS $test" "$build/$test.$seed.log"; then
      echo "FAIL $test seed $seed (see $build/$test.$seed.log)"
      failed=1
    else
      echo "PASS $test seed $seed"
    fi
  done
done
exit $failed
