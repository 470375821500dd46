# Runs of the anchor rule for moves of the read point

The lane block took every move of the read point the nearer way round the 12 buffer entries, so a write of `R` that moved the read point by -6, -7 or +7 crossings left every later crossing number 12 off. The mend takes the way round from an anchor lane and changes the lane block, the lane sides and the width of the skip into the readout, in both images. Place-and-route, netlist and four-state runs started from clean clones with an empty `build/` and an empty HOME on one 15-core machine, several side by side. The out-of-context runs ran in the working checkout. The layout commit is 713f03c.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Lane block out of context, first version | `tests/unit/lanes/ooc.sh`, both images | 274db6d | below 160 MHz on every seed: golden 62.55, 62.04 and 64.99 MHz, field 71.94 and 69.53 MHz on seeds 2 and 3 | not kept |
| Lane block out of context, three further versions | the same | uncommitted, between 274db6d and 836b2b7 | golden 157.41, 133.67, 134.05, then 160.72, 163.91, 181.52, then 158.73, 168.92, 176.18 MHz; field 162.73, 159.39, 170.97, then 169.89, 160.23, 173.76, then 155.52, 158.50, 154.37 MHz | not kept |
| Lane block out of context | the same | 836b2b7 | every seed passed: golden 160.85, 165.70, 171.94 MHz, field 162.07, 172.15, 183.12 MHz | not kept |
| Golden layout | `make pnr-seeds` | 836b2b7 | every seed passed: core 140.85, 144.51, 137.01 (seed 3) and 146.01 MHz (`seeds_golden_836b2b7.txt`) | 2,089 |
| Field layout | `make pnr-seeds-field` | 836b2b7 | seeds 1, 3 and 4 passed (core 126.79, 123.90 and 126.71 MHz), seed 2 missed the core clock at 118.23 MHz on the lane select of the control unit; the worst path of seed 3 ends in the anchor's enable (`seeds_field_836b2b7.txt`, `path_field_seed3_836b2b7.txt`) | 2,367 |
| Netlist smoke case, four-state run | `make tb-netlist`, `make fourstate` | 836b2b7 | both passed | 1,322 and 1,518 |
| Lane block out of context | `tests/unit/lanes/ooc.sh`, both images | 713f03c | every seed passed: golden 164.99, 170.10, 181.82 MHz, field 180.38, 176.27, 167.42 MHz | not kept |
| Readout out of context | `tests/unit/readout/ooc.sh`, both images | 713f03c | 190.15 and 190.48 MHz (golden), 186.60 and 188.64 MHz (field) | not kept |
| Golden layout | `make pnr-seeds` | 713f03c | every seed passed: core 131.46, 136.33, 135.59 (seed 3) and 127.08 MHz, core hold between tiles 0.443 ns or more (`seeds_golden.txt`, `summary_golden_seed3.txt`) | 2,054 |
| Field layout | `make pnr-seeds-field` | 713f03c | every seed passed: core 135.24, 126.95, 124.32 (seed 3) and 133.03 MHz, core hold between tiles 0.443 ns or more (`seeds_field.txt`, `summary_field_seed3.txt`, `placement_field_seed3.png`) | 2,342 |
| Netlist smoke case | `make tb-netlist` | 713f03c | passed | 1,150 |
| Four-state run | `make fourstate` | 713f03c | passed, no unknown control output, both planted cases caught | 1,234 |
| New cases on the RTL of 3743db0 | `tb/run.py reference_move_far`, `--image field reference_move_far_segments`, CI size, RTL of ad527b8 | ad527b8 RTL | both fail: `the block of crossing index 6943 carries crossing number 0x5a6, 0x59a expected` after the +7 move and `0x554` for `0x560` after the -7 move; in the field image `registers: FAILED 0x0091 reads 0x0000003f, expected 0x0000000c` after each +7 and -6 move, 2,641 frames with `P[28]` | not kept |
| New cases | the same on the branch of the cases, then on 1af95df | 274db6d and 713f03c RTL | pass (22 s and 93 s of simulation) | not kept |
| Lane bench scenario `moves` on the old skip | `tests/unit/lanes` copy with the skip of ad527b8 | ad527b8 RTL | 14 of 100 checks fail, for example `skip 5 reported, move of 7 crossings` | not kept |
| Lane block unit test | `make unit-lanes` | 1af95df (RTL of 713f03c and the new benches) | 76 of 76, every planted copy caught | 721 |
| Line coverage | `make coverage TB_JOBS=6` | 1af95df (RTL of 713f03c and the new cases) | 98.87% of the lines of `rtl/` (3,589 of 3,630), all 122 cases passed, 19 of 19 crossing assertions fired (`coverage_1af95df.txt`) | 3,445 |
| CI | `.ci/run` | e2eb4a9 | failed only in the planted-fault check: F57 survived, because the anchor lanes of the lane bench scenario `moves` sat where an arrival of 0 gives the same skip | 1,230 |
| CI | `.ci/run` | 1c962e0 (`moves` with every lane at arrival 80) | passed beside a planted-fault run: 79 golden and 27 field-image top cases, 12 loopback cases, 45 planted faults caught, every crossing assertion fired | 1,245 |
| CI | `.ci/run` | dc80bab | passed with no other run on the machine apart from a code-duplication scan in its first minutes: 79 golden and 27 field-image top cases, 12 loopback cases, 45 planted faults caught, 19 of 19 crossing assertions fired; `.ci/run` reported 1,248 s | 1,252 |

## Cause and fix

The change of `read_crossing` gives the move of the read point only modulo 12, and the lane block took it from -5 to 6. The read points of `R` and of `R` + 72 lie 6 entries apart both ways round, so a move of 7 looked like one of 5 the other way. A lane accepted before and after a change keeps the age of its word at the read, `(c - A)` modulo 144, from 34 to 128 bit periods, so the change of that age gives the true move. Each side now picks its first accepted hit lane, the centre takes side 0's, then side 1's, then `R`, holds it after `R` is set, and tabulates the skip for every move modulo 12 from the anchor's age taken from 9 to 152.

The first version missed 160 MHz out of context by far, because yosys mapped `12 * moved` into a MULT18X18D and each table entry did a modulo subtraction:

    logic  3.07  11.55 Source move_skip_..._MULT18X18D_A3.P2

Twelve times a crossing now comes from a table and the skip is tabulated by the move. The next versions missed on the pick of the first accepted lane straight from the flags of a side (`side[1].lanes.known` to `first_accepted`, 6.22 ns), now four registered stages, and on the enable of the anchor behind the comparisons of the read-point search. The early command index, which the extra logic pushed below 160 MHz on field seeds 2 and 3, now comes from a table of the read crossing less one.

The field layout of 836b2b7 met the core clock on seeds 1, 3 and 4, but seeds 3 and 4 ended in the anchor's hold flag, behind the search comparisons that yosys shared with the read-lag enable across the die:

    routing  1.95  5.48 Net lanes.boundary_bits_..._LUT4_D_Z[3] (59,52) -> (37,40)
    setup    0.00  8.07 Source lanes.counting_last_TRELLIS_FF_Q.M

713f03c holds the anchor for a fixed 31 cycles after `reference_set`, so its enable comes from two registers. The worst core path of the committed field seed is again the lane select of the control unit (8.04 ns, README known issue 36), and that of the golden seed 3 the read-point search from `reference_held` (7.38 ns), which also limited seed 3 of 3743db0 (6.83 ns).

| Committed seed 3, core clock | 3743db0 | 836b2b7 | 713f03c |
|---|---|---|---|
| Golden | 146.35 MHz | 137.01 MHz | 135.59 MHz |
| Field | 138.03 MHz | 123.90 MHz | 124.32 MHz |

## Not run or not met

- `make tb-full` and `make tb-field-full` on their own: the full lists ran inside `make coverage`.
- `make ooc` for the units other than the lane block and the readout, `make images` and `make physics` (the model is unchanged since release 2.1).
- The netlist smoke case and the four-state run cover the golden image only.
- `FIRMWARE` was not raised (README known issue 54).
- The core clock margin of the committed field seed fell from 14.8% to 3.4%.
- No run on a board.
