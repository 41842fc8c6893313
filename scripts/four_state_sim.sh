#!/usr/bin/env bash
# Four-state simulation of cbt in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

source=elaborated
design=design.json
inject=none
out=build/four_state
while [[ $# -gt 0 ]]; do
  case $1 in
    --source) source=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --inject) inject=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "four_state_sim: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FOUR_STATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:?PDK_ROOT must name the run-time kit copy}/ihp-sg13g2/libs.ref
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
for file in $sram_model $sram_core $cell_model $cell_primitives $cell_lib $sram_lib; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p $out
rm -f $out/cbt_elaborated.v $out/four_state.vvp $out/sim_$inject.log
[[ -f $design ]] || fail "missing $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files in $design"
for file in "${rtl[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# Design source
# Icarus rejects two constructs of the RTL (an enum assigned from a conditional of two enum constants, and a
# bit of a variable-indexed packed array inside a replication), so by default the RTL goes through the
# synthesis front end first. Processes become muxes and flops, which treat an unknown select no more kindly
# than the RTL does.
case $source in
  elaborated)
    cat > $out/elaborate.ys <<EOF
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang --top cbt --keep-hierarchy --ignore-assertions ${rtl[*]}
proc
bwmuxmap
check -assert
write_verilog -noattr $out/cbt_elaborated.v
EOF
    yosys -q -l $out/elaborate.log $out/elaborate.ys > /dev/null 2>&1 \
      || { tail -20 $out/elaborate.log; fail "yosys could not elaborate the RTL"; }
    design=($out/cbt_elaborated.v)
    ;;
  rtl)
    design=("${rtl[@]}")
    ;;
  *)
    fail "unknown source $source"
    ;;
esac

# Build
# The stdcell model's specify blocks draw a "sorry" per edge-sensitive ifnone path, which only concerns
# timing, so those lines are left out of the screen output.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $out/four_state.vvp \
  tb/four_state_tb.sv "${design[@]}" $sram_model $sram_core $cell_model $cell_primitives \
  > $out/iverilog.log 2>&1 || {
    grep -v 'ifnone with an edge-sensitive path' $out/iverilog.log | head -30
    fail "iverilog could not build the $source design"
  }

# Run
timeout 1800 vvp -n $out/four_state.vvp +inject=$inject > $out/sim_$inject.log 2>&1 || true
grep '^four_state:\|^FOUR_STATE' $out/sim_$inject.log || true
if grep -q '^FOUR_STATE FAIL' $out/sim_$inject.log; then
  exit 1
fi
grep -q '^FOUR_STATE PASS$' $out/sim_$inject.log || fail "no verdict in $out/sim_$inject.log"
