# Core reset tree and the reset on LSR, one seed

The core reset used to leave `sl_clocking` on one flop and reach every unit in one core cycle, and `flow/synth.ys` mapped every synchronous reset into logic. It was the worst path of seeds 2, 3 and 4 of the sixth run (runs/2026-12-21-pnr-sixth). The change gives every core unit a registered branch of its own (`sl_reset_tree`, two stages per unit and one stage per lane side after one in `sl_top`), keeps the resets that a branch drives on the flip-flops' LSR input, and maps only the other synchronous resets into logic. The clock and reset plan (Core reset tree) gives the branches and the 2 added cycles.

The netlist was synthesized with `flow/synth.sh` from the RTL of this change before the lane block's own reset work was merged (branch flops of the tree in `sl_top`, lane block with one stage), and placed and routed with `flow/pnr.sh 3` (nextpnr-ecp5 0.11.1, HeAP). The before figures are those of the sixth run, seed 3, netlist of commit 9f0fb58, which the synthesis of the parent commit reproduced exactly.

## Result

| Figure | Before (9f0fb58, sixth run seed 3) | After (reset tree, seed 3) |
|---|---|---|
| LUT4 (yosys) | 59,215 | 58,229 |
| Flip-flops | 49,761 | 49,836 (75 branch flops) |
| LSR nets | 0 | 38, all from a branch |
| TRELLIS_COMB | 70,699 (84.5%) | 69,723 (83.4%) |
| Core clock | 135.28 MHz, 12.5% margin | 138.62 MHz, 15.3% margin |
| Worst core path | `clocks.core_reset_sync.third` to a reserved receiver's `index`, 7.39 ns | a right receiver's `decide_step` to its offset-check LUT RAM, 7.21 ns (1.50 ns logic) |
| Hold, crossings, bitstream | clean, bounded, packed | clean, bounded, packed |

    Info: Max frequency for clock                   '$glbnet$core_clock': 138.62 MHz (PASS at 120.25 MHz)
    posedge $glbnet$core_clock -> posedge $glbnet$core_clock: 7.21 ns, lanes.side[1].lanes.lane[0].receiver.decide_step_TRELLIS_FF_Q_1 -> lanes.side[1].lanes.lane[0].receiver.offset_check[0].offset_state.0.1$DPRAM_COMB0

HeAP took 395 s (strict legalisation 125 s), the annealing 1,048 s and the router 717 s. The LSR netlist legalises, unlike the trial of runs/2026-12-21-pnr-third, because its 38 LSR nets are large.

## Cause and what is left

The reset is no longer among the worst paths. The saving in LUTs is 986, far less than the 2,500 of an earlier trial, because most of the reset logic comes from clears that yosys derives from other logic, which still go into LUTs. With the lane block's per-side branches and its own reset changes the merged netlist has 40 LSR nets and 56,846 LUT4 before the hold buffers (`flow/synth.sh` at commit ffc9413).

## Not checked

Only seed 3 was placed. The flop count on LSR was checked by `scripts/utilisation.py` ("from branch" column) but no check fails on it. The placement picture (`placement_seed3.png`) colours the units as in the third run.
