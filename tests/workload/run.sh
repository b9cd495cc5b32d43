#!/usr/bin/env bash
# Ingress rate of the workload run over many random streams
#
# Builds the bench of design.json with Verilator and runs its workload test once for each seed.
# Every stream must print BENCH PASS and an ingress_beat_pct of at least the target.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:?usage: tests/workload/run.sh OUT [STREAMS] [JOBS]}
streams=${2:-16}
jobs=${3:-4}
target=99.9

# Build the bench
tests/bench_build.sh "$out" "$jobs" || { echo "WORKLOAD FAIL: no bench"; exit 1; }
rm -f "$out"/stream_*.log
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run the streams, a few side by side
echo "workload: $streams streams, seeds 1 to $streams, $jobs at a time"
seq 1 "$streams" | xargs -P "$jobs" -I{} sh -c \
  "timeout 600 '$out/obj/bench' +verilator+seed+{} +test=workload +seed={} +period_ns=$period > '$out/stream_{}.log' 2>&1 || true"

# Judge every stream
failed=0
lowest=
for seed in $(seq 1 "$streams"); do
  log=$out/stream_$seed.log
  rate=$(awk '$1 == "FIGURE" && $2 == "ingress_beat_pct" { print $3 }' "$log")
  latency=$(awk '$1 == "FIGURE" && $2 == "commit_latency_max_cycles" { print $3 }' "$log")
  passed=$(grep -c '^BENCH PASS' "$log" || true)
  if [[ -z $rate || -z $latency ]]; then
    echo "FAIL  stream $seed: no figure in $log"
    failed=$((failed + 1))
    continue
  fi
  verdict=PASS
  if [[ $passed -ne 1 ]] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  fi
  if ! awk -v rate="$rate" -v target="$target" 'BEGIN { exit !(rate >= target) }'; then
    verdict=FAIL
  fi
  [[ $verdict == FAIL ]] && failed=$((failed + 1))
  echo "$verdict  stream $seed: ingress_beat_pct $rate, commit_latency_max_cycles $latency"
  if [[ -z $lowest ]] || awk -v rate="$rate" -v low="$lowest" 'BEGIN { exit !(rate < low) }'; then
    lowest=$rate
  fi
done
echo "workload: lowest ingress_beat_pct $lowest over $streams streams (target $target)"
if [[ $failed -ne 0 ]]; then
  echo "workload: $failed of $streams streams failed"
  exit 1
fi
echo "workload: $streams of $streams streams passed"
