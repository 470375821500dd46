# Lane block unit tests

`sl_lanes` trains the 32 hit lanes, the command lane and the two reserved lanes, deskews the hit lanes to the reference arrival and decodes the command lane. The testbench `tb_lanes.sv` drives the pins of the block from one time base, with a skew and a bit phase per lane, and divides the core clock from the left edge clock through the CLKDIVF model of `sim/ecp5_io.sv`, as on the device. It checks every aligned crossing against the transmitted one, the read time against the pin arrival of the reference lane, and the output frame of lane 0 at the pin 288 bit periods later through `sl_output_serializer`. Every scenario also compares `out_skip` with the move of the read point that the anchor rule of Crossing numbers and accepts in the specification gives. A hit lane's arrival `A` is its `lane_arrival` while it is up, and otherwise the one recorded when `R` was last set before the change. At each change of `R` the anchor is the lowest hit lane whose arrival gives `d` from -72 to +11 against `R` before the change and against every value set in it, whether the lane is forced, late or down, and settings less than 31 core cycles apart form one change. The bench takes that lane 11 core cycles after a setting, and a setting followed by another within those 11 cycles has no take of its own. Between changes the bench takes the lowest lane with such a `d` against the current `R`. Where no lane qualifies the anchor stays the lane last taken, and before any lane is taken it is `R` after the setting. The move `k` is the change of the age `(c - A)` of the anchor's word at the read, taken from 9 to 152 bit periods, over 12. The first crossing read at the new point must come with a skip of `-k`, every other read with none, and the buffer index must step by one plus the skip modulo 12. The bench also numbers every read from the skips, and every crossing read with an unmasked lane must keep the number offset of the first such read, so a wrong move fails against the transmitted crossings too, not only against the rule. That offset is taken again after a core reset, a jump of the alignment count and a change of a lane delay by the bench, because a lane moved while no lane is read can shift its crossings by 12 where no arrival shows it. After a core reset the crossing counter is not synchronized, so the first skip need only agree with the index. The index is not compared for 4 crossings after a core reset or a jump of the alignment count, which move it without a move of `R`. In most scenarios the first measure is the only move, and `moves` makes the far ones.

## Running

You run the tests from the repository root:

```
tests/unit/lanes/run.sh
tests/unit/lanes/quick.sh
```

`run.sh` builds the receiver, block and serializer testbenches and the planted copies below, runs every scenario at seeds 1 and 2 (`SEEDS`), the right edge clock skews, the failing runs and `command_offsets.py`, and then the segment lane cases of `segments.sh`. `JOBS` sets the runs at once (default 4). Output goes to `build/lanes/` (`LANES_OUT` moves it). `make unit-lanes` runs it outside CI. On commit 2063cfe it passed 73 of 73 steps with `JOBS=4` in 446 s, with every planted copy and failing run caught. On commit 8484566, with `moves` at both seeds, it passed 76 of 76 with `JOBS=4` in about 16 minutes on a machine shared with place and route.

`quick.sh` is the check of the planted-fault rows in the lane files. It builds the block testbench once and runs `skew`, `preset`, `commands`, `restart`, `hold`, `alignment`, `return`, `command_switch` and `moves` at seed 1, `JOBS` at a time (default 7), each stopped after 150 s (`BENCH_TIME_LIMIT`). At the first failing scenario it stops the scenarios still running, starts no more, names them in a line `lanes_quick: not run or stopped after the first failure: ...` and fails, so a planted fault is caught by its first failing scenario and does not wait for the 150 s limit of one that hangs. A clean copy runs all nine. It reaches the time limit process of a stopped scenario with `pgrep` and fails at its start when `pgrep` (procps) is missing. The build takes most of its time; `moves` itself took about 15 s.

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
| `commands` | 10 command frames with one or two flipped bits, each discarded and counted once |
| `reference` | a right lane and then a left lane the latest at eight bit phases |
| `return` | a switch to holdover and back, modelled as a lane shift and a count slip, with idle reserved lanes that must count nothing |
| `restart` | a core reset in mid-traffic, with the first crossing read after it |
| `hold` | reserved frames counted 25 cycles after delivery, and none from `P - 23` to `P + 7` around a preset `P` |
| `alignment` | the command lane retrained under accepts 12 crossings apart and 4 crossings apart, exactly one offset passing |
| `cut` | every lane moved 7 bits later during crossing-counter resets, with the preset 8 cycles later. No command frame may be decoded or counted from the cycle after the preset until the command lane is up again. |
| `command_switch` | the core clock stopped as in a switch, during crossing-counter resets, and every lane 5 bits earlier when it starts again (below) |
| `moves` | writes of `R` across the whole range that accepts every lane, with moves of the read point from -8 to +8 crossings, and writes while every lane is forced or down or lane 0 is late, and two writes in one change (below) |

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

In `moves` every hit lane sits within 300 ps of one pin time. The bench measures `R` and then writes it through `reference_write`, each time checking that the lanes are masked and late as expected and running 20 crossings of its checks. When the count of the lanes leaves no move of 7 crossings, it first moves them 3 bit periods later and retrains them. The last five steps move `R` while every hit lane is forced, while every hit lane is down, while lane 0 turns late, in two settings 6 core cycles apart, and while every hit lane is down and lane 0 turns late.

| Step | `R` | Move (crossings) |
|---|---|---|
| writes from the measured value | -11, +72, -11, +72 or up to 6 less, 77 less than that, +72 | -1 or 0, +7, -7, +7 or +6, -6, +6 or +7 |
| measure | the measured value | -6 |
| lanes 16 to 31 40 bit periods earlier | -11, +72 (lanes 16 to 31 late), -11 | -1 or 0, +7, -7 |
| every lane forced masked | 136, 90 | any, +8 or -4 |
| every lane at arrival 136 | measure (136), 90 (every lane late), 136 | -8, +8 (age 152), -8 |
| every lane at arrival 80 | measure (80), -11, +72, -11 | -5, -1, +7, -7 |
| every lane forced masked | 0, +63, 0 | +1, +5, -5 |
| every hit lane down | +63, 0 (every lane down), then the lanes back | +5, -5 |
| lane 0 40 bit periods after the others | measure (lane 0), -48 (lane 0 late), 0 | +3, -4, +4 |
| the same, two settings 6 core cycles apart | -48 and then +72 (lanes 1 to 31 late), 0 | +6, -6 |
| the same, every hit lane down | -48 (lane 0 late when the lanes return), 0 | -4, +4 |

With lanes 16 to 31 earlier, the first lane of the right side would give a move of -5 for the move of +7. A forced lane still counts for the anchor. From 136 to 90, lane 16 qualifies where lanes 16 to 31 lie at most 11 bit periods after 90 (seeds 2 and 3, a move of -4), and otherwise no lane qualifies and lane 0 stays the anchor (seed 1, age 50 to 146, +8). With every lane at 136, no lane qualifies for the measure or for either write, so the anchor stays a lane at 136, the write to 90 takes its age to 152, the top of its window, and the write back cancels it. Every anchor from 136 to 3 gives the same skips as arrival 0, so the lanes then move to arrival 80, where a pick that loses the anchor arrival reports the moves of +7 and -7 the other way round.

In the forced step of 0, +63 and 0, the down step after it and the first step with lane 0 later, the anchor is a lane that qualifies although it is not accepted at one of the values: a forced lane, a down lane with the arrival recorded at +63, and lane 1 at `d` = -40 and +8 while lane 0, the first accepted lane before the write, turns late. On the lane block of 1ce268c, whose anchor was the first accepted lane or else `R`, the skips there give +7 for -5 and +8 for -4, and every crossing read after them is numbered 12 low. That block also fails the forced step at seeds 2 and 3 and the measure and the write back with every lane at 136. Its first measure after bring-up takes `R` as its own anchor, a move of +7 for -5 at seed 1 of `commands`, which the closing check of that scenario reports, so `quick.sh` stops there on it.

In the step with two settings, lane 1 qualifies against -48 alone and no lane qualifies against `R` before the change and both values, so lane 0 stays the anchor as the lane last taken, at `d` = -72 after the change, and the move is +6. A block that keeps the anchor found after the first setting takes lane 1, whose age falls from 88 to 16, and reports -6, so every crossing read after it is numbered 12 off. In the last step lanes 1 to 31 qualify with the arrivals recorded at the write before the lanes went down, and lane 0 does not. A block that loses the recorded arrival of a lane that is down at the setting keeps lane 0, whose age rises from 48 to 144, and reports +8 for -4, which the numbers of lanes 1 to 31 also show once they are back.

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
- The bench reads the receiver index, its alignment state and the reserved word registers of `sl_lanes` by hierarchical name, so a rename stops the build.
