#!/usr/bin/env bash
# Handshake check of the AXI4-Lite register block

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/axi_regs

while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    *)
      echo "usage: check_handshake.sh [--build DIR]" >&2
      echo "  runs tests/axi_regs/axi_regs_tb.sv, whose master is reset by axi_rst_n in the READY cycle of a" >&2
      echo "  transfer, on the current register block (it must pass) and on the block that wrote without" >&2
      echo "  looking at the VALIDs (its STATUS clear must fail with the pin in either half of the cycle)" >&2
      exit 2 ;;
  esac
done

bench=tests/axi_regs/axi_regs_tb.sv
unit=rtl/wleq_axi_regs.sv
sources=(rtl/wleq_pkg.sv rtl/wleq_clocks.sv rtl/wleq_reset_sync.sv rtl/wleq_axi_reset_sync.sv)
cells=sim/asap7_cells.v
time_limit=600
failed=0

for file in "$bench" "$unit" "${sources[@]}" "$cells" tools/netlist_sim.sh; do
  [ -f "$file" ] || { echo "check_handshake: FAIL, missing $file"; exit 1; }
done
for command in python3 timeout; do
  command -v "$command" > /dev/null || { echo "check_handshake: FAIL, no $command on PATH"; exit 1; }
done

# Clear the results of an earlier check
mkdir -p "$build/old"
rm -f "$build"/current.f "$build"/current.log "$build"/old.f "$build"/old.log "$build/old/wleq_axi_regs.sv"

# Put the old text in place of the new, which must occur exactly once
take_back() {
  python3 -c '
import sys
path, new, old = sys.argv[1:4]
text = open(path).read()
if text.count(new) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(new, old))
' "$1" "$2" "$3"
}

# Run the testbench on one unit and judge the result
run_unit() {
  local name=$1 source=$2 expect=$3
  local log="$build/$name.log"
  local status=0
  local verdict

  printf '%s\n' "${sources[@]}" "$source" "$cells" "$bench" > "$build/$name.f"
  echo "check_handshake: $name unit, $source"
  timeout "$time_limit" bash tools/netlist_sim.sh "$build/$name.f" axi_regs_tb "$log" || status=$?
  if [ "$status" -eq 124 ]; then
    echo "check_handshake: FAIL, $name unit timed out after $time_limit s, see $log"
    failed=$((failed + 1))
    return
  fi
  grep '^axi_regs_tb:' "$log" || true
  verdict=$(grep -E '^axi_regs_tb: (PASS|FAIL, [0-9]+ checks failed)$' "$log" | tail -n 1 || true)
  if [ -z "$verdict" ]; then
    grep -m 3 -iE 'error|fatal' "$log" || true
    echo "check_handshake: FAIL, no verdict from the testbench on the $name unit (exit $status), see $log"
    failed=$((failed + 1))
    return
  fi

  case "$expect" in
    pass)
      if [ "$status" -eq 0 ] && [ "$verdict" = "axi_regs_tb: PASS" ]; then
        echo "check_handshake: $name unit passed, as it must"
      else
        grep -m 3 '^ERROR' "$log" || true
        echo "check_handshake: FAIL, $name unit did not pass (exit $status), see $log"
        failed=$((failed + 1))
      fi ;;
    fail)
      if [ "$status" -ne 0 ] && [ "$verdict" != "axi_regs_tb: PASS" ] \
        && grep -qE '^axi_regs_tb: a first half: .* failed$' "$log" \
        && grep -qE '^axi_regs_tb: a second half: .* failed$' "$log"; then
        echo "check_handshake: $name unit failed the STATUS clear in both halves, as it must"
      else
        echo "check_handshake: FAIL, $name unit did not fail the STATUS clear in both halves (exit $status), see $log"
        failed=$((failed + 1))
      fi ;;
  esac
}

run_unit current "$unit" pass

# Make the unit as it was before the VALID gate, which wrote and answered from the write-accept state alone
old_unit="$build/old/wleq_axi_regs.sv"
cp "$unit" "$old_unit"

write_old='        WRITE_ACCEPT: begin
          state_q <= WRITE_RESPONSE;
        end'
write_new='        // A write is taken only with VALID and READY high at one edge. A
        // master in reset drops its VALIDs without a handshake, and then
        // nothing is written and no response follows.
        WRITE_ACCEPT: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state_q <= WRITE_RESPONSE;
          end
          else begin
            state_q <= IDLE;
          end
        end'
take_back "$old_unit" "$write_new" "$write_old" \
  || { echo "check_handshake: FAIL, no gated write-accept state in $unit to take back"; exit 1; }

strobe_old='  // Expand the byte strobes
  assign write_now = state_q == WRITE_ACCEPT;'
strobe_new='  // Write at the handshake, and expand the byte strobes
  assign write_now = state_q == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;'
take_back "$old_unit" "$strobe_new" "$strobe_old" \
  || { echo "check_handshake: FAIL, no gated write in $unit to take back"; exit 1; }
echo "check_handshake: old unit made with the write-accept state and the write ungated"

run_unit old "$old_unit" fail

if [ "$failed" -ne 0 ]; then
  echo "check_handshake: FAIL, $failed of 2 expectations unmet"
  exit 1
fi
echo "check_handshake: PASS, the current unit ignores a write whose VALIDs fall in its READY cycle and the old one takes it"
