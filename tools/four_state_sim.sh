#!/usr/bin/env bash
# Four-state simulation hook for tests/run_bench.sh --four-state tools/four_state_sim.sh
files=$1 top=$2 seed=$3 random_start=$4
shift 4
options=()
if [ "$random_start" = 1 ]; then
    options+=("--two-state=random:$seed" --two-state-module rcu_top)
fi
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --cache build/bench/four_state_cache "${options[@]}" "$@"
