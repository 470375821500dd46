# Request engine and bus bridge tests

The request engine (`rtl/sl_request_engine.sv`) takes the head receive place, checks the request, applies the sequence rule and executes the transfers in order. It writes the response into one of two areas of its response buffer and hands it to the transmitter, and it takes the next place only after `response_sent`. Transfers to `0x0200` to `0x02FF` are served by the engine itself, `0x0300` to `0x03FF` go to the monitor bus and every other address goes to the core bus. Each bus is reached through its own `sl_bus_bridge`. `rtl/sl_ethernet.sv` joins the engine, the two bridges, the receiver, the transmitter, the MDIO unit and the RGMII cells.

## Running

You run `tests/unit/ethernet_engine/run.sh` from any folder. It writes everything under `build/ethernet_engine` and exits with a non-zero status when any step fails. `ENGINE_JOBS` sets how many testbench runs go at once (default 4). It took 49 to 88 s with 4 seeds on a machine loaded by other jobs.

| Step | What passes |
|---|---|
| Engine testbench `tb_ethernet_engine`, seeds 1, 2, 3, 4, 8, 12, 16, 18, 19, 24, 26 and 29 | every check |
| Pin testbench `tb_ethernet_pins` | every check |
| Both testbenches with `+corrupt` | every check fails, because each observation is altered before it is compared |
| Planted faults, one binary, `+mutant=NAME` | each fault makes its named case fail, and the copy without a fault passes |

`tests/unit/ethernet_engine/seeds.sh` (`make unit-ethernet-seeds`) runs the engine testbench at each of the 100 seeds in `tests/cases/ethernet_engine_seeds.txt`, two at a time unless `ENGINE_JOBS` says otherwise, and fails when a seed fails or the list does not hold 100 different seeds. It runs outside CI because the 100 seeds take about 150 s on two cores, and CI runs the 12 seeds above, which are taken from the same list. `make results` runs it.

Each seed runs every case, so `ethernet_reset_random` sees a different stream at every seed. Note that the stream also depends on the order in which the simulator runs the testbench processes, so a change of the RTL or the testbench can move a failure from one seed to another.

`tests/unit/ethernet_engine/ooc.sh` synthesizes the engine and the bridge alone and places and routes them out of context with the static placer. The Ethernet clock is constrained to 167 MHz and the target clock of the bridge to 160 MHz. It also reports the size of the whole Ethernet unit after synthesis. `SEEDS` picks the seeds (default 1 and 2).

## Testbench models

`tb_ethernet_engine` drives the engine and both bridges as `sl_ethernet` connects them.

| Model | Behaviour |
|---|---|
| Receive places | two places, a frame that finds both taken is dropped, data two cycles after `slot_word`, places cleared by `ethernet_reset` |
| Transmitter | reads each response word with a random stall before and between words, and can hold a response back for a set number of cycles or lose it. A reset at any point before `response_sent` cuts the frame, so the response is dropped and never reported as sent, as in `sl_ethernet_transmit` |
| Core bus slave | 0 to 4 waits, 300 waits on `0x0100` to `0x01FF`, refusals, `TABLE_ADDRESS`, `TABLE_DATA` with its increment, `TABLE_COMMIT` at the next crossing boundary, `TABLE_BANK`, and an answer with reason 2 in the next cycle while `core_reset` is high |
| Monitor bus slave | flash buffer and address registers, a flash command that keeps the controller busy for 400 cycles, busy and refused statuses, reason 2 while `monitor_reset` is high |
| MDIO | an access keeps `busy` high for 200 cycles, and a read returns the PHY and register address |

The core clock can be stopped, and `core_up` is driven by the testbench as the clock network drives it. Every write that takes effect is logged, so a case can count how often each one happened. Three rules are watched in every cycle: no bus transfer starts while a response is waiting to leave, no place is released before its response has left, and the core bus fields stay unchanged while `request` is high.

`tb_ethernet_pins` sends frames on the RGMII receive pins through the IDDRX1F models and decodes the transmit pins. It uses the real receiver, transmitter and MDIO unit.

## Cases

| Case | What it shows |
|---|---|
| `first_query` | the query answer before anything was executed, with word 2 bit 0 and word 3 at 0 |
| `opcodes` | read, write, table block write and commit, the statuses done, refused and busy, the monitor bus and the Ethernet registers |
| `replay_word_for_word` | a repeat gets the cached response word for word and writes nothing |
| `stale` | an older number, the last number with another tag, and a number 2^31 ahead |
| `reads_only` | reads are answered with status 2, the largest answer of 368 words fits, one more read is malformed, and the cached response is unchanged afterwards |
| `malformed` | version, length, byte count, unknown opcode, query not alone, a transfer cut off by the length, a block of 0 words, a missing data word, a packet of 8 bytes |
| `table_block_write_and_commit` | a block of 362 words and a commit in one 368-word request |
| `block_write_refused` | a block stops at its first refused word, and the next transfer still runs |
| `repeat_during_execution` | a repeat that arrives during execution gets the complete cached response, and each write happens once |
| `query_during_execution` | the query is answered after the request and returns its number |
| `replay_during_next_request` | a long replay held back by the transmitter, with a new request waiting behind it |
| `restart_with_request_in_flight` | the restarted host gets the stale status for its own request with the old number |
| `two_hosts_stale_read_back` | a lost response, a second host, the stale status, and the read back that shows the write was done |
| `sequence_wrap` | the largest step forward, the step of exactly 2^31, and numbers across 0 |
| `ethernet_reset_mid_request` | the interrupted status, the first write once, the cut write never, and a correct read through the bridge after the reset |
| `core_reset_mid_transfer` | a core reset during a waiting write, and a core that comes up in the middle of 40 writes |
| `core_clock_stop` | a 1 us stop of the core clock during a waiting write and during a run of short writes |
| `core_clock_lost` | a stop of 70 us ends in the in-reset status after 65.5 us, the held write waiting at the slave is withdrawn and never written, and the next request reads correctly |
| `monitor_bus` | statuses of the monitor bus, and no offer while `monitor_reset` is high |
| `core_in_reset_no_offer` | no core transfer is offered while `core_up` is low, and the Ethernet registers and the query are still served |
| `board_address_after_response` | the new board address appears only after `response_sent` |
| `mdio_access` | a read access, the busy status, the busy bit, the read data and a write access |
| `local_registers` | the readout destination, the read-only `ETHERNET_REJECTED` and unknown Ethernet addresses |
| `echo` | an echo place goes to the transmitter in turn and is answered before the query behind it |
| `ethernet_reset_while_sending` | a reset while the response is on the wire leaves a complete cached response |
| `ethernet_reset_in_response` | a one-cycle Ethernet reset at each of 56 cycles from the hand-over of a 10-word response to after it has left, then the repeat and a read of another register, each answered with its own number and words |
| `ethernet_reset_random` | 40 Ethernet resets at random points of a request, each followed by the repeat and a request of another register, which must be answered with its own number and words |
| `core_down_random` | 20 core resets and 1 us clock stops at random points of a run of writes |

Six of these cases cover the counterexamples of the protocol models: `restart_with_request_in_flight`, `two_hosts_stale_read_back`, `sequence_wrap`, `ethernet_reset_mid_request`, `replay_during_next_request` and `repeat_during_execution`.

The pin testbench sends an ARP request, a query, a write and read of a core register, an ICMP echo request, a change of the board IPv4 address followed by a request to the old and to the new address, and a readout event after the readout destination is set. It then resets the Ethernet domain for 1 to 4 cycles at each of 112 cycles from the start of a 10-word read response on the transmit pins, and sends a read of another register in the first cycle after each reset. The first whole frame after the reset must be the answer to that read, with its own number and value, and no other frame may follow it. A frame that the reset cut short is dropped, as a host drops a frame with a bad FCS.

## Planted faults

`mutants.py` writes copies of the engine and the bridge with one fault each into `build/ethernet_engine/mutants`.

| Fault | Case that catches it |
|---|---|
| repeat decided on the number alone | `restart_with_request_in_flight` |
| repeats executed again | `replay_word_for_word` |
| every number taken as newer | `sequence_wrap` |
| record not marked unfinished when execution starts | `ethernet_reset_mid_request` |
| place released as soon as the response is offered | `replay_during_next_request` |
| reads written into the cached response | `reads_only` |
| board address applied at once | `board_address_after_response` |
| response size not checked | `reads_only` |
| response kept offered through an Ethernet reset | `ethernet_reset_in_response` |
| bridge offers a new transfer before the old one is answered | `ethernet_reset_mid_request` |
| bridge without its time-out | `core_clock_lost` |
| bridge offers transfers while its target is down | `core_in_reset_no_offer` |

## Bus bridge cases

The master side flips `offer_toggle` only when `answer_seen` equals it, and it loads `held_write`, `held_address` and `held_data` on that same edge. The target side raises `target_request` when `offer_seen` differs from `answer_toggle`, and it flips `answer_toggle` on the edge that takes `target_done`. Offers and answers therefore alternate, and an answer always belongs to the last offer. No reset touches the toggles, their synchronizers or the held fields. All of them start at 0 at configuration.

The held fields change only with a new offer, which needs the previous answer to have arrived, so they are stable while the target can read them. The target copies them two or three target edges after the toggle, so their routed delay must stay below two target periods. The result fields change only when `target_done` is taken. The master reads them at least two of its own edges later, and they stay unchanged until the next offer. The routed delays out of context are 1.12 to 1.13 ns from the Ethernet clock to the target clock and 1.78 to 1.97 ns back, against 12.5 ns (core at 160 MHz) and 12 ns (Ethernet at 167 MHz).

A reset of the target domain in mid-handshake stops nothing, because the bridge ignores it. The control unit answers every transfer during its reset in the next cycle with reason 2 and without effect, and a transfer it took before the reset completes with its own status. Both answers come back through the normal handshake and are true. `core_reset_mid_transfer` and `core_down_random` show this.

A stop of the target clock freezes the target side of the bridge and the slave together. When the clock starts again, the slave completes the transfer and the answer comes back. The master keeps waiting, because it gives up only after 8,192 Ethernet cycles (65.5 us) in a row with the target down, while a switch to or from holdover stops the core clock for about 1.1 us at most. Transfers that start while the target is down are answered at once with reason 2 and never offered. `core_clock_stop` and `core_down_random` show this.

A target clock that stays stopped for longer than 65.5 us ends the wait with reason 2, and the master flips `cancel_toggle`. The target side takes the cancel through two flops once its clock runs again. It then drops an offer that it has not started, or lowers `target_request` of one that it has, and answers either way with a flip of `answer_toggle`. It copies `cancel_toggle` into `cancel_taken`, which goes back through two flops. Until both the answer and `cancel_taken` have arrived the offer counts as outstanding, so every later transfer to that target is answered at once while the target is down and waits once it is up, and no later offer can meet a late cancel. The old answer is dropped, because the master no longer waits for it. A slave takes a transfer at the earliest on its second edge with `target_request` high, so only a transfer that the slave already had when its clock stopped can still complete, in the last cycle before the stop or the first two after the return. `core_clock_lost` stops the clock while the slave waits on a slow register, so the held write is withdrawn and never written. The model slave forgets a transfer whose request falls. `tests/unit/control/tb_bridge.sv` sweeps the stop over every core edge of a transfer to `sl_control`.

A reset of the Ethernet domain in mid-handshake clears only the wait of the master. The target side finishes the transfer. The next transfer waits until that answer has arrived, drops it, and only then makes its own offer, whose answer is the next flip of `answer_toggle`. A stale done can therefore never be taken for a later transfer. The wait ends when the old answer arrives or when the target goes down, which answers the new transfer at once. `ethernet_reset_mid_request` and `ethernet_reset_random` show this.

## Results

| Run | Result |
|---|---|
| `run.sh` on two cores (`taskset -c 0,1`, `ENGINE_JOBS=2`) of a machine with a load average above 200 | 28 of 28 steps pass in 198 s (19 steps with 4 seeds took 170 s there), 455 engine checks on each of 12 seeds and 878 pin checks |
| `seeds.sh`, 100 seeds, two at a time | 100 of 100 pass, 148 s of runs after a build of about 23 s |
| `ethernet_reset_random`, seeds 1, 8 and 12 | 32 to 34 executed and 6 to 8 interrupted of 40 |
| `ethernet_reset_in_response` | 42 of 56 responses cut by the reset; in the pin testbench 91 of 112 cut and 21 whole before the reset |
| Earlier transmitter model, which reported a response that a reset had cut | `ethernet_reset_random` failed at 21 of the 100 seeds (8 among them, 12 with the bus bridge before its cancel), and `ethernet_reset_in_response` gave 26 answers of 112 that belonged to another request |

| Unit | LUT4 | CCU2C | FF | DP16KD | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| `sl_request_engine` | 852 | 121 | 945 | 2 | 184.3, 175.7, 182.0 at 167 |
| `sl_bus_bridge` | 37 | 7 | 192 | 0 | Ethernet 261.2, 271.8, 245.8 at 167, target 483.6, 449.8, 436.9 at 160 |
| `sl_ethernet`, synthesis only | 2,431 | 402 | 3,257 | 4 | not placed |

The receiver, transmitter and MDIO unit in `sl_ethernet` are tested in their own folder. Readout packets are only checked here for their destination and payload.
