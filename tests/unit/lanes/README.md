# Lane block unit tests

`sl_lanes` trains the 32 hit lanes, the command lane and the two reserved lanes, deskews the hit lanes to the reference arrival and decodes the command lane. The testbench `tb_lanes.sv` drives the pins of the block from one time base, with a skew and a bit phase per lane, and divides the core clock from the left edge clock through the CLKDIVF model of `sim/ecp5_io.sv`, as on the device. It checks every aligned crossing against the transmitted one, the read time against the pin arrival of the reference lane, and the output frame of lane 0 at the pin 288 bit periods later through `sl_output_serializer`. Every scenario also compares `out_skip` with the true move of the read point. At each change of `R` the bench takes the anchor of Crossing numbers and accepts in the specification, the first lane read unmasked before the change or `R` itself when every lane was masked, and the move `k` is the change of the age `(c - A)` of its word at the read, taken from 9 to 152 bit periods, over 12. The bench takes `A` from the pin time of its own stimulus. The first crossing read at the new point must come with a skip of `-k`, every other read with none, and the buffer index must step by one plus the skip modulo 12. After a core reset the crossing counter is not synchronized, so the first skip need only agree with the index. The index is not compared for 4 crossings after a core reset or a jump of the alignment count, which move it without a move of `R`. In most scenarios the first measure is the only move, and `moves` makes the far ones.

## Running

You run the tests from the repository root:

```
tests/unit/lanes/run.sh
tests/unit/lanes/quick.sh
```

`run.sh` builds the receiver, block and serializer testbenches and the planted copies below, runs every scenario at seeds 1 and 2 (`SEEDS`), the right edge clock skews, the failing runs and `command_offsets.py`, and then the segment lane cases of `segments.sh`. `JOBS` sets the runs at once (default 4). Output goes to `build/lanes/` (`LANES_OUT` moves it). `make unit-lanes` runs it outside CI. On commit 2063cfe it passed 73 of 73 steps with `JOBS=4` in 446 s, with every planted copy and failing run caught. On commit 8484566, with `moves` at both seeds, it passed 76 of 76 with `JOBS=4` in about 16 minutes on a machine shared with place and route.

`quick.sh` is the check of the planted-fault rows in the lane files. It builds the block testbench once and runs `skew`, `preset`, `commands`, `restart`, `hold`, `alignment`, `return`, `command_switch` and `moves` at seed 1, `JOBS` at a time (default 7), each stopped after 150 s (`BENCH_TIME_LIMIT`). At the first failing scenario it stops the scenarios still running, starts no more, names them in a line `lanes_quick: not run or stopped after the first failure: ...` and fails, so a planted fault is caught by its first failing scenario and does not wait for the 150 s limit of one that hangs. A clean copy runs all nine. It reaches the time limit process of a stopped scenario with `pgrep` and fails at its start when `pgrep` (procps) is missing. The build takes most of its time; `moves` itself took about 9 s.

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
| `moves` | writes of `R` across the whole range that accepts every lane, with moves of the read point from -7 to +8 crossings (below) |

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

In `moves` every hit lane sits within 300 ps of one pin time. The bench measures `R` and then writes it through `reference_write`, each time checking that the lanes are masked and late as expected and running 20 crossings of its checks. When the count of the lanes leaves no move of 7 crossings, it first moves them 3 bit periods later and retrains them.

| Step | `R` | Move (crossings) |
|---|---|---|
| writes from the measured value | -11, +72, -11, +72 or up to 6 less, 77 less than that, +72 | -1 or 0, +7, -7, +7 or +6, -6, +6 or +7 |
| measure | the measured value | -6 |
| lanes 16 to 31 40 bit periods earlier | -11, +72 (lanes 16 to 31 late), -11 | -1 or 0, +7, -7 |
| every lane forced masked, `R` its own anchor | 136, 90 | any, +8 (age 152) |
| every lane at arrival 136 | 90 (every lane late), 136 | +8 (age 152), +4 |
| every lane at arrival 80 | measure (80), -11, +72, -11 | -5, -1, +7, -7 |

With lanes 16 to 31 earlier, the first lane of the right side would give a move of -5 for the move of +7. From 136 to 90 the age of the anchor reaches 152, the top of its window. Every anchor from 136 to 3 gives the same skips as arrival 0, so the last step moves the lanes to arrival 80, where a pick that loses the anchor arrival reports the moves of +7 and -7 the other way round. On the lane block of ad527b8, with the bench's `out_skip` cut to its 4 bits, `moves` fails at every move of +7, -7, -6 and +8 crossings and passes those of -1, +5 and +6.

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
