#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FIFO_OUT:-build/fifo_bench}
dut_root=${DUT_ROOT:-.}
seeds=${FIFO_SEEDS:-1 2 3 4 5 6}
modes=${FIFO_MODES:-func_hi func_lo same fast_mc}
mkdir -p "$out"

kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
fifo_file=${FIFO_FILE:-$dut_root/rtl/cdc_fifo.sv}

# unknown values are randomized, so a word read from an unknown macro output or an unwritten
# slot does not match the scoreboard
nice -n 10 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module cdc_fifo_tb -Mdir "$out/obj" -j 2 -O2 \
  rtl/yerres_pkg.sv "$fifo_file" rtl/sram_32x46.sv rtl/sync_cell.sv sim/fakeregfile_32x46.sv \
  "$kit_cells/dff.v" "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/bench_log.sv tb/clock_source.sv tb/fifo_traffic.sv tb/fifo_scoreboard.sv tb/cdc_fifo_tb.sv \
  > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  echo "fifo bench build failed"
  exit 1
}

status=0
runs=0
failed=0
for mode in $modes; do
  case $mode in
    func_hi) clocks="+fab_half_ps=500 +mc_half_ps=625" ;;
    func_lo) clocks="+fab_half_ps=500 +mc_half_ps=1250" ;;
    same) clocks="+fab_half_ps=500 +mc_half_ps=500" ;;
    fast_mc) clocks="+fab_half_ps=500 +mc_half_ps=310" ;;
    *) echo "unknown clock mode $mode"; exit 1 ;;
  esac
  for seed in $seeds; do
    log=$out/$mode-$seed.log
    start=$(date +%s.%N)
    timeout 60 nice -n 10 "$out/obj/Vcdc_fifo_tb" $clocks +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      ${FIFO_ARGS:-} > "$log" 2>&1 || true
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    runs=$((runs + 1))
    last=$(grep -v -e '^$' -e '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf '%-8s %3s  pass  %5.2f s\n' "$mode" "$seed" "$seconds"
    else
      printf '%-8s %3s  FAIL  %5.2f s  %s\n' "$mode" "$seed" "$seconds" "$(grep -m1 -B1 'BENCH FAIL' "$log" | head -n 1)"
      failed=$((failed + 1))
      status=1
    fi
  done
done
echo "fifo bench: $failed of $runs runs failed"
exit $status
