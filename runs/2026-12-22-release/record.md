# Release 1.0 runs

The release runs started from clean checkouts with an empty `build/` and ran side by side on one 15-core machine, so their times are those of a shared machine. CI, the full list, the coverage run, the netlist smoke case, the four-state run and the out-of-context runs ran on commit 515a323. Place and route first ran on 515a323 too and failed on two seeds (below), and after the fix place and route, the field image and the flash file ran on commit a780f0f, which differs from 515a323 in `flow/preplace.py` and `scripts/cdc_classify.py` only, and reused its synthesized netlist (same content stamp). Three meeting cases failed the full list on a fault of their own, which commits f7a5d2c and 3b571cd mend; they then passed at full length on 3b571cd, whose RTL is that of 515a323.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| CI | `.ci/run`, empty HOME | 515a323 | passed, 63 of 63 top cases (999 s), loopback 11 of 11, 160 model tests, every planted fault caught | 1,846 |
| Place and route | `make pnr-seeds` | a780f0f | every seed passed, committed seed 3 | 2,812 |
| Field image | `IMAGE=field flow/synth.sh`, `IMAGE=field flow/pnr.sh 3` | a780f0f | passed, core 125.30 MHz | 2,702 |
| Images | `make images` | a780f0f | flash file assembled and read back | 30 |
| Full list | `make tb-full` | 515a323 | 66 of 69 passed; `two_hosts_one_register`, `writes_across_core_reset`, `commit_during_lock` failed | 2,725 |
| Same three cases | `tb/run.py --size full` | 3b571cd | 3 of 3 passed | 64 |
| Coverage | `make coverage TB_JOBS=4` | 515a323 | 98.99% of the lines of `rtl/` (2,938 of 2,968); exit 1 because the same three cases failed | 3,547 |
| Netlist smoke | `make tb-netlist` | 515a323 | passed (synthesis 1,116 s) | 2,281 |
| Four-state | `make fourstate` | 515a323 | passed, no unknown control output up to 115.7 us (309,080 checks), both planted cases caught | 3,554 |
| Out of context | `make ooc` | 515a323 | exit 2: lane block 136.76 / 156.01 / 146.61 MHz and sort seed 1 159.41 MHz below 160 MHz, every other unit above its target | 1,497 |

## Place and route

nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (HeAP, the pre-place script of the phase sample, `--detailed-timing-report`), seeds 1 to 4 side by side. Synthesis gave 57,935 LUT4, 50,133 flip-flops and 125 EBRs, which nextpnr packs into 69,691 TRELLIS_COMB (83.3% of 83,640).

| Figure | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core (120.25 MHz) | 122.23 | 130.12 | 127.55 | 124.60 |
| Ethernet transmit (125.00 MHz) | 159.95 | 163.16 | 154.80 | 156.03 |
| RGMII receive (125.00 MHz) | 166.67 | 160.13 | 179.34 | 165.92 |
| monitor (44.60 MHz) | 118.30 | 101.41 | 131.23 | 103.15 |
| hold violations (nextpnr) | 0 | 0 | 0 | 0 |
| smallest core hold slack between tiles against the 0.42 ns skew bound (ns) | 0.439 | 0.443 | 0.439 | 0.439 |
| crossings bounded, captures classified | yes | yes | yes | yes |
| I/O budgets with margin | yes | yes | yes | yes |
| bitstream | packed | packed | packed | packed |

    pnr_seeds: committed seed 3 and 3 other seed(s) pass
    Info: Max frequency for clock                   '$glbnet$core_clock': 127.55 MHz (PASS at 120.25 MHz)
    cdc_classify: every capture is listed and has its kind
    hold_skew: every clock has hold slack above the skew bound
    io_budget: every budget has margin

Every seed is limited by one path, from the preset pulse (`preset` in `sl_top`, or the lane block's `preset_quiet`) to the count enable of reserved lane 0 (`lanes.reserved[0].activity`), 7.69 to 8.18 ns. The gate of that enable during the preset window came with the review fix of the reserved-lane count (review table C3), and it reaches from the centre of the lane block to the left bank in one cycle. Registering the gate beside the reserved lane would remove it and is not made. Seed 3 placed in 318 s (HeAP) and nextpnr took 2,521 s in all. The placement picture (`placement_seed3.png`) colours the units as in the third run.

The smallest I/O margins of seed 3 (`io_budget_seed3.txt`) are RGMII receive set-up 0.090 ns, RGMII transmit set-up and hold 0.122 ns, the lane sampling point 0.214 ns and the crossing phase sample 0.805 ns, each resting on assumed figures that `doc/io_timing.rst` marks.

## The failed first attempt

At 515a323 seeds 3 and 4 stopped in the placer:

    ERROR: Unable to find legal placement for cell 'clocks.phase_sample_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 204026911 attempts

The region of the phase sample covered two by three tiles beside the left PLL, which the lane receivers fill. The same run showed that the crossing classifier did not know the new DELAYG cells of the RGMII pins and failed on every seed. Commit a780f0f widens the region to x 2 to 12, y 84 to 93 and lets the classifier pass through DELAYG, and seeds 1 and 2 of the first attempt were stopped while they routed.

## Out of context

The lane block stays below 160 MHz (136.76, 156.01 and 146.61 MHz on seeds 1 to 3), and the sort misses it by 0.59 MHz on seed 1 (159.41 MHz; 178.09 and 169.64 MHz on seeds 2 and 3). The wire matchers reach 211.01 MHz and more, the strip matchers 213.45, the merge units 194.17, the router 884.96, the control unit 200.36, the readout 189.93 and the Ethernet units 175.69 MHz at the least, against 160 MHz or 167 MHz.

## The three meeting cases

`two_hosts_one_register`, `writes_across_core_reset` and `commit_during_lock` polled `STATUS` for the crossing clock over 4,000 crossings and had 16,000 crossings of stimulus. That covers the short start of the CI list but not the full-size hold time of the clock monitor (up to 531 us), so all three failed at full length. With a poll of 30,000 crossings and a stimulus of 40,000 they passed at full length on 3b571cd. Their coverage data of the failed runs is counted in the figure above.

## Not run or not checked

The full list and the coverage run were not repeated on the release commit as a whole. The CI run shared the machine with place and route, so its 1,846 s is not the time of an idle machine. No run exercised the board itself.
