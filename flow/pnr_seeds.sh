#!/usr/bin/env bash
# Place and route with several seeds side by side
#
# Usage: flow/pnr_seeds.sh SEED...  (SEED in the environment names the committed seed, 1 by default)
set -uo pipefail
cd "$(dirname "$0")/.."
committed=${SEED:-1}
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 4)
if [[ " ${seeds[*]} " != *" $committed "* ]]; then
  echo "pnr_seeds: the committed seed $committed is not among ${seeds[*]}"
  exit 1
fi

# the golden image by default, IMAGE=field for the field image
case ${IMAGE:-golden} in
  golden) base=build/pnr ;;
  field)  base=build/pnr-field ;;
  *)      echo "pnr_seeds: IMAGE must be golden or field, not $IMAGE"; exit 1 ;;
esac

# start one nextpnr per seed, since nextpnr uses one core
declare -A runs
for seed in "${seeds[@]}"; do
  mkdir -p $base/seed$seed
  flow/pnr.sh "$seed" > $base/seed$seed/pnr.out 2>&1 &
  runs[$seed]=$!
  echo "pnr_seeds: seed $seed started"
done

# report every seed, passed or not
table=$base/seeds.txt
printf "%-5s %-10s %-6s %-44s %s\n" Seed Result Hold Crossings Clocks > $table
others=0
committed_passed=0
for seed in "${seeds[@]}"; do
  wait "${runs[$seed]}"
  status=$?
  out=$base/seed$seed
  echo "pnr_seeds: seed $seed exit $status"
  grep -E "MISSED|met$|^hold|^timing:|^cdc:" $out/pnr.out | sed "s/^/  seed $seed: /"
  hold=$(sed -n 's/^hold: \([0-9]*\) violation.*/\1/p' $out/summary.txt 2>/dev/null)
  crossings=$(tail -n 1 $out/cdc.txt 2>/dev/null | sed 's/^cdc: //')
  clocks=$(awk 'NF == 4 && ($4 == "met" || $4 == "MISSED") { printf "%s %s/%s %s; ", $1, $2, $3, $4 }' $out/summary.txt 2>/dev/null)
  result=$([ $status -eq 0 ] && echo passed || echo FAILED)
  printf "%-5s %-10s %-6s %-44s %s\n" "$seed" "$result" "${hold:-?}" "${crossings:-no report}" "${clocks:-no report}" >> $table
  if [ $status -eq 0 ]; then
    if [ "$seed" = "$committed" ]; then committed_passed=1; else others=$((others + 1)); fi
  fi
done
cat $table

# sign-off needs the committed seed and at least one other
if [ $committed_passed -eq 1 ] && [ $others -ge 1 ]; then
  echo "pnr_seeds: committed seed $committed and $others other seed(s) pass"
  exit 0
fi
echo "pnr_seeds: sign-off not reached (committed seed $committed $([ $committed_passed -eq 1 ] && echo passed || echo failed), $others other seed(s) passed)"
exit 1
