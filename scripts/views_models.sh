#!/bin/bash
# late and early timing models of one corner, fitted to the flat block
set -euo pipefail
corner=$1
views=$2
odb=$3
spef=$4
threads=$5
scratch=$views/fit_$corner
rm -rf "$scratch"
mkdir -p "$scratch"

# the model writer's output
mv "$views/bbf_$corner.lib" "$scratch/written.lib"
cp "$scratch/written.lib" "$scratch/late_0.lib"
sed "1s/^library (bbf_$corner)/library (bbf_${corner}_min)/" "$scratch/written.lib" > "$scratch/early_0.lib"

BBF_SIDE=flat BBF_CORNER=$corner BBF_SCRATCH=$scratch BBF_ODB=$odb BBF_SPEF=$spef \
  BBF_PORT_SLACKS=$scratch/flat.txt \
  openroad -no_init -exit -threads "$threads" scripts/views_calibrate.tcl > "$scratch/flat.log" 2>&1 \
  || { tail -20 "$scratch/flat.log"; exit 1; }

# The writer ignores set_timing_derate, so each round times the models in the
# chip's constraints and moves every arc by its difference from the flat block.
for round in 1 2 3 4; do
  previous=$((round - 1))
  BBF_SIDE=view BBF_CORNER=$corner BBF_SCRATCH=$scratch BBF_LEF=$views/bbf.lef \
    BBF_LATE=$scratch/late_$previous.lib BBF_EARLY=$scratch/early_$previous.lib \
    BBF_PORT_SLACKS=$scratch/view_$previous.txt \
    openroad -no_init -exit -threads "$threads" scripts/views_calibrate.tcl > "$scratch/view_$previous.log" 2>&1 \
    || { tail -20 "$scratch/view_$previous.log"; exit 1; }
  status=0
  python3 scripts/views_calibrate.py constraints/bbf_ports.tcl "$scratch/flat.txt" "$scratch/view_$previous.txt" \
    "$scratch/late_$previous.lib" "$scratch/early_$previous.lib" "$scratch/late_$round.lib" "$scratch/early_$round.lib" \
    --early-library "bbf_${corner}_min" || status=$?
  if [ $status -eq 0 ]; then
    cp "$scratch/late_$round.lib" "$views/bbf_$corner.lib"
    cp "$scratch/early_$round.lib" "$views/bbf_${corner}_min.lib"
    echo "views_models: $corner fitted after $previous rounds"
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit 1
  fi
done
echo "views_models: $corner models still differ from the flat block after four rounds" >&2
exit 1
