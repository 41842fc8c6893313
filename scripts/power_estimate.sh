#!/bin/sh
# Power estimate of a placed or routed cbt database from a netlist simulation of the workload
set -eu
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --db FILE [--spef FILE] [--out DIR] [--sim-from DIR] [--cases DIR]" >&2
  exit 2
}

db=
spef=
out=build/power_estimate/estimate
sim_from=
cases=tests/cases
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --sim-from) sim_from=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) usage ;;
  esac
done
kit=${PDK_ROOT:-build/pdk}/ihp-sg13g2/libs.ref
cells_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/ihp-sg13g2}
export PROJECT_SDC=${PROJECT_SDC:-flow/cbt.sdc}

fail() {
  echo "power_estimate: FAIL, $*"
  exit 1
}

[ -n "$db" ] || usage
for file in "$db" "$cells_lib" "$sram_lib" "$sram_model" "$sram_core" "$PROJECT_SDC" "$PLATFORM_DIR/setRC.tcl" \
  $cases/workload/samples.hex $cases/workload/commands.hex $cases/workload/expect.hex ${spef:+"$spef"}; do
  [ -s "$file" ] || fail "missing or empty $file"
done
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p "$out"
rm -f "$out/estimate.txt" "$out/power.log" "$out/instances.tsv" "$out/registers.tsv"
start=$(date +%s)

# Netlist
# Fill, decap and antenna cells carry no logic and only slow the build, so the simulation leaves them out.
cat > "$out/write_netlist.tcl" <<EOF
read_db $db
write_verilog $out/cbt_netlist.v
EOF
openroad -no_init -no_splash -exit -threads 4 -log "$out/write_netlist.log" "$out/write_netlist.tcl" \
  > /dev/null 2>&1 || fail "openroad could not write the netlist (see $out/write_netlist.log)"
grep -vE '^ sg13g2_(fill|decap)_[0-9]+ \S+ \(\);$|^ sg13g2_antennanp ' "$out/cbt_netlist.v" > "$out/sim_netlist.v"
checksum=$(sha256sum < "$out/sim_netlist.v" | cut -c1-64)
echo "power_estimate: netlist of $db written, $(($(date +%s) - start)) s"

# Simulation
# A run on the same netlist, with only other parasitics, can take the activity of an earlier run.
sim=$out/sim
if [ -n "$sim_from" ]; then
  [ "$(cat "$sim_from/sim/netlist.sha256" 2>/dev/null)" = "$checksum" ] \
    || fail "$sim_from/sim was simulated on another netlist"
  sim=$sim_from/sim
  echo "power_estimate: activity taken from $sim"
else
  rm -rf "$sim"
  mkdir -p "$sim"
  yosys -q -l "$sim/cells.log" -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $sim/cells.v" \
    || fail "yosys could not read the Liberty models"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --timescale 1ns/1ps --trace-saif --trace-underscore --trace-depth 3 --top-module power_dump \
    -Mdir "$sim/obj" -o power_sim tests/power/power_dump.sv tb/clock_gate_model.sv tb/cbt_tb.sv "$out/sim_netlist.v" "$sim/cells.v" \
    "$sram_model" "$sram_core" > "$sim/verilator.log" 2>&1 \
    || { tail -20 "$sim/verilator.log"; fail "verilator could not build the netlist"; }
  echo "power_estimate: simulation built, $(($(date +%s) - start)) s"
  status=0
  "$sim/obj/power_sim" +test=workload +cases=$cases +saif="$sim/activity.saif" > "$sim/sim.log" 2>&1 || status=$?
  grep -E '^(FIGURE|BENCH|POWER_DUMP)' "$sim/sim.log" || true
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$sim/sim.log" || grep -q 'BENCH FAIL\|%Error' "$sim/sim.log"; then
    fail "the workload did not finish on the netlist (exit status $status, see $sim/sim.log)"
  fi
  [ -s "$sim/activity.saif" ] || fail "the simulation wrote no activity"
  python3 scripts/power_table.py activity --saif "$sim/activity.saif" --out "$sim/activity.tsv" \
    --duration "$sim/duration_ns.txt" || fail "activity not usable"
  echo "$checksum" > "$sim/netlist.sha256"
  echo "power_estimate: workload simulated, $(($(date +%s) - start)) s"
fi

# Power
POWER_DB=$db POWER_SPEF=$spef POWER_ACTIVITY=$sim/activity.tsv POWER_OUT=$out POWER_CELLS_LIB=$cells_lib \
POWER_SRAM_LIB=$sram_lib openroad -no_init -no_splash -exit -threads 4 -log "$out/power.log" \
  scripts/power_estimate.tcl > /dev/null 2>&1 || { tail -3 "$out/power.log"; fail "openroad power run (see $out/power.log)"; }
grep '^POWER ' "$out/power.log" | grep -v '^POWER no activity\|^POWER off '
grep -q '^POWER done' "$out/power.log" || fail "the power run stopped early (see $out/power.log)"
missing=$(sed -n 's/^POWER nets without activity \([0-9]*\)$/\1/p' "$out/power.log")
[ "$missing" = 0 ] || { grep '^POWER no activity' "$out/power.log"; fail "${missing:-an unknown number of} nets without activity"; }
off=$(sed -n 's/^POWER pins checked [0-9]*, \([0-9]*\) off .*/\1/p' "$out/power.log")
[ "$off" = 0 ] || { grep '^POWER off ' "$out/power.log"; fail "${off:-an unknown number of} pins timed off their net's activity"; }

python3 scripts/power_table.py estimate --instances "$out/instances.tsv" --registers "$out/registers.tsv" \
  --saif "$sim/activity.saif" > "$out/estimate.txt" || { cat "$out/estimate.txt"; fail "tables"; }
cat "$out/estimate.txt"
echo "power_estimate: $(($(date +%s) - start)) s"
