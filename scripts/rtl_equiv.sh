#!/bin/sh
# Equivalence of the RTL against a reference commit by register correspondence, at every register and output of
# yerres_sched outside the modules named in EQUIV_BLACKBOX. Exits non-zero unless every equivalence point is proven.
#   scripts/rtl_equiv.sh [reference commit] [tree]
# The reference defaults to fcdf330 and the tree, a directory holding rtl/ and design.json, to the
# working tree. EQUIV_OUT names the run directory (build/equiv).
#
# Scope: cdc_fifo is cut out on both sides by default, because the port-side FIFOs write their SRAM
# one fabric cycle later and read it ahead of the fabric's ready, so the design is not
# cycle-equivalent with the reference inside them. Each module named in EQUIV_BLACKBOX is replaced
# by its port list. Its inputs are kept as named nets, so every FIFO input is an equivalence point.
# Its outputs are left undriven and then made inputs of the design (setundef -expose), which
# equiv_make joins by name, so each is one free signal shared by both sides. Left undriven, they
# would read as unknown, which matches any value and proves every point behind them for nothing.
# The proof then covers every other unit and the top level. Nothing inside the FIFOs and
# none of their parameters is compared, and only the bench covers them. EQUIV_BLACKBOX= (empty)
# proves the whole design.
#
# reset_control is cut out as well, and the nets in EQUIV_TIE (its output fab_rst_mc_fab) are tied
# low in the tree under test before the proof. The controller side now takes the fabric reset from
# the clk_fab synchronizer, and its release comes back as fab_rst_mc_fab, which holds the clk_fab
# FIFO sides in reset and which the reference does not have. With it tied low the rest of the top
# level must match the reference exactly. The reset order itself is left to the bench.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

reference=${1:-fcdf330}
tree=${2:-.}
out=${EQUIV_OUT:-build/equiv}
boxes=${EQUIV_BLACKBOX-cdc_fifo reset_control}
ties=${EQUIV_TIE-u_reset_control.fab_rst_mc_fab}
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

# both sides are copied first, so that an edit during the run can't reach the proof
git archive "$reference" rtl design.json | tar -x -C "$out/gold"
cp -r "$tree/rtl" "$tree/design.json" "$out/gate"

# each cut module keeps its own side's header, so that both sides' parameters elaborate
for side in gold gate; do
  for box in $boxes; do
    file=$out/$side/rtl/$box.sv
    if ! grep -q "^module $box" "$file"; then
      echo "rtl_equiv: FAIL, $file does not hold module $box"
      exit 1
    fi
    sed -n "/^module $box/,/^);/p" "$file" | sed -e 's/^\( *\)input /\1(* keep *) input /' \
      -e 's/^\( *\)output logic /\1output wire /' > "$file.stub"
    echo "endmodule" >> "$file.stub"
    mv "$file.stub" "$file"
  done
done

# sources in design.json order. The kit cells that the RTL instantiates (clock gates, clock mux
# gates, synchronizer flops, payload macros) are black boxes from their Liberty views, identical in
# both designs, so equiv_make pairs them by name and proves their inputs.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cells=""
for family in AO INVBUF OA SEQ SIMPLE; do
  cells="$cells $(ls $kit/asap7sc7p5t_${family}_RVT_SS_nldm_*.lib*)"
done
cells="$cells $kit/fakeregfile_32x46.lib $kit/fakeregfile_64x64.lib"
sources() {
  tree=$1
  jq -r '.files[]' "$tree/design.json" | sed "s|^|$tree/|" | tr '\n' ' '
}
read_design() {
  tree=$1
  for lib in $cells; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang -I $tree/rtl --top yerres_sched $(sources "$tree")"
  echo "hierarchy -top yerres_sched"
  echo "proc"
  echo "flatten"
  if [ "$2" = gate ]; then
    for net in $ties; do
      echo "cd yerres_sched"
      echo "connect -set $net 1'b0"
      echo "cd .."
    done
  fi
  echo "setundef -undriven -expose -undef"
  echo "opt_clean"
  echo "rename yerres_sched $2"
  echo "design -stash $2"
}

cat > "$out/equiv.ys" <<EOF
$(read_design "$out/gold" gold)
$(read_design "$out/gate" gate)
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -short
equiv_simple
equiv_status -assert
EOF

# Each point is proven on its cone back to the registers and ports, which are paired by name, so
# one cycle of every next-state function is compared. A register without a namesake leaves its
# consumers unproven. From equal register contents the equality carries over every later cycle,
# so no induction is run. equiv_simple -short settles most points on small cones and the full
# cone takes the rest. An unproven point ends yosys with an error and a time-out counts as
# unproven, so the exit status carries the result.
if timeout 1800 yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > "$out/yosys.out" 2>&1; then
  grep -h "Found [0-9]* \$equiv cells\|Of those cells" "$out/equiv.log" | tail -n 2
  echo "rtl_equiv: PASS against $reference${boxes:+, cut out: $boxes}${ties:+, tied low: $ties}"
else
  status=$?
  grep -h "Found [0-9]* \$equiv cells\|Of those cells\|Unproven \$equiv\|ERROR" "$out/equiv.log" | head -n 20
  echo "rtl_equiv: FAIL against $reference${boxes:+, cut out: $boxes}${ties:+, tied low: $ties} (yosys exit $status)"
  exit 1
fi
