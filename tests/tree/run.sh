#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tree}
models=${MODEL_DIR:-$root/tb/models}
seed=${SEED:-1}

sources="
$root/rtl/mee_pkg.sv
$root/rtl/mee_aes_sbox.sv
$root/rtl/mee_aes_key_step.sv
$root/rtl/mee_aes_round.sv
$root/rtl/mee_aes_pipe.sv
$root/rtl/mee_gf64_mul.sv
$root/rtl/mee_line_mac.sv
$models/fakeram_256x128.v
$models/ICGx1_ASAP7_75t_R.v
$root/rtl/mee_clock_gate.sv
$root/rtl/mee_sram_256x128.sv
$root/rtl/mee_node_cache.sv
$root/rtl/mee_node_mac.sv
$root/rtl/mee_tree_ver.sv
$root/rtl/mee_tree_fill.sv
$root/rtl/mee_tree_seq.sv
$root/tests/tree/tree_tb.sv
"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file" >&2
    exit 2
  fi
done

mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tree_tb -Mdir "$build/obj" -o tree_tb $sources > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log" >&2
  exit 2
}

"$build/obj/tree_tb" +seed="$seed" | tee "$build/run_$seed.log"
grep -q '^PASS tree_tb' "$build/run_$seed.log"
