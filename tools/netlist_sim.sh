#!/bin/sh
out_dir=$1
top=$2
shift 2

# BUILD AND RUN
# Two states from a random start, so that no register waits on an unknown; the sources follow the top.
verilator --binary --timing --timescale 1ns/1ps --top-module "$top" --Mdir "$out_dir/obj" -o sim \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --build-jobs "${SIM_JOBS:-8}" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$@" > "$out_dir/build.log" 2>&1 || { tail -30 "$out_dir/build.log" ; exit 1 ; }
"$out_dir/obj/sim" +verilator+rand+reset+2 +verilator+seed+7
