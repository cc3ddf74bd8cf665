#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
started=$(date +%s)

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

usage="usage: scripts/scan_shift.sh [--bad | --bad-intent | --case FILE] [--full] [--netlist FILE.v] [--seed N] [DATABASE.odb | NETLIST.v]"
case_file=""
netlist=""
seed=1
cone=1
input=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) case_file=tests/cases/scan_bad_links.tcl ;;
    --bad-intent) case_file=tests/cases/scan_bad_intent.tcl ;;
    --case) shift; case_file=${1:-} ;;
    --netlist) shift; netlist=${1:-} ;;
    --full) cone=0 ;;
    --seed) shift; seed=${1:-} ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) fail "unknown option $1 ($usage)" ;;
    *) [ -z "$input" ] || fail "more than one input ($usage)"; input=$1 ;;
  esac
  shift
done
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"

# latest stage database of the flow when no input is named
out=${OUT:-build/algoma_rip}
if [ -z "$input" ]; then
  for stage in 9_final 8_eco 7_route 6_cts 5_place 4_gplace; do
    if [ -f "$out/$stage.odb" ]; then
      input=$out/$stage.odb
      break
    fi
  done
  [ -n "$input" ] || fail "no stage database in $out and no input given"
fi
[ -f "$input" ] || fail "input $input not found"
case "$input" in
  *.odb|*.v) ;;
  *) fail "input $input is neither a database (.odb) nor a netlist (.v)" ;;
esac
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "case $case_file not found"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"
if [ -n "$netlist" ] && { [ -n "$case_file" ] || [ $cone -eq 1 ]; }; then
  fail "--netlist is simulated as given, so it needs --full and no case"
fi

for tool in openroad iverilog vvp python3 awk sed timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || fail "no cell models in $stdcell"

# own folder for each case, so that a good and a bad run can go side by side
case_name=$(basename "${case_file:-design}" .tcl)
work=${SCAN_WORK:-build/scan_shift/$case_name}
mkdir -p "$work"
rm -f "$work"/chains.txt "$work"/netlist*.v "$work"/scan_tb_*.v "$work"/scan_map_*.hex "$work"/scan_*.vvp \
  "$work"/*.log "$work"/*.out "$work"/*.status
echo "input: $input"
[ -z "$case_file" ] || echo "case: $case_file"

# chains and netlist
simulated=$input
written=""
if [ -n "$netlist" ]; then
  simulated=$netlist
elif [[ "$input" == *.odb || -n "$case_file" || $cone -eq 1 ]]; then
  written=$work/netlist.v
  simulated=$written
fi
[ -z "$netlist" ] || echo "netlist: $netlist"
SCAN_INPUT=$input SCAN_WORK=$work SCAN_CASE=$case_file SCAN_NETLIST=$written SCAN_CONE=$cone PLATFORM_DIR=$platform \
  timeout 900 openroad -no_init -no_splash -exit -threads 2 -log "$work/chains.log" scripts/scan_chains.tcl > "$work/chains.out" 2>&1
status=$?
grep -E "^(registers|chain [0-9]|shift cone):" "$work/chains.log"
grep -E "^FAIL" "$work/chains.log" | head -40
intent=$(grep -E "^INTENT (PASS|FAIL)" "$work/chains.log" | tail -n 1)
if [ -z "$intent" ]; then
  grep -iE "error" "$work/chains.out" | head -5
  fail "chain extraction did not finish (exit $status, see $work/chains.out)"
fi
echo "$intent"
[ -s "$work/chains.txt" ] || fail "no chain list written"
[ -s "$simulated" ] || fail "no netlist at $simulated"

# cell models, one copy for each threshold flavour
cells=$work/cells.v
python3 scripts/scan_models.py "$cells" "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v > "$work/models.log" 2>&1 \
  || { cat "$work/models.log"; fail "cell models not prepared"; }
models=("$cells" rtl/models/*.sv)

# testbenches
# the shift cone is split into three chain groups that are simulated side by side
groups=0,1,2,3,4,5,6,7
[ $cone -eq 1 ] && groups=0,1,2/3,4/5,6,7
python3 scripts/scan_bench.py "$work/chains.txt" "$simulated" "$work" --groups "$groups" --models "${models[@]}" \
  > "$work/bench.log" 2>&1
bench_status=$?
cat "$work/bench.log"
[ $bench_status -eq 0 ] || fail "testbench not generated"
count=$(grep -c "^group " "$work/bench.log")

# shift simulation
for ((group = 0; group < count; group++)); do
  netlist_file=$(awk -v group="$group" '$1 == "group" && $2 == group ":" {print $NF}' "$work/bench.log")
  (
    iverilog -g2012 -s scan_tb -o "$work/scan_$group.vvp" "$work/scan_tb_$group.v" "$netlist_file" "${models[@]}" \
      > "$work/compile_$group.log" 2>&1
    echo $? > "$work/compile_$group.status"
    if [ -s "$work/scan_$group.vvp" ]; then
      timeout 1800 vvp -n "$work/scan_$group.vvp" +seed=$seed > "$work/sim_$group.log" 2>&1
      echo $? > "$work/sim_$group.status"
    fi
  ) &
done
wait
result="SIM PASS"
for ((group = 0; group < count; group++)); do
  if [ "$(cat "$work/compile_$group.status" 2>/dev/null)" != 0 ]; then
    grep -v "sorry: ifnone" "$work/compile_$group.log" | head -20
    echo "FAIL group $group: compile error (see $work/compile_$group.log)"
    result="SIM FAIL"
    continue
  fi
  status=$(cat "$work/sim_$group.status" 2>/dev/null || echo missing)
  grep -E "^(FAIL|edges:)" "$work/sim_$group.log" | head -12 \
    | awk 'NR == FNR { if ($1 == "flop") name[$2 " " $3] = $5; gsub(/\\/, "", name[$2 " " $3]); next }
           $2 == "flop" { $0 = $0 " (" name[$4 " " $6] ")" } { print }' "$work/chains.txt" - \
    | sed "s/^/group $group: /"
  line=$(grep -E "^SIM (PASS|FAIL)" "$work/sim_$group.log" | tail -n 1)
  if [ "$status" = 124 ]; then
    echo "FAIL group $group: simulation timed out (see $work/sim_$group.log)"
    result="SIM FAIL"
  elif [ "$status" != 0 ] || [ -z "$line" ]; then
    echo "FAIL group $group: simulation ended without a result (exit $status, see $work/sim_$group.log)"
    result="SIM FAIL"
  elif [ "$line" != "SIM PASS" ]; then
    echo "group $group: $line"
    result="SIM FAIL"
  fi
done
echo "$result"

seconds=$(( $(date +%s) - started ))
lengths=$(awk '$1 == "chain" {printf "%s%s", sep, $4; sep = "/"}' "$work/chains.txt")
flops=$(awk '$1 == "flop"' "$work/chains.txt" | wc -l)
summary="$input, $flops flops, chain lengths $lengths, seed $seed, $seconds s"
if [[ "$intent" == "INTENT PASS"* && "$result" == "SIM PASS" ]]; then
  echo "SCAN PASS $summary"
  exit 0
fi
fail "$summary: $intent, ${result:-no simulation}"
