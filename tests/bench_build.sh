#!/usr/bin/env bash
# Verilator build of the bench, for the project's own runs outside sign-off
#
# Builds the design and bench files of design.json, with the models of models/, into OUT/obj/bench.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:?usage: tests/bench_build.sh OUT [JOBS]}
jobs=${2:-4}

# Fail on a missing tool
for tool in verilator python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH BUILD FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"
rm -rf "${out:?}/obj"

# Take the sources from design.json
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')

# The build is compiled without optimization: one of its files takes over 20 minutes at -O1 and
# 3 minutes at -O0, and a workload run then takes about 15 seconds.
echo "bench build: $root into $out/obj"
if ! timeout 900 verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 --top-module wpe_tb --Mdir "$out/obj" --prefix Vbench \
    -o bench -Irtl -Itb -Imodel \
    models/*.sv "${sources[@]}" > "$out/build.log" 2>&1 \
  || ! timeout 1800 make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 \
    >> "$out/build.log" 2>&1 \
  || [[ ! -x $out/obj/bench ]]; then
  tail -n 20 "$out/build.log"
  echo "BENCH BUILD FAIL: the bench did not build, see $out/build.log"
  exit 1
fi
echo "bench build: $out/obj/bench"
