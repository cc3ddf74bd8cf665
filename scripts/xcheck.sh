#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# --src reads the RTL and the bench of another copy of the sources, --work moves the outputs
plusargs=""
src=.
work=build/xcheck
for argument in "$@"; do
  case "$argument" in
    --skip-reset) plusargs="+skip_reset" ;;
    --src=*) src=${argument#--src=} ;;
    --work=*) work=${argument#--work=} ;;
    *) fail "unknown argument $argument" ;;
  esac
done
[ -f "$src/tb/xcheck_tb.sv" ] || fail "no tb/xcheck_tb.sv in $src"
mkdir -p "$work"
log=$work/xcheck.log

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || fail "no cell models in $stdcell"

# clock gate cell models, taken from the kit at run time
# the kit ships RVT models only, so the RVT body is renamed to the flavour the RTL uses
cells=$work/cells.v
: > "$cells"
names=$(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$src"/rtl/*.sv | sort -u)
[ -n "$names" ] || fail "no clock gate cell found in $src/rtl/"
source_file=""
for name in $names; do
  base=${name%_ASAP7_75t_*}
  source_file=$(grep -l "^module ${base}_ASAP7_75t_R " "$stdcell"/*.v | head -n 1)
  [ -n "$source_file" ] || fail "no model of $name in $stdcell"
  awk -v start="^module ${base}_ASAP7_75t_R " '$0 ~ start {on = 1} on {print} on && /^endmodule/ {exit}' "$source_file" |
    sed "s/${base}_ASAP7_75t_R/${name}/" >> "$cells"
done
awk '/^primitive altos_latch / {on = 1} on {print} on && /^endprimitive/ {exit}' "$source_file" >> "$cells"
grep -q '^primitive altos_latch' "$cells" || fail "latch primitive not found in $source_file"

iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" "$src"/tb/xcheck_tb.sv "$src"/rtl/*.sv "$src"/rtl/models/*.sv "$cells" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile error"; }

timeout 600 vvp -n "$work/xcheck.vvp" $plusargs > "$log" 2>&1
status=$?
grep '^XCHECK' "$log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^XCHECK FAIL' "$log" && exit 1
grep -q '^XCHECK PASS' "$log" || fail "simulation did not reach its end"
exit 0
