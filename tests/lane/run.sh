#!/usr/bin/env bash
# lane unit bench in Verilator, built under build/lane unless LANE_BUILD names another folder
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${LANE_BUILD:-build/lane}/bench
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD \
  --top-module tb_kf_lane -Mdir "$build" -f tests/lane/files.f -j 4 > "$build/build.log"
"$build/Vtb_kf_lane" "$@"
