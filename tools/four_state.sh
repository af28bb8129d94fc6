#!/bin/sh
# Four-state run of a bench on Poppy: four_state.sh FILE_LIST TOP SEED LOG rtl|netlist
set -eu
list=$1
top=$2
seed=$3
log=$4
kind=${5:-rtl}

# A netlist runs from X with the cells' timing paths and checks off
options=""
if [ "$kind" = netlist ]; then
  options="-nospecify"
fi

poppy sim -f "$list" --top "$top" --seed "$seed" $options > "$log" 2>&1
