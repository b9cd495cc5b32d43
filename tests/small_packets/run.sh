#!/usr/bin/env bash
# Small-packet ingress rate
#
# Runs the bench's small_packets probe for each row of the specification's table of small
# packets over several seeds, and prints the beats accepted as a percentage of cycles. It judges
# nothing but that every run completes and prints its figure.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:?usage: tests/small_packets/run.sh OUT [SEEDS] [JOBS] [QPS]}
seeds=${2:-4}
jobs=${3:-4}
qps=${4:-1}
rows="4:510 36:496 64:480 4:200"

tests/bench_build.sh "$out" "$jobs" || { echo "SMALL PACKETS FAIL: no bench"; exit 1; }
rm -f "$out"/run_*.log "$out/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# List the runs: size, offset, seed
for row in $rows; do
  for seed in $(seq 1 "$seeds"); do echo "${row%:*} ${row#*:} $seed"; done
done > "$out/runs.txt"

echo "small_packets: $(wc -l < "$out/runs.txt") runs with $qps QPs, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c \
  "timeout 600 '$out/obj/bench' +verilator+seed+\$2 +test=small_packets +seed=\$2 +packet=\$0 +offset=\$1 \
     +qps=$qps +period_ns=$period > \"$out/run_\$0_\$1_\$2.log\" 2>&1 || true" < "$out/runs.txt"

# Gather the figures
failed=0
printf '%-8s %-8s %-5s %s\n' packet offset seed beats_pct
while read -r size offset seed; do
  log=$out/run_${size}_${offset}_${seed}.log
  rate=$(awk '/^small_packets: beats accepted in/ { sub("%", "", $5); print $5 }' "$log")
  if [[ -z $rate ]] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL  $size bytes at offset $offset, seed $seed: no result in $log"
    failed=$((failed + 1))
    continue
  fi
  printf '%-8s %-8s %-5s %s\n' "$size" "$offset" "$seed" "$rate"
done < "$out/runs.txt"

# Print the range of each row
echo "small_packets: range over seeds 1 to $seeds"
for row in $rows; do
  cat "$out"/run_"${row%:*}"_"${row#*:}"_*.log \
    | awk -v row="${row%:*} bytes at offset ${row#*:}" '
        /^small_packets: beats accepted in/ { sub("%", "", $5); rate = $5 + 0
                                               if (n == 0 || rate < low) low = rate
                                               if (n == 0 || rate > high) high = rate
                                               n++ }
        END { if (n > 0) printf "  %-24s %6.2f to %6.2f%% (%d runs)\n", row, low, high, n }'
done
if [[ $failed -ne 0 ]]; then
  echo "small_packets: $failed runs gave no result"
  exit 1
fi
echo "small_packets: every run gave its figure"
