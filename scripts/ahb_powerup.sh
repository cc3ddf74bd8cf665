#!/usr/bin/env bash
# The first fabric reset after power-up, from every value of the AHB subordinate's state register and of the
# fabric reset synchroniser's two flops, with the block alone on the bus and with another subordinate
# (tb/ahb_powerup_tb.sv under Verilator, every other register random from the run's seed). --bad runs the same
# on the subordinate of release 1.4 (tests/cases/ahb_subordinate_release_1_4.sv), which must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "POWERUP FAIL $*"
  exit 1
}

work=build/ahb_powerup
subordinate=rtl/ahb_subordinate.sv
for argument in "$@"; do
  case "$argument" in
    --bad) subordinate=tests/cases/ahb_subordinate_release_1_4.sv; work=build/ahb_powerup_bad ;;
    --work=*) work=${argument#--work=} ;;
    *) fail "unknown argument $argument" ;;
  esac
done
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$subordinate" ] || fail "no $subordinate"
mkdir -p "$work"

# the design's RTL files, with the subordinate replaced for --bad
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json not read"
sources=$(echo "$sources" | tr ' ' '\n' | sed "s|^rtl/ahb_subordinate.sv\$|$subordinate|" | tr '\n' ' ')
echo "$sources" | grep -q "$subordinate" || fail "rtl/ahb_subordinate.sv is not in design.json"
# the testbench writes the power-up values into the subordinate's enum registers, hence -Wno-ENUMVALUE
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE --timescale 1ns/1ps \
  --top-module ahb_powerup_tb -j 4 -O1 --Mdir "$work/obj" tb/ahb_powerup_tb.sv tb/icg_model.sv rtl/models/*.sv \
  $sources > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "build error"; }
sim=$work/obj/Vahb_powerup_tb
[ -x "$sim" ] || fail "no simulator built"

runs=0
passed=0
notes=0
seed=1
for bus in alone shared; do
  for state in 0 1 2 3 4 5 6 7; do
    for sync in 0 1 2 3; do
      log=$work/$bus.$state.$sync.log
      timeout 120 "$sim" +bus=$bus +state=$state +sync=$sync +seed=$seed +verilator+rand+reset+2 \
        +verilator+seed+$seed > "$log" 2>&1
      status=$?
      runs=$((runs + 1))
      seed=$((seed + 1))
      if [ $status -ne 0 ]; then
        echo "POWERUP FAIL $bus state $state sync $sync: simulation exited with status $status"
      elif grep -q '^POWERUP FAIL' "$log"; then
        grep '^POWERUP FAIL' "$log" | head -n 3
      elif grep -q '^POWERUP PASS' "$log"; then
        passed=$((passed + 1))
      else
        echo "POWERUP FAIL $bus state $state sync $sync: simulation did not reach its end"
      fi
      if grep -q '^POWERUP NOTE' "$log"; then
        notes=$((notes + 1))
        grep '^POWERUP NOTE' "$log"
      fi
    done
  done
done
echo "POWERUP $passed of $runs starts passed; $notes starts not OKAY from the third edge"
[ $passed -eq $runs ] || exit 1
echo "POWERUP PASS"
