# Readout unit tests

`sl_readout` keeps every crossing in a 512-entry buffer, copies crossings n-1, n and n+1 of each accept into a 42-word event and hands the events to the Ethernet transmit clock through a 32-event derandomizer. The testbench drives it the way the lanes, the sort and the command lane do and checks every event word by word.

## Running

You run everything from the repository root:

```
tests/unit/readout/run.sh
```

`SEEDS` sets the seeds (default `1 2 3`) and `CROSSINGS` the length of each run (default 150,000 crossings). The script lints the unit, builds `tb_readout.sv` with Verilator, runs the seeds side by side, compares the events of each seed with `model/readout.py` and then runs the planted faults. The testbench is built twice, with the sort output 35 core cycles after the deskew read (`CANDIDATE_CYCLES`, the default) and with 40, and the second build runs seed 40. Last, it writes a yosys netlist of the unit and runs `tb_readout_x.v` on it with Icarus, four-state, with crossings, accepts and a core reset. That run fails on any unknown value of `event_number`, `events_dropped`, `accepts_lost`, `synchronized` or `event_ready` after the first reset ends. Icarus cannot read the RTL itself, because it does not support multi-dimensional packed arrays. Output goes to `build/readout/`. The script ends with the number of passed and failed steps and exits non-zero on any failure. It takes about 50 s.

You time the unit alone with `tests/unit/readout/ooc.sh`. It synthesizes `sl_readout`, fails unless the 16 buffers map to 16 DP16KD with no LUT RAM and no memory built from flops, and places and routes it out of context with the core clock at 160 MHz and `ethernet_clock` at 167 MHz (`SEEDS`, default `1 2`). With `IMAGE=field` it times the readout of the field image, whose segment part of the buffer entry makes 17 DP16KD, into `build/readout/ooc-field/`. With seeds 1 to 3 that gave 709 LUT4, 71 CCU2C, 1,072 FF, and the core clock at 192.01, 189.79 and 190.59 MHz. `flow/ooc.sh readout` runs both images.

## Traffic

A run drives one crossing every three core cycles with random hits, lane masks with the hits of masked lanes cleared, banks and candidates. The core clock runs at 120.24 MHz and the read side at 125 MHz with a period that wanders by up to 500 ppm every 5 us. The command lane sends one frame per crossing, and accepts follow the trigger rules of the specification (at least 4 crossings apart, a leaky bucket of 8 that drains one accept every 400 crossings). On top of that each run contains:

| Case | When (share of the run) |
|---|---|
| Crossing-counter resets | crossing 100, 30%, 52% and 60% |
| Event-counter resets | 35% and 80% |
| Read side stalled until events drop | 20,000 crossings from 20%, and 1% from 88% |
| Command lane down | 0.1% from 40% and from 75% |
| Sending off | 3% from 45% |
| Clock lost | one crossing in 50 at random, 0.2% from 50% and 0.1% from 85% |
| `crossing_locked` low | 0.1% from 50% |
| Core reset 5 cycles after a copy starts, 30 cycles long | 55% |
| Core reset at a random time, 2 to 60 cycles long | 70% |
| Accept in the first cycle after each core reset | after each reset |
| Accept of a crossing whose candidates the reset removed | one accept latency after each reset |
| Accept latency changed | 65%, 84% (400) and 92% (24) |
| Accepts exactly 4 crossings apart, then 2 apart, then two before one crossing boundary | 95% |
| Read point moved (`crossing_skip` of -11 to 11, one cycle after a crossing strobe) | crossing 50, one crossing in 300 at random, and one in 3 of the 11 crossings at each end of the orbit, at least 50 crossings apart |

One frame in a thousand is discarded, and one accept in twenty, except the accepts that the table places. Each core reset restarts the crossing strobe and the command frames at a random phase.

## Checks

The testbench holds a reference of the unit in SystemVerilog. It keeps every crossing as driven and builds the expected event when the copy starts. A skip moves the number of the next crossing by its value, wrapped into 0 to 3,563, only while the counter is synchronized (specification, Crossing numbers and accepts). The reference cannot know exactly when a release on the read side reaches the core clock, so it allows either outcome only while the occupancy seen by the core is between the two bounds that the synchronizer delay gives, and takes the unit's outcome there.

| Check | What fails it |
|---|---|
| `words` | an event word that differs from the reference, an event that nobody expects, `event_ready` low while an event is read |
| `event_number`, `events_dropped`, `accepts_lost`, `synchronized` | a register output that differs from the reference in any cycle |
| `drop rule` | an event dropped with a free slot, sending on and no copy running, or stored without one |
| `missing` | an expected event not read by the end of the run |
| `coverage` | a case of the table above that did not happen, or no skip with the counter synchronized and not, or no skip that wraps the number below 0 and above 3,563, or no synchronized skip of -6 to -11 and of 6 to 11 |
| candidate pairing (assertion in `sl_readout`) | a candidate strobe that does not come exactly `CANDIDATE_CYCLES` after its crossing, except right after a core reset |
| `check_events.py` | an event that differs from the words `model/readout.py` builds from the same crossings |

Each check is shown to fail once. The script runs the testbench with these plants and requires the named message:

| Plant | Fault | Caught by |
|---|---|---|
| `latency` | the unit gets the accept latency plus one | `words` |
| `sort_late`, `sort_early` | candidates one cycle late or early | the pairing assertion |
| `event_reset` | the reference ignores event-counter resets | `event_number` |
| `lost_count` | the reference counts only crossings with the command lane down | `accepts_lost` |
| `relock` | the reference ignores `crossing_locked` | `synchronized` |
| `capacity` | the reference allows 33 events | `drop rule` |
| `dropped` | the reference does not count drops with sending off | `events_dropped` |
| `missing` | the reference expects one event more | `missing` |
| `skip_ignored` | the reference numbers crossings without the skips | `words` |
| `short` | a run of 4,000 crossings | `coverage` |
| `model_hit` | one hit bit flipped in the event dump | `check_events.py` |
| `noinit` | the four-state netlist without the configuration values of the pointers and flags | the four-state run |

## Field image

`run.sh` builds the testbench a third time with `FIELD_IMAGE=1` and the sort output 42 core cycles after the deskew read, as the top of the field image sets it, and runs seeds 11 and 12 (`FIELD_SEEDS`). With every candidate strobe the testbench drives the segment words, lane masks and check bit of the crossing, with the word 0 on a masked lane, and in every other cycle it drives random values on those inputs. Clock-lost crossings carry random segment inputs too. Each event is the 44-word record of format version 2 and is checked word by word against the reference:

| Word | Expected |
|---|---|
| 0 | format version 2 and length 44 |
| 0 of each block | `[17:16]` the lane masks and `[15]` the check bit of the crossing, or `110` for a crossing with the clock lost or cut from the sort by a core reset |
| 42, 43 | the words of lane 0 and lane 1 for crossings `n - 1`, `n` and `n + 1` in `[29:20]`, `[19:10]` and `[9:0]`, 0 for a masked lane, a clock-lost crossing and a crossing cut by a reset |

The reference also compares `crossing_number_read` and `crossing_synchronized_read` in the cycle after every crossing strobe with the low 9 bits of the crossing's number and the synchronized flag at its strobe (`crossing_read`). The copy time is checked as in the golden build, because an accept exactly 4 crossings after the one before must be stored. The field coverage needs crossing reads with the counter synchronized and not, a masked lane, a clock-lost crossing and a cut crossing with segments, and all eight mark values. `check_events.py --field` compares the events with `field_event` of `model/readout.py`.

| Plant of the field build | Fault | Caught by |
|---|---|---|
| `version`, `mark_shift`, `segment_order`, `masked_word` | the reference expects version 1, the marks one bit lower, the crossings of words 42 and 43 reversed, 0x3FF for a masked lane | `words` |
| `lost_segments`, `lost_mark` | the reference keeps the segments or the marks of a clock-lost or cut crossing | `words` |
| `crossing_number` | the reference expects the number plus one | `crossing_read` |
| `copy_long` | the reference counts a copy as running for 13 cycles | `drop rule` |
| `short` | a run of 4,000 crossings | `coverage` |
| `model_segment` | one bit of word 42 flipped in the dump | `check_events.py --field` |

`plant.py` writes a copy of the unit to `build/readout/planted/` with seven faults in its segment part and two in its skip, each switched on by `+mutant=NAME`. The copy must pass with every fault off, and each fault must fail its check in a run of 60,000 crossings.

| Fault | Caught by |
|---|---|
| `version` (format version 1 in word 0) | `words`, word 0 |
| `mark_swap` (the two lane mask bits swapped) | `words`, block word 0 |
| `cut_mark` (a crossing cut by a reset written with both lanes unmasked) | `words`, block word 0 |
| `lost_segments` (the segments of a clock-lost crossing kept) | `words`, word 42 or 43 |
| `segment_order` (crossing `n - 1` in bits 9 to 0) | `words`, word 42 or 43 |
| `number_read`, `synchronized_read` (number plus one, flag always 0) | `crossing_read` |
| `skip_unsynchronized` (a skip taken with the counter not synchronized) | `crossing_read` |
| `skip_wrap` (a number above 3,563 wrapped by 3,563) | `crossing_read` |

The segment inputs are 0 for a masked lane at the port, so this testbench cannot show that a nonzero word of a masked lane would be cleared. The four-state run covers the golden build only.

