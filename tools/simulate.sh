#!/bin/bash
# Simulation in Poppy
set -euo pipefail

if ! command -v poppy > /dev/null; then
  echo "simulate: poppy is not on PATH"
  exit 127
fi

# Map the project's options to Poppy's
threads=${THREADS:-4}
arguments=(--threads "$threads" --build-threads "$threads")
top=
sources=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) arguments+=(--top "$2"); top=$2; shift 2 ;;
    --timescale) arguments+=(--timescale "$2"); shift 2 ;;
    --gates) arguments+=(-nospecify); shift ;;
    --dump) arguments+=(-vcd "$2"); shift 2 ;;
    --seed) arguments+=(--seed "$2"); shift 2 ;;
    -f) arguments+=(-f "$2"); sources=$((sources + $(wc -l < "$2"))); shift 2 ;;
    -*) echo "simulate: unknown option $1"; exit 2 ;;
    +*) arguments+=("$1"); shift ;;
    *) arguments+=("$1"); sources=$((sources + 1)); shift ;;
  esac
done

# Compile and run in one call, in four states; $error and failed assertions exit 1
echo "simulate: $(poppy --version), top ${top:-none}, $sources sources"
exec poppy sim "${arguments[@]}"
