# Runs of the qualifying anchor for moves of the read point

The lane block took the way round the 12 buffer entries for a move of the read point from the first accepted hit lane, or from `R` itself where no hit lane was accepted. A write of `R` while every hit lane was held by `LANE_FORCE_MASK` or down made `R` its own anchor, and a write that left the first accepted lane late moved that anchor's age out of its window, so in both cases every later crossing number came out 12 low, and in the field image both segment lanes failed the crossing-number compare. The anchor is now a hit lane that qualifies against `R` before the change and every value set in it, forced, late or down, with the arrival recorded with `R` for a lane that is down. The layout commit is 5e323fe. Place-and-route, netlist, four-state and coverage runs started from clean clones with an empty `build/` and an empty HOME on one 15-core machine, several side by side. The out-of-context runs ran in a copy of the working checkout.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Lane block out of context, first version | `tests/unit/lanes/ooc.sh`, both images | 2882918 | golden 165.70, 161.79 and 156.81 MHz, field 157.11, 159.31 and 163.40 MHz; seed 3 of the golden block and seeds 1 and 2 of the field block below 160 MHz | not kept |
| Lane block out of context | the same | 51821f8 | every seed passed: golden 171.59, 164.26 and 165.15 MHz, field 161.37, 162.18 and 175.28 MHz | not kept |
| Golden layout | `make pnr-seeds` | 51821f8 | every seed passed: core 132.01, 133.21, 135.10 (seed 3) and 140.53 MHz, core hold between tiles 0.443 ns or more (`seeds_golden_51821f8.txt`) | 1,971 |
| Field layout | `make pnr-seeds-field` | 51821f8 | every seed passed: core 127.32, 126.42, 122.32 (seed 3) and 131.67 MHz, core hold between tiles 0.439 ns or more (`seeds_field_51821f8.txt`, `path_field_seed3_51821f8.txt`) | 2,550 |
| Netlist smoke case | `make tb-netlist` | 82f1200 | passed | 1,167 |
| Four-state run | `make fourstate` | 82f1200 | passed, no unknown control output, both planted cases caught | 1,334 |
| Coverage | `make coverage TB_JOBS=6` | 82f1200 | failed: 125 of 126 full-length cases passed, `core_reset_first_crossings` mismatched 111 frames from crossing 20635, 8 after the soft reset | 3,192 |
| Lane block out of context | `tests/unit/lanes/ooc.sh`, both images | 5e323fe | every seed passed: golden 161.45, 173.25 and 173.64 MHz, field 171.29, 165.51 and 173.94 MHz | not kept |
| Golden layout | `make pnr-seeds` | 5e323fe | every seed passed: core 133.08, 143.91, 135.72 (seed 3) and 140.65 MHz, core hold between tiles 0.443 ns or more (`seeds_golden.txt`, `summary_golden_seed3.txt`, `utilisation_golden.txt`) | 1,973 |
| Field layout | `make pnr-seeds-field` | 5e323fe | every seed passed: core 128.50, 130.62, 137.21 (seed 3) and 128.53 MHz, core hold between tiles 0.443 ns or more (`seeds_field.txt`, `summary_field_seed3.txt`, `utilisation_field.txt`, `placement_field_seed3.png`) | 2,428 |
| Netlist smoke case | `make tb-netlist` | 5e323fe | passed | 1,196 |
| Four-state run | `make fourstate` | 5e323fe | passed, no unknown control output, both planted cases caught | 1,349 |
| Coverage | `make coverage TB_JOBS=6` | 5e323fe | 98.88% of the lines of `rtl/` (3,620 of 3,661), all 126 full-length cases passed, 19 of 19 crossing assertions fired | 3,357 |
| CI | `.ci/run`, empty HOME, no other run | 61780df | passed: 82 of 82 golden and 28 of 28 field-image cases, 12 loopback cases, 50 planted faults caught (the longest check 169 s), 19 of 19 crossing assertions; Verilator builds 806, 920 and 924 s | 1,265 |
| Lane block unit test | `make unit-lanes` | 61780df | 76 of 76, every planted copy caught | 895 |

The first version compared each lane's arrival with `R` in one cycle, a 9-bit subtraction and three comparisons, which yosys built as four carry chains in a row (6.38 ns from `anchor_source` to `in_window` on golden seed 3). The offset is now registered before the compare, which puts the first qualifying lane at the side's output 8 cycles after `R` is set. The centre takes the anchor 11 cycles after it, and the read point may move from 15 cycles after it, one cycle later than in the first version. The worst paths of the lane block out of context are then the alignment count into the read address and the right side's reset, as before.

The gate `read_open` of 51821f8 was closed by a core reset as well as by a setting of `R`, so after a soft reset the read point stayed at its reset value for 15 cycles instead of moving as soon as the search found it. The first crossings after the reset then left one crossing later than the specification gives them, and `make coverage` on 82f1200 (the RTL of 51821f8) failed in `core_reset_first_crossings`, which is also in the CI list:

```
checker: MISMATCH crossing 20635: not the frame with every lane masked, crossing 8 after the core reset
    the expected frame is 12 bit periods early at the pins
checker: 111 mismatches on crossings 20635 to 21295
```

After a core reset the crossing counter is not synchronized and no skip counts, so 5e323fe opens the gate in the reset, and both images were placed and routed again. In the layout of 51821f8 the field image kept 2.07 MHz on its committed seed 3, with its worst core path from `lanes.reference_held` to the clock enable of `lanes.read_crossing`, four LUTs and 7.24 ns of route across the die (`path_field_seed3_51821f8.txt`). In the layout of 5e323fe the same seed keeps 16.96 MHz, with its worst path from `lanes.reference_held` to `lanes.boundary_bits` (7.29 ns), so the margin of the search moves by some 2 ns between layouts. The golden image packs into 72,681 TRELLIS_COMB (70,432 at 713f03c), and the lane block takes 16,789 LUT4 and 13,507 flip-flops in `flow/synth.sh` (16,199 and 12,789 at 713f03c).

The top-level cases `reference_move_forced`, `reference_move_down`, `reference_move_anchor_late` and `reference_move_anchor_late_segments` were run at CI size on the RTL of 1ce268c, whose RTL is that of 713f03c, with the testbench of 82f1200 copied into a checkout of that commit, and failed at seeds 1 and 2 (golden 14 to 17 s each, field 86 s).

| Case | RTL of 713f03c | RTL of 2882918 |
|---|---|---|
| `reference_move_forced` | the block of crossing index 7508 carries crossing number 0x7c3, 0x7cf expected, still 12 low after the force is released | passed |
| `reference_move_down` | the block of crossing index 7208 carries crossing number 0x697, 0x6a3 expected, still 12 low after the lanes return | passed |
| `reference_move_anchor_late` | the block of crossing index 6212 carries crossing number 0x2b3, 0x2bf expected | passed |
| `reference_move_anchor_late_segments` | crossing number 0xcb2 for 0xcbe, `SEGMENT_STATUS` 0x3f where 0x0c is expected, 2,167 frames with `P[28]` | passed |

The lane bench now numbers every read from `out_skip` against the crossings that its lanes transmit. On the lane block of 1ce268c its scenario `moves` reports skips of +7 for a move of -5 with every lane forced and with every lane down, +8 for -4 with lane 0 late, and every later crossing numbered 12 low, and `commands` reports the first measure after bring-up taken the other way round with `R` as its own anchor. On 2882918 and 4ea20ac `quick.sh` passed 9 of 9 and `run.sh` 76 of 76. Two planted faults survived that bench, F58 (the hold of the arrivals one cycle late) and F50 (the anchor taken in every cycle of the hold), and `moves` gained two steps that catch both (doc/verification.rst, Drawing rows). `make unit-lanes` passed 76 of 76 with every planted copy caught on a clean clone of 7739397 (976 s).

Not run for this layout: `make tb-full` and `make tb-field-full` on their own, `make ooc` for the units other than the lane block, `make images`, `make physics`, the netlist smoke case and four-state run of the field image, and any board.
