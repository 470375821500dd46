# Runs of the latest-arrival anchor for moves of the read point

The lane block took the way round the 12 buffer entries for a move of the read point from a hit lane that qualified for the change, and where none qualified from the arrival last taken, with its age at the read taken from 9 to 152 bit periods. Writes of `R` through a value at which no hit lane qualified could turn that age by 12, and every later crossing number stayed 12 off until the next crossing-counter reset, in both images. The anchor now stands for the latest held hit lane and a change is read from its `d` before and after, both in -72 to 71 (d80b6ef, specification, Crossing numbers and accepts). Closing the layout took four more RTL commits, and the layout commit is 11fa37b. Place-and-route, netlist, four-state, coverage and lane unit runs started from clean clones with an empty `build/` and an empty HOME on one 15-core machine, several side by side, with a load of up to about 25. The out-of-context runs ran in the working checkout.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Lane block out of context | `tests/unit/lanes/ooc.sh`, both images | d80b6ef | golden 171.44, 163.88 and 167.62 MHz, field 155.06, 164.39 and 164.45 MHz; field seed 1 below 160 MHz | not kept |
| Lane block out of context | the same | 650f9b8 | every seed passed: golden 170.77, 171.61 and 169.49 MHz, field 171.67, 180.25 and 175.32 MHz | not kept |
| Golden layout | `make pnr-seeds` | 650f9b8 | seeds 1 to 3 passed (core 132.54, 140.63, 131.77 MHz), seed 4 missed the core clock at 116.46 MHz (`seeds_golden_650f9b8.txt`, `path_golden_seed4_650f9b8.txt`) | 2,054 |
| Field layout | `make pnr-seeds-field` | 650f9b8 | committed seed 3 missed the core clock at 119.37 MHz, seeds 1, 2 and 4 passed (`seeds_field_650f9b8.txt`, `path_field_seed3_650f9b8.txt`) | 2,776 |
| Lane block out of context | the same, three working trees between 650f9b8 and 604858a | none | each missed 160 MHz on one field seed: 155.09, 156.59 and 154.11 MHz | not kept |
| Lane block out of context | the same | 604858a | every seed passed: golden 182.28, 183.79 and 178.35 MHz, field 170.15, 176.83 and 167.56 MHz | not kept |
| Control unit out of context | `tests/unit/control/ooc.sh`, both images, seeds 1 to 3 | 604858a | every seed passed: golden 196.16, 195.35 and 189.79 MHz, field 187.90, 180.12 and 179.40 MHz, flash controller 156.35 MHz or more at 52 MHz | not kept |
| Planted faults of the lane files, rows F63 to F74 | `plant_faults.py run --any-rows --jobs 3`, `JOBS=2` | 604858a | 11 of 11 active rows caught, clean copy passed | 1,017 |
| Lane block unit test | `make unit-lanes` | 604858a | 78 of 78, every planted copy caught | 2,070 |
| Golden layout | `make pnr-seeds` | 604858a | every seed passed: core 150.31, 148.46, 125.72 (seed 3) and 153.87 MHz (`seeds_golden_604858a.txt`) | 2,805 |
| Field layout | `make pnr-seeds-field` | 604858a | every clock met on every seed (core 141.70, 136.54, 145.48 and 131.93 MHz), but seed 3 fell 12 ps below the hold bound of the clock skew (`seeds_field_604858a.txt`, `hold_skew_field_seed3_604858a.txt`) | 3,344 |
| Netlist smoke case | `make tb-netlist` | 604858a | passed | 1,874 |
| Four-state run | `make fourstate` | 604858a | passed, no unknown control output | 2,206 |
| Line coverage, full lists of both images | `make coverage TB_JOBS=6` | 604858a | 98.96% of the lines of `rtl/` (3,724 of 3,763), 128 of 128 cases passed, 19 of 19 crossing assertions fired | 3,940 |
| Golden layout | `make pnr-seeds` | 172dcab | every seed passed: core 143.72, 148.06, 154.11 (seed 3) and 139.08 MHz, but the byte enables of the candidate RAM were still wired to a flip-flop | 2,140 |
| Netlist smoke case | `make tb-netlist` | 172dcab | passed | 1,341 |
| Four-state run | `make fourstate` | 172dcab | passed, no unknown control output, both planted cases caught | 1,523 |
| Field layout | `make pnr-seeds-field` | 172dcab | stopped after seed 1 passed, when the fault of the mend was found | none |
| Netlist smoke case | `make tb-netlist` | 11fa37b | passed | 1,300 |
| Four-state run | `make fourstate` | 11fa37b | passed, no unknown control output, both planted cases caught | 1,497 |
| Golden layout | `make pnr-seeds` | 11fa37b | every seed passed: core 134.43, 140.63, 141.84 (seed 3) and 128.58 MHz, core hold between tiles 0.466 ns or more (`seeds_golden.txt`, `summary_golden_seed3.txt`, `utilisation_golden.txt`, `placement_golden_seed3.png`) | 2,280 |
| Field layout | `make pnr-seeds-field` | 11fa37b | every seed passed: core 138.99, 147.17, 134.50 (seed 3) and 133.12 MHz, core hold between tiles 0.439 ns or more (`seeds_field.txt`, `summary_field_seed3.txt`, `utilisation_field.txt`, `path_field_seed3.txt`) | 2,784 |
| CI | `.ci/run`, empty HOME, no other run | 11fa37b | failed two steps: 83 of 83 golden and 29 of 29 field-image cases and 12 loopback cases passed, but the planted-fault check found the lines of F41 and F61 rewritten and F62 surviving, and the control unit test could not plant `lane_early` | 1,494 |
| CI | `.ci/run`, empty HOME, no other run | 7496579 | passed: 83 of 83 golden and 29 of 29 field-image cases, 12 loopback cases, 54 planted faults caught (the longest check 322 s), 19 of 19 crossing assertions; Verilator builds 1,261, 1,393 and 1,380 s | 1,751 |

Golden seed 4 of 650f9b8 missed on the search of the read point: the compare of `reference_target` with `boundary_bits` reached the enables of `read_lag`, `read_crossing` and the new `reference_read` through a LUT placed at the other side of the die (8.59 ns, 6.98 ns of it route). The read point now loads from a registered `read_load` a cycle after the search is complete, so it moves at the earliest 16 core cycles after `R` is set instead of 15. Field seed 3 missed on the lane select of the control unit, whose address came from `offer_address` of the core bridge at the right edge in one route of 5.36 ns to the left edge:

```
clk-to-q  0.40  0.40 Source ethernet.core_bridge.offer_address_TRELLIS_FF_Q_15.Q
routing  5.36  5.75 Net bus_address[1] (111,39) -> (8,61)
...
setup  0.00  8.38 Source control.side_arrival_TRELLIS_FF_Q_2.DI
1.24 ns logic, 7.14 ns routing
```

The control unit now copies the lane index into a register on each side before its side select, so a read of `LANE_ERRORS` or `LANE_ARRIVAL` completes four cycles after the request instead of three. The out-of-context misses on the way were all paths of about 6.4 ns, mostly route, through logic that the mend did not change: a decode of `count_cycle == 2` shared between the centre and a side (each side now has a register of its own), the command decode into `held_next` (the decoded word is now selected by `held_valid`, which equals the release whenever a word is decoded) and the core reset into the enable of `chosen` (which now loads without the reset). Each is checked against the logic it replaces by a simulation assertion in the lane block.

Field seed 3 of 604858a failed only the hold check against the assumed skew of the global clock network:

```
core_clock   86354   1   0.407   0.408  -0.012  BELOW BOUND
hold_skew: below the bound on core_clock: 0.408 ns, readout.strobe_line_TRELLIS_FF_Q -> readout.candidate_memory.0.0.ADA1
```

The last register of the candidate line drove the byte enables of the candidate RAM straight, while its addresses were already gated through a LUT. 172dcab took the enable through the AND of that register and a kept copy of it, but yosys merged the two registers and the golden netlist of 172dcab still had a flip-flop (the copy) on ADA0 to ADA2. 11fa37b gates the enable with a register set at the first edge after configuration, which yosys keeps, and a yosys run of the readout alone shows LUT4 on those pins in both images.

The planted-fault rows F63 to F73 were drawn in the new lines and first run at f5ab43d, where F67, F69, F70, F71 and F72 survived `quick.sh` and F73 was found equivalent. The lane bench gained the scenario `wrap` and two steps of `moves`, and the lane block two simulation checks, after which all five were caught (doc/verification.rst, Drawing rows). The lane bench also modelled the anchor as taking only arrivals after it, which the rule of the specification does not say, and now follows the rule.

In the layout of 11fa37b the worst core path of field seed 3 runs from `lanes.reference_held` to the enable of `lanes.reference_seen` (7.43 ns, 6.32 ns of it route), the search of the read point once more. The golden image packs into 71,785 TRELLIS_COMB and the field image into 74,114 (72,681 and 76,333 at 5e323fe), and the lane block takes 16,719 LUT4 and 13,439 flip-flops in `flow/synth.sh` (16,789 and 13,507 at 5e323fe).

The CI run of 11fa37b failed on checks that the closure commits had left behind, not on the design: two planted-fault rows and a planted copy of the control unit test anchored in lines that had been rewritten, and F62, the inverted compare that opens the gate of the read point, survived because the anchor is now held from the setting of `R` itself. 7496579 follows the rows and the copy to their new lines and adds a simulation check that the read point moves no earlier than 16 core cycles after `R` is set, which catches F62. The planted-fault rows of the lane files had been run on a table of F63 to F74 only, which is why the rewritten lines of F41 and F61 were first found in CI.

Not run for this layout: `make ooc` for the units other than the lane block and the control unit, `make images`, `make physics`, the netlist smoke case and the four-state run of the field image, and any board.
