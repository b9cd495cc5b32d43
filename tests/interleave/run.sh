#!/usr/bin/env bash
# Interleaved messages at the delivered slot count
#
# Runs the bench's interleave probe for packet sizes with messages aligned to a window and at
# random offsets, each over several seeds, and prints the bursts against the windows and the beats
# accepted a cycle. It judges nothing but that every run completes and prints its figures.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:?usage: tests/interleave/run.sh OUT [SEEDS] [JOBS]}
seeds=${2:-4}
jobs=${3:-4}
aligned_sizes="256 512 768 960 1024 1536 2048"
random_sizes="256 480 512 768 960 1024 1536 2048"

tests/bench_build.sh "$out" "$jobs" || { echo "INTERLEAVE FAIL: no bench"; exit 1; }
rm -f "$out"/run_*.log "$out/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# List the runs: aligned flag, size, seed
for size in $aligned_sizes; do
  for seed in $(seq 1 "$seeds"); do echo "1 $size $seed"; done
done > "$out/runs.txt"
for size in $random_sizes; do
  for seed in $(seq 1 "$seeds"); do echo "0 $size $seed"; done
done >> "$out/runs.txt"

echo "interleave: $(wc -l < "$out/runs.txt") runs, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c \
  "timeout 600 '$out/obj/bench' +verilator+seed+\$2 +test=interleave +seed=\$2 +packet=\$1 +aligned=\$0 \
     +period_ns=$period > \"$out/run_\$0_\$1_\$2.log\" 2>&1 || true" < "$out/runs.txt"

# Gather the figures
failed=0
printf '%-8s %-8s %-5s %-22s %s\n' aligned packet seed bursts/windows beats_a_cycle
while read -r aligned size seed; do
  log=$out/run_${aligned}_${size}_${seed}.log
  line=$(grep '^interleave: bursts' "$log" || true)
  if [[ -z $line ]] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL  aligned $aligned, $size bytes, seed $seed: no result in $log"
    failed=$((failed + 1))
    continue
  fi
  read -r bursts windows rate < <(echo "$line" | awk '{ gsub(",", ""); print $3, $6, $(NF-3) }')
  printf '%-8s %-8s %-5s %-22s %s\n' "$aligned" "$size" "$seed" "$bursts/$windows" "$rate"
done < "$out/runs.txt"
if [[ $failed -ne 0 ]]; then
  echo "interleave: $failed runs gave no result"
  exit 1
fi
echo "interleave: every run gave its figures"
