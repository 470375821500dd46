#!/usr/bin/env bash
# Synthesis of the whole design
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh
export TMPDIR=/tmp

# The field image adds the segment lanes, the segment check and 9 EBRs
image=${IMAGE:-golden}
case $image in
  golden) out=build/synth; overrides="" ;;
  field)  out=build/synth-field; overrides="-G FIELD_IMAGE=1" ;;
  *)      echo "synth: IMAGE must be golden or field, not $image"; exit 1 ;;
esac
mkdir -p $out
inputs=(flow/synth.ys flow/rtl_files.f $(cat flow/rtl_files.f) scripts/utilisation.py)

# With --current, only report whether the kept netlist matches the inputs
if [ "${1:-}" = "--current" ]; then
  stage_current $out/synth "${inputs[@]}" && [ -f $out/sl_top.json ]
  exit
fi

# skip when the inputs are unchanged
if stage_current $out/synth "${inputs[@]}" && [ -f $out/sl_top.json ]; then
  echo "synth: inputs unchanged, keeping $out/sl_top.json"
else
  echo "synth: running yosys for the $image image (log in $out/yosys.log)"
  rm -f $out/synth.stamp
  start=$(date +%s)
  # Read the primitives from the yosys library as sources, so their parameters are known
  primitives=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
  sed "s#build/synth/#$out/#g" flow/synth.ys > $out/synth.ys
  yosys -q -l $out/yosys.log \
    -p "read_slang --keep-hierarchy -D SYNTHESIS $primitives -f flow/rtl_files.f --top sl_top $overrides; script $out/synth.ys"
  echo "synth: yosys took $(( $(date +%s) - start )) s"
  stage_done $out/synth
fi

python3 scripts/utilisation.py $out/stat.json $out/sl_top.json | tee $out/utilisation.txt
