#!/usr/bin/env bash
# Release 1.3 against release 2.0 in Icarus
# usage: tests/cosim/run_cosim.sh OLD_RTL NEW_RTL BUILD SEED:TRAFFIC:CYCLES...   (TRAFFIC is mixed or fill)

set -uo pipefail

if [ "$#" -lt 4 ]; then
  echo "COSIM FAIL: usage: run_cosim.sh OLD_RTL NEW_RTL BUILD SEED:TRAFFIC:CYCLES..."
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
old_rtl=$1
new_rtl=$2
build=$3
shift 3
runs=("$@")
jobs=${COSIM_JOBS:-4}
run_timeout=${COSIM_TIMEOUT:-600}
python=${PYTHON:-python3}
start=$(date +%s)

fail() {
  echo "COSIM FAIL: $*"
  exit 1
}

# Check the tools and both sources
for tool in iverilog vvp timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for folder in "$old_rtl" "$new_rtl"; do
  [ -f "$folder/nadir_emt.sv" ] || fail "no nadir_emt.sv in $folder"
done

# Both releases share one package, so it must not differ
cmp -s "$old_rtl/nadir_pkg.sv" "$new_rtl/nadir_pkg.sv" || fail "nadir_pkg.sv differs between the releases"

# Copy release 1.3 with every module prefixed
mkdir -p "$build"
rm -rf "$build/r13" "$build"/*.vvp "$build"/*.log
"$python" "$root/tests/cosim/prefix_modules.py" "$old_rtl" "$build/r13" --prefix r13_ || fail "prefixing release 1.3"

# Macro models, packages first
models=("$root/sim/sram_fault_pkg.sv")
for file in "$root"/sim/*.sv; do
  [ "$file" = "$root/sim/sram_fault_pkg.sv" ] || models+=("$file")
done
old_files=()
new_files=()
for file in "$build"/r13/*.sv; do
  [ "$(basename "$file")" = nadir_pkg.sv ] || old_files+=("$file")
done
for file in "$new_rtl"/*.sv; do
  [ "$(basename "$file")" = nadir_pkg.sv ] || new_files+=("$file")
done

# Elaborate release 1.3 alone, so that an instance left without its prefix cannot bind to release 2.0
echo "cosim: elaborating the prefixed release 1.3 alone"
iverilog -g2012 -o "$build/r13_alone.vvp" -s r13_nadir_emt "${models[@]}" "$new_rtl/nadir_pkg.sv" \
  "${old_files[@]}" > "$build/r13_alone.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/r13_alone.log" | head -20
  fail "compile of the prefixed release 1.3"
}

# Build both releases side by side
echo "cosim: compiling ${#old_files[@]} files of release 1.3 from $old_rtl and ${#new_files[@]} of release 2.0 from $new_rtl"
iverilog -g2012 -o "$build/cosim.vvp" -s cosim_tb "${models[@]}" "$new_rtl/nadir_pkg.sv" \
  "${old_files[@]}" "${new_files[@]}" "$root/tests/cosim/cosim_tb.sv" > "$build/compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "compile"
}

# Run the seeds, at most $jobs at a time
run_one() {
  local seed=$1 traffic=$2 cycles=$3 log=$4 option=""
  [ "$traffic" = fill ] && option=+fill
  local begin
  begin=$(date +%s)
  timeout "$run_timeout" vvp -n "$build/cosim.vvp" +seed="$seed" +cycles="$cycles" $option > "$log" 2>&1
  echo "rc $? seconds $(( $(date +%s) - begin ))" >> "$log"
}

logs=()
for run in "${runs[@]}"; do
  IFS=: read -r seed traffic cycles <<< "$run"
  case "$traffic" in
    mixed | fill) ;;
    *) fail "run $run: traffic must be mixed or fill" ;;
  esac
  [[ "$seed" =~ ^[0-9]+$ && "$cycles" =~ ^[0-9]+$ ]] || fail "run $run: seed and cycles must be numbers"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  log="$build/seed${seed}_${traffic}.log"
  logs+=("$log")
  echo "cosim: starting seed $seed, $traffic traffic, $cycles core cycles"
  run_one "$seed" "$traffic" "$cycles" "$log" &
done
wait

# Judge each run by its own lines
failed=0
total_cycles=0
for log in "${logs[@]}"; do
  name=$(basename "$log" .log)
  reached=$(sed -n 's/^cosim: reached \([0-9]*\) of \([0-9]*\) core cycles$/\1 \2/p' "$log")
  seconds=$(sed -n 's/^rc [0-9]* seconds \([0-9]*\)$/\1/p' "$log")
  verdict=$(grep -E '^COSIM (PASS|FAIL)' "$log" | head -1)
  grep -E '^\[.*MISMATCH' "$log" | head -3
  if [ -z "$verdict" ]; then
    echo "cosim: $name FAIL, no verdict ($(tail -1 "$log"))"
    failed=1
    continue
  fi
  echo "cosim: $name, ${reached/ / of } core cycles, ${seconds}s: $verdict"
  read -r done_cycles wanted_cycles <<< "$reached"
  if [[ "$verdict" != "COSIM PASS"* || "$done_cycles" != "$wanted_cycles" ]]; then
    failed=1
  else
    total_cycles=$(( total_cycles + done_cycles ))
  fi
done

elapsed=$(( $(date +%s) - start ))
if [ "$failed" -ne 0 ]; then
  echo "COSIM FAIL: a run differed or did not finish, logs in $build ($elapsed s)"
  exit 1
fi
echo "COSIM PASS: ${#logs[@]} runs, $total_cycles core cycles, every port equal in every compared cycle ($elapsed s)"
