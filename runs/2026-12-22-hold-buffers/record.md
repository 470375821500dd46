# Hold buffers in front of the pattern and window RAMs, one seed

`scripts/hold_skew.py` takes the smallest hold slack of every clock from a routed run and compares it with an assumed skew of the global clock network (0.42 ns between tiles, 0 within a tile). On all four seeds of the sixth run (runs/2026-12-21-pnr-sixth) and on the one-seed run of the reset tree (runs/2026-12-22-reset-tree) the core clock fell below that bound, always at an EBR address, clock-enable or write-enable pin driven straight by a flip-flop in the neighbouring tile:

    hold_skew: below the bound on core_clock: 0.327 ns, strip_unit[6].matcher.b_address_TRELLIS_FF_Q_7 -> strip_unit[6].matcher.pattern[0].ram.ram.ADB9
    hold_skew: below the bound on core_clock: 0.369 ns, wire_unit[10].matcher.pattern[3].ram.b_write_TRELLIS_FF_Q -> wire_unit[10].matcher.pattern[3].ram.ram.WEB

The database gives WEB a hold of 323 ps, and a flip-flop wired to the EBR beside it arrives after about 0.41 ns. In the netlist 2,424 such pins belonged to the RAMs of `sl_dpram` (matchers and merge units) and 257 to the inferred RAMs of the readout and Ethernet units.

## Fix

The matchers and merge units now decode their RAM enables one stage later from the strobe line, which puts a LUT in front of them at no cost, and their address registers pass a kept LUT4 buffer (`sl_hold_buffer`) under `SYNTHESIS`. That is 1,040 buffer LUTs, 890 LUT4 more in all. `tests/unit/dpram` compares the cells of the synthesis branch with the behavioural branch in CI.

## Result

The netlist of the first version of the change (buffers per merge lookup, 60,034 LUT4 with the utilisation count) was placed and routed with `flow/pnr.sh 3`.

| Clock | Smallest hold slack between tiles (ns) | Bound (ns) | Margin (ns) |
|---|---|---|---|
| core | 0.443 | 0.42 | 0.023 |
| Ethernet transmit | 0.466 | 0.42 | 0.046 |
| monitor | 0.541 | 0.42 | 0.121 |

    hold_skew: core_clock, smallest between tiles: 0.443 ns, lanes.side[0].lanes.lane[3].receiver.offset_check[2]...WAD0

Core clock 135.67 MHz (worst path the wire gather into the wire edge filter, 7.37 ns), 71,518 TRELLIS_COMB, hold clean in nextpnr, bitstream packed. The smallest slack on the `sl_dpram` pins rose to 0.735 ns (ADA) and above. The seed failed the crossing classifier on 13 captures, because its netlist came from a commit before the three mended crossings and before the table listed the bus bridge's cancel toggles; the release RTL has both.

## Not checked

The final merge-unit version of the change was not placed in this run, only seed 3 was run, and the core margin of 0.023 ns is at a lane receiver's LUT RAM, so another seed can fall below the bound. The placement picture is `placement_seed3.png`.
