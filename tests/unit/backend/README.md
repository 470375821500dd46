# Back-end unit tests

These tests cover the end of the trigger path: edge-duplicate removal, strip ranking, the four merge units, the candidate sort and the output framing. The testbench drives the units with the model's matcher tracks and compares every intermediate result with the model, bit for bit.

## Running

You run everything with one command from the repository root:

```
tests/unit/backend/run.sh [CASE...]
```

The cases are the model's `single`, `edges`, `two`, `noise` and `mixed`, and `busy` from `busy_vectors.py`. All six run by default, and `SEED` sets the vector seed. The script lints every unit with `verilator --lint-only -Wall`, builds the testbench with `verilator --binary --timing`, writes the tables with `python3 -m model tables` and then runs each case. Output goes to `build/backend/`. The script ends with `backend: PASS` or `backend: FAIL`.

The `busy` crossings carry four to nine muons over noise, and some have the clock lost or a lane masked. The model's own cases never fill more than four strip slots and never lose the clock, so without them the slot limit and the clock-lost frame would go untested. Their window tables hold another table in bank 1 (`python3 -m model tables --bank1 wrong_pairing`), so a crossing that reads the other bank gives wrong partners.

The bank changes from one crossing to the next, except that every fifth crossing keeps the bank of the one before. The `busy` vectors carry this sequence. The `two` vectors switch the bank on every crossing. The model's other cases use tables whose two banks are the same, which the script confirms, and the testbench applies the sequence itself (`+switch_bank`). A run that never switches the bank fails.

## What the testbench checks

The testbench `tb_backend.sv` runs two sets of units side by side. The chain feeds each unit from the one before it, starting from the matcher tracks of the vector file. The standalone units take their inputs straight from the model's intermediate results, so a fault shows up at the unit that causes it.

For every stage and crossing the testbench checks three things:

- The output equals the model's result for that crossing.
- The output strobe comes exactly `LATENCY` cycles after the input strobe, with the crossing's bank and index.
- The output holds for the three cycles of the crossing.

The testbench drives the bank and index only in the strobe cycle and sets them to unknown afterwards. A core reset is applied halfway through every case. A crossing with the clock lost has its sort result skipped, because the model clears those candidates after the sort, but its frame is checked.

The `mixed` and `busy` cases run three more times each with the window tables written through the write slot instead of preloaded, once for each phase of the write bus to the crossing. Bank 0 is written first, and bank 1 is then written while the crossings go on with their own banks and those of bank 0 are checked. Writes of other table kinds, and window writes without `valid`, go on during the checked crossings and must change nothing.

Last, the script plants a wrong candidate in one vector line and requires the testbench to fail.

## Segment check of the field image

`run.sh` ends with `check.sh`, which you can also run alone. It builds `tb_segment_check.sv` on the four merge units with `FIELD_IMAGE=1` and drives them with crossings, segments and table writes of its own. The testbench computes every expected partner, the check-active bit, the segment mask and the kept and dropped counts from the rules of the specification (Segment window, Check and fallback threshold, Merge and coincidence window), and states the outcome of each targeted case by hand as well.

The targeted cases cover a segment inside and outside its window, every edge and one step beyond it in position and angle, no segment, two segments of which one confirms, `F` of 0, 6 and 15, the check turned off, every row of the table of masked segment lanes under all four settings of `INNER_CONTROL[9:8]`, inverted windows, the all-zero entry, equal codes after the limit and the counts. Random crossings follow. Both banks of every window and segment window table are written through the write slot, with writes of other kinds and indices in between, the bank switches between crossings, and bank 1 of the segment windows is loaded again while the crossings of bank 0 are checked.

The script runs the testbench at the three phases of the write bus, and with `segment_strobe` 3 and 5 cycles after `in_strobe` instead of 4. It then compares the testbench's reference with `model/segments.py` on every unit result (`segment_reference.py`) and requires each planted copy of `sl_merge.sv` listed in `tests/cases/segment_check_faults.txt` to fail. Output goes to `build/backend/segment_check/`.

## Latencies

| Unit | `LATENCY` (core cycles) |
|---|---|
| `sl_edge_filter` | 1 |
| `sl_strip_rank` | 3 |
| `sl_merge` | 6 golden, 8 field |
| `sl_sort` | 7 |
| `sl_output_frame` | 1 |

The window RAM of a merge unit sees its crossing one cycle after `in_strobe`. Slots 0 and 1 are read in that cycle on ports A and B, slots 2 and 3 in the next, and port B writes in the third. The codes come out of the EBR output registers two cycles after each read. The write bus is sampled in the cycle before the write, and its three-cycle hold always covers exactly one such cycle.

In the field image the segment window RAMs follow the same schedule beside the window RAMs. The segments are compared 5 cycles after `in_strobe` and the codes limited in the next cycle, so the two best partners are chosen 7 cycles after `in_strobe` instead of 5, and `LATENCY` is 8. Segments whose strobe comes in the compare cycle itself go straight to the compare.

## Out-of-context timing

```
tests/unit/backend/ooc.sh [UNIT...]
```

This synthesizes each unit with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160`, one seed per core. For the merge unit it first checks that every window RAM is a DP16KD with both output registers in use. The units are `merge`, `sort`, `rank`, `wire_filter`, `strip_filter` and `frame`. `SEEDS`, `FREQ`, `PLACER` and `LUT_MODE=widelut` change the run. The size comes from the unit alone. Timing uses the wrappers in `ooc_wrappers.sv`, which put a register on every input so that the input paths are timed. The script fails when any seed misses the frequency.
