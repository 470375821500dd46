# Pattern matcher unit tests

The wire and strip matchers are checked against the reference model one crossing at a time. Both testbenches are the module `tb_matcher` in `tb_matcher.sv`, and `tb_wire_matcher` and `tb_strip_matcher` only choose the kind. The testbench instantiates every matcher of its kind (16 wire or 8 strip), drives the crossings of a model vector file with a strobe every third cycle, and compares every track bit for bit with the `wire=` or `strip=` field of the vector. It also checks that the output strobe comes exactly `LATENCY` cycles (14) after the input strobe, that the bank and index travel with the crossing, and that each track is held until the next strobe.

## Running

You run all cases with

```
tests/unit/matchers/run.sh
```

or a subset by name, for example `tests/unit/matchers/run.sh edges stress`. `SEED` and `CROSSINGS` change the seed and the crossing count. Everything is written under `build/matchers/`, and the script ends with `matchers: PASS` or `matchers: FAIL`.

The cases `single`, `edges`, `two`, `noise` and `mixed` come from `python3 -m model vectors`, with the tables that each case uses. The case `stress` is written by `stress_vectors.py`. It fills the pattern tables at random, with few distinct angles, so most tracks are decided by the tie rules, and it adds wide clusters to the hits. Its expected tracks still come from the model.

The bank changes from one crossing to the next, except that every fifth crossing keeps the bank of the one before. In `stress` the vectors carry this sequence, and the two banks hold different random tables, so a crossing that reads the other bank gives a wrong track. The model's pattern tables hold the same patterns in both banks, so for the model cases the script first confirms that, and then the testbench applies the same sequence itself (`+switch_bank`). There a wrong bank shows only in the bank of the output tag. A run that never switches the bank fails.

Each case runs four times per testbench:

| Run | Tables | What it adds |
|---|---|---|
| preloaded | `+tables=DIR` plusarg of `sl_dpram` | a core reset in the middle of the crossings |
| written at phase 0, 1, 2 | written through `table_write` | writes held three cycles at each phase to the strobe, writes of another kind and gaps in between |

In the written runs, bank 0 is loaded while the crossings are sent unchecked, and bank 1 is then loaded while the crossings go on with their own banks and those of bank 0 are checked. Finally every crossing is checked with its own bank. A reset drops the crossings in flight, so a preloaded run checks three or four crossings fewer than the file holds.

After the cases, the script plants a wrong model track and a malformed vector line, and it fails unless the testbench rejects both.

## Synthesized netlists

```
tests/unit/matchers/netlist.sh stress
```

synthesizes every matcher instance with `synth_ecp5`, four at a time unless `JOBS` says otherwise, and runs the written-tables check on the netlists with the yosys ECP5 cell models. The RAMs stay behavioural because the yosys DP16KD model holds no data. You must run `run.sh` on the case first, because it writes the vectors and tables. The netlist run takes about 25 minutes, most of it in Verilator.

## RAM pin drivers

```
python3 tests/unit/matchers/check_ebr_drivers.py build/synth/sl_top.json
```

traces the address, clock-enable and write-enable pins of every DP16KD in the synthesized `sl_top` back to the cell that drives them, across the module boundaries. It fails when a flip-flop drives such a pin of a wire matcher, strip matcher or merge unit RAM straight, because the global clock skew between tiles is larger than the hold slack of that path. The RAMs of the other units are counted and printed but not checked. With `--expect-fail` it passes only on a netlist that has such a pin, for example one synthesized without the buffers of `sl_hold_buffer`. `make ebr-drivers` runs the check on the netlist of `make synth` in CI, and then runs it with `--expect-fail` on the netlist of `tests/cases/ebr_straight_driver.sv`, a RAM whose address a flip-flop drives straight.

## Out-of-context timing

```
scripts/ooc_matcher.sh wire 5 1 2 3 4
scripts/ooc_matcher.sh strip 3 1 2 3 4
```

synthesizes one matcher and places and routes it out of context at 160 MHz on the LFE5U-85F-8 in CABGA381, one seed per process, with the static placer unless `PLACER` names another. It fails unless every RAM of the netlist is a DP16KD with `REGMODE_A` and `REGMODE_B` set to `OUTREG`. `LUT_MODE=widelut` lets synthesis use the PFU muxes.
