#!/usr/bin/env bash
# Four-state reset and output check of grinnell_qrd

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=build/verify/fourstate
DESIGN=designs/grinnell_qrd.json
SRAM_MODEL=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATE_MODEL=tests/unit/sky130_fd_sc_hd__sdlclkp_1.sv
BENCH=tb/fourstate_tb.sv
STIMULUS=tests/cases/reset.snap.hex
TIME_LIMIT=${FOURSTATE_TIME_LIMIT:-900}

fail() {
  echo "fourstate: FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$DESIGN" "$SRAM_MODEL" "$GATE_MODEL" "$BENCH" "$STIMULUS"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "fourstate: $(iverilog -V 2>/dev/null | head -n 1)"

# Read the file list of the top level
FILES=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' "$DESIGN") \
  || fail "cannot read the file list from $DESIGN"
for file in $FILES; do
  [ -f "$file" ] || fail "$file, listed in $DESIGN, is missing"
done
mkdir -p "$BUILD"

# Elaborate the RTL with the synthesis front end.
# Icarus 13 cannot elaborate the SystemVerilog sources themselves (the seed tables
# of qrd_recip, the op pipeline and x ports of qrd_engine), so it simulates the
# design as read_slang and proc leave it. An X select of a mux there gives X where
# the RTL's if would take its else branch, so this view is the stricter one. The
# SRAM and clock gate stay black boxes and take their simulation models below.
echo "fourstate: elaborate grinnell_qrd with read_slang"
timeout 600 yosys -q -l "$BUILD/elaborate.log" -p "
  read_verilog -lib $SRAM_MODEL;
  read_verilog -lib -sv $GATE_MODEL;
  read_slang --threads 1 $FILES --top grinnell_qrd;
  hierarchy -check -top grinnell_qrd;
  proc;
  opt_clean;
  write_verilog -noattr $BUILD/grinnell_qrd_elaborated.v" >/dev/null 2>&1 \
  || { tail -n 20 "$BUILD/elaborate.log"; fail "elaboration failed, see $BUILD/elaborate.log"; }
grep -q "Build succeeded: 0 errors" "$BUILD/elaborate.log" || fail "read_slang reported errors, see $BUILD/elaborate.log"
if grep -q "^\s*initial" "$BUILD/grinnell_qrd_elaborated.v"; then
  fail "the elaborated design gives registers initial values, so they would not start as X"
fi

# Give the netlist the bench's time unit
{
  echo '`timescale 1ns/1ps'
  cat "$BUILD/grinnell_qrd_elaborated.v"
} > "$BUILD/grinnell_qrd_x.v"

# Compile the bench
echo "fourstate: compile with iverilog -g2012"
iverilog -g2012 -o "$BUILD/fourstate.vvp" -s fourstate_tb "$BUILD/grinnell_qrd_x.v" "$SRAM_MODEL" "$GATE_MODEL" "$BENCH" \
  > "$BUILD/compile.log" 2>&1 || { cat "$BUILD/compile.log"; fail "iverilog failed"; }

# Run from reset: idle inputs, then traffic
echo "fourstate: run, log in $BUILD/run.log"
set +e
timeout "$TIME_LIMIT" vvp -n "$BUILD/fourstate.vvp" +snap="$STIMULUS" +idle=300 +beats=120 +drain=1200 "$@" \
  2>&1 | tee "$BUILD/run.log"
status=${PIPESTATUS[0]}
set -e
failure=$(grep -m 1 "FOURSTATE FAIL" "$BUILD/run.log" || true)
[ -z "$failure" ] || fail "${failure#FOURSTATE FAIL }"
[ "$status" -ne 124 ] || fail "time-out after $TIME_LIMIT s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -qx "FOURSTATE PASS" "$BUILD/run.log" || fail "the bench gave no FOURSTATE PASS line"
echo "fourstate: PASS"
