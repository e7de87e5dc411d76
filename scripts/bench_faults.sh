#!/bin/sh
# the block bench on copies of the RTL with one fault each (tests/cases/bench_faults): each fault
# names its file and the bench runs that must fail on it, and the script passes only if the fault
# applies to the current RTL and every named run fails
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

tree=${BENCH_FAULTS_TREE:-build/bench_faults}
faults=${BENCH_FAULTS:-tests/cases/bench_faults}
rm -rf "$tree"
mkdir -p "$tree"

status=0
copies=0
for fault in "$faults"/*.sed; do
  [ -e "$fault" ] || continue
  name=$(basename "$fault" .sed)
  copies=$((copies + 1))
  file=$(sed -n 's/^# file: *//p' "$fault" | head -n 1)
  runs=$(sed -n 's/^# runs: *//p' "$fault" | head -n 1)
  if [ -z "$file" ] || [ -z "$runs" ] || [ ! -f "$file" ]; then
    echo "$name: FAIL, the fault names no file of the RTL or no runs"
    status=1
    continue
  fi
  copy=$tree/$name
  mkdir -p "$copy/tree"
  cp -r rtl sim "$copy/tree/"
  sed -f "$fault" "$file" > "$copy/tree/$file"
  if cmp -s "$file" "$copy/tree/$file"; then
    echo "$name: FAIL, the fault does not apply to $file"
    status=1
    continue
  fi
  # run_bench.sh keeps its objects and logs under build/bench
  DUT_ROOT=$copy/tree BENCH_OBJ=fault_$name scripts/run_bench.sh $runs > "$copy/bench.log" 2>&1
  named=0
  failed=0
  for run in $runs; do
    named=$((named + 1))
    line=$(grep "^$run  *\(pass\|FAIL\) " "$copy/bench.log" | tail -n 1)
    case "$line" in
      *" FAIL "*) failed=$((failed + 1)); echo "$name: $run fails: $(echo "$line" | sed 's/^.* s  //')" ;;
      *" pass "*) echo "$name: $run passes" ;;
      *) echo "$name: $run did not run ($copy/bench.log)" ;;
    esac
  done
  if [ "$failed" -ne "$named" ]; then
    echo "$name: FAIL, $((named - failed)) of $named named runs do not fail"
    status=1
  fi
done

if [ "$copies" -eq 0 ]; then
  echo "bench-faults: FAIL, no faults in $faults"
  exit 1
fi
if [ $status = 0 ]; then
  echo "bench-faults: PASS, every named run fails on each of the $copies faulty copies"
else
  echo "bench-faults: FAIL"
fi
exit $status
