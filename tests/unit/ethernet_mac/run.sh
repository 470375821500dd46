#!/usr/bin/env bash
# Ethernet MAC unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
bench_limit=${BENCH_TIME_LIMIT:-300}

out=${ETHERNET_MAC_OUT:-build/ethernet_mac}
here=tests/unit/ethernet_mac
source $here/decode.sh
seeds=${SEEDS:-"1 2"}
verilate="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$here"
mkdir -p $out/logs $out/mutants

# Lint each unit with the project rules
echo "ethernet_mac: lint"
for unit in sl_ethernet_receive sl_ethernet_transmit sl_mdio; do
  if verilator --lint-only -Wall rtl/lint.vlt $here/lint.vlt rtl/sl_crc32.sv rtl/$unit.sv --top-module $unit \
      > $out/logs/lint_$unit.log 2>&1; then
    pass "lint $unit"
  else
    fail "lint $unit (log $out/logs/lint_$unit.log)"
  fi
done

# Write the stimulus
echo "ethernet_mac: writing frames"
for seed in $seeds; do
  python3 $here/frames.py receive --seed $seed --out $out/receive_seed$seed.txt || fail "frames receive seed $seed"
  python3 $here/frames.py transmit --seed $seed --out $out/transmit_seed$seed.txt || fail "frames transmit seed $seed"
done
python3 $here/frames.py receive --seed 1 --plant --out $out/receive_planted.txt || fail "frames receive planted"
python3 $here/frames.py transmit --seed 1 --event-words 44 --out $out/transmit_field.txt \
  || fail "frames transmit of the field image"

# Mutants of the units, each edit aimed at one testbench check
mutate() {
  local name=$1 source=$2; shift 2
  cp $source $out/mutants/$name.sv
  for edit in "$@"; do
    cp $out/mutants/$name.sv $out/mutants/$name.before
    sed -i "$edit" $out/mutants/$name.sv
    cmp -s $out/mutants/$name.before $out/mutants/$name.sv && fail "mutant $name: '$edit' did not apply"
  done
}
mutate receive_mutant rtl/sl_ethernet_receive.sv "s/if (place_read != engine_place_write)/if (1'b0)/"
mutate transmit_mutant rtl/sl_ethernet_transmit.sv \
  "s/response_sent <= release_now \&\& kind == RESPONSE;/response_sent <= release_now \&\& kind[1] != kind[0];/" \
  "s/assign tx_control_fall = line_enable;/assign tx_control_fall = line_enable \&\& !line_byte[7];/"
mutate mdio_mutant rtl/sl_mdio.sv "s/BMCR_SETUP  = 16'h1140/BMCR_SETUP  = 16'h1100/" \
  "s/divider == 6'(HALF_PERIOD - 1)/divider == 6'(HALF_PERIOD - 20)/" \
  "s/bit_index >= 7'd46/bit_index >= 7'd47/" \
  "s/HALF_PERIOD = 25;/HALF_PERIOD = 24;/"

# Build every testbench in parallel
echo "ethernet_mac: building testbenches in $out"
build() {
  local name=$1 top=$2; shift 2
  $verilate --top-module $top -Mdir $out/$name -o tb sim/ecp5_gpio.sv rtl/sl_crc32.sv "$@" \
    > $out/logs/build_$name.log 2>&1
}
build receive tb_ethernet_receive rtl/sl_ethernet_receive.sv $here/tb_ethernet_receive.sv &
build transmit tb_ethernet_transmit rtl/sl_ethernet_transmit.sv $here/tb_ethernet_transmit.sv &
build transmit_field tb_ethernet_transmit -GEVENT_WORDS=44 rtl/sl_ethernet_transmit.sv $here/tb_ethernet_transmit.sv &
build mdio tb_mdio rtl/sl_mdio.sv $here/tb_mdio.sv &
build receive_mutant tb_ethernet_receive $out/mutants/receive_mutant.sv $here/tb_ethernet_receive.sv &
build transmit_mutant tb_ethernet_transmit $out/mutants/transmit_mutant.sv $here/tb_ethernet_transmit.sv &
build mdio_mutant tb_mdio $out/mutants/mdio_mutant.sv $here/tb_mdio.sv &
wait
for name in receive transmit transmit_field mdio receive_mutant transmit_mutant mdio_mutant; do
  [ -x $out/$name/tb ] || fail "build of $name (log $out/logs/build_$name.log)"
done

# Expect a failure, and the named checks among its messages
run_failing() {
  local name=$1 expected=$2; shift 2
  local log=$out/logs/$name.log
  limited "$@" > $log 2>&1
  local status=$?
  local missing=""
  local IFS='|'
  for kind in $expected; do
    grep -q "^FAIL $kind" $log || missing="$missing '$kind'"
  done
  # A bad input that hangs the testbench is not a catch
  if [ $status -eq 124 ]; then
    fail "$name: time limit of $bench_limit s reached (log $log)"
  elif grep -qE '^[0-9]+ passed, 0 failed$' $log || [ -n "$missing" ]; then
    fail "$name: the bad input was not caught, missing$missing (log $log)"
  else
    pass "$name: caught ($(grep -c '^FAIL' $log) failures)"
  fi
}

echo "ethernet_mac: receive at +100 and -100 ppm"
for seed in $seeds; do
  for ppm in 100 -100; do
    run_bench receive_seed${seed}_ppm$ppm $out/receive/tb +stimulus=$out/receive_seed$seed.txt +ppm=$ppm
  done
done

echo "ethernet_mac: transmit"
for seed in $seeds; do
  run_bench transmit_seed$seed $out/transmit/tb +stimulus=$out/transmit_seed$seed.txt \
    +dump=$out/transmit_seed$seed.dump
  decode_transmit $seed
done
# A reset in the middle of the first response
run_bench transmit_reset $out/transmit/tb +stimulus=$out/transmit_seed1.txt +dump=$out/transmit_reset.dump +reset_at=1750
if python3 $here/frames.py check --seed 1 --dump $out/transmit_reset.dump > $out/logs/decode_reset.log 2>&1 \
    && grep -q ' 1 cut by a reset' $out/logs/decode_reset.log; then
  pass "decode_reset: $(head -1 $out/logs/decode_reset.log | sed 's/^decode: //')"
else
  fail "decode_reset: no frame cut, or a check failed (log $out/logs/decode_reset.log)"
fi

# Readout packets of 44 words in the field image, IPv4 total length 204 and UDP length 184
run_bench transmit_field $out/transmit_field/tb +stimulus=$out/transmit_field.txt +dump=$out/transmit_field.dump
log=$out/logs/decode_field.log
if python3 $here/frames.py check --seed 1 --event-words 44 --dump $out/transmit_field.dump > $log 2>&1; then
  pass "decode_field: $(head -1 $log | sed 's/^decode: //')"
else
  fail "decode_field (log $log)"
fi
# The same packets must fail the decoder that expects 42 words
log=$out/logs/decode_field_as_golden.log
if ! python3 $here/frames.py check --seed 1 --dump $out/transmit_field.dump > $log 2>&1 \
    && grep -q "FAIL.*readout" $log; then
  pass "decode_field_as_golden: the 44-word packets fail the 42-word decode"
else
  fail "decode_field_as_golden: 44-word packets passed as 42-word ones (log $log)"
fi

echo "ethernet_mac: MDIO"
run_bench mdio $out/mdio/tb

# Every check must fail once on a bad input
echo "ethernet_mac: bad inputs"
run_failing receive_planted "slot data|slot field|arp|rejected|frames" \
  $out/receive/tb +stimulus=$out/receive_planted.txt +ppm=100
run_failing receive_mutant "reset|slot" $out/receive_mutant/tb +stimulus=$out/receive_seed1.txt +ppm=100
run_failing transmit_mutant "pulse|line" $out/transmit_mutant/tb +stimulus=$out/transmit_seed1.txt \
  +dump=$out/transmit_mutant.dump
run_failing mdio_mutant "setup|read|turnaround|timing" $out/mdio_mutant/tb

declare -A decoder_catches=(
  [fcs]="FCS" [ip_checksum]="IP checksum" [icmp_checksum]="ICMP checksum" [header]="byte 22 differs"
  [payload]="byte 50 differs" [order]="sent while readout waited" [unrequested]="without a waiting request"
  [gap]="gap of 11" [preamble]="preamble" [missing]="missing echo" [short]="below 64"
)
for fault in "${!decoder_catches[@]}"; do
  python3 $here/frames.py plant --seed 1 --dump $out/transmit_seed1.dump --out $out/planted_$fault.dump \
    --fault $fault
  log=$out/logs/decode_planted_$fault.log
  if ! python3 $here/frames.py check --seed 1 --dump $out/planted_$fault.dump > $log 2>&1 \
      && grep -q "FAIL.*${decoder_catches[$fault]}" $log; then
    pass "decode_planted_$fault: caught"
  else
    fail "decode_planted_$fault: '${decoder_catches[$fault]}' not reported (log $log)"
  fi
done

echo "ethernet_mac: $passed passed, $failed failed in $SECONDS s"
[ $failed -eq 0 ]
