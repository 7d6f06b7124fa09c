#!/usr/bin/env bash
# ==============================================================================
# check_memory.sh: memory and swap ahead of a large step
# ==============================================================================

# Usage: check_memory.sh NEED_GB [STEP]
# Stops with status 1 when the machine's memory and swap together, or the part
# of them that is free now, fall short of the step's need.
need_gb=$1
step=${2:-this step}

if ! [[ $need_gb =~ ^[0-9]+$ ]]; then
  echo "check_memory: the need must be a whole number of GB, not '$need_gb'" >&2
  exit 2
fi

# Sizes in kB from /proc/meminfo
declare -A meminfo
while read -r name value unit; do
  meminfo[${name%:}]=$value
done < /proc/meminfo

for name in MemTotal MemAvailable SwapTotal SwapFree; do
  if ! [[ ${meminfo[$name]} =~ ^[0-9]+$ ]]; then
    echo "check_memory: /proc/meminfo has no $name" >&2
    exit 2
  fi
done

total_gb=$(( (meminfo[MemTotal] + meminfo[SwapTotal]) / 1048576 ))
free_gb=$(( (meminfo[MemAvailable] + meminfo[SwapFree]) / 1048576 ))

if (( total_gb < need_gb )); then
  echo "check_memory: $step needs about $need_gb GB, but memory and swap total only $total_gb GB. Stopped." >&2
  exit 1
fi
if (( free_gb < need_gb )); then
  echo "check_memory: $step needs about $need_gb GB, but only $free_gb GB of memory and swap are free now. Stopped." >&2
  exit 1
fi
echo "check_memory: $step needs about $need_gb GB, $free_gb GB free of $total_gb GB"
