# Release 2.0 runs

Every run started from a clean clone with an empty `build/` and an empty HOME on one 15-core machine, several side by side. The field image closed on its committed seed only after three more RTL changes, each made from the report of the run before, so the place and route of the release ran on fd51a45 and the golden-image runs on 290cf1d. The golden netlist of 290cf1d and fd51a45 is byte for byte the same (`build/synth/sl_top.json` compared with `cmp`), and 201b132 equals fd51a45 in `rtl/`, `flow/` and `constraints/`.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| CI, after the disk of the machine had filled | `.ci/run` | d1b3e54 | passed, 72 golden and 24 field-image top cases, 11 loopback cases | 789 |
| CI | `.ci/run` | 5ed2e06 | passed, with five place-and-route processes beside it | 1,166 |
| CI, release | `.ci/run` | 201b132 | passed, 72 golden and 24 field-image top cases, 11 loopback cases, 24 planted faults caught, beside the coverage run | 1,212 |
| CI | `.ci/run` | 7cc60f4 | passed on an idle machine, over the 20-minute aim: the field-image list built the golden short model a second time (440 s) | 1,238 |
| CI | `.ci/run` | 10ca906 | passed on an idle machine, the field-image list waiting on the lock of the golden model | 928 |
| Field image, fourth attempt | `make pnr-seeds-field` | 5ed2e06 | seed 3 passed (core 125.36 MHz), seeds 1, 2 and 4 missed the core clock | 2,184 |
| Golden image | `make pnr SEED=3` | 5ed2e06 | passed, core 148.21 MHz | 1,934 |
| Field image, fifth attempt | `make pnr-seeds-field` | aa01861 | seeds 1, 2 and 4 passed; seed 3 missed the RGMII receive clock at 123.92 MHz | 1,928 |
| Golden image | `make pnr SEED=3` | aa01861 | passed, core 138.20 MHz | 1,592 |
| Netlist smoke case and four-state run | `make tb-netlist`, `make fourstate` | aa01861 | both passed | 1,036 and 1,143 |
| Field image, sixth attempt | `make pnr-seeds-field` | 290cf1d | seeds 2, 3 and 4 passed, seed 1 missed the core clock at 116.16 MHz; sign-off reached | 2,245 |
| Golden image | `make pnr SEED=3` | 290cf1d | passed, core 137.49 MHz | 2,043 |
| Field image, release | `make pnr-seeds-field` | fd51a45 | every seed passed | 2,212 |
| Golden image | `make pnr SEED=3` | fd51a45 | passed, the same figures as on 290cf1d | 2,103 |
| Physics | `make physics` | 201b132 | the efficiencies and fake rates of the README, with and without the check | 228 |
| Flash file | `make images` | fd51a45 | both images assembled and read back | 16 |
| Full list, golden image | `make tb-full` | 290cf1d | 78 of 78, 16 of 16 crossing assertions fired | 1,534 |
| Field-image list | `make tb-field-full TB_JOBS=5` | aa01861 | 25 of 25 | 742 |
| Field-image list | `make tb-field-full TB_JOBS=4` | 201b132 | 33 of 33, four planted cases caught, 16 of 16 crossing assertions fired | 1,471 |
| Line coverage | `make coverage TB_JOBS=8` | 201b132 | 99.16% of the lines of `rtl/` (3,425 of 3,454), 111 of 111 cases of both images passed (`coverage_201b132.txt`) | 2,372 |
| Netlist smoke case | `make tb-netlist` | 290cf1d | passed | 1,098 |
| Four-state run | `make fourstate` | 290cf1d | passed | 1,240 |
| Out of context | `make ooc` | 290cf1d | exit 2: the lane block of both images below 160 MHz on some seeds, every other unit above its target (`ooc_290cf1d.txt`) | 920 |
| Out of context, field lane block | `flow/ooc.sh lanes-field` | fd51a45 | seed 3 below 160 MHz (`ooc_lanes_field_fd51a45.txt`) | 265 |

The CI run of the previous stop failed after 357 s in the Verilator build of the loopback model, on a machine whose disk the clones of earlier runs had filled. On the same machine with the disk cleared, CI passed on the same commit (d1b3e54). The planted-fault check now deletes the build of each copy whose check ended as expected, which kept about 12 GB per CI run.

## Closure

nextpnr-ecp5 with the options of `flow/pnr.sh`, seeds 1 to 4 side by side. The field image of fd51a45 takes 60,050 LUT4, 55,028 flip-flops and 134 EBRs (`utilisation_field.txt`), packed into 72,926 TRELLIS_COMB (87.2%). The golden image takes 58,468 LUT4, 51,967 flip-flops and 125 EBRs (`utilisation_golden.txt`), packed into 70,270 TRELLIS_COMB.

| Figure | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (120.25 MHz) | 135.21 | 128.73 | 125.91 | 129.92 |
| Ethernet transmit (125.00 MHz) | 144.36 | 153.49 | 157.83 | 153.61 |
| RGMII receive (125.00 MHz) | 184.50 | 184.57 | 166.83 | 176.55 |
| monitor (44.60 MHz) | 105.90 | 110.71 | 104.57 | 96.49 |
| smallest core hold slack between tiles, against 0.42 ns (ns) | 0.466 | 0.443 | 0.443 | 0.466 |
| crossings, I/O budgets, regions, bitstream | pass | pass | pass | pass |

    pnr_seeds: committed seed 3 and 3 other seed(s) pass

The worst core path of seeds 1, 3 and 4 runs from the read address register of the left side to the buffer of segment lane 0 through its lag map (7.40 to 7.94 ns), and that of seed 2 from `lanes.reference_held` to `lanes.read_crossing` (7.77 ns). On seed 3:

    routing 4.27  lanes.side_read_address[2] (70,51) -> (20,12)
    routing 0.93  ... read_index (20,11) -> (18,7)
    posedge core_clock -> posedge core_clock: 7.94 ns, lanes.side[0].lanes.read_address -> lanes.reserved[0].segment.lane.buffer.read_data

The golden image on seed 3 meets every clock (core 137.49 MHz, worst path `control.lane_index` to `control.selected_arrival`, 7.27 ns) with 0.466 ns of hold between tiles. The placement picture is `placement_field_seed3.png`.

## Cause and fix of each attempt

Fourth attempt (5ed2e06). The readout took its crossing and command strobes through a LUT with its reset beside the lane block and fanned them out to counters across the die, which limited seed 3 of a5352d4 at 8.54 ns. Two registers in `sl_top` now take the lane block's strobes of the next cycle, gated with a reset branch one stage shorter than the readout's, so they equal the old strobes in every cycle (asserted in `sl_top`). Seed 3 met the core clock at 125.36 MHz. The same commit registered the segment lanes' read address one cycle ahead in the lane centre, and the placer put that logic beside the right segment lane, so seeds 1, 2 and 4 missed:

    posedge core_clock -> posedge core_clock: 9.20 ns, lanes.reference_target -> lanes.segment_address_next   (seed 1, 108.68 MHz)

Fifth attempt (aa01861). Each segment lane had loaded exactly the read strobe and address of its side (same reset, same load condition), so it now reads the side's registers. The core clock met on every seed (132.91, 128.47, 134.55 and 133.23 MHz), and seed 3 missed the RGMII receive clock by 0.07 ns on the frame start, a compare of the registered byte with 0xD5 that fed the enables of the frame registers through seven LUT levels over 20 columns:

    posedge rgmii_rx_clock -> posedge rgmii_rx_clock: 8.07 ns, ethernet.receive.line_byte -> ethernet.receive.count

Sixth attempt (290cf1d). The receive side now registers the two byte compares beside the line byte. Seeds 2, 3 and 4 passed (core 135.32, 141.30 and 131.58 MHz, RGMII receive 163.99 MHz or more) and seed 1 missed the core clock at 116.16 MHz on `control.lane_index` to `control.selected_arrival` (8.61 ns). This met the sign-off rule, but the field lane block fell below 160 MHz out of context (154.44 and 144.28 MHz on seeds 1 and 3), on the subtraction for the lag after the route from the side's register.

Release (fd51a45). Each segment lane keeps the buffer address of all 16 read addresses for its lag in registers, updated from the lag register every cycle, so the read takes a multiplexer after the route. All four seeds pass, and the field lane block out of context reaches 163.45, 166.75 and 152.84 MHz, still short on seed 3.

## Out of context

`make ooc` on 290cf1d (`ooc_290cf1d.txt`): every wire and strip matcher, merge unit, sort, ranking, edge filter, frame, control, flash, router, readout and Ethernet unit meets its target on every seed. The lane block misses 160 MHz on seed 2 of the golden image (156.20 MHz, preset logic of the count) and on seeds 1 and 3 of the field image. On fd51a45 the field lane block reaches 163.45, 166.75 and 152.84 MHz.

## Not run or not met

- The field lane block misses 160 MHz out of context on seed 3, and the golden lane block on seed 2 (README known issues 2 and 38).
- The netlist smoke case and the four-state run cover the golden image only, and no field-image netlist was simulated.
- Seeds 1, 2 and 4 of the golden image were not placed again.
