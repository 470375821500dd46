# Release 1.1 runs

The runs started from a clean checkout with an empty `build/` on one 15-core machine. Place and route, the out-of-context runs, the full list and the lane and Ethernet unit runs first ran side by side on commit d33b6c6. Seed 4 of that place and route failed the hold check against the clock skew bound (below), commit 6dfa60f pinned the crossing clock divider, and place and route ran again on 809839a, which differs from d33b6c6 in `flow/preplace.py`, the region check and documents. Synthesis was not repeated, because its inputs had the same content.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Place and route, first | `make pnr-seeds` | d33b6c6 | seeds 1 to 3 passed, seed 4 failed `hold_skew` on the crossing clock | 1,928 |
| Place and route | `make pnr-seeds` | 809839a | every seed passed, committed seed 3 | 1,259 |
| Full list | `make tb-full TB_JOBS=8` | d33b6c6 | 76 of 77; `core_reset_first_crossings` failed with 111 mismatches on the output checker's expected marker phase after the core reset (README known issues), and the planted cases caught their faults | 1,472 |
| Lane block | `make unit-lanes` | d33b6c6 | 50 of 50 | 328 |
| Ethernet engine seeds | `make unit-ethernet-seeds` | d33b6c6 | 100 of 100 fixed seeds | 109 |
| Out of context | `make ooc` | d33b6c6 | exit 2: lane block seed 3 at 157.46 MHz, every other unit above its target (`ooc.txt`) | 577 |
| Full list, after the checker fix | `make tb-full`, clean clone, empty HOME | 3bb8839 | 78 of 78; the three planted cases of the core reset caught their faults; 16 of 16 crossing assertions fired | 1,168 |
| CI, after the checker fix | `.ci/run`, clean clone, empty HOME | 3bb8839 | passed, 72 of 72 top cases, 16 of 16 crossing assertions fired | 666 |
| CI | `.ci/run`, clean clone, empty HOME | 3f83b75 | passed, 71 of 71 top cases (635 s), 16 of 16 crossing assertions fired | 636 |

## Place and route

nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (HeAP, the pre-place script, `--detailed-timing-report`), seeds 1 to 4 side by side. Synthesis gave 57,975 LUT4, 51,962 flip-flops and 125 EBRs (`utilisation.txt`), which nextpnr packs into 69,777 TRELLIS_COMB (83.4% of 83,640).

| Figure | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (120.25 MHz) | 126.60 | 132.28 | 132.12 | 134.26 |
| Ethernet transmit (125.00 MHz) | 148.65 | 155.62 | 158.33 | 159.77 |
| RGMII receive (125.00 MHz) | 148.24 | 160.85 | 154.94 | 154.20 |
| monitor (44.60 MHz) | 110.68 | 105.36 | 102.90 | 107.11 |
| hold violations (nextpnr) | 0 | 0 | 0 | 0 |
| smallest core hold slack between tiles, against 0.42 ns (ns) | 0.466 | 0.466 | 0.448 | 0.466 |
| crossings bounded, captures classified | yes | yes | yes | yes |
| I/O budgets with margin | yes | yes | yes | yes |
| constrained cells inside their regions and on their sites | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| bitstream | packed | packed | packed | packed |

    pnr_seeds: committed seed 3 and 3 other seed(s) pass
    region_check: every one of 9 constrained cell(s) lies inside its region
    cdc: every crossing is listed and bounded
    hold_skew: every clock has hold slack above the skew bound

The path of the preset gate, which limited every seed of release 1.0 at 7.69 to 8.18 ns, is gone. The worst core path now differs on every seed and lies in the lane block on seed 1 only:

| Seed | Worst core path | Delay (ns) |
|---|---|---|
| 1 | `lanes.reference_target` to `lanes.read_lag` | 7.90 |
| 2 | `wire_gather[0]` to `wire_filter.out_track` | 7.56 |
| 3 | `control.lane_index` to `control.selected_arrival` | 7.57 |
| 4 | `control.is_table_commit` to `control.load_word` | 7.45 |

| Figure | Release 1.0 (a780f0f) | Release 1.1 (809839a) |
|---|---|---|
| core clock, seeds 1 to 4 (MHz) | 122.23, 130.12, 127.55, 124.60 | 126.60, 132.28, 132.12, 134.26 |
| TRELLIS_COMB | 69,691 | 69,777 |
| flip-flops | 50,133 | 51,962 |
| phase sample margin (ns) | 0.805 to 1.098, seed 4 outside its region | 0.805 to 0.830, on its site |
| time of four seeds side by side (s) | 2,812 | 1,259 |

The placement picture (`placement_seed3.png`) colours the units as in the earlier runs. The smallest I/O margins of seed 3 (`io_budget_seed3.txt`) are RGMII receive set-up 0.090 ns, RGMII transmit 0.122 ns, the lane sampling point 0.214 ns and the phase sample 0.830 ns, on the assumed figures that `doc/io_timing.rst` marks.

## Output checker after a core reset

The first full list failed `core_reset_first_crossings` with 111 mismatches on crossings 20635 to 21295, which the RTL did not cause. The first crossing read after the reset comes from entry 0 of every buffer and carries the marker, and the restarted alignment count then gives its own first marker 1 to 12 crossings later (8 in this run). The checker expected the next marker 12 crossings after the first read:

    checker: MISMATCH crossing 20635: not the frame with every lane masked, crossing 8 after the core reset
    received ... lost 0 masked 1 spare 0, markers 111, parity 111

Commit 3bb8839 asks for the marker on the first read, then for the count's first marker within 12 crossings, and follows the count's phase from that marker until the preset moves the marker to the crossing numbering. The new case `planted_late_marker` forces the crossing index at the output frame away from 0 for the 13 frames after the first one, and the checker reports it:

    checker: MISMATCH crossing 20639: no marker of the restarted count within 12 crossings of the first read, crossing 12 after it

The full list on a clean clone of 3bb8839 passed 78 of 78 in 1,168 s, with `core_reset_first_crossings` passing and `planted_stale_hits` (1 mismatch) and `planted_late_marker` (8 mismatches) caught.

## The failed first attempt

On d33b6c6 seed 4 passed every clock and nextpnr's own hold analysis, but the skew check failed on the crossing clock (`hold_skew_seed4_first_attempt.txt`):

    timing_clock                             4      2           -         0.006  -0.414  BELOW BOUND
    hold_skew: below the bound on timing_clock: 0.006 ns, clocks.timing_divider_TRELLIS_FF_Q_DI_LUT4_Z -> clocks.timing_divider_TRELLIS_FF_Q.DI

The divider of the crossing clock monitor runs on the raw pin over fabric routing. The placer put its four flip-flops in two tiles (X7/Y73 and X8/Y73), whose clock arrivals were 2.108 and 1.388 ns, and the 0.72 ns of skew took the hold slack of the counter's own feedback to 0.006 ns. Seeds 1 and 3 had kept the counter in one tile beside the pin, and seed 2 had split it over two tiles with 0.08 ns of skew (0.611 ns of hold). Commit 6dfa60f pins each flip-flop with the LUT that feeds its DI to X2/Y93, and `scripts/region_check.py` checks these cells too. The rerun keeps 0.691 to 0.700 ns on the crossing clock.

## Out of context

| Lane block attempt | Commit | Seed 1 | Seed 2 | Seed 3 (MHz) |
|---|---|---|---|---|
| Release 1.0 | 515a323 | 136.76 | 156.01 | 146.61 |
| Preset gate and arrival capture registered | 0388175 | 153.33 | 154.87 | 162.28 |
| One-hot training state, registered offset-check read | 3ab84d8 | 151.24 | 176.15 | 167.59 |
| Read flag per lane, preset decisions on `capture_blocked` | 53c5099 (release) | 175.99 | 174.76 | 157.46 |

Seed 3 of the release RTL is limited by one endpoint:

    Info:   clk-to-q  0.40  0.40 Source left_reset_tree.stage_TRELLIS_FF_Q.Q
    Info:    routing  5.03  5.42 Net left_reset (80,8) -> (3,47)
    Info:      logic  0.18  5.60 Source reserved[0].preset_recent_LUT4_D.F
    Info:    routing  0.46  6.06 Net reserved[0].preset_recent_LUT4_D_Z (3,47) -> (4,47)
    Info:      setup  0.29  6.35 Source reserved[0].held_TRELLIS_FF_Q_3.LSR

Out of context nothing anchors the reset branch, so the placer left it at the far corner of the block. The lane block takes 12,300 LUT4, 18,394 TRELLIS_COMB and 12,582 flip-flops (13,092 LUT4 and 19,168 TRELLIS_COMB at release 1.0). The sort meets 160 MHz on every seed (183.18, 179.57 and 182.88 MHz, against 159.41, 178.09 and 169.64 MHz at release 1.0, with 1,507 LUT4 against 1,697).

## Not run

Line coverage, the netlist smoke case, the four-state run and the field image with the flash file were not run for release 1.1. The out-of-context runs and the unit runs ran on d33b6c6 and not again on the release commit 3bb8839, whose RTL equals that of d33b6c6. The full list and CI ran on 3bb8839. No run exercised the board itself.
