#!/bin/bash
# whether write_timing_model carries set_timing_derate into the model
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/views/writer_derate}
mkdir -p "$out"
for derate in 0 1; do
  BBF_SIDE=flat BBF_DERATE=$derate BBF_OUT=$out sta -no_init -exit tests/views/writer_derate.tcl | grep '^writer_derate:'
done
for derate in 0 1; do
  BBF_SIDE=view BBF_DERATE=$derate BBF_OUT=$out sta -no_init -exit tests/views/writer_derate.tcl | grep '^writer_derate:'
done
if cmp -s "$out/model_0.lib" "$out/model_1.lib"; then
  echo "writer_derate: the models written with and without the derate are the same"
else
  echo "writer_derate: the models written with and without the derate differ"
  diff "$out/model_0.lib" "$out/model_1.lib" | head -20
fi
