#!/bin/sh
# Four-state simulation
# Arguments: the file list, the top module and a work folder for the simulator's own files.
set -eu
files=$1
top=$2
work=$3
mkdir -p "$work"
exec "${SIM_EXE:-poppy}" sim -f "$files" --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 \
  --cache "$work/cache"
