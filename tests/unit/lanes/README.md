# Lane block unit tests

`sl_lanes` trains the 32 hit lanes, the command lane and the two reserved lanes, deskews the hit lanes to the reference arrival and decodes the command lane. The testbench `tb_lanes.sv` drives the pins of the block from one time base, with a skew and a bit phase per lane, and divides the core clock from the left edge clock through the CLKDIVF model of `sim/ecp5_io.sv`, as on the device. It checks every aligned crossing against the transmitted one, the read time against the pin arrival of the reference lane, and the output frame of lane 0 at the pin 288 bit periods later through `sl_output_serializer`. Every scenario also compares `out_skip` with the move of the read point that the anchor rule of Crossing numbers and accepts in the specification gives. A hit lane's arrival is its `lane_arrival` while it is up, and otherwise the one recorded when `R` was last set, whether the lane is forced, late or down. The bench sees every setting of `R` through `reference_set` of the block. Settings less than 31 core cycles apart form one change, over which the anchor is held, and the move of the change follows from the anchor's `d` before and after it by the formula of the specification. The latest held arrival is the one that every other precedes by 0 to 71 bit periods. Between changes the anchor takes it while `R` is not valid, and otherwise when the anchor's own `d` against the current `R` plus the distance to it, taken in -72 to 71, lies from -72 to 71. After a core reset the anchor is `R` until it first takes the latest arrival, wherever that lies, and a measure sets it to the measured `R`.

The block finds the latest arrival once in every 64 core cycles, so the bench does not model the time of a take. It keeps every anchor that a take can have reached since the last change and accepts the move of any of them. After the arrivals, `R` and the hold have been still for 128 core cycles (two searches), it keeps only the anchors that do not take the latest arrival. From one anchor that leaves exactly one, so every move in `moves` is exact. The bench does not read the anchor of the block, which shows only through `out_skip`, and it checks no time of a take other than that it comes within those 128 cycles.

The first crossing read at the new point must come with a skip of `-k`, every other read with none, and the buffer index must step by one plus the skip modulo 12. The bench also numbers every read from the skips, and every crossing read with an unmasked lane must keep the number offset of the first such read, so a wrong move fails against the transmitted crossings too, not only against the rule. That offset is taken again after a core reset, a jump of the alignment count and a change of a lane delay by the bench, because a lane moved while no lane is read can shift its crossings by 12 where no arrival shows it. A lane moved while it is forced masked is never read, so its move keeps the offset. After a core reset the crossing counter is not synchronized, so the first skip need only agree with the index. The index is not compared for 4 crossings after a core reset or a jump of the alignment count, which move it without a move of `R`. In most scenarios the first measure is the only move, and `moves` makes the far ones.

## Running

You run the tests from the repository root:

```
tests/unit/lanes/run.sh
tests/unit/lanes/quick.sh
```

`run.sh` builds the receiver, block and serializer testbenches and the planted copies below, runs every scenario at seeds 1 and 2 (`SEEDS`), the right edge clock skews, the failing runs and `command_offsets.py`, and then the segment lane cases of `segments.sh`. `JOBS` sets the runs at once (default 4). Output goes to `build/lanes/` (`LANES_OUT` moves it). `make unit-lanes` runs it outside CI. On commit 2063cfe it passed 73 of 73 steps with `JOBS=4` in 446 s, with every planted copy and failing run caught. On commit 8484566, with `moves` at both seeds, it passed 76 of 76 with `JOBS=4` in about 16 minutes on a machine shared with place and route.

`quick.sh` is the check of the planted-fault rows in the lane files. It builds the block testbench once and runs `skew`, `preset`, `commands`, `restart`, `hold`, `alignment`, `return`, `command_switch`, `moves` and `wrap` at seed 1, `JOBS` at a time (default 7), each stopped after 150 s (`BENCH_TIME_LIMIT`). At the first failing scenario it stops the scenarios still running, starts no more, names them in a line `lanes_quick: not run or stopped after the first failure: ...` and fails, so a planted fault is caught by its first failing scenario and does not wait for the 150 s limit of one that hangs. A clean copy runs all ten. It reaches the time limit process of a stopped scenario with `pgrep` and fails at its start when `pgrep` (procps) is missing. The build takes most of its time, and `moves` itself takes about 20 s. Each scenario runs in a process of its own and one process runs the checks that every scenario calls, because Verilator expands each call of a task in place: with every scenario in one process (343f31a), one C++ function of about 133,000 lines took 218 s of the 224 s build. Split so (e7f3cc4), the build took 62 s and `quick.sh` 89 s, alone on the machine.

You run one scenario with `build/lanes/lanes/tb +seed=1 +scenario=NAME`. Both scripts end with a line `N passed, N failed`.

## Scenarios

| Scenario | What it shows |
|---|---|
| `skew` | 32 lanes with skews of 0 to 4 crossings and random bit phases, with hits, commands and both reserved lanes checked |
| `groups` | lanes 16 to 31 exactly 4 crossings after lanes 0 to 15, then the other way round |
| `late` | a lane absent at the measure arrives 20 bit periods late and stays masked and reported late, and a lane with two parity errors is back within 1,000 crossings |
| `preset` | a count slip of 2 crossings restored by a preset from the command lane marker, then a core reset |
| `fallback` | the preset taken from a hit lane while the command lane is absent or masked |
| `spread` | three lane groups with no latest lane leave R invalid, until the last group moves in |
| `wrap` | the even lanes of each side 8 bit periods before the odd lanes, across arrival 0, so the measure finds the latest lane across the wrap of 144 |
| `commands` | 10 command frames with one or two flipped bits, each discarded and counted once |
| `reference` | a right lane and then a left lane the latest at eight bit phases |
| `return` | a switch to holdover and back, modelled as a lane shift and a count slip, with idle reserved lanes that must count nothing |
| `restart` | a core reset in mid-traffic, with the first crossing read after it |
| `hold` | reserved frames counted 25 cycles after delivery, and none from `P - 23` to `P + 7` around a preset `P` |
| `alignment` | the command lane retrained under accepts 12 crossings apart and 4 crossings apart, exactly one offset passing |
| `cut` | every lane moved 7 bits later during crossing-counter resets, with the preset 8 cycles later. No command frame may be decoded or counted from the cycle after the preset until the command lane is up again. |
| `command_switch` | the core clock stopped as in a switch, during crossing-counter resets, and every lane 5 bits earlier when it starts again (below) |
| `moves` | writes of `R` across the whole range that accepts every lane, with moves of the read point from -12 to +12 crossings, writes while every lane is forced, down or late or lane 0 is late, two writes in one change, a lane moved later while the anchor must wait, every lane moved earlier without a measure and the latest lane taken at `d` = +71 (below) |

### Clock switch

In `command_switch` the bench stops the core clock the way the clocking unit does. It holds both edge clocks low, then holds CLKDIVF in reset and drives `clock_switching` from that reset. After 108 missed core edges (36 crossings, about 0.9 us) the edge clocks start again, and the divider leaves reset one bit period before the first core edge. A whole number of 12 crossings is missed, so the alignment count and the receivers keep their crossing, and only the shift of the lanes moves the word boundary. The command receiver then cuts every frame 5 bits late, where a crossing-counter reset and the idle or crossing-counter reset after it read as an accept with good parity (specification, Word alignment of the command lane). The preset follows 8 core cycles after the restart. The stimulus of the resets and the watch of the hold are shared with `cut`.

| Check | Window |
|---|---|
| no `command_strobe`, no `command_valid` and no accept | from the second core edge after the restart until `command_up` is high again after the retrain |
| no frame counted in `command_errors` | the same, from the count after the first edge, which can still count a frame from before the stop |
| `command_up` low | before the restart, and from the second core edge until the receiver has left UP and come back |
| command lane up within 1,000 crossings | from the restart |
| first core edge | exactly 109 core periods after the last edge before the stop |
| later commands | two accepts on an idle lane decode exactly as sent, and every lane is up |

With `+no_switch_set` the bench holds `clock_switching` low, as the lane block saw it before it had the input. The case then decodes one accept from a cut frame, counts a discarded frame and shows `command_up` high, and `run.sh` expects that failure.

### Moves of the read point

In `moves` every hit lane sits within 300 ps of one pin time, which the bench first places a tenth of a bit period after a whole bit so that every retrain measures the same arrivals. The bench measures `R` and then writes it through `reference_write`, each time checking that the lanes are masked and late as expected and running 20 crossings of its checks. When the count of the lanes leaves no move of 7 crossings, it first moves them 3 bit periods later. The bench moves lanes later by at most 60 bit periods at a time, and retrains and measures them after each move, because the anchor reads the step to the latest arrival in -72 to 71.

| Step | `R` | Move (crossings) |
|---|---|---|
| writes from the measured value | -11, +72, -11, +72 or up to 6 less, 77 less than that, +72 | -1, +7, -7, +7 or +6, -6, +6 or +7 |
| measure | the measured value | -6 |
| lanes 16 to 31 40 bit periods earlier | -11, +72 (lanes 16 to 31 late), -11 | -1, +7, -7 |
| every lane forced masked | 136, 90 (lanes 0 to 15 late) | +1, -4 |
| lanes 16 to 31 back, every lane later to arrival 136 | a measure after each move, 90 (every lane late), 136 | +4 each, -4, +4 |
| every lane later to arrival 80 | a measure after each move, -11, +72, -11 | +3, +4, -1, +7, -7 |
| the same | -71 (every lane late), +72, -71, -11 | -5, +12, -12, +5 |
| every lane forced masked | 0, +63, 0 | +1, +5, -5 |
| every hit lane down | +63, 0 (every lane down), then the lanes back | +5, -5 |
| lane 0 forced and moved 40 bit periods later | -40 (every lane late), 0, a measure at lane 0 | -3, +3, +3 |
| lane 0 40 bit periods after the others | -48 (lane 0 late), 0 | -4, +4 |
| the same, two settings 6 core cycles apart | -48 and then +72 (lanes 1 to 31 late), 0 | +6, -6 |
| the same, every hit lane down | -48 (lane 0 late when the lanes return), 0 | -4, +4 |
| the same | -60 (every lane late), -48, 0 | -5, +1, +4 |
| every lane 20 bit periods earlier, without a measure | -80 (every lane late), 0 | -7 or -6, and back |
| every lane forced, R 40 bit periods before lane 0, then every lane 31 bit periods later | -60, -61 (lane 0 at `d` = -72), +11 | -5, +11 or +12, -6 |

Values of `R` are in bit periods from the last measured value, except 136 and 90, which are values of `R` itself, and each move is taken from the value before. With lanes 16 to 31 earlier, an anchor on the right side gives -5 for the move of +7. From 136 to 90 every lane is late at `d` = +46 (+52 for lanes 0 to 15 in the forced row), and the anchor's reading moves the read point 4 crossings earlier, where the age of the anchor's word taken from 9 to 152 bit periods gives +8. With the lanes at 80, an anchor at arrival 0 gives -5 and +5 for the moves of +7 and -7.

The writes to -71 and +72 take the anchor from `d` = +71 to -72 and back, so `R` moves 143 bit periods each way and the read count stays at 60. The read point moves 12 crossings although its buffer index does not change, so the skip of -12 or +12 is the only sign of the move, and a block that takes the move from the read count alone reports none.

In the row with lane 0 forced, `R` is 40 bit periods before the lanes when lane 0 is retrained 40 bit periods later. The anchor at the lanes has `d` = +40, and lane 0 would take it to +80, so the anchor waits. At the write back it is still at the lanes and the move is +3, where lane 0, read as `d` = -64, would give -9, and every crossing read after it would be numbered 12 off. After the hold the anchor takes lane 0, and the measure at lane 0 moves the read point 3 crossings. Lane 0 is forced while it moves, so the bench keeps the number offset over the move and compares the numbers of lanes 1 to 31 before and after it.

With lane 0 after the others, lane 0 stays the anchor while it turns late, in both settings of one change (where `d` goes to -72 and the move is +6, and an anchor taken after the first setting would be lane 1 and give -6), and while every hit lane is down, with its recorded arrival. In the last row every lane is late at the first write, and lanes 1 to 31 are accepted at the second. An anchor that passes to lane 1 there gives +7 for the first move and leaves every later number 12 off. On the qualifying anchor of commit bc25069 the first write fails the skip check and the second the number check.

## Planted copies

`run.sh` builds each copy with one sed edit and fails when the edit leaves its file unchanged.

| Copy | Edit | Caught by |
|---|---|---|
| `command_only` | the preset pick takes the command lane only | `fallback` |
| `no_check` | the check of the measure always passes | `spread` |
| `count_twice` | a discarded command frame counts 2 | `commands` |
| `no_return_retrain`, `no_hold_back`, `stale_pick` | no retrain at a preset, reserved frames counted at once, a preset pick from before the clear | `return` |
| `stale_hits` | the first read after a reset keeps the old hits | `restart` |
| `hold_late`, `hold_open` | reserved frames counted 26 cycles late, or in `P + 7` | `hold` |
| `no_code_check` | the command receiver passes an offset on parity and marker alone | `alignment` |
| `no_command_hold` | the command decode ignores the hold of a preset | `cut` |
| `no_switch_hold` | the command decode ignores `switch_hold` | `command_switch` |
| `switch_hold_kept` | the preset no longer clears `switch_hold` | `command_switch` |
| `switch_hold_short` | `switch_hold` is cleared at the first core edge | `command_switch` |
| `command_early` | commands are timed from `A + 10` instead of `A + 22` | the timing check of the lane block in `reference` |

## Limits

- The switch stops the clocks for a whole number of 12 crossings, so the alignment count never slips in `command_switch`. The slip of a real switch is covered by `return`, which does not stop the clocks.
- `command_switch` runs with the right edge clock skew given by `+right_skew` (0 by default). Its stop and restart times assume a skew within one bit period.
- `cut` decodes no accept between its shift and its preset at seeds 1 to 3, because the first frame after the shift is discarded and the preset follows before the next one is decoded. Its note line prints the count, which is not checked, so that scenario alone does not show a cut accept.
- No scenario moves every lane earlier, so no step checks a take of an arrival before the anchor.
- The bench reads the receiver index, its alignment state and the reserved word registers of `sl_lanes` by hierarchical name, so a rename stops the build.
