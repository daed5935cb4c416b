#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile_unit}
seeds=${SEEDS:-"1 2 3"}
words=${WORDS:-3000}
jobs=${JOBS:-4}

rtl=(
  "$root/rtl/dingo_pkg.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/sine_rom.sv"
  "$root/rtl/tile/tile_coefficients.sv"
  "$root/rtl/tile/tile_rotate.sv"
  "$root/rtl/tile/tile_saturate.sv"
  "$root/rtl/tile/tile_distance.sv"
  "$root/rtl/tile/tile_running_sums.sv"
  "$root/rtl/tile/phase_tile.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
)

mkdir -p "$build"

# generated table
python3 "$root/model/gen_sine_rom.py" --check

# lint
verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module phase_tile

# build
verilator --binary --timing -Wall \
  --x-assign unique --x-initial unique -j "$jobs" \
  --Mdir "$build/obj" -o tb_phase_tile \
  "$here/lint.vlt" "${rtl[@]}" "$here/tb_phase_tile.sv" --top-module tb_phase_tile >"$build/build.log"

run() {
  local dir=$1
  local cycles
  cycles=$(wc -l <"$dir/stimulus.hex")
  "$build/obj/tb_phase_tile" +verilator+rand+reset+2 +verilator+seed+"$2" \
    +stimulus="$dir/stimulus.hex" +expected="$dir/expected.hex" +cycles="$cycles"
}

# random words, each seed with its own start state
for seed in $seeds; do
  python3 "$here/tile_golden.py" --seed "$seed" --words "$words" --out "$build/seed$seed"
  run "$build/seed$seed" "$seed"
done

# the comparison must catch one wrong bit
python3 "$here/tile_golden.py" --seed 1 --words 400 --flip 200 --out "$build/flipped"
if run "$build/flipped" 1 >"$build/flipped.log" 2>&1; then
  echo "a corrupted expectation passed" >&2
  exit 1
fi
grep -q " 1 failed" "$build/flipped.log"
echo "corrupted expectation caught"
