#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the four-state reset simulation
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "run.sh: $*" >&2
  echo "FOURSTATE FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp timeout python3 yosys; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=$FLOW_HOME/platforms/asap7/verilog
MACROS=("$PLATFORM/fakeram_256x128.v" "$PLATFORM/fakeram7_256x32.v")
BENCH=(tb/icg_model.sv tests/fourstate/tb_fourstate.sv)

mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("designs/anteater_ime.json"))["files"]))') \
  || fail "cannot read the file list of designs/anteater_ime.json"
[ "${#RTL[@]}" -gt 0 ] || fail "empty file list in designs/anteater_ime.json"

# Replacements
# Each argument takes the place of the design file of the same name, so that a
# mutated copy can be simulated without touching rtl/.
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "missing replacement $replacement"
  matches=0
  for index in "${!RTL[@]}"; do
    if [ "$(basename "${RTL[$index]}")" = "$(basename "$replacement")" ]; then
      RTL[$index]=$replacement
      matches=$((matches + 1))
    fi
  done
  [ "$matches" -eq 1 ] || fail "$replacement matches $matches design files"
  echo "run.sh: substituted $replacement"
done

for file in "${RTL[@]}" "${MACROS[@]}" "${BENCH[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# SRAM models
# Icarus rejects the edge-sensitive path in the kit models' specify block, and
# the block holds only zero delays and timing checks. Each model is read where
# it lies through a filter that drops exactly that block.
filter_specify='/^ *specify *$/,/^ *endspecify *$/d'
for macro in "${MACROS[@]}"; do
  [ "$(grep -c '^ *specify *$' "$macro")" -eq 1 ] || fail "no single specify block in $macro"
  [ "$(grep -c '^ *endspecify *$' "$macro")" -eq 1 ] || fail "no single endspecify in $macro"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
BUILD_DIR=${BUILD_DIR:-build/fourstate}
mkdir -p "$BUILD_DIR"

# Icarus cannot elaborate the lane's constant functions over packed arrays or
# the crossbar's replication of a variable-indexed bit. Both modules are
# elaborated by Yosys and written back as plain Verilog with the clock gate
# kept as an instance, and every other module is simulated from its source.
# The written modules select with ?:, which passes an unknown select on as X
# where the source's if statements would take the else branch.
CONVERT=(ime_lane ime_crossbar)
SUPPORT=()
for file in "${RTL[@]}"; do
  case "$(basename "$file")" in
    ime_pkg.sv | ime_clock_gate.sv | ime_ecc_decode.sv | ime_delay.sv) SUPPORT+=("$file") ;;
  esac
done
[ "${#SUPPORT[@]}" -eq 4 ] || fail "support files for Yosys not all in the file list"

for module in "${CONVERT[@]}"; do
  found=0
  for index in "${!RTL[@]}"; do
    [ "$(basename "${RTL[$index]}")" = "$module.sv" ] || continue
    found=$((found + 1))
    timeout 300 yosys -q -l "$BUILD_DIR/$module.yosys.log" -p "
      read_slang ${SUPPORT[*]} ${RTL[$index]} tb/icg_model.sv \
        --top $module --blackboxed-module ime_clock_gate
      proc
      opt_clean
      write_verilog -noattr -selected $BUILD_DIR/$module.v" > /dev/null 2>&1 \
      || fail "Yosys could not write $module, see $BUILD_DIR/$module.yosys.log"
    RTL[$index]=$BUILD_DIR/$module.v
    echo "run.sh: $module elaborated by Yosys into $BUILD_DIR/$module.v"
  done
  [ "$found" -eq 1 ] || fail "$module.sv appears $found times in the file list"
done

timeout 300 iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-sensitivity-entire-array \
  -s tb_fourstate -o "$BUILD_DIR/tb_fourstate.vvp" \
  "${RTL[@]}" \
  <(sed "$filter_specify" "${MACROS[0]}") \
  <(sed "$filter_specify" "${MACROS[1]}") \
  "${BENCH[@]}" > "$BUILD_DIR/compile.log" 2>&1 \
  || { cat "$BUILD_DIR/compile.log"; fail "compile failed or timed out, see $BUILD_DIR/compile.log"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
status=0
timeout 300 vvp -n "$BUILD_DIR/tb_fourstate.vvp" > "$BUILD_DIR/sim.log" 2>&1 || status=$?
cat "$BUILD_DIR/sim.log"

[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
[ "$(tail -n 1 "$BUILD_DIR/sim.log")" = "FOURSTATE PASS" ] || fail "no FOURSTATE PASS line"
