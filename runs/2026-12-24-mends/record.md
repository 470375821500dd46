# Runs of the mends after release 2.1

The mends change the crossing numbers over a move of the read point, the decode crossing of a command and the handling of RX_ER before the start delimiter, in both images. Every run below started from a clean clone with an empty `build/` and an empty HOME on one 15-core machine, several side by side, with a load average of up to about 40 while the place-and-route runs, coverage and CI overlapped. The layout commit is 3743db0.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| First layout, both images | `make pnr-seeds`, `make pnr-seeds-field` | b7ce1d7 | golden: every seed passed (core 124.13, 142.84, 133.42 and 142.23 MHz); field: seeds 1, 2 and 4 passed, committed seed 3 missed the core clock at 117.88 MHz (`seeds_*_b7ce1d7.txt`, `path_field_seed3_b7ce1d7.txt`) | 2,147 and 2,625 |
| Out of context, first version | `make ooc` | 289c6b1 | lane block below 160 MHz on golden seeds 1 and 2 (146.35, 151.33) and every field seed (150.92, 149.30, 155.23), readout on golden seed 1 (154.06) and field seeds 1 and 2 (150.74, 150.97); control 160.51 MHz or more | 1,050 |
| Out of context, lanes and readout | `flow/ooc.sh lanes lanes-field readout` in the working checkout | 05b8480 | golden lanes 170.10, 162.47, 179.28; field lanes 178.13, 153.87 (seed 2, right side's reset fanout), 164.31; readout 186.99 or more | not kept |
| Golden layout of the shortened logic | `make pnr-seeds` | 05b8480 | every seed passed (core 145.20, 131.04, 139.26 and 145.35 MHz, `seeds_golden_05b8480.txt`) | 2,492 |
| Field layout | `make pnr-seeds-field` | 7d7993d | stopped during the checks of seeds 3 and 4, when the wrap of the early index was found; the core clock met on all four seeds (139.78, 137.02, 126.77 and 129.20 MHz, `field_7d7993d_stopped.txt`) | stopped |
| New cases on the RTL of release 2.1 | `tb/run.py` with the cases of 7d7993d on a4574b8 | a4574b8 RTL | all four fail (`cases_release_2.1_rtl.txt`) | not kept |
| New cases | `tb/run.py` on the integration branch | 05b8480 and 7d7993d RTL | pass (`cases_7d7993d.txt`); `reference_move_segments` failed first on 05b8480 (both segment lanes late after the write), and passes with the hold of 7d7993d | not kept |
| Netlist smoke case | `make tb-netlist` | 7d7993d | passed | 2,304 |
| Four-state run | `make fourstate` | 7d7993d | passed, no unknown control output, both planted cases caught | 2,622 |
| Out of context | `make ooc` | 7d7993d | every unit meets its target on every seed (`ooc_7d7993d.txt`) | 2,303 |
| CI | `.ci/run` | 7d7993d | passed: 77 golden and 26 field-image top cases, 11 loopback cases, 32 planted faults caught | 1,769 |
| Golden layout | `make pnr-seeds` | 3743db0 | every seed passed: core 143.18, 149.43, 146.35 (seed 3) and 147.17 MHz, core hold between tiles 0.443 ns or more (`seeds_golden.txt`, `summary_golden_seed3.txt`) | 3,088 |
| Field layout | `make pnr-seeds-field` | 3743db0 | every seed passed: core 132.66, 125.28, 138.03 (seed 3) and 137.89 MHz, core hold between tiles 0.443 ns or more (`seeds_field.txt`, `summary_field_seed3.txt`, `placement_field_seed3.png`) | 3,461 |
| Line coverage | `make coverage TB_JOBS=6` | 7d7993d | 99.05% of the lines of `rtl/` (3,545 of 3,579); 116 of 119 cases passed, so the target exits with an error: `lane_force_mask` and `command_phases_count1` stopped on the wrap of the early index, `field_command_phases` had 20 frames with `P[28]` after the measures of phases 90 and 91 | 5,670 |
| Lane block unit test | `make unit-lanes` | 3743db0 | 74 of 74, `command_early` caught | 785 |
| New phase cases | `tb/run.py command_phases command_phases_skews` in the main checkout | 3743db0 RTL | both pass | 615 |
| Field phase sweep at full length | `tb/run.py --image field --size full field_command_phases` in the main checkout | 3743db0 RTL | fails as in coverage, the same 20 frames | 821 |
| CI | `.ci/run` | 7e49459 (RTL and tests of 3743db0) | passed: 78 golden and 26 field-image top cases, 11 loopback cases, 32 planted faults caught, every crossing assertion fired | 1,353 |
| Field phase sweep at full length, six disturbed frames allowed per measure | `tb/run.py --image field --size full field_command_phases` | 55d5dce | passed, 308 frames excused (`command_phase_sweeps.md`) | 1,187 |
| CI | `.ci/run` | ffe4553 | passed on an idle machine; an earlier CI run of the same commit had failed with exit status 2 after 1,043 s, with only the end of its output kept and no failed step named in it | 1,136 |
| CI, goes on past a failed step | `.ci/run` | 55d5dce | passed beside the coverage run | 1,091 |
| Line coverage | `make coverage TB_JOBS=6` | 55d5dce | 99.05% of the lines of `rtl/` (3,545 of 3,579), all 120 cases passed (`coverage_55d5dce.txt`) | 3,953 |
| Netlist smoke case | `make tb-netlist` | f27f2f4 | passed (`netlist_fourstate_f27f2f4.txt`) | 1,445 |
| Four-state run | `make fourstate` | f27f2f4 | passed, no unknown control output, both planted cases caught | 1,616 |
| CI with the planted-fault rows F37 to F42 and the events parser | `.ci/run` | 5783478 | passed: 78 golden and 26 field-image top cases, 12 loopback cases, 37 planted faults caught | 1,166 |

## Cause and fix

The first layout (b7ce1d7) missed the core clock of the field image on the committed seed 3 on the status multiplexer of the control unit, which README known issue 36 had carried since release 2.0. The path runs from the registered lane number across the die and back:

    routing  4.29  7.56 Net control.selected_arrival...[4] (120,50) -> (26,54)
    setup    0.00  8.48 Source control.selected_arrival_TRELLIS_FF_Q_1.M

The control unit now selects the lane values on each side of the die from the address in the decode cycle, and between the sides in the cycle after, so a lane read keeps its 3 cycles. On 7d7993d the worst path of field seed 3 starts at the core bridge's address register and ends at a side register of that selection (7.89 ns, 126.77 MHz).

The first out-of-context run of the mends (289c6b1) missed on two paths that the mends added. The command indices were computed from the next-state count, whose `core_strobe` and preset terms lie in front of it, and the readout added the skip, compared and wrapped in one cycle. The indices now come from `crossing_after`, which the next cycle always acts on outside a preset, and the readout gets the skip strobe in the cycle of the read and registers the sum and both wrapped sums before it picks one by their signs.

`reference_move_segments` failed on 05b8480: both segment lanes failed the crossing-number compare a few crossings after the write of `REFERENCE_ARRIVAL` and stayed late (`SEGMENT_STATUS` 0x3f). The hit read moves within 6 crossings of the write and the segment lane's lag at once, so in between a word joins the ring entry of another crossing. Each segment lane is now held off for 24 crossings after a change of `R` (7d7993d).

`command_phases_skews` stopped 7d7993d with the lane block's timing check:

    %Error: sl_lanes.sv:561: Assertion failed in sl_tb.dut.lanes: command word of index 0 decoded for index 11, with COMMAND_ARRIVAL 111

With `COMMAND_ARRIVAL` 111, `ceil((A + 22) / 12)` is 12 and the read offset 0, and with the next crossing at 11 the early index read 12 instead of 0, so the marker-frame word decoded a crossing early. 3743db0 wraps it.

## Not run or not met

- `make tb-full` and `make tb-field-full` on their own: the full lists ran inside `make coverage`.
- `make images` and `make physics` (the model is unchanged since release 2.1).
- The netlist smoke case and the four-state run cover the golden image only.
- `FIRMWARE` was not raised (README known issue 54).
- No run on a board.
