#!/usr/bin/env bash
# ===========================================================================
# netlist.sh : last netlist that the flow wrote for one level
# ===========================================================================
# Usage: netlist.sh BUILD LEVEL OUT [BLOCK_LEF...]
# Prints the routed netlist if there is one, else a netlist written from the
# placed DEF into OUT, else the synthesized netlist. Nothing of the flow is
# rebuilt, so a missing file is an error of the caller's check.
set -uo pipefail

build=$1
level=$2
out=$3
shift 3
block_lefs="$*"
layout=$build/$level/layout

if [ -f "$layout/final.v" ]; then
  echo "$layout/final.v"
  exit 0
fi

if [ -f "$layout/placed.def" ]; then
  netlist=$out/placed.v
  stale=0
  [ -f "$netlist" ] || stale=1
  for input in "$layout/placed.def" $block_lefs; do
    [ -f "$input" ] || { echo "netlist.sh: missing $input" >&2; exit 1; }
    [ "$input" -nt "$netlist" ] && stale=1
  done
  if [ $stale -eq 1 ]; then
    mkdir -p "$out"
    DEF=$layout/placed.def NETLIST=$netlist.part BLOCK_LEFS="$block_lefs" \
      taskset -c "${CPUS:-12-13}" ${OPENROAD:-openroad} -exit -no_init -threads 2 \
      "$(dirname "$0")/def_netlist.tcl" > "$out/placed_netlist.log" 2>&1 \
      || { tail -20 "$out/placed_netlist.log" >&2; exit 1; }
    mv "$netlist.part" "$netlist"
  fi
  echo "$netlist"
  exit 0
fi

if [ -f "$build/$level/synth/synth.v" ]; then
  echo "$build/$level/synth/synth.v"
  exit 0
fi

echo "netlist.sh: no netlist of $level under $build" >&2
exit 1
