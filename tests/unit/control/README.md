# Control and flash unit tests

These tests cover the register unit of the core domain (`sl_control`), the bus bridge in front of it (`sl_bus_bridge`), the flash controller and reboot of the monitor domain (`sl_flash`), the flash model and the flash image script.

## Running

```
tests/unit/control/run.sh
tests/unit/control/ooc.sh
```

`run.sh` lints `sl_flash` and `sl_control` with `verilator --lint-only -Wall`, builds the four testbenches and their planted copies, the field-image one for both images, with `verilator --binary --timing`, runs them, and then runs every bad input and planted fault listed below, each of which must fail its own check. It also builds a blank design (`tests/cases/flash_blank.v`) into two bitstreams that differ in their usercode and tests `scripts/flash_image.py` with them. Output goes to `build/control/`, and the script exits non-zero on any failure. It took 141 s on two cores (`taskset -c 2,3 make unit-control`), most of it in the six Verilator builds. With the field-image testbench it builds ten, and the run took 53 s on two cores (`taskset -c 6,7 make unit-control`).

`run.sh benches` builds and runs the five testbenches alone (`tb_flash`, `tb_control`, `tb_control_field` for both images and `tb_bridge`), without the lint, the planted copies, the bad inputs and the flash image, and passes when all five pass. It is the check of the planted-fault rows in `sl_control.sv` and `sl_flash.sv`, which keeps each such row to five Verilator builds while the planted-fault check runs ten rows at a time.

## Flash controller testbench

`tb_flash.sv` drives `sl_flash` through a bus master that checks that every transfer completes two cycles after its request, or one cycle during a reset. The flash pins go to `sim/flash_model.sv`, and the flash clock is taken from the `USRMCLK` model. The monitor clock runs at 38.75 MHz.

| Group | Checks |
|---|---|
| Reset | `FLASH_STATUS` reads busy until the first poll of the flash ends |
| Registers | `FLASH_ADDRESS` keeps bits 23 to 0, refusals of reads of write-only registers, writes of read-only ones and unknown addresses, 64 buffer words read back |
| Erase, program, read | block erase at an address inside the block, neighbouring blocks unchanged, page program from the buffer, read back of that page and of a preloaded page |
| Busy | `FLASH_COMMAND`, `FLASH_BUFFER` and `REBOOT` get status 3 during an erase, `FLASH_ADDRESS` and `FLASH_STATUS` stay readable, nothing changes |
| Refusals | erase, program and read in the golden slot, the unused range and the jump page, command 0, unaligned pages, `FLASH_STATUS[1]` set and cleared by the next accepted command, the model sees no command |
| Monitor reset | a reset during an erase, a transfer during the reset (status 2), a command in the first cycle after it (status 3), idle only after the flash has finished, and a reset in the data phase of a quad read |
| Reboot | wrong keys refused, `reconfigure_n_low` exactly 2<sup>16</sup> cycles after `done` of the right key, through a monitor reset |
| Pins | no cycle in which both sides drive a data pin, flash clock at half the monitor clock and low whenever the select changes, no protocol error in the model |

The testbench first tests the model alone, through a second instance that it drives bit by bit: JEDEC ID, status registers, the ignored erase of the golden slot, page program with wrap-around, busy bit, read, and the errors it must flag.

## Flash model

`sim/flash_model.sv` follows the command set of a 128 Mbit quad-SPI flash: 06, 04, 05, 35, 9F, 03, 6B, D8, 02 and 32. It drives its outputs 6 ns after the falling clock edge. A testbench reads its counters (`protocol_errors`, `protected_attempts`, `aborted`, `erases`, `programs`, `reads`) and its `memory` array. Each plusarg carries the instance prefix, `flash` by default.

| Plusarg | Default | Meaning |
|---|---|---|
| `+flash_hex=FILE` | erased | preload, one byte per word of `$readmemh` |
| `+flash_dump=FILE` | none | `$writememh` of the whole array at the end |
| `+flash_erase_ns=N` | 20000 | block erase time |
| `+flash_program_ns=N` | 5000 | page program time |
| `+flash_status1=HEX` | 14 | status register 1 at power-up, top quarter protected |
| `+flash_status2=HEX` | 02 | status register 2 at power-up, quad enabled |

## Control testbench

`tb_control.sv` drives `sl_control` directly and checks the cycle count of every read: four cycles from `request` to `done` for `LANE_ERRORS` and `LANE_ARRIVAL`, two for every other register, one during a reset.

| Group | Checks |
|---|---|
| Readout registers | range refusals of `ACCEPT_LATENCY` (23, 401, 0, 536 and a value with bit 31 set), the refusal of `READOUT_CONTROL[0]` while the latency is 0, the read-only counters, `STATUS[2]` from the `synchronized` input |
| Identity | `BOARD_ID`, and `FIRMWARE` reading `0x01010000` (release 1.1, golden image) |
| Lane reads | lanes 0, 5, 7, 9, 12, 30 and 31, back to back with different lanes, a register read right after a lane read, a refused write to `LANE_ARRIVAL` in two cycles |
| Withdrawn requests | a write whose `request` falls after one cycle has no effect and the next read decodes its own address, and a lane read withdrawn after two cycles leaves the next write and lane read correct |
| Core reset | both readout settings kept through a reset, transfers and a lane read during the reset get status 2 in one cycle, and a read, a write and a lane read in the first cycle after the reset complete normally |
| Earlier registers | `STATUS`, `COMMAND_ERRORS`, `RESERVED_ACTIVITY`, the table address, a table write and a commit |
| Golden image | a segment-table write (kind 3) completes and moves the word address, and reads and writes of `0x0090` to `0x0099` are refused in two cycles |

## Field-image control testbench

`tb_control_field.sv` drives `sl_control` with the registers of the inner-station check, built once as the field image (`FIELD_IMAGE=1`) and once as the golden image. It times every transfer like `tb_control`: three cycles to `done` for `SEGMENT_ARRIVAL` and `SEGMENT_ERRORS`, two for every other read, write and refusal, one during a reset. A reference counts the check inputs of every crossing (`check_strobe` with its lost bit, segment valid bits, lane masks and the kept and dropped sums) and is compared with the four counters.

| Group | Checks |
|---|---|
| Configuration | `inner_control` 0x300 and `segment_force_mask` 0 before the first reset ends, `FIRMWARE` 0x02000001, `INNER_CONTROL` 0x0300, `SEGMENT_STATUS` 0x0003 with both lanes masked and down, every other register 0 |
| Status fields | `SEGMENT_STATUS` with each lane masked, up and late in turn, `SEGMENT_ARRIVAL` of both lanes with the measured bit and the read lag, `SEGMENT_ERRORS` with a saturated lane, back to back with other reads |
| Writes | all ones to `INNER_CONTROL` and `SEGMENT_FORCE_MASK` read back in the listed fields only, refused writes to `SEGMENT_STATUS` and `0x0093` to `0x0099`, refused transfers to `0x009A` |
| Counters | 300 random crossings with clock-lost crossings and masked lanes, a clock-lost crossing that still counts its segments but no track, and the wrap of all four counters from 0xFFFFFFF8 |
| Read beside a count | a `CHECK_KEPT` read whose request comes 3 to -1 cycles after a count contains the count when it comes 1 cycle or more after it, as the port list of the unit gives (the check is registered once before it counts) |
| Core resets | a write as the reset starts and writes during it get the in-reset status and change nothing, both settings read back in the first cycle after a plain reset, a soft reset from `CONTROL[1]` and one from the command lane, and the counters read 0 after each |
| Writes in mid-crossing | `INNER_CONTROL` and `SEGMENT_FORCE_MASK` written at each phase of the crossing strobe: every crossing boundary up to the take sees the old value, every boundary after `done` the new one, and the output changes once, in the cycle of `done` |
| Segment window tables | words of kind 3 to units 0 to 3 leave the loader once with their index, `{shadow bank, word}` and data, also after a commit of bank 1, and words to index 4 and 63 complete with `done`, move the word address and reach no unit |
| Golden image | `FIRMWARE` 0x01010000, reads and writes of `0x0090` to `0x0099` refused in two cycles, the check outputs at their tied values, and kind 3 words that complete and move the word address without a write of another kind |

No bus write reaches the counters near their wrap, so the field build sets them to 0xFFFFFFF8 through the hierarchical path `control.check_registers` that `run.sh` gives with `+define+COUNTERS`. A renamed block or counter therefore stops the build, and the run fails.

## Bridge testbench

`tb_bridge.sv` connects `sl_bus_bridge` to `sl_control` as `sl_ethernet` and `sl_top` do, with the Ethernet transmit clock at 125 MHz and a core clock at 120.24 MHz that the testbench stops. `core_up` falls 30 ns after the clock stops and rises 40 ns after it starts again.

| Case | Checks |
|---|---|
| Normal transfers | a write, a read and a lane read through the bridge |
| Stop of 1 µs | a write offered before the stop completes with its own status and is written once |
| Stop of 70 µs, at each of the core edges 0 to 8 after the offer | either done before the stop, or the in-reset status 65.5 to 67 µs after it. A write whose request had not reached `sl_control` when the clock stopped is never written. One that had reached it is either not written, or written on the last edge before the stop or on the first two edges after the return, and the testbench prints which. The read back after the return and the next write and read are correct. |
| Transfer during the stop | a write cut by the stop gets the in-reset status, a read during the stop gets it at once, and the cut write has no effect |
| Table write across a stop of 70 µs | a `TABLE_DATA` write that waits at `sl_control` for the locked shadow bank is answered with the in-reset status and withdrawn, `TABLE_ADDRESS` does not increment, and the repeated write reaches the RAMs once |

In the sweep of stop points, edges 0 to 2 leave the offer in the bridge and it is cancelled, edges 3 to 5 stop the clock while `sl_control` has the request (written on the second and first edge after the return, and on the last edge before the stop), and from edge 6 the answer has left before the stop. With the bridge and control unit of commit 8f282c2 the testbench fails 9 of its 61 checks: the writes of edges 0 to 2, the cut write and the waiting table write all take effect on the return, and the repeated table write is written twice.

## Bad inputs and planted faults

`plant.py` writes copies of `sl_flash`, `sl_control` and `sl_bus_bridge` under `build/control/planted`, where each fault is switched on by `+mutant=NAME`. With no fault switched on, the copies pass every testbench.

| Run | Check that must fail |
|---|---|
| `+bad=corrupt` (a byte of the model flipped after the program) | page 0x010100 holds the buffer |
| `+bad=early` (request one cycle before the reset ends), both testbenches | the transfer in the first cycle after the reset |
| `+probe_status1=00` (model without protection) | the model ignores and flags the golden-slot erase |
| `golden`, `unaligned`, `busy` | the matching refusal |
| `no_poll` (no polling after a reset) | busy while the erase finishes |
| `reboot_delay`, `reboot_key` | the reboot time, the wrong key |
| `nibble` (quad read nibbles reversed) | read back through `FLASH_BUFFER` |
| `contention` (pins released late in a quad read) | no cycle with both sides driving |
| `opcode` (sector erase 20 instead of D8) | no protocol error in the model |
| `clock_mode` (clock high when the select rises) | flash clock check |
| `late_reset` (transfer taken in the first cycle after a reset), both units | the transfer in the first cycle after the reset |
| `range`, `survive`, `zero_latency`, `counters`, `synchronized` | the matching readout register check |
| `lane_early` (lane read taken without the extra cycles) | `LANE_ERRORS` of lane 5 |
| `decode_kept` (decode kept after a withdrawn request) | `BOARD_ID` read after a withdrawn write |
| `golden_segment` (golden image decodes `0x0090` to `0x009F` as known reads) | read of `0x0090` refused |
| `no_cancel` in the bridge (time-out without the cancel) | the write of a stop at edge 0 is cancelled |

Bad inputs and faults of the field-image testbench:

| Run | Check that must fail |
|---|---|
| `+bad=early` | `INNER_CONTROL` read in the first cycle after the reset |
| `+bad=status`, `+bad=kept` (wrong expected value) | `SEGMENT_STATUS` of lane 1, `CHECK_KEPT` after 300 crossings |
| `+bad=boundary` (the reference expects the old value after `done`) | `INNER_CONTROL` write at phase 0, boundary check |
| `+bad=count_cycle` (the reference expects a count in the cycle of the request) | `CHECK_KEPT` read 0 cycles after a count |
| `field_firmware` (`FIRMWARE` of release 1.1) | `FIRMWARE` reads 0x0201 with the field bit |
| `field_survive` (settings cleared by a reset) | `INNER_CONTROL` read in the first cycle after the reset |
| `field_in_reset` (writes taken during a reset) | check outputs kept during the reset |
| `field_slow_read` (arrival read without the extra cycle) | `SEGMENT_ARRIVAL` of lane 0 |
| `field_status` (up and late fields swapped) | `SEGMENT_STATUS` of lane 0 |
| `field_bank`, `field_index` (segment word without the bank bit, index taken modulo 4) | the write to unit 0, the word to index 4 |
| `field_lost`, `field_segment_mask` (kept counted on a clock-lost crossing, mask ignored) | `CHECK_KEPT`, `SEGMENT_COUNT` after 300 crossings |
| `field_wrap`, `field_clear` (counters saturate, are not cleared by a reset) | `CHECK_KEPT` after wrapping, `SEGMENT_COUNT` after the reset |
| `field_late` (`inner_control` one cycle after `done`) | `INNER_CONTROL` write at phase 0, change in the cycle of `done` |
| `golden_known` (golden image takes `0x0090` to `0x0099`) | read of 0x0090 refused |

## Flash image

`run.sh` assembles the two blank bitstreams with `scripts/flash_image.py assemble`, checks the result with `scripts/flash_image.py check`, and compares the jump page with the bytes that `ecpmulti --golden ... --goldenaddr 0xC00000` writes at `0xFFFF00`. The check must fail on the flash file with the jump page of `tests/cases/flash_jump_wrong_address.hex` (a jump to `0x400000`) and on the images given in swapped order.

## Out-of-context timing

`ooc.sh` synthesizes each unit with `synth_ecp5` and places and routes it with `nextpnr-ecp5 --out-of-context --placer static`, `sl_control` at 160 MHz and `sl_flash` at 52 MHz, seeds 1 and 2 (`SEEDS`, `CONTROL_MHZ` and `FLASH_MHZ` change this). The tristate buffers of the flash pins have no I/O cell out of context, so their data and enable become outputs before placement. The script fails when a seed misses its frequency, as it did with `FLASH_MHZ=300` (163.85 MHz). The table gives the cells from synthesis and the routed Fmax, for `sl_control` with the registered lane index that follows commit 8f282c2 (the unit of 8f282c2 gave 1,125 LUT4, 291 FF, 212.49 and 213.08 MHz). Out of context the lane values and the address come from ports, so this run cannot show the path across the die that the registered lane index removes.

| Unit | LUT4 | CCU2C | FF | DP16KD | Fmax, seed 1 | Fmax, seed 2 |
|---|---|---|---|---|---|---|
| `sl_control` | 1,116 | 14 | 298 | 0 | 202.92 MHz | 208.51 MHz |
| `sl_flash` | 365 | 25 | 207 | 1 | 156.79 MHz | 156.94 MHz |

`IMAGE=field tests/unit/control/ooc.sh` times the control unit of the field image alone, with the registers of the segment check, into `build/control/ooc-field/`. With seeds 1 to 3 it gave 1,319 LUT4, 78 CCU2C, 511 FF and 179.02, 192.64 and 206.40 MHz. `flow/ooc.sh control` runs both images.
