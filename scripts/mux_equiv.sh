#!/bin/sh
# Equivalence of the clock mux output stage against a reference commit.
#   scripts/mux_equiv.sh [reference commit] [tree]
# The reference defaults to fcdf330 and the tree to the working tree. EQUIV_OUT names the run
# directory (build/mux_equiv).
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

reference=${1:-fcdf330}
tree=${2:-.}
out=${EQUIV_OUT:-build/mux_equiv}
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

git archive "$reference" rtl design.json | tar -x -C "$out/gold"
cp -r "$tree/rtl" "$tree/design.json" "$out/gate"

# rtl_equiv.sh pairs kit cells by name as black boxes, so it can't compare two different output
# cells. Here the combinational kit cells are read with their Liberty functions and the three
# gate outputs are cut from their gates to become inputs. clk_mc must then be the same function
# of them on both sides.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
functional=""
for family in AO INVBUF OA SIMPLE; do
  functional="$functional $(ls $kit/asap7sc7p5t_${family}_RVT_SS_nldm_*.lib*)"
done
sequential=$(ls $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)
read_design() {
  tree=$1
  echo "design -reset"
  for lib in $functional; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "read_liberty -lib $sequential"
  echo "read_slang -I $tree/rtl --top clock_mux $(jq -r '.files[]' "$tree/design.json" | sed "s|^|$tree/|" | tr '\n' ' ')"
  echo "hierarchy -top clock_mux"
  echo "proc"
  echo "flatten"
  echo "expose -input w:hi_gated w:lo_gated w:scan_gated"
  echo "delete o:hi_active o:lo_active"
  # the mux reset of older trees reaches only the cut gates' enables
  echo "delete -port i:rst_n"
  echo "opt_clean -purge"
  echo "select -assert-count 1 o:*"
  echo "rename clock_mux $2"
  echo "design -stash $2"
}

{
  read_design "$out/gold" gold
  read_design "$out/gate" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -make_outputs gold gate miter"
  echo "hierarchy -top miter"
  echo "sat -verify -prove trigger 0 -show-inputs -show-outputs miter"
} > "$out/equiv.ys"

if timeout 600 yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > "$out/yosys.out" 2>&1; then
  grep -h "SAT proof finished\|QED" "$out/equiv.log" | tail -n 2
  echo "mux_equiv: PASS against $reference"
else
  status=$?
  grep -h -A14 "SAT proof finished\|ERROR" "$out/equiv.log" | head -n 24
  echo "mux_equiv: FAIL against $reference (yosys exit $status)"
  exit 1
fi
