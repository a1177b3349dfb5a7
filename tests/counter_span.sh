#!/usr/bin/env bash
# Event counter span check
# Runs tests/counter_span_tb.sv on the register core in four-state Icarus. REGISTERS_RTL names another copy of
# the register core, to see the check fail on a broken one.

set -euo pipefail
cd "$(dirname "$0")/.."

work=${CHECK_DIR:-build/checks}/counter_span
rtl=${REGISTERS_RTL:-rtl/ecc_registers.sv}
bench=tests/counter_span_tb.sv

fail() {
  echo "FAIL     $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for source in "$rtl" rtl/ecc_clock_gate.sv "$bench"; do
  [ -r "$source" ] || fail "cannot read $source"
done
mkdir -p "$work"

# Compile and run
echo "Compiling $rtl with $bench"
iverilog -g2012 -o "$work/counter_span.vvp" -s counter_span_tb "$rtl" rtl/ecc_clock_gate.sv "$bench" \
  > "$work/compile.log" 2>&1 || { grep -m10 -i "error" "$work/compile.log"; fail "Icarus could not compile the bench"; }
set +e
vvp -n "$work/counter_span.vvp" > "$work/run.log" 2>&1
status=$?
set -e
grep -E "^(FAIL|Counter span)" "$work/run.log" | head -25
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q "^Counter span check PASSED" "$work/run.log" || fail "simulation gave no pass line"
! grep -q "^FAIL" "$work/run.log" || fail "simulation reported failures"
echo "PASS     counter span: every bit of the ten event counters counts up and clears"
