#!/usr/bin/env bash
# Golden and field images in one flash file
set -euo pipefail
cd "$(dirname "$0")/.."
seed=${SEED:-3}

# Build both images with the committed seed. Each stage is skipped when its inputs are unchanged,
# so after make pnr-seeds only the field image is placed here.
IMAGE=field flow/synth.sh
IMAGE=field flow/pnr.sh "$seed"
flow/pnr.sh "$seed"
golden=build/pnr/seed$seed/sl_top.bit
field=build/pnr-field/seed$seed/sl_top.bit
for image in $golden $field; do
  [ -f $image ] || { echo "images: $image missing"; exit 1; }
done

# assemble the flash file and read both images and the jump back
out=build/images
mkdir -p $out
python3 scripts/flash_image.py assemble --field $field --golden $golden -o $out/flash.bin
python3 scripts/flash_image.py check $out/flash.bin --field $field --golden $golden
echo "images: flash file $out/flash.bin checked"
