#!/bin/bash
set -uo pipefail

mode=${1:-}
netlist=${2:-}
run_dir=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
compile_timeout=${COMPILE_TIMEOUT:-900}
shift_timeout=${SHIFT_TIMEOUT:-3600}
four_state_timeout=${FOUR_STATE_TIMEOUT:-1200}

fail() {
  echo "FAIL $mode: $*"
  exit 1
}

case "$mode" in
  scan-shift|four-state) ;;
  *) mode=run; fail "unknown mode '${1:-}', expected scan-shift or four-state" ;;
esac
[ -n "$netlist" ] && [ -n "$run_dir" ] || fail "usage: run.sh MODE NETLIST RUN_DIR"

# tools and models
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
# icarus 12 leaves the delayed signals of the kit's timing checks undriven, so every flop stays unknown
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"

cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"

rm -rf "$run_dir"
mkdir -p "$run_dir" || fail "cannot create $run_dir"

# a database is written out as Verilog first
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "missing tool openroad"
  verilog=$run_dir/$(basename "$netlist" .odb).v
  echo "read_db $netlist
write_verilog $verilog" > "$run_dir/write_verilog.tcl"
  openroad -no_splash -exit "$run_dir/write_verilog.tcl" > "$run_dir/write_verilog.log" 2>&1 && [ -s "$verilog" ] ||
    { tail -20 "$run_dir/write_verilog.log"; fail "write_verilog from $netlist"; }
  netlist=$verilog
fi
echo "$mode: netlist $netlist"
plusargs=()

chains() {
  python3 "$here/scan_chains.py" "$@"
}

prepare() {
  local source=$1 directory=$2
  chains simcopy "$source" "$directory/netlist.v" > "$directory/simcopy.log" 2>&1 ||
    { cat "$directory/simcopy.log"; fail "simulation copy of $source"; }
  chains sdf "$source" "$directory/flops.sdf" > "$directory/sdf.log" 2>&1 ||
    { cat "$directory/sdf.log"; fail "delay file of $source"; }
}

# compile TOP from the testbench, the netlist copy in DIRECTORY and the kit models
compile() {
  local top=$1 directory=$2 include=$3
  local started=$SECONDS
  timeout "$compile_timeout" iverilog -g2012 -gspecify -s "$top" -I "$include" -o "$directory/$top.vvp" \
    "$here/$top.sv" "$directory/netlist.v" "${models[@]}" > "$directory/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -v -e "sorry: ifnone" -e "Timing checks are not supported" "$directory/compile.log" | tail -20
    [ $status -eq 124 ] && fail "iverilog timed out after $compile_timeout s"
    fail "iverilog exit $status, log in $directory/compile.log"
  fi
  echo "compiled $top in $((SECONDS - started)) s"
}

# run the simulation, then name the flop behind each failing chain position
simulate() {
  local top=$1 directory=$2 limit=$3 order=$4
  local started=$SECONDS
  timeout "$limit" vvp -n "$directory/$top.vvp" +sdf="$directory/flops.sdf" "${plusargs[@]}" > "$directory/sim.log" 2>&1
  local status=$?
  echo "simulated $top in $((SECONDS - started)) s"
  if [ -n "$order" ]; then
    awk 'NR == FNR { name[$1 " " $2] = $3; next }
         /^FAIL chain [0-9]+ position/ { key = $3 " " $5; sub(":", "", key); print $0 " (" name[key] ")"; next }
         { print }' "$order" "$directory/sim.log"
  else
    cat "$directory/sim.log"
  fi
  [ $status -eq 124 ] && fail "vvp timed out after $limit s"
  [ $status -eq 0 ] || fail "vvp exit $status"
  grep -q "^SDF" "$directory/sim.log" && fail "the delay file was not applied in full"
  return 0
}

case "$mode" in
  scan-shift)
    if [ -z "${BREAK:-}" ]; then
      chains trace "$netlist" "$run_dir" || fail "scan chain trace of $netlist"
      expected=$run_dir
      simulated=$run_dir
    else
      # BREAK=CHAIN:POSITION moves one SCD in a copy, which is traced and then simulated against the
      # chains of the intact netlist
      [[ "$BREAK" =~ ^([0-9]+):([0-9]+)$ ]] || fail "BREAK=$BREAK is not CHAIN:POSITION"
      expected=$run_dir/intact
      simulated=$run_dir/broken
      mkdir -p "$expected" "$simulated"
      chains trace "$netlist" "$expected" > "$expected/trace.log" ||
        { cat "$expected/trace.log"; fail "the intact netlist has scan chain failures of its own"; }
      chains break "$netlist" "$simulated/broken.v" --chain "${BASH_REMATCH[1]}" --position "${BASH_REMATCH[2]}" ||
        fail "could not break $netlist at $BREAK"
      chains trace "$simulated/broken.v" "$simulated"
      trace_status=$?
      netlist=$simulated/broken.v
    fi
    prepare "$netlist" "$simulated"
    compile scan_shift_tb "$simulated" "$expected"
    simulate scan_shift_tb "$simulated" "$shift_timeout" "$expected/chain_order.txt"
    failed=()
    [ "${trace_status:-0}" -ne 0 ] && failed+=("scan chain trace of $netlist")
    grep -q "^FAIL" "$simulated/sim.log" && failed+=("scan shift mismatches, log in $simulated/sim.log")
    if [ ${#failed[@]} -gt 0 ]; then
      message=$(printf '%s, ' "${failed[@]}")
      fail "${message%, }"
    fi
    grep -q "^scan shift: PASS" "$simulated/sim.log" || fail "no result line in $simulated/sim.log"
    echo "scan-shift: PASS"
    ;;

  four-state)
    # SKIP_RESET=core or fabric leaves that reset high, for the negative run
    case "${SKIP_RESET:-}" in
      "") ;;
      core|fabric) plusargs=(+skip_reset="$SKIP_RESET") ;;
      *) fail "SKIP_RESET=$SKIP_RESET is not core or fabric" ;;
    esac
    prepare "$netlist" "$run_dir"
    compile four_state_tb "$run_dir" "$run_dir"
    simulate four_state_tb "$run_dir" "$four_state_timeout" ""
    grep -q "^FAIL" "$run_dir/sim.log" && fail "unknown control outputs, log in $run_dir/sim.log"
    grep -q "^four state: PASS" "$run_dir/sim.log" || fail "no result line in $run_dir/sim.log"
    echo "four-state: PASS"
    ;;
esac
