# Top-level testbench

The testbench reaches `sl_top` only through its board pins. A host model sits behind an RGMII PHY model on the Ethernet pins and does everything a control program would do: ARP, the register protocol, table loads, flash updates and the capture of readout packets. The output lanes are checked frame by frame against the reference model in `model/`, and every readout event is compared word by word with `model.readout.event()` after the run. It is written from `doc/interface.rst` and `doc/specification.rst`, not from the RTL.

## Running it

You run a case list with the runner, which builds the testbench with Verilator, generates the stimulus with the model and reports its progress as it runs.

```
python3 tb/run.py                      # the CI list
python3 tb/run.py --suite full         # the full-length list, also make -C tb full
python3 tb/run.py drift_most noise     # chosen cases
python3 tb/run.py --netlist            # the smoke case on the synthesized netlist, also make -C tb netlist
python3 tb/run.py --loopback           # the testbench self-test, no RTL needed
python3 tb/run.py --list
```

The runner ends with one line per case and the line `N passed, N failed in S s`, and it exits with 1 when any case fails. Everything it writes goes under `build/tb/`, or under the folder that `--build` or the variable `SL_TB_BUILD` names: the Verilator builds in `obj_*`, the tables in `tables/` (`netlist/tables/` for `--netlist` and `coverage/tables/` for `--coverage`, so that `make tb-full`, `make tb-netlist` and `make coverage` can run at once), the netlist in `netlist/`, and one folder per case in `cases/` with the lane frames, the expected frames, the scheduled accesses (`events.txt`), every Ethernet frame in both directions (`frames.txt`), the captured readout packets (`readout.txt`), the simulator command (`command.txt`) and its log (`sim.log`). You can rerun a case by hand with the command in `command.txt`.

`--seed` changes the traffic, the lane phases and the clock model seed of every case. `--jobs` sets how many cases simulate at once (8 by default). `--timeout` limits the wall-clock time of each simulation (3,600 s, 7,200 s with `--coverage`), and a case that reaches it is stopped and fails with the line `time limit of N s reached`. The runner takes a lock on `tables.lock` beside each table folder while it writes and reads the tables, so a second run of the same kind waits for the first instead of reading half-written tables.

The CI list runs with a shortened start when `sl_top` has the parameters `HOLD_WINDOWS` and `PHY_RESET_BITS`: the binary is then built with `sl_top #(.HOLD_WINDOWS(2), .PHY_RESET_BITS(12), .MDIO_SETUP_WAIT(2048))` (the last one when it exists), so the clock monitor releases the crossing clock after about 2,100 crossings instead of 17,000 and the PHY reset ends after 106 us instead of 13.5 ms. The full-length list always keeps the real values. The first summary line says which one is in use.

## Events

The scheduled accesses of a case are written by the case into `events.txt`, one event a line, and run in order after the bring-up. The first word of a line is its keyword (the first two for `deskew mark` and `deskew check`), and the keyword alone chooses the event, so no event can take the line of another whatever their order. The arguments must then have exactly the number and kinds that the event takes: a decimal number of up to 9 digits with an optional minus sign, a hexadecimal number of up to 8 digits, or one word of text. A line without words is ignored.

| Event | Arguments | Action |
|---|---|---|
| `at`, `after` | crossing | Wait for the crossing. `at` also fails when the crossing has passed by more than 2. |
| `write` | address, value, optional limit in crossings | Register write, done expected |
| `status` | address, value, status | Register write with that transfer status expected |
| `check`, `atleast` | address, mask, value | Read, with the masked value equal to or at least the value |
| `poll` | address, mask, value, crossings | Read until the masked value matches |
| `base`, `grown` | address (`grown` also mask and value) | Keep a register's value, then check its growth since |
| `show`, `record` | address (`record` a name first) | Print a register, `record` for the runner's checks after the run |
| `reference` | lane | `REFERENCE_ARRIVAL` equals the arrival of the lane |
| `move_reference` | bit periods | Write `REFERENCE_ARRIVAL` as the measured value plus that many |
| `arrival` | lane, ps | The arrival of the lane moved by that many ps from the stimulus |
| `mark`, `elapsed` | none, crossings | At least that many crossings since the mark |
| `deskew mark`, `deskew check` | none, lanes | No deskew read of those lanes within a core cycle of its write since the mark |
| `load` | file, tolerant | Table blocks from a file of the case folder (tolerant: a block may and must once find the core in reset) |
| `commitload` | bank, `TABLE_BANK`, file | A commit and the table blocks of a file in one request |
| `commit`, `keepcommit` | bank, `TABLE_BANK` | Commit a bank, `keepcommit` keeping a copy of the request |
| `resend` | status | Send the kept request again and expect that status |
| `readout`, `sending` | accept latency, 0 or 1 | Readout on with that accept latency, sending off or on |
| `phystep` | ps | Step the phase of the PHY reference |
| `sequence` | name | Run a protocol sequence of `sl_tb_sequences.svh` |
| `note` | text | Print the text with the crossing |

The testbench reads the whole file before the bring-up. Each line with an unknown keyword or with arguments that do not parse is printed as `events: FAILED events.txt line N`, and the case then fails at once, so a bad line is never skipped and costs no bring-up. The self-test case `planted_events` holds one line of every form above and four bad lines (an unknown keyword that begins with a known one, a missing argument, a bad number and an extra argument), and the runner passes it only when exactly those four lines are rejected.

## What is driven

| Pins | Driver |
|---|---|
| `hit_lane`, `reserved_lane`, `command_lane` | Bit by bit at 2,080 ps per bit, `h0` first, from the frames of `model.lanes`. Each lane has its own offset in ps (0 to 4 crossings of skew plus any phase), and can drift, get inverted bits at chosen crossings, carry no signal until a chosen crossing, or carry none inside chosen windows of crossings, up to 256 of each kind, and the run stops with an error at one more. The command lane sends idle codewords except where a case schedules a command. |
| `timing_clock` | 24,960 ps with a random phase. A case can stop it and bring it back on its old phase or shifted by a number of ps, with every lane shifted alike. Note that 24,960 ps (40.064 MHz) is exactly the rate of the holdover clock from a nominal PHY reference, so the clock-loss cases move the PHY reference to make holdover run at another rate. |
| `phy_clock` | 8,000 ps, off nominal by `+phy_ppm_tenths` (tenths of a ppm). A case can step its phase, which unlocks the Ethernet PLL and resets the Ethernet domain alone. |
| `rgmii_rx_*` | The PHY model, on its own clock at 125 MHz off nominal by `+rx_ppm_tenths`, with the data changing a quarter period ahead of each RXC edge (the PHY delays RXC). Frames get 7 preamble bytes, the delimiter and a gap of 12 bytes. A case can raise `RX_ER` on any one byte from the first preamble byte on, which the PHY sends as `RX_DV` xor `RX_ER` on the falling edge of RXC. |
| `mdio_data` | The PHY model answers clause 22 reads and writes at address 0 (identifier `0x0141 0x0DD1`). It drives read data 10 ns after the rising edge of MDC. |
| `flash_select_n`, `flash_data` | `sim/flash_model.sv`, clocked from the `USRMCLK` model inside the flash controller. Before the model exists the pins only have pull-ups. |
| `reconfigure_n` | A pull-up. The pin must never be pulled low unless a case reboots the board. |

With `+right_edge_ps=N` the testbench delays the edge clock at the I/O cells of lanes 16 to 31 by N ps behind the left one and forces the lanes' `right_phase` to N in eighths of a bit, rounded, as a build for that delay would set it. Both are forced inside `sl_lanes`, because `sl_top` ties `right_phase` to 0 and takes the right edge clock from the left one.

With `+receive_latency_cycles=N` the lanes of the mask `+receive_latency_lanes` (hexadecimal, every lane by default) write each word into their deskew buffer N core cycles (at most 4) after their receiver delivers it. The buffer's own write is forced off and the testbench writes the entry and its time stamp instead, so the arrivals are measured as before. A receive latency added in the models of `sim/` cannot do this, because the receiver measures the arrival from the same words that it writes, so the arrival would move with the write. The setting is per case, and every case without it keeps the receiver's own latency. Like `+right_edge_ps`, it uses internal names of `sl_lanes`, and so does `+planted_stale_hits`.

The monitor oscillator model runs off nominal with `+osc_ppm`, which moves its period by that many ppm, so +130,435 gives 38.75 MHz + 15% and -176,471 gives 38.75 MHz - 15%.

With `+phy_link_gate` the PHY passes frames only after `phy_reset_n` is high and the control register has been written, as a real PHY would. Without it the link is up from the start, because the PHY reset alone takes 13.5 ms of the full-length build.

## The host

The host builds every frame itself (Ethernet with its frame check sequence, ARP, IPv4 with its header checksum, UDP with a checksum of 0, ICMP echo) and parses every frame the board sends. Two hosts with their own MAC, IPv4 address, UDP port and tag can share the port. For the register protocol it follows Starting and running a host of the interface document:

1. It chooses a tag and sends a query until the answer with that tag arrives.
2. It numbers its first request one higher than the last executed number, or freely when none was executed.
3. It sends each request until its response arrives, again after 60 us without one (longer for table blocks), always with the same number and tag, and gives up after 20 attempts.
4. It ignores a response whose number, tag or kind does not fit the outstanding request. Requests of reads only carry the next number and take only the answered status.
5. After a stale status it sends the same transfers numbered one higher than the number in it, and after an interrupted status it hands the status to the case.

Every frame from the board must have a good frame check sequence, 64 to 1,518 bytes, 7 preamble bytes and the delimiter, no `TX_ER` and at least 12 idle bytes before it. Responses, ARP replies, echo replies and readout packets must come from the board's addresses, readout packets with exactly the headers of Readout packets in the interface document, and any other frame is a failure. The host writes every frame to `frames.txt`, and after the run the runner decodes each one again in Python with `zlib.crc32` and its own header checks, so the testbench's own CRC and checksums are checked independently. The frames that a case breaks on purpose must show their fault in that decoder.

## Bring-up

Before any frame is checked, the testbench does what a host would do:

1. Send ARP requests until the board answers, then start the host.
2. Write the readout destination (`READOUT_MAC_HIGH`, `READOUT_MAC_LOW`, `READOUT_IP`, `READOUT_PORT`) to the host's own addresses.
3. Read `BOARD_ID` until it reads `0x534C3031`, then `STATUS` until bit 0 is 1 and bit 1 is 0.
4. Read `LANE_UP` until every lane is up, write 1 to `CONTROL` (measure), then wait for `STATUS[5]` and for `LANE_MASK` to read 0.
5. Read `REFERENCE_ARRIVAL`, every `LANE_ARRIVAL`, `COMMAND_ARRIVAL` and `LANE_LATE` in one request.

The arrivals must match the stimulus to within 1.3 bit periods, measured from the reference, and the reference must be the latest lane. All of this must finish before the settle crossing of the case (20,000, 5,200 with the short start, 800 on the loopback, or `--settle`). The lanes carry no hits until 1,000 crossings before it. Cases that only use the Ethernet port skip the lane bring-up and start with step 1.

## What is checked

| Check | Rule |
|---|---|
| Frame content | All 36 bits of every crossing (3 lanes of 12, with marker and parity) equal the model's `frames` from `process_crossing`, from the first crossing after bring-up to the end of the stimulus |
| Latency | The frame of crossing `n` starts within 1,352 ps (0.65 bit periods) of 288 bit periods after the first bit of crossing `n` reached the pin of the reference lane. The checker takes the bit nearest that target, or the next bit when the first checked frame is there and still within the tolerance, and keeps that choice for the whole run |
| Bit grid | Every output edge falls on one 2,080 ps grid |
| Frames at any rate | A second receiver follows the output lanes at whatever bit rate they run. No frame with the clock-lost bit may carry a candidate, and in the clock-loss cases the bit period between the loss and the clock's return must be 13/25 of the PHY reference's half period to within 0.05 ps |
| Readout events | Every packet is matched to an accept of the stimulus by its event number. Its 42 words must equal `model.readout.event()` for crossings `n - 1`, `n`, `n + 1` with the bank and lane mask of each (or any mask of the lanes that a case disturbs while they retrain), the crossing numbers from the last crossing-counter reset (or, after a core reset that the output checker follows, from the first crossing read after it, which the checker finds at the pins), and flags 0 to 3 derived from the drops, the discarded command frames and command lane outages, the synchronized state and the clock-lost bits. A missing event is allowed only when sending was off or, in the stall case, when at least 30 events were waiting, and `EVENT_NUMBER` and `EVENTS_DROPPED` read at the end must agree with the events seen |
| Registers | The values that each case reads, as listed in its events or sequence |
| Transfers | Every transfer completes with the status the case expects, done unless stated |
| Host and PHY | No retransmission limit reached, no malformed or unexpected frame, no line error. A case that resets the Ethernet domain may let a frame be cut off, also inside its preamble. |

A frame that does not match is printed with both frames decoded into candidates, and the checker searches up to 24 bits either side for the expected frame, for all three lanes together and for each lane alone, so that a latency error is reported as such.

Some cases give a crossing more than one acceptable frame:

| Mode | Accepted frames |
|---|---|
| Exact | the model's frame |
| Bank switch | the frame of the old bank until the first crossing decided by the new bank, and the new bank's frame from then on. A frame that neither bank gives is a mismatch. |
| Disturbed | the clean frame, the frame with one lane masked (its hits zero and the any-lane-masked bit set), or at most 16 other well-formed frames while the lane fails |
| Not checked | nothing, used while the core is in reset or on holdover |
| Core reset | from 40 crossings before a soft reset until its lanes are back, set with `+core_reset_first` and `+core_reset_last`: the clean frame until the reset reaches the output, then all lanes held low, then the frame with every lane masked and no candidate. Its marker counts from the first crossing read after the reset (entry 0 of the buffers, so it carries the marker) and, once the alignment count has been preset, follows the crossing numbering of the stimulus. After that, the clean frame or any well-formed frame while the lanes come back. One frame cut off by the reset is allowed. The checker prints the crossing that carries the first crossing read after the reset, and the readout checker numbers the crossings from there. |

The readout checker predicts crossing `m` of every command frame from the stimulus, with the rule of Decode timing of a command in the specification: `m - j = ceil((A + 22 - c) / 12)`, where `A` and `R` are the pin times of the command lane and the reference lane against the rising edge of the crossing clock (which starts a crossing in simulation), rounded to the bit, and `c = 12 ceil((R + 45) / 12)`. Each arrival is also taken 0.15 bit periods either way, because the board measures it to that, and where this changes `m` both values are allowed and each event is placed by its hits. The first event is also searched at every offset from -12 to +6, so that a wrong prediction is reported with the offset that the board used. Every event of a case is compared at the predicted crossing, so a decode that is wrong by a constant fails, and so does one that moves after a retrain, a core reset or a relock.

A case can write `REFERENCE_ARRIVAL` as the measured value plus a number of bit periods (the event `move_reference N`). The readout checker then takes `R` moved by that amount for every command frame sent from that crossing on, so crossing `m` moves by whole crossings with the read point, while every crossing keeps the number that the last crossing-counter reset gave it. A measure in place of the write counts as a move of 0 bit periods, because it sets `R` back to the measured value. The output checker takes `+reference_move_K=N,B,L` (K from 1 to 8) and expects the frames of crossing `N` and later `B` bit periods after the latency target. The frames of crossings `N` to `L` around a move are not checked, because the interface lets frames of the 24 crossings after it repeat or skip a crossing, and the frame watch takes no frame from the time of crossing `N` to that of crossing `L + 30` and aligns again afterwards, because a frame cut at the old alignment can pass its parity and marker checks. The cases place their events clear of the crossings around a move, because the testbench does not know the boundary at which the write takes effect, so the numbers of repeated or skipped crossings are not checked. When an event differs, the checker prints each block whose crossing number is wrong before the words that differ, and in a case that moves `R` it prints the numbers of every event beside the expected ones.

The cases that move the command lane from phase to phase (`command_phases`, `command_phases_count1`, `command_phases_skews` and `field_command_phases`) take `m - j` of each phase from `COMMAND_ARRIVAL` and `REFERENCE_ARRIVAL` as read after the measure of that phase, with `d = A - R` and `D = c - R`, and allow no other value, because the specification makes the steps exact in the reported arrivals. `d` itself must lie within the rounding of the two pin times, each taken 0.15 bit periods either way. Each event is also searched at every offset from -12 to +6, and the runner prints one line per phase with both arrivals, the predicted `m - j` and the offset at which the hits of each of its events were found.

## Reset probes

The RTL build (not the netlist or the loopback) reads a few signals of `sl_top` by hierarchical name, so that the cases that meet a core reset know where each transfer falls: the reset and the bus takes of `sl_control`, the crossing strobe, the table write port of the loader and both register bus bridges of `sl_ethernet`, and for `write_before_core_reset` the soft reset toggle and `core_up` of `sl_clocking` and the edges of the monitor and Ethernet clocks. They are sampled on the falling clock edges, so that each sample holds the values that the next rising edge takes. The probes only watch. A case that needs them fails in a build without them.

## Crossing assertions

`sl_tb_cdc_checks.sv` binds the Gray, held and stopped-clock assertions of the crossing table (clock and reset plan) into `sl_readout`, `sl_ethernet_receive`, both register bus bridges and `sl_lanes`. Each assertion counts the cycles in which it had something to check, and prints the count at the end of the run in a line `CDC PASSES <instance> <label> <count>`.

| Assertion | Counted in a cycle in which |
|---|---|
| every Gray assertion | the pointer or count moves |
| `held_derandomizer`, `held_place_data`, `held_arp_capture` | the slot or place is written, or the ARP sender is taken |
| `held_place_fields` | a place is held by the engine |
| `held_arp_sender`, `held_answer` | the held value or its toggle changes |
| `held_offer`, `held_board_address` | an offer waits for its answer |
| `stopped_switch_hold`, `stopped_switch_hold_set` | the core clock starts after a switch (first core edge after a high period of `clock_switching`) |
| `switch_command_hold` | a hold window closes, that is `command_up` is high again after the preset that follows a switch, or a core reset comes first |

The assertions in `sl_lanes` check the stopped-clock crossing of `switch_hold` and the command hold that it gives:

| Assertion | Rule |
|---|---|
| `stopped_switch_hold` | `clock_switching` is low at every core edge |
| `stopped_switch_hold_set` | `switch_hold` is 1 at the first core edge after each high period of `clock_switching` |
| `switch_command_hold` | from the second core edge after a switch until `command_up` is high after the next preset, `command_strobe` is low, and `command_up` is low until that preset. A core reset ends the window, because the command receiver then trains from the start. |

A case that reaches the end of bring-up has a switch, from holdover to the crossing clock, so the three assertions count in it. `clock_loss_short` adds the switch to holdover, and `clock_loss` the return as well. The CI list (`--suite ci`, seed 1) passed 72 of 72 cases in 1,149 s with 3 jobs, every crossing assertion fired, and the switch assertions counted 68 switches in 65 cases and 64 closed windows in 61. Seven cases count no switch (`host_restart_query`, `restart_with_request_in_flight`, `two_hosts_stale_read_back`, `sequence_wrap`, `reference_arrival_range`, `request_lengths`, `reboot_flash_transfers`), and 4 cases end with the window still open. `clock_loss` and `clock_loss_phase` passed at CI size with 3 switches and 3 closed windows each.

Each assertion was seen to fail on a copy of the RTL, run with `clock_loss_short` at CI size, and each copy stopped at its assertion at the bring-up switch (80 us):

| Copy | Failing assertion |
|---|---|
| the set of `switch_hold` loads 0 | `stopped_switch_hold_set` |
| `clock_switching` is the divider reset or the edge-clock stop, so it rises while the core clock still runs | `stopped_switch_hold` |
| the command decode ignores `switch_hold` | `switch_command_hold` |

The runner reads the labels from the file in the way that the capture classifier does. A case of the RTL build fails when its log lacks the line of a label or has a line that the runner cannot parse. At the end of a list the runner writes the counts of every bound instance, with the cases in which each one passed, to `cdc_counts.txt` in the build folder, and prints a summary line. The full list (`--suite full`, also `make tb-full` and `make coverage`) fails when an instance never passed in any case, and `--cdc-all-passed` applies the same rule to any list.

## Cases

| Case | What it shows |
|---|---|
| `single_muons` | Single muons at 4 (CI) or 8 (full) positions around every wire and strip matcher edge, both charges, several momenta (R9) |
| `two_muons` | Two muons in strip tracks at least 8 points apart, with a window that favours the larger strip angle (R10) |
| `noise` | 5% occupancy on every channel with a muon every third crossing |
| `skew_plus4`, `skew_minus4` | Lanes 16 to 31 skewed exactly 4 crossings after lanes 0 to 15, and the other way round (R1) |
| `orbit_wrap` | The crossing number wraps inside the checked crossings, with a crossing-counter reset 40 crossings after it (R1) |
| `drift_one_bit`, `drift_most` | The reference lane moves later by 2,080 ps and by 22,380 ps after bring-up, and must be up again within 1,000 crossings at its new arrival (R4) |
| `phases_1` to `phases_6` | Different crossing clock phases, lane phases and CLKDIVF start phases, latency checked on every crossing (R5) |
| `table_commit` | Words loaded into bank 1 with table blocks and committed while crossings are in flight, then a word for bank 0 in the commit's own request while bank 0 is locked, a repeated commit of bank 1, and a commit of bank 0 |
| `table_load` | A table set loaded into bank 1 through Ethernet (the window of matcher 6 in CI, all 69,632 words at full length), then committed, with every decision checked before and after. The case prints the time of the load. |
| `planted_swap`, `planted_late` | Two swapped lanes, and output lanes seen two bits and 100 ps late. These pass only when the checker reports mismatches. |
| `planted_events` | An events file with one line of every form and four bad lines. It passes only when exactly the four bad lines are rejected, before the bring-up. It runs in the self-test list. |
| `planted_readout` | One hit bit of every captured event is inverted. This passes only when the readout comparison fails. |
| `constant_hit` | Channel `h5` of lane 17 stuck on during training, then muons through that lane (S2) |
| `bit_errors` | Two inverted bits on lane 12, four crossings apart: masked, counted in `LANE_ERRORS` and up again within 1,000 crossings |
| `soft_reset` | A core reset through `CONTROL[1]` in mid-run. The frames and the latency must be exact after 1,000 crossings without a new measure. |
| `reset_core_stream` | A soft reset from the command lane while one request of 180 reads streams through it. Reads during the reset must get the in-reset status, the first read after it must show the reset value of `LANE_MASK` (or a surviving register), and `REFERENCE_ARRIVAL` and `ACCEPT_LATENCY` survive. Events before and after it are compared. |
| `reset_ethernet` | A phase step of the PHY reference resets the Ethernet domain alone while readout packets and responses flow. The first query after the reset is answered, frames cut off by it are allowed, every event arrives (the one whose packet was cut may arrive again in full), and the trigger path is unaffected. |
| `counter_reset_during_retrain` | A crossing-counter reset while lane 9 retrains, with events before and after it (R2) |
| `latest_lane_absent_at_power_up` | The latest lane has no signal at the measure, then arrives 2 or more crossings late: masked and reported late, and accepted after a new measure (R3) |
| `delayed_commit_duplicate` | Commit bank 1, commit bank 0, then a delayed copy of the first commit request: stale status, bank 0 stays active (R11) |
| `core_reset_during_table_load` | A soft reset in the middle of a load of bank 1: bank 0 stays active, the interrupted blocks get the in-reset status, and the load and commit done again afterwards take effect (R12) |
| `clock_loss_short` | The crossing clock stops for 800 crossings with the PHY reference 200 ppm fast. Transfers to the core across the switch to holdover complete with done or in reset, `STATUS` shows holdover, and every frame on holdover carries the clock-lost bit and no candidate at the holdover bit rate (R6). |
| `clock_loss` | The crossing clock stops for 5,050 crossings (126 us) with the PHY reference 397 ppm slow, so the holdover count falls 2 crossings behind. As `clock_loss_short`, and after the return the case measures when candidates come back. That must be at least the hold time of 16 windows of 1,024 monitor cycles after the return, and at most one window, the 2 us lock of the PLL model and 1,100 crossings more, with the window taken from the oscillator model, and within 368 us to 498 us plus 1,100 crossings. The frames and the latency must then be exact without a new measure (S1, S5, F9). |
| `clock_loss_phase` | As `clock_loss`, with the crossing clock and every lane back 9,130 ps later than their old phase |
| `clock_loss_osc_fast`, `clock_loss_osc_slow` | As `clock_loss`, with the monitor oscillator at 44.5625 MHz and 32.9375 MHz (38.75 MHz + 15% and - 15%). The return must fall in the window of the hold time at that frequency (368 to 393 us plus 1,100 crossings fast, 497 to 531 us plus 1,100 crossings slow), the frames are checked again from the end of that window, and the slow case settles at crossing 25,529 because the first hold time at configuration takes as long. |
| `readout_rate` | Accepts under the trigger rules (4 crossings apart at least, leaky bucket of 8 draining one per 400 crossings, mean spacing 330 crossings, 99.4 kHz at full length) for 5,000 crossings (CI) or 410,000 crossings, 10.2 ms (full), every event compared, no drop, and the link occupancy printed beside the specification's figure |
| `readout_stall` | 90 accepts 4 crossings apart fill the derandomizer until events drop. Drops are flagged in the next event and counted, events recover, then sending is switched off and on again. |
| `command_bit_flips` | Every command with one and with two flipped bits is discarded, counted in `COMMAND_ERRORS` and `ACCEPTS_LOST` and flags the next event, and never acted on. Two marker errors then retrain the command lane, which the next event reports (R7). |
| `drift_phy_plus`, `drift_phy_minus` | The PHY's receive clock at +100 ppm and its reference at -100 ppm, and the other way round, with readout packets and table blocks on the link at once |
| `phy_setup` | The control register of the PHY is written with `0x1140` within 1.4 ms after `phy_reset_n` rises (the unit waits 131,072 transmit cycles, 2,048 in the short build through `MDIO_SETUP_WAIT`), and `MDIO_ACCESS` reads the PHY identifier and writes register 4 |
| `ethernet_errors` | Bad FCS, a short and an oversize frame, other MAC, IPv4 address and port, broadcast, TCP, a fragment, a bad header checksum, IPv4 options, an unknown EtherType, ARP for another address and `RX_ER` are each dropped and counted in `ETHERNET_REJECTED`. Unknown opcodes, version 2, a wrong length, a query with another transfer and a response that would be too long get the malformed status. Repeated, older and foreign-tag numbers get the cached response or the stale status, and a third request behind an executing one is dropped and counted. |
| `ethernet_preamble_errors` | One read of `BOARD_ID` with a correct FCS, sent once with `RX_ER` on each of the 7 preamble bytes and on the start delimiter in turn. None may be answered, and each must add one to `ETHERNET_REJECTED`, 8 over the eight frames. The same frame with `RX_ER` on data byte 13 is dropped and counted as well, and the clean frame is answered without a count. The host sends each frame once and waits 20 us for an answer, and the Python decoder checks that the bytes of every frame with `RX_ER` are sound. |
| `ethernet_registers` | The address registers, echo requests of 64 and 1,472 bytes answered and of 1,473 bytes not, and a change of the board's IPv4 address |
| `host_restart_query` | A host restarts with a new tag and continues from its query, and a host that skips the query continues from the stale status (S4) |
| `restart_with_request_in_flight` | A crashed host's request 0 arrives after the new host's query. Its response is ignored, the new request 0 gets the stale status, and request 1 runs. |
| `two_hosts_stale_read_back` | Host 0's `TABLE_DATA` write runs and its response is lost, host 1 executes the next number, host 0's retransmission gets the stale status and its read-back shows the write ran exactly once |
| `sequence_wrap` | Numbers 2^31 and 2^31 - 1 ahead and behind, the wrap from `0xFFFFFFFF` to 0, repeats and foreign tags at the wrap, and an old number that runs again once it is more than 2^31 executions old |
| `ethernet_reset_mid_request` | The Ethernet domain resets while a table block executes. No response, and the repeat gets the interrupted status. |
| `replay_during_next_request` | A repeat of a long request and the next request back to back: the replay is word for word the cached response, and the next response carries only its own results |
| `repeat_during_execution` | A frame with the number and tag of a long `TABLE_DATA` request arrives while it executes: it gets the complete cached response and `TABLE_ADDRESS` moves only once |
| `flash_program` | Erase of the first field block, 4 pages (CI) or 32 pages (full) programmed and read back through `FLASH_BUFFER`, compared with the flash model's memory, and refused reads at an unaligned address and erases above the field slot |
| `flash_golden_refused` | Read, erase and program of the golden image and a program of the jump command are refused, and no write reaches a protected block of the flash model |
| `lane_force_mask` | Lanes 5 and 26 forced masked through `LANE_FORCE_MASK` in mid-run and released. The frames switch once to the masked result, `LANE_MASK` shows both lanes, and the frames switch back once after the release. |
| `reserved_activity` | 37 frames with hits on reserved lane 0 and 21 on lane 1. `RESERVED_ACTIVITY` must read 0 before them and count each exactly, and the hits must reach nothing else. |
| `event_counter_reset` | An event-counter reset from the command lane between 3 events and 3 more. `EVENT_NUMBER` reads 3 before it and 0 after it, and the later events are numbered from 0. |
| `reference_write_during_measure` | A measure command and a write of `REFERENCE_ARRIVAL` in one request keep the written value, a write and then a measure keep the measured one, and the frames are exact afterwards. |
| `constant_hits_all_lanes` | Channel `h5` of all 32 lanes stuck on during training, so every lane sees two adjacent passing offsets and must take the earlier one (S2) |
| `register_access` | Refusals of write-only, read-only and unknown addresses with read data 0, the `ACCEPT_LATENCY` range and the `READOUT_CONTROL` rule, read-back of the writable registers, `ETHERNET_RECEIVE`, a second MDIO access in one request, and flash transfers during a page read |
| `reference_arrival_range` | Writes of `REFERENCE_ARRIVAL` above 143 are refused and the register keeps its value |
| `request_lengths` | Requests of 4, 8 and 13 to 15 bytes and table blocks of count 0 or past the length are malformed, a header alone is answered with no results, and echo requests of 61 to 65 and 1,471 bytes are answered with their data |
| `board_mac_change` | A change of the board's MAC address: the response comes from the old address, requests and ARP then use the new one, and a request to the old one is dropped and counted |
| `reboot` | A wrong `REBOOT` key is refused. After the right key, flash commands and a second key get the busy status, and `reconfigure_n` falls about 1.7 ms after the response. |
| `accept_crossing` | Accepts before and after a command lane retrain (two marker errors), a soft reset from the command lane, and a loss of the crossing clock for 800 crossings with the clock and every lane back 9,130 ps later. The command lane is placed 6 bit periods past a step of the decode, so every event has one predicted crossing `m`, and a decode moved by a crossing anywhere in the case fails. |
| `several_lanes_flips` | Lanes 0, 2, 4, 6, 9, 11, 13 and 15 and lanes 16, 18, 21, 23, 24, 26, 29 and 31 get inverted bits in the same two crossings, 4 apart. `LANE_MASK` shows all 16 and each counts at least 2 errors, all are up again within 1,000 crossings of the first error, and the frames and the hits of 4 events in that time are exact. The window of checks opens 6 crossings before the first error, because the mask applies to the crossing read at the next boundary, which for a lane 4 crossings early is 4 crossings older than the failing frame. The 16 lanes carry no hits around it, so a masked lane changes only the any-lane-masked bit and the event's lane mask. |
| `several_lanes_quiet` | As `several_lanes_flips`, with the 16 lanes carrying no signal for 100 crossings instead |
| `right_lanes_late` | The edge clock of the right lanes 1,960 ps late, 20 ps inside the window of Right-lane gearing in the clock and reset plan, with `right_phase` at 8. Lane 21, the reference, arrives at a count of 3 modulo 12, so the buffers are read exactly 45 bit periods after `R`. Lanes 16 to 23 and lanes 0 to 7 then drift to 10.45 to 11.29 bit periods after the reference, eight bit phases on each side at the largest lag that is still accepted. They must be up again at their new arrivals within 1,000 crossings, the frames must be exact, and no read of their buffers may come within one core cycle of the write of its entry (the counter of `sl_deskew.sv`), checked for the left and the right lanes apart. The 16 drifting lanes write each word two core cycles after their receiver delivers it (`+receive_latency_cycles=2`). Their receiver writes about 22 bit periods after the pin, because one core cycle more still leaves the read point of one cycle earlier a core cycle of margin and two make it read before the write, so the write moves to about 30 bit periods after the pin, the budget. A read before the write shows as frames of the crossing 12 earlier, not in the counter, which counts only reads after the write. |
| `right_lanes_late_count7` | As `right_lanes_late` with the reference at a count of 7 modulo 12, where the read point one core cycle earlier read the buffers exactly 41 bit periods after `R` and the present one reads them 53 after it. At a count of 3 both read points give the same read, so only this case tells them apart: with the write two core cycles late it fails at the earlier read point, whose reads come before the writes. |
| `core_reset_first_crossings` | A soft reset from the command lane while every crossing around it carries a muon that leaves a candidate. The output checker follows the pins through the reset in the core reset mode. The first crossing read after the reset comes from entry 0 of every buffer, so it must leave with every lane masked, no candidate and the marker. The restarted alignment count must then give its own first marker 1 to 12 crossings later, and the checker takes the count's marker phase from that marker until the preset moves the marker to the crossing numbering. The events after the reset are numbered from the first crossing read (review row C1). |
| `planted_stale_hits` | The stimulus of `core_reset_first_crossings` with each side's read strobe forced, in reset and in the first cycle after it, to the value that it takes from the count, as in the old side that missed the first read after a reset. This passes only when the checker reports mismatches. |
| `planted_late_marker` | The stimulus of `core_reset_first_crossings` with the crossing index at the output frame forced away from 0 for the 13 frames after the first one after the reset, so the restarted count shows no marker within 12 crossings. This passes only when the checker reports mismatches. |
| `ethernet_reset_first_read` | Twelve (CI) or 48 (full) resets of the Ethernet domain, each met by a request with a 10-word response (four writes and a read of `TABLE_ADDRESS`, or three reads), the reset moving from the arrival of the request to beyond its response. The first request taken after each reset is a read of `READOUT_PORT`, sent back to back from the reset on. It must be answered with its own 6 words and the value last written, and no other response may follow. |
| `command_lane_dense_accepts` | The command lane retrains twice under the densest accepts of the trigger rules: 8 accepts 4 crossings apart while it sweeps, and later 5 accepts exactly 12 crossings apart over its word alignment check. Accepts sent while it is down must not be decoded, an accept 1,000 crossings after its first error must be, `ACCEPTS_LOST` must grow by at most 1,000 and then stay, and every event, `EVENT_NUMBER` and the frames show that no other command was decoded. The accepts of the alignment are placed from the training steps of the present receiver (681 crossings from the first error to the check, up 32 crossings later). |
| `netlist_smoke` | The tables start empty, the words that decide 6 single muons are loaded through Ethernet and committed, and the frames and 6 events are compared. It runs on the RTL and with `--netlist` on the synthesized netlist. |
| `force_mask_during_retrain` | Lanes 12 and 20 get bit errors and are forced masked while they retrain. Lane 20 is released while it still trains and is unmasked only once it is up, lane 12 shows in `LANE_UP` while it is still forced and is unmasked at the release. |
| `sending_off_while_events_wait` | Sending goes off while the packets of 20 accepts 4 crossings apart still wait in the derandomizer. All 20 arrive, and the 4 accepts after it are dropped and counted. |
| `two_hosts_one_register` | Host 0 writes `TABLE_ADDRESS` while a request of 90 writes and read-backs of host 1 executes. Every read of host 1 returns its own write, and host 0's value is left at the end. |
| `writes_across_core_reset` | A soft reset through `CONTROL[1]`, followed in the same request by spacer reads and writes of `READOUT_PORT`, one write of `ACCEPT_LATENCY`, a write of `FLASH_ADDRESS` and reads of both. The reset probes give the cycle in which the core bridge acts on the write, against the window in which it sees the core down. Without spacers the write lands 1 to 5 cycles into the window and must get the in-reset status and change nothing. Three attempts measure how far one spacer read and one spacer write move the write, and the combinations are then tried in the order of their predicted distance until the write lands exactly in the first cycle after the window, where it must be done and read back. Every read that is done returns the last write that was done, and every flash transfer is done, also while the control unit is in reset. A write that follows the soft reset cannot land before the window, so the last cycle before it is left to `write_before_core_reset`. |
| `commit_during_lock` | Commits of bank 1, of bank 1 again and of bank 0 in one request, then a table write that waits out the new lock. Two commits in one request take no longer than one commit and two reads. |
| `reboot_flash_transfers` | A `REBOOT` key during an erase gets the busy status and leaves nothing pending. After a key that is taken, `FLASH_BUFFER`, `FLASH_COMMAND` and a second key are busy, while `FLASH_ADDRESS` and `FLASH_STATUS` are served. The case ends before the reconfiguration. |
| `commit_across_core_reset` | Three soft resets from the command lane, 1,500 crossings apart. The first gives the delay from the command's pin to the reset of the control unit, and a read gives the latency of a request. A commit of bank 1 is sent to be taken six core cycles before the second reset, followed by 40 reads of `TABLE_BANK`. The commit's own read of `TABLE_BANK` can fall into the reset, and the commit then has the in-reset status, which is its status by the rule of Transfer status in the interface although the write took effect. Every read that is done shows bank 1, locked from the commit's boundary for 24 crossings, and at least one read after the reset still sees the lock. A write of `TABLE_ADDRESS`, a commit of bank 0 and a `TABLE_DATA` write are sent so that the commit is taken about 12 crossings before the third reset, and the write still waits for the lock when the reset begins. It gets the in-reset status, no table write reaches a RAM, and `TABLE_ADDRESS` reads 0 after the reset. |
| `write_before_core_reset` | Soft resets from the command lane 1,500 crossings apart (12 at CI size, 32 at full size), each met by a request of one `ACCEPT_LATENCY` write. The first reset gives the delays from the command's pin to the fall of `core_up` and to the bridge, and two writes give the time from sending a request to the cycle in which the core bridge acts on it. The bridge's view of each later reset is predicted from the edges of the monitor and Ethernet clocks, and the write is aimed at one cycle of the bridge: the last cycle before it sees the core down, then a cycle in the window, then the first cycle after it. A write that misses its cycle moves the next send time by an eighth of an Ethernet cycle, alternately later and earlier, and the resets left over aim at the last cycle before the window again. `ACCEPT_LATENCY` is read after every reset. A write in the window must get the in-reset status without being offered to the control unit, and a write in the first cycle after it must be done and read back. A write that the bridge offers before the window reaches the control unit either before its reset or in it. The interface does not say which for the last cycle, because it gives neither the delay from the fall of `core_up` to the reset of the control unit nor that of an offer, so both outcomes pass. The write must then be done and read back, or have the in-reset status and leave the last value that was done (Transfer status, and A request to a domain in reset, in the interface), and the control unit must have taken it out of reset exactly when it is done. The case prints how many writes of the last cycle landed each way. |
| `planted_write_before_reset` | The stimulus of `write_before_core_reset` with every write of the last cycle before the window expected with the outcome of the other status (`+planted_write_before_reset`). The case passes only when register checks fail while every frame is exact (planted mode `registers` of the runner). |
| `reference_move_numbers` | Every hit lane within 24 bit periods of the latest and the reference lane on a whole bit, a crossing-counter reset, `ACCEPT_LATENCY` 30 and two events. `REFERENCE_ARRIVAL` is then written 33 bit periods later than measured and, 800 crossings later, back to the measured value, with three events after each write. `LANE_MASK` and `LANE_LATE` must read 0 and `STATUS[2]` 1 after each write, the frames must follow `R` at 288 bit periods, and every block of every event must carry the number that the crossing-counter reset gave its crossing. |
| `reference_move_far` | Every hit lane's first bit within 0.29 bit periods before the reference lane's, on a whole bit at a count of 0 modulo 12, and the command lane 5 bit periods after them, a crossing-counter reset, `ACCEPT_LATENCY` 30 and two events. `REFERENCE_ARRIVAL` is then written to the measured value -11 (every hit lane at `d` = +11), +72 (`d` = -72), -11 and +72, measured again, and written to +72 and -5, 700 crossings apart, which moves the read point by -1, +7, -7, +7, -6, +6 and -6 crossings. After each move `LANE_MASK` and `LANE_LATE` must read 0 and `STATUS[2]` 1 (and `REFERENCE_ARRIVAL` the arrival of the reference lane after the measure), two events follow, and every block must carry the number that the crossing-counter reset gave its crossing. The runner prints `R` modulo 12, `D`, `d` and the predicted move of each step and the numbers of every event. |
| `reference_move_forced` | The lanes of `reference_move_far`, a crossing-counter reset, `ACCEPT_LATENCY` 30 and two events. `REFERENCE_ARRIVAL` is written 63 bit periods later than measured (every hit lane at `d` = -63, the read point 5 crossings later), every hit lane is then held by `LANE_FORCE_MASK`, the measured value is written back, which moves the read point 5 crossings earlier while no hit lane is accepted, and the force is released. The frames must switch once at each write of `LANE_FORCE_MASK`, `LANE_MASK` is checked after every step and `LANE_LATE` after each write of `R`. Two events follow each step, 60 and 90 crossings after its unchecked crossings, and every block must carry the number that the crossing-counter reset gave its crossing, also while every lane is forced. |
| `reference_move_down` | The first write of `reference_move_forced`, after which every hit lane carries no signal. Once `LANE_UP` reads 0 the measured value is written back, and 400 crossings after its unchecked crossings the signal returns. Every lane must then train and be accepted within 1,600 crossings. The lanes carry no hits from 40 crossings before they go down until then, so a masked lane changes only the any-lane-masked bit. Two events follow each write and two the return, and every block must carry the number that the crossing-counter reset gave its crossing. |
| `reference_move_anchor_late` | Lane 0 is the reference lane, on a whole bit at a count of 0 modulo 12, and lanes 1 to 31 reach their pins 38.5 to 41 bit periods before it. `REFERENCE_ARRIVAL` is written 48 bit periods earlier than measured and then back. The first write moves the read point 4 crossings earlier and leaves lane 0 late (`d` = +48) while lanes 1 to 31 stay accepted at `d` from +7 to +10. `LANE_MASK` and `LANE_LATE` must show lane 0 alone between the writes and no lane after them, the frames must be exact with lane 0 masked between them, and two events follow each write. Every block must carry the number that the crossing-counter reset gave its crossing. |
| `reference_move_all_late` | Lane 0 is the reference lane, on a whole bit at a count of 0 modulo 12, and lanes 1 to 31 lie within 6 bit periods of one another, the latest of them 38.5 to 41 bit periods before lane 0. `REFERENCE_ARRIVAL` is written 60 bit periods earlier than measured, which leaves every hit lane late, then 12 bit periods later, which accepts lanes 1 to 31 at `d` from +1 to +10 while lane 0 stays late (`d` = +48), and then back to the measured value. The writes move the read point 5 crossings earlier, 1 later and 4 later, and neither of the first two has a hit lane accepted both before and after it. `LANE_MASK` and `LANE_LATE` must show every hit lane after the first write, lane 0 alone after the second and no lane after the third, and the frames must be exact with those lanes masked. Two events follow each of the last two writes, and every block must carry the number that the crossing-counter reset gave its crossing. |
| `core_reset_during_measure` | `REFERENCE_ARRIVAL` is written 4 bit periods later than measured, and a measure and a soft reset follow, first as two writes of one request and then as one write of 3 to `CONTROL`. The first read after each reset still shows the written value. Once every lane is up again the measured value is written back, and every lane must then be accepted and the frames must be exact. |
| `command_phases` | Accepts with the command lane at every eighth of a bit of one crossing of the alignment count, the crossing after the reference lane's (`d` from +12 to +24), 96 phases at full length. The CI size takes 16 phases, the 13 from 2.125 to 3.625 bit periods, where `A` passes from 2 to 3 modulo 12, and 0.5, 7.5 and 11.5 bit periods. The reference lane sits on a whole bit at a count of 0 modulo 12, so `D` = 48. At each phase, 1,300 crossings long, the command lane moves later, two marker errors retrain it, a measure 1,000 crossings after the first error records `COMMAND_ARRIVAL`, both arrivals are read, and three accepts with an accept latency of 30 must copy the crossings that the rule gives from those arrivals. The accepts are sent in the marker frame, in the frame before a marker and in one of the other ten frames in turn, because a command word is decoded by its index in the marker period. After each measure the board masks every lane for about 6 crossings and unmasks them over one or two more, although `R` keeps its value, which the interface does not list. The frames from 10 crossings before each measure to 100 after it may therefore be the clean frame or the frame with every lane masked, with at most two other well-formed frames per phase. |
| `command_phases_count1` | As `command_phases` with the reference lane at a count of 1 modulo 12, so `D` = 47 |
| `command_phases_skews` | As `command_phases`, with the command lane at 12 whole-crossing distances from the reference lane (-6 to +5 crossings), so that `ceil((A + 22) / 12)` takes every value modulo 12 whatever the crossing index of the alignment count. At each distance it takes the 9 phases from 2.375 to 3.375 bit periods into a crossing, and at CI size only 3.0 bit periods. |
| `force_mask_boundary` | Lane 9 forced masked and released, with the reference lane on a whole bit at a count of 3 modulo 12, so that the testbench knows which crossing each boundary reads. Both times the frames must switch at the crossing that is read from the deskew buffers at the first crossing boundary two or more core cycles after the control unit takes the write of `LANE_FORCE_MASK`. |

The CI list is every case above except `phases_4` to `phases_6`, `clock_loss`, `clock_loss_phase`, `clock_loss_osc_fast`, `clock_loss_osc_slow`, `command_phases_count1` and `netlist_smoke`, with short runs. The full list runs them all except `clock_loss_short` and `netlist_smoke`, with the longer versions of the traffic cases, and starts the longest cases first.

## Field image

`--image field` builds `sl_top #(.FIELD_IMAGE(1))` into its own folder (`obj_top_field_short`, or `obj_top_field` for the full-length list) and runs the field cases, by default the list `field-ci`. The full list is `--suite field-full`. A case is built for one image: every field case runs on the field image except `segment_table_golden`, which runs on the golden image in any list, and a golden case given with `--image field` fails at once.

```
python3 tb/run.py --image field                       # the field-ci list
python3 tb/run.py --image field --suite field-full
python3 tb/run.py --image field segment_edges
```

In a field case the reserved lanes carry segment words. A crossing without a segment carries the low 9 bits of its crossing number, numbered as the board numbers it after its crossing-counter reset, and the testbench applies every crossing-counter reset of the case to its own numbering at the same crossing. Each case places the command lane so that a command acts on exactly one crossing, and the segment lanes a whole number of bit periods `d` from the reference lane (random from -20 to +100 unless the case sets them).

Every field case starts the same way, after the bring-up:

1. Read `SEGMENT_STATUS` until both segment lanes are up, and check that `FIRMWARE` reads `0x0200` with bit 0 set.
2. Write the four `segment_Q.hex` files of the model (bank 1 half) into the shadow bank with table blocks of kind 3, 4,096 words.
3. Commit bank 1 and write `INNER_CONTROL`.

The load takes about 7 crossings a word, so the body of a case starts about 34,800 crossings after the settle crossing. Until then the lanes carry no hits, and the frames may switch once from the check off to the value written. The testbench generates the segment window tables once per model and keeps them in the table folder with a stamp of the model sources. The model cannot know the content of a segment window EBR before it is written, so it reads an unwritten bank as windows that confirm nothing, and every case keeps the check off until it has loaded that bank.

The expected frames come from `model.trigger.process_crossing` with the check inputs of each crossing: the segment words, the segment lanes masked for it, the `INNER_CONTROL` value it took, its bank and the crossing number for the compare. The readout events are compared with `model.readout.field_event` (format version 2, 44 words), and the host expects packets of 44 words with IPv4 total length 204 and UDP length 184. The readout checker also compares the segment fields when it places the first event, because the crossing numbers in the segment words tell repeated hits apart. With `+field_image` the frame watcher checks that every frame with the clock-lost bit has `P[28]` at 1 and `P[29]` at 0. At its end, a case reads `SEGMENT_COUNT`, `CHECK_KEPT` and `CHECK_DROPPED` and compares them with the model's sums over its body, where no crossing may take either of two values.

| Case | What it does |
|---|---|
| `segment_inside` | Single-track muons, each with one segment inside its track's window on a random lane. Every threshold must be kept (`F` = 0). |
| `segment_outside` | The same muons with the segment outside the window in position, angle or both. Every candidate must drop. |
| `no_segment` | Mixed traffic with crossing numbers only on both lanes, so no crossing keeps a candidate. |
| `segment_edges` | Each muon once with its segment on each edge of its window and at two corners, and once one step beyond each edge in position and in angle where the step is inside the word's range. The model must keep every edge and drop every step beyond. |
| `two_segments` | One segment inside and one outside the window, inside on lane 0 and lane 1 in turn. |
| `neighbour_crossing` | The confirming segment in crossing `n - 1` or `n + 1` only, so crossing `n` drops its track. |
| `strip_exclusion` | Review row I1. Two muons under the window that favours the larger strip angle, so that the second candidate leaves with partner 2, and each muon's own segment sent in 60% of the crossings, with `F` = 4. The case asks for crossings in which the partner 2 of an unconfirmed track would have left without the check, and crossings in which the partner 2 of a confirmed track leaves with it. |
| `position_zero_parity` | Review row I4. Tracks whose window holds position 0 and angle 0, `INNER_CONTROL` 0x001 (a masked lane carries no segment), and a parity error on the lane with the segment in every third muon, 40 crossings apart. The failed frame must not confirm the track, and `SEGMENT_ERRORS` must grow by the number of errors. |
| `segment_lane_retrain_off`, `segment_lane_retrain_none` | Review row I2. Two frame errors 4 crossings apart on segment lane 0 (its bit of `INNER_CONTROL` at 1, check off) or lane 1 (bit at 0, no segment) in mixed traffic with segments. While the lane retrains each frame may be the clean one or the one with the lane masked. The lane must show masked and back up within 1,000 crossings. |
| `segment_window_ends` | Review row I3. Segment lanes at `d` = -24 and +107, the ends of the read window, with exact frames and read lags 0 and 8 in `SEGMENT_ARRIVAL`. |
| `segment_window_beyond`, `segment_window_beyond_far` | Segment lanes at `d` = +108 and -25 (full list also +119 and -36), which must stay masked and late. With both lane bits 0 every track drops to `F` = 0. |
| `check_off_soft_reset` | `INNER_CONTROL` written to 0x040 (check off, `F` = 4), then a soft reset from the command lane. The value must survive, the frames must stay unchecked, and the check is then turned on again. |
| `segment_table_golden` | Review row I5, on the golden image. 256 segment window words and one word of index 4 written with kind 3 complete with done and increment `TABLE_ADDRESS`, and after a commit of bank 1 every frame stays exact. |
| `table_commit_traffic` | Bank 0 loaded during traffic with new segment windows and window codes for six muons, then committed. Muons of one kind lose their confirmation and of the other kind gain it, with `F` = 2, so a crossing that mixed the banks gives a frame that neither bank gives. |
| `reset_core_traffic` | Register reads and writes stream through a soft reset from the command lane in traffic with segments. `INNER_CONTROL` keeps its value. |
| `reset_ethernet_traffic` | A PHY reference phase step resets the Ethernet domain alone while events with segments are sent, with every frame exact. |
| `field_writes_across_core_reset`, `field_ethernet_reset_first_read` | The sequences of `writes_across_core_reset` and `ethernet_reset_first_read` on the field image, which place an access in the first cycle after a core reset and after an Ethernet reset. |
| `clock_loss_traffic` | The crossing clock stops for 800 crossings in traffic. After the return and a crossing-counter reset, frames and events with segments are exact again. |
| `readout_segments` | Accepts under the trigger rules at about 100 kHz over traffic with muon and noise segments. |
| `segment_force_mask_off`, `segment_force_mask_none` | Segment lane 0 (its bit of `INNER_CONTROL` at 1, check off) or lane 1 (bit at 0, no segment) forced masked through `SEGMENT_FORCE_MASK` in mixed traffic with segments, held for 500 crossings of traffic (1,500 at full length) and released. The 200 crossings of traffic after each write may take either value and must switch exactly once, and every other frame is exact. `SEGMENT_STATUS` and `SEGMENT_FORCE_MASK` are read in quiet gaps of 1,200 crossings before the force, after each switch and between the stretches, with both `SEGMENT_COUNT` registers, `CHECK_KEPT` and `CHECK_DROPPED`, whose growth over each stretch between two gaps must equal the model's sums. `SEGMENT_ERRORS` must not grow. |
| `segment_lane_retrain_counted_off`, `segment_lane_retrain_counted_none` | The frame errors of `segment_lane_retrain_off` and `segment_lane_retrain_none`, with the counters read in quiet gaps before the errors and once the lane is back, and at the end. With lane 1 every segment of the retrain is sent on lane 0, so the counts do not depend on the crossings that the mask takes and their growth across the retrain is compared too. With lane 0 the gap after the retrain only takes the base for the last stretch. The crossing of the first failed frame must leave with the lane masked, because the failed frame masks its own crossing, while the crossings around it may take either frame as in the older cases. `SEGMENT_ERRORS` must grow by 2. |
| `table_commit_counted` | The load and commit of bank 0 of `table_commit_traffic`, with the counters read in a quiet gap between the load and the commit, and again after the 401 crossings of traffic in which the frames may switch banks. Their growth over the load and over the traffic on bank 0 must equal the model's sums, and `TABLE_BANK` must read bank 0 unlocked in the second gap. |
| `clock_loss_counted` | The crossing clock stops for 800 crossings as in `clock_loss_traffic`, with every crossing from the stop to the end of the return quiet. The four counters read in a gap before the loss must not grow while the clock is lost, `CHECK_KEPT` and `CHECK_DROPPED` must still hold in a quiet gap after the lanes are back, and all four must then grow by exactly the model's sums over the traffic after the return. `SEGMENT_COUNT` is not compared across the return, because it takes the words of clock-lost crossings, and a segment lane that drifts against the holdover clock can deliver a word cut at another boundary with its valid bit set. |
| `segment_lane_slip` | Segment lanes at `d` = +125 and -48, 144 bit periods from the accepted arrivals -19 and +96, so that they read the words of crossings `n - 12` and `n + 12`. The crossing-number compare must mask both and report them late from the first word without a segment, with both lane bits 0 every track drops to `F` = 0, and `SEGMENT_ARRIVAL` must still show both measured inside the window with read lags 0 and 8. |
| `reference_move_segments` | Segment lanes at `d` = +40 and +75 and every hit lane within 24 bit periods of the reference, `ACCEPT_LATENCY` 30, and traffic with segments in which `REFERENCE_ARRIVAL` is written 33 bit periods later than measured and then back, with 800 crossings of traffic after each write (1,500 at full length) and three events in each stretch. The senders number their crossings from the same crossing-counter reset, so after each write `SEGMENT_STATUS` must read both lanes up and neither late or masked, the frames must be exact with `P[28]` clear, and every event must carry the numbers of the reset. |
| `reference_move_far_segments` | The moves of `reference_move_far` in traffic with segments, with the segment lanes 50 and 90 bit periods after the hit lanes, so that their `d` stays from -22 to +101, inside their window, at every `R` of the case. 500 crossings of traffic (1,000 at full length) and two events follow the 300 unchecked crossings of each move. After each move `SEGMENT_STATUS` must read both lanes up and neither late nor masked, the frames must be exact with `P[28]` clear, and every event must carry the numbers of the crossing-counter reset. |
| `reference_move_anchor_late_segments` | The lanes and writes of `reference_move_anchor_late` in traffic with segments, with the segment lanes at `d` = -10 and +45 (+38 and +93 while `R` is 48 bit periods earlier). After each write `SEGMENT_STATUS` must read both lanes up and neither late nor masked, the frames must be exact with `P[28]` clear and lane 0 masked while it is late, and two events follow 60 and 90 crossings after the unchecked crossings of each write. |
| `reference_move_all_late_segments` | The lanes and writes of `reference_move_all_late` in traffic with segments, with segment lane 0 at `d` = -10 and segment lane 1 at `d` = +91. Segment lane 0 stays inside its window at every `R` of the case (+50 and +38 after the first two writes), so after the hold of each write it delivers its own crossing and must pass the crossing-number compare. Segment lane 1 lies 151 and 139 bit periods after `R` at the first two writes, beyond its window, where it reads the words of crossing `n - 12`. It must then fail the compare and stay masked and late until the write back, after which it must pass again. `SEGMENT_STATUS` must read `0x2e` after the first two writes and `0x0c` after the third, the frames must be exact with the late lanes masked and `P[28]` set while segment lane 1 is masked and clear after the write back, and two events follow each write but the first. |
| `field_command_phases` | The sweep of `command_phases` on the field image, with `INNER_CONTROL` as configured (check off), no segment table loaded and the segment lanes a random -20 to +100 bit periods from the reference lane. Every event is compared in format version 2 with its segment words. A measure also masks the segment lanes for a crossing or two, which sets `P[28]` in more frames of a phase, so six other well-formed frames per phase are allowed and `P[28]` may be set in them (`+excuse_segment_mask`). The first phase starts 400 crossings after the settle crossing, behind the wait for the segment lanes. |
| `planted_window_edges` | The stimulus of `segment_edges` with the expected frames of windows one step narrower on every edge. Passes only when the checker reports mismatches. |
| `planted_sender_numbering` | The stimulus of `segment_inside` with the segment words numbered one crossing late. The compare must mask both lanes, which the checker must report. |
| `planted_segment_readout` | The stimulus of `segment_inside` with bit 10 of word 42 of every captured event inverted. The readout comparison must fail. |
| `planted_force_counters` | The stimulus of `segment_force_mask_none` with the counters and `SEGMENT_STATUS` of the forced stretch expected as if the lane were up. The case passes only when register checks fail while every frame and event is exact (planted mode `registers` of the runner). |

`field-ci` holds every case above in their short versions except `segment_window_beyond_far` and the cases from `segment_force_mask_off` to `segment_lane_slip` and `planted_force_counters`, which take over a minute each, and `field-full` holds them all.

The field-ci list was run with `tb/run.py --image field --jobs 3` on three cores, on the merge of the lane, merge and glue branches in commit 42e2015 (RTL of f-glue 8b8b9d4, f-lanes ae2d1ee and f-merge f1e0ae1). All 24 cases passed in 1,259 s including both Verilator builds, and every one of the 16 bound crossing assertions passed at least once. The segment windows took 715.7 us to load (4,096 words, 7.0 crossings a word). The run before it, on the merge in commit 55aefd5 (f-glue d640c83), found only faults of the testbench, which were fixed before this run. The full-length list and `segment_window_beyond_far` have not been run.

| Case | field-ci (s) |
|---|---|
| `segment_inside` | 63 |
| `segment_outside` | 116 |
| `no_segment` | 101 |
| `segment_edges` | 152 |
| `two_segments` | 125 |
| `neighbour_crossing` | 82 |
| `strip_exclusion` | 127 |
| `position_zero_parity` | 100 |
| `segment_lane_retrain_off` | 89 |
| `segment_lane_retrain_none` | 119 |
| `segment_window_ends` | 130 |
| `segment_window_beyond` | 136 |
| `check_off_soft_reset` | 92 |
| `segment_table_golden` | 22 |
| `table_commit_traffic` | 267 |
| `reset_core_traffic` | 131 |
| `reset_ethernet_traffic` | 70 |
| `clock_loss_traffic` | 230 |
| `readout_segments` | 210 |
| `planted_window_edges` | caught, 73 |
| `planted_sender_numbering` | caught, 134 |
| `planted_segment_readout` | caught, 130 |
| `field_writes_across_core_reset` | 45 |
| `field_ethernet_reset_first_read` | 31 |

The cases added after that run were run on the RTL of commit 5ed2e06, three cores shared, with `tb/run.py --image field NAME... --jobs 2` and the same with `--size full`. Every one passed and the planted case was caught at both sizes. The first run of `clock_loss_counted` compared `SEGMENT_COUNT` across the return and found lane 0 one segment higher than the model, counted between crossings 44,064 and 45,064, while the board was still on holdover after the clock had returned, so the case now reads that counter's base again after the return. The list `field-ci` passed 24 of 24 on the same commit in 866 s with `--jobs 2`, including the build of the golden image, and every one of the 16 bound crossing assertions passed at least once.

On the RTL of commit aa01861, which reads the segment lanes' buffers with the read registers of their side, the eight cases ran again with the same commands: 8 of 8 passed at CI size in 586 s and at full size in 812 s (both including the Verilator build), with the planted case caught each time. The list `field-ci` has not been run on aa01861.

| Case | CI (s) | Full (s) |
|---|---|---|
| `segment_force_mask_off` | 82 | 111 |
| `segment_force_mask_none` | 87 | 110 |
| `segment_lane_retrain_counted_off` | 66 | 90 |
| `segment_lane_retrain_counted_none` | 69 | 94 |
| `table_commit_counted` | 135 | 159 |
| `clock_loss_counted` | 79 | 142 |
| `segment_lane_slip` | 79 | 95 |
| `planted_force_counters` | caught, 80 | caught, 108 |

A counter of the check counts a crossing when it reaches its output frame, and a register read takes about 64 crossings, so a value read during traffic depends on the crossings in flight. The cases from `segment_force_mask_off` to `clock_loss_counted` therefore read the counters in quiet gaps of 1,200 crossings and compare the growth between two gaps with the model's sums over the crossings between them. A stretch that holds crossings which may take either of two values is compared only where both values give the same counts, as in the retrain of `segment_lane_retrain_counted_none`, and otherwise the next gap takes a new base.

On commit b17d272 the list `field-ci` passed 27 of 27 with `tb/run.py --image field --suite field-ci --jobs 6` in 547 s, with the field build up to date, and every one of the 19 bound crossing assertions passed at least once. `reference_move_far_segments` took 94 s there. The list `field-full` has not been run on that commit.

These parts of the field image are not checked by the cases. The frames of the crossings in which an `INNER_CONTROL` write takes effect carry no hits, so a crossing that mixed two `INNER_CONTROL` values between merge units shows only in `P[29]`. The writes of `SEGMENT_FORCE_MASK` and the commits take effect in traffic. While a segment lane retrains, each crossing other than that of the first failed frame may take the masked or the clean frame on its own, so the moment of the lane mask is not checked. No counter is compared over crossings in which a write or a commit takes effect or a lane retrains with traffic that it changes, and `SEGMENT_COUNT` is not compared across the return from a clock loss. The readout fields of a crossing cut by a core reset are never read. A segment lane that slips by 12 crossings is only imitated by a sender that numbers its words one crossing late. No case resets the monitor domain alone, because the design has no reset of that domain but configuration (Clocks and resets, Monitor domain reset).

## Gate-level netlist

`--netlist` synthesizes `sl_top` with yosys (`read_slang` of `flow/rtl_files.f` with the ECP5 black boxes, `synth_ecp5`, `write_verilog -noattr`) into `netlist/sl_top_netlist.v`, and builds the same testbench against it with the cell models that yosys installs (`cells_sim_ecp5.v`, found with `yosys-config --datdir`) and the models in `sim/` for the clock and I/O primitives. The synthesized tables are empty, so the smoke case loads the words it needs through the Ethernet port. The flash and MDIO pins stay as yosys tristate cells (`$_TBUF_`), for which the runner writes a one-line model into the build folder. The installed `cells_sim_ecp5.v` declares `DP16KD` as a black box, so every block RAM would read 0. The runner therefore writes a copy of the cell models without it into the build folder, and `DP16KD` comes from `sim/ecp5_ebr.sv`. The netlist comes from the committed `flow/synth.ys` with its outputs moved into the build folder, and the short start parameters are set with `read_slang -G` when `sl_top` has them.

## Results

The CI column comes from `.ci/run` on a clean checkout of commit 515a323, with seed 1 and `--jobs 8`, on a machine that place and route shared: the 63 cases passed in 999 s wall time, including the Verilator build and the generation of the tables. The full column comes from `make tb-full` (`tb/run.py --suite full --jobs 8`) on a clean checkout of the same commit, where 66 of the 69 cases passed in 2,723 s. `two_hosts_one_register`, `writes_across_core_reset` and `commit_during_lock` waited 4,000 crossings for the crossing clock and had 16,000 crossings of stimulus, too little for the full-size hold of the clock monitor, and passed at full length on commit 3b571cd, which gives them 30,000 and 40,000 (`tb/run.py --size full --jobs 3`, 64 s for the three). The smoke case on the netlist passed on 515a323 with `--netlist` (runs/2026-12-22-release). A dash marks a case that the list does not hold. The rows of `writes_across_core_reset`, `commit_across_core_reset`, `core_reset_during_measure` and `force_mask_boundary` come from a later run on the RTL of commit bd30718 with the reset probes and pass counts: `tb/run.py --suite ci --jobs 3` on two cores (64 of 66 passed in 1,384 s, every one of the 16 bound crossing assertions passed at least once) and `tb/run.py --size full --jobs 1` for the four cases. `force_mask_boundary` fails because both writes of `LANE_FORCE_MASK` were taken in the last core cycle before a boundary and the lane switched one crossing after the crossing read there. `commit_across_core_reset` fails because its `TABLE_DATA` write reached the core bridge after the window had begun, so it did not wait at the control unit when the reset began.

The rows of `write_before_core_reset` and `planted_write_before_reset` come from `tb/run.py write_before_core_reset planted_write_before_reset writes_across_core_reset commit_across_core_reset --jobs 3` and the same with `--size full`, on three shared cores, with the testbench of commit 5efc090 and the RTL of c88a6e6. All four passed or were caught at both sizes, `writes_across_core_reset` in 12 and 39 s and `commit_across_core_reset` in 18 and 46 s. The search reached the last cycle before the window, the window and the first cycle after it with one attempt each at both sizes, and so it did at CI size with `--seed 2` and `--seed 3`. Of the writes that landed in the last cycle before the window, 9 of 9 at CI size and 27 of 28 at full size got the in-reset status, with the control unit in reset 20 to 29 ns after the bridge first saw the core down. The one at full size that was done met a reset 34 ns after it. The planted copy failed 10 register checks at CI size and 29 at full size, one for each of those writes and one for their total.

On commit b17d272 the list `ci` passed 79 of 79 with `tb/run.py --suite ci --jobs 6` in 300 s, with the Verilator build up to date, on a machine shared with place and route, and every one of the 19 bound crossing assertions passed at least once. `reference_move_far` took 23 s there and `reference_move_numbers` 19 s. The full list has not been run on that commit, so the table below has no row for `reference_move_far`.

| Case | CI | CI time (s) | Full | Full time (s) |
|---|---|---|---|---|
| `table_load` | pass | 46 | pass | 2072 |
| `phy_setup` | pass | 29 | pass | 2068 |
| `readout_rate` | pass | 49 | pass | 1583 |
| `flash_program` | pass | 67 | pass | 638 |
| `clock_loss` | - | - | pass | 175 |
| `clock_loss_phase` | - | - | pass | 183 |
| `clock_loss_osc_fast` | - | - | pass | 174 |
| `clock_loss_osc_slow` | - | - | pass | 191 |
| `single_muons` | pass | 16 | pass | 74 |
| `two_muons` | pass | 19 | pass | 77 |
| `noise` | pass | 17 | pass | 98 |
| `skew_plus4` | pass | 15 | pass | 94 |
| `skew_minus4` | pass | 21 | pass | 93 |
| `orbit_wrap` | pass | 18 | pass | 108 |
| `drift_one_bit` | pass | 25 | pass | 98 |
| `drift_most` | pass | 23 | pass | 102 |
| `phases_1` | pass | 20 | pass | 100 |
| `phases_2` | pass | 22 | pass | 112 |
| `phases_3` | pass | 22 | pass | 102 |
| `phases_4` | - | - | pass | 100 |
| `phases_5` | - | - | pass | 108 |
| `phases_6` | - | - | pass | 104 |
| `table_commit` | pass | 37 | pass | 106 |
| `planted_swap` | caught | 26 | caught | 96 |
| `planted_late` | caught | 25 | caught | 92 |
| `constant_hit` | pass | 25 | pass | 97 |
| `bit_errors` | pass | 37 | pass | 97 |
| `soft_reset` | pass | 34 | pass | 91 |
| `planted_readout` | caught | 34 | caught | 92 |
| `readout_stall` | pass | 56 | pass | 104 |
| `command_bit_flips` | pass | 50 | pass | 112 |
| `drift_phy_plus` | pass | 38 | pass | 102 |
| `drift_phy_minus` | pass | 37 | pass | 94 |
| `reset_core_stream` | pass | 28 | pass | 98 |
| `reset_ethernet` | pass | 40 | pass | 101 |
| `counter_reset_during_retrain` | pass | 33 | pass | 114 |
| `latest_lane_absent_at_power_up` | pass | 30 | pass | 100 |
| `delayed_commit_duplicate` | pass | 28 | pass | 100 |
| `core_reset_during_table_load` | pass | 54 | pass | 140 |
| `host_restart_query` | pass | 6 | pass | 7 |
| `restart_with_request_in_flight` | pass | 6 | pass | 6 |
| `two_hosts_stale_read_back` | pass | 6 | pass | 7 |
| `sequence_wrap` | pass | 10 | pass | 10 |
| `ethernet_reset_mid_request` | pass | 14 | pass | 16 |
| `replay_during_next_request` | pass | 16 | pass | 19 |
| `repeat_during_execution` | pass | 17 | pass | 23 |
| `ethernet_errors` | pass | 50 | pass | 76 |
| `ethernet_registers` | pass | 13 | pass | 17 |
| `flash_golden_refused` | pass | 16 | pass | 18 |
| `lane_force_mask` | pass | 29 | pass | 93 |
| `reserved_activity` | pass | 24 | pass | 86 |
| `event_counter_reset` | pass | 35 | pass | 94 |
| `reference_write_during_measure` | pass | 35 | pass | 97 |
| `constant_hits_all_lanes` | pass | 26 | pass | 80 |
| `register_access` | pass | 40 | pass | 26 |
| `reference_arrival_range` | pass | 5 | pass | 6 |
| `request_lengths` | pass | 12 | pass | 14 |
| `board_mac_change` | pass | 29 | pass | 26 |
| `reboot` | pass | 284 | pass | 255 |
| `accept_crossing` | pass | 61 | pass | 175 |
| `several_lanes_flips` | pass | 31 | pass | 84 |
| `several_lanes_quiet` | pass | 34 | pass | 92 |
| `right_lanes_late` | pass | 34 | pass | 92 |
| `force_mask_during_retrain` | pass | 27 | pass | 89 |
| `sending_off_while_events_wait` | pass | 37 | pass | 93 |
| `two_hosts_one_register` | pass | 21 | fail at 515a323, pass at 3b571cd | 28, 51 |
| `writes_across_core_reset` | pass | 23 | pass | 386 |
| `commit_during_lock` | pass | 13 | fail at 515a323, pass at 3b571cd | 20, 52 |
| `reboot_flash_transfers` | pass | 8 | pass | 7 |
| `commit_across_core_reset` | fail | 24 | fail | 86 |
| `write_before_core_reset` | pass | 40 | pass | 136 |
| `planted_write_before_reset` | caught | 39 | caught | 133 |
| `core_reset_during_measure` | pass | 41 | pass | 88 |
| `force_mask_boundary` | fail | 16 | fail | 153 |
| `clock_loss_short` | pass | 38 | - | - |

## Loopback self-test

`sl_tb_loopback.sv` stands in for `sl_top` with the same ports. It recovers the bits of every lane from its edges, aligns the words on parity and the marker, measures the arrivals, deskews to the latest lane and sends lanes 0, 16 and 31 (6 bits) with the any-lane-masked bit on the output lanes, 288 bit periods after the reference. Behind its RGMII pins it answers ARP and the register requests that bring-up uses, with the sequence and replay rules of the register protocol. The self-test list runs the cases that need neither the trigger path nor the readout against it, and it is how the drivers, the host and PHY models, the receiver, the checker modes and the runner are tested without the RTL.
