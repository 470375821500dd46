# Ethernet MAC unit tests

These tests cover the MAC layer of the Ethernet unit: the receive side (`sl_ethernet_receive`), the transmitter (`sl_ethernet_transmit`), the MDIO master (`sl_mdio`) and their shared CRC (`sl_crc32`). Each unit runs alone in its own Verilator testbench, with the ECP5 I/O cell models of `sim/ecp5_gpio.sv` between it and a PHY model.

## Running

You run everything from the repository root:

```
tests/unit/ethernet_mac/run.sh
tests/unit/ethernet_mac/netlist.sh
tests/unit/ethernet_mac/ooc.sh
```

`run.sh` lints the three units, writes the frames with `frames.py`, builds the testbenches and runs every case, and ends with `ethernet_mac: N passed, M failed`. It exits non-zero when anything fails, also when a testbench cannot be built or prints no summary. `SEEDS` sets the frame seeds (default `1 2`). Output goes to `build/ethernet_mac/`.

`netlist.sh` runs the same receive, transmit and MDIO cases on the synthesized netlists (see Netlist below) and ends with `netlist: N passed, M failed`.

`ooc.sh` synthesizes each unit with yosys and places and routes it out of context with nextpnr-ecp5 at 167 MHz, and prints the cells and the Fmax of every clock. `SEEDS` sets the placement seeds (default `1`).

## Receive

`frames.py receive` writes a list of frames, each with its line bytes (preamble included), the idle bytes before it and the outcome it must have. The testbench drives them through five `IDDRX1F` models on a receive clock that runs at the `+ppm` offset from the Ethernet transmit clock. Every case runs at +100 ppm and at -100 ppm.

An engine model reads each place that is offered, word by word with the two-cycle latency, and one word past the end, and then frees it. It compares the source addresses, the port, the length and every byte against the outcome, and the bytes past the end against 0. An ARP model does the same for the ARP place. At each check point the testbench compares `rejected` and the decoded `receive_frames_gray` with the running totals.

| Frames | Outcome |
|---|---|
| UDP register requests of 5, 12, 20, 40, 41 and 1,472 bytes, one without DF, one with only a start delimiter and one with a 10-byte preamble | place |
| ICMP echo requests of 41, 64 and 1,472 bytes | place, as echo |
| ARP requests for the board address, broadcast and unicast | ARP place |
| Bad FCS, RX_ER in the frame, RX_ER on each of the 7 preamble bytes and on the start delimiter, a 50-byte frame, UDP payload of 1,473 bytes, ICMP message of 1,473 bytes, a 1,534-byte frame | rejected |
| Other MAC, broadcast UDP, other IP, other port, IP options, more fragments, fragment offset, bad IP checksum, UDP length not matching, datagram longer than the frame, TCP, ICMP timestamp, bad ICMP checksum, IPv6 | rejected |
| ARP reply, ARP request for another address | rejected |
| Three requests and an echo while the engine holds the places, two ARP requests while it holds the ARP place | two places and one ARP place, the rest rejected |
| Frames to a new board address, and to the old one | place and ARP place, and rejected |
| A reset while a place is taken and a frame arrives, then a frame one idle byte later | nothing offered after the reset, the late frame in a place |
| Twelve frames with 1, 2 or 12 idle bytes between them, a mix of requests, echoes, other MACs and bad FCS | as generated |

## Transmit

`frames.py transmit` writes requests of every kind with the cycle from which each waits. The first five wait from the same cycle, and the others arrive at random. The testbench offers them through models of the derandomizer, the ARP place, the engine's response buffer and the receive place (data two cycles after the word), and takes each away after its pulse. A PHY model samples the `ODDRX1F` outputs on the 90-degree TXC and dumps every frame with its start cycle and the gap before it, together with the interval in which each request waited.

`frames.py check` then decodes the dump on its own. It checks the preamble, the FCS (zlib), the 64-byte minimum, the 12-byte gap, the IPv4 header checksum, the ICMP checksum, the ARP fields and the zero padding, and it compares every frame byte for byte with one it builds from the request. A frame must not start while a request of a higher kind has waited for 16 cycles or more, and every request must be sent exactly once. A third run resets the transmitter in the middle of a response, and the decoder requires that frame to be broken and the response to be sent again in full.

The transmit testbench takes the event length as the parameter `EVENT_WORDS`. `run.sh` builds it a second time with 44 words, as the field image sends them, writes the requests with `frames.py transmit --event-words 44` and decodes the dump with the same option, which checks every readout packet byte for byte with the IPv4 total length of 204 and the UDP length of 184. The same dump must fail the 42-word decode.

## MDIO

The testbench has a clause 22 PHY model at address 3 that answers reads 300 ns after the rising MDC edge. It checks the set-up write of `0x1140` to register 0 after `phy_ready`, a host write and read back, a read of an absent PHY (`0xFFFF` from the pull-up), that a start is ignored while busy, the MDC phases of 25 cycles, that the data changes only while MDC is low, that the master never drives during the read turnaround, and a reset in the middle of a read followed by the set-up write again.

## Netlist

`netlist.sh` synthesizes each unit with the steps of `flow/synth.ys` (`synth_ecp5` up to the flip-flop mapping, `dffunmap -srst-only`, then the rest), writes it with `write_verilog -noattr` and runs the testbenches on it in Verilator with the yosys ECP5 cell models. It prints the settings that yosys chose for the EBRs of the receive places. With yosys 0.69 these are two DP16KD cells of 1,024 by 18 bits, without the output register, with the write on port A in the receive clock and the read on port B in the Ethernet clock.

The yosys cell library declares DP16KD as an empty black box, and Verilator drives the outputs of an empty module with 0. A netlist simulated with that library therefore reads every EBR as 0, so every request in a receive place reads as zeros. `netlist.sh` takes DP16KD out of a copy of `cells_sim_ecp5.v` and reads `sim/ecp5_ebr.sv` in its place. That model covers the widths 1 to 36, the output register, the three write modes, the chip selects, the byte enables and the INITVAL contents. The mixed widths follow the layout that yosys assumes when it maps a memory, which has not been checked on hardware.

The testbench drives `ethernet_reset` on the falling edge of the Ethernet clock. The flip-flop models of the yosys library take their clock through a continuous assignment, so in the netlist an input that changes at the rising edge can be seen before that edge. A reset released at the rising edge then let `arp_valid` rise for one cycle in the netlist, and the receive cases reported an ARP place that was never sent.

| Check | Result on the netlists |
|---|---|
| `tb_ecp5_ebr`: the model in the two `sl_dpram` configurations (1,024 by 18 and 4,096 by 4, output register), against the behavioural branch of `sl_dpram`, 100,000 cycles each with collisions on 32 words | every cycle equal |
| Receive, seeds 1 and 2 at +100 and -100 ppm | as on the RTL (1,041 and 1,101 checks) |
| Transmit, seeds 1 and 2, with the decoder | as on the RTL |
| MDIO | as on the RTL (27 checks) |

The run must also fail twice. The receive testbench runs once with the empty DP16KD of the yosys library and must report wrong payload words, and `tb_ecp5_ebr` runs once with a copy of the model that ignores the output register and must report mismatches.

## Failing on bad inputs

`run.sh` shows that every check can fail:

- The receive testbench runs once on frames with one wrong expectation per check (payload byte, port, ARP address, rejected count, frame count), and must report each.
- Copies of the units in `build/ethernet_mac/mutants/` carry one edit per check: the receive side keeps its places over a reset, the transmitter gives response pulses for ARP frames and asserts TX_ER, and the MDIO master writes another BMCR value, samples too early, releases the line one bit late and runs MDC one cycle fast. Each run must report the aimed checks.
- The decoder runs on copies of a good dump with one fault each: a wrong FCS byte, IP checksum, ICMP checksum, header field with a correct checksum, payload byte, a higher kind waiting, a frame without a request, an 11-byte gap, a bad preamble, a missing frame and a short frame.
