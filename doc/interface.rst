Sector logic interface
======================

The board is seen through its lanes, its Ethernet port and its flash. You control it with UDP requests that reach the registers and the tables, and it sends one UDP packet for every accepted event. The decision rules, the record formats and the derivations are in the Sector logic specification. This document gives what a testbench drives and what it must see, including the outcome wherever two requests meet on one address or resource.

Top-level ports
---------------

Differential inputs and outputs are named by their true pin, and the complement pin is implied by the LVDS pair. The pins are those of ``constraints/sl_top.lpf``, and the Pin and bank plan gives the banks and the reasons for the choice.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - I/O standard
     - Clock
     - Pin
   * - ``hit_lane``
     - 32
     - in
     - LVDS, 100-ohm on-die termination
     - 480.96 Mb/s, edge clock
     - see Lane pins
   * - ``reserved_lane``
     - 2
     - in
     - LVDS, 100-ohm on-die termination
     - activity counter only
     - C3, U18
   * - ``timing_clock``
     - 1
     - in
     - LVDS, 100-ohm on-die termination
     - 40.08 MHz crossing clock
     - P3
   * - ``command_lane``
     - 1
     - in
     - LVDS, 100-ohm on-die termination
     - 480.96 Mb/s, edge clock
     - A3
   * - ``output_lane``
     - 3
     - out
     - LVDS
     - 480.96 Mb/s, edge clock
     - A4, C4, E4
   * - ``rgmii_rx_clock``
     - 1
     - in
     - LVCMOS33
     - 125 MHz
     - D11
   * - ``rgmii_rx_control``, ``rgmii_rx_data``
     - 1, 4
     - in
     - LVCMOS33
     - both edges of ``rgmii_rx_clock``
     - D12, and E12, A12, A13, B13
   * - ``rgmii_tx_clock``
     - 1
     - out
     - LVCMOS33
     - 125 MHz, 90 degrees after the data
     - C13
   * - ``rgmii_tx_control``, ``rgmii_tx_data``
     - 1, 4
     - out
     - LVCMOS33
     - both edges of the Ethernet transmit clock
     - D13, and E13, A14, C14, D14
   * - ``mdio_clock``
     - 1
     - out
     - LVCMOS33
     - 2.5 MHz or less
     - E14
   * - ``mdio_data``
     - 1
     - inout
     - LVCMOS33
     - ``mdio_clock``
     - A15
   * - ``phy_reset_n``
     - 1
     - out
     - LVCMOS33
     - asynchronous
     - B15
   * - ``phy_clock``
     - 1
     - in
     - LVCMOS33
     - 125 MHz reference from the PHY
     - B12
   * - ``flash_select_n``
     - 1
     - out
     - LVCMOS33
     - flash clock through USRMCLK
     - R2
   * - ``flash_data``
     - 4
     - inout
     - LVCMOS33
     - flash clock through USRMCLK
     - W2, V2, Y2, W1
   * - ``reconfigure_n``
     - 1
     - out
     - LVCMOS33, open drain
     - asynchronous
     - C15

Pins of a bus are listed from bit 0. The flash clock leaves on the dedicated configuration clock pin through ``USRMCLK`` and is not a port of the top level. The board is assumed to connect ``reconfigure_n`` to the device's ``PROGRAMN`` pin with a pull-up, so that the image can start its own reconfiguration (see ``REBOOT``).

Lane pins
~~~~~~~~~

Lanes 0 to 15 enter on the left banks and lanes 16 to 31 on the right banks. Every lane runs on the one edge clock that the left PLL drives through the edge-clock bridge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin
     - Lane
     - Pin
   * - 0
     - F4
     - 16
     - C18
   * - 1
     - A2
     - 17
     - D18
   * - 2
     - C1
     - 18
     - F17
   * - 3
     - H4
     - 19
     - H18
   * - 4
     - G3
     - 20
     - K16
   * - 5
     - G2
     - 21
     - C20
   * - 6
     - J4
     - 22
     - E20
   * - 7
     - K2
     - 23
     - G19
   * - 8
     - K4
     - 24
     - J19
   * - 9
     - M4
     - 25
     - L20
   * - 10
     - N3
     - 26
     - L16
   * - 11
     - N2
     - 27
     - N16
   * - 12
     - P1
     - 28
     - N17
   * - 13
     - E5
     - 29
     - N19
   * - 14
     - D2
     - 30
     - P20
   * - 15
     - H5
     - 31
     - T19

Ethernet
--------

The board has one MAC address and one IPv4 address. Their values at configuration are the build parameters ``MAC_ADDRESS`` and ``IP_ADDRESS`` of the top level, and you can change them through ``ETHERNET_MAC_HIGH``, ``ETHERNET_MAC_LOW`` and ``ETHERNET_IP``. The board takes these frames:

- ARP requests (operation 1) whose target protocol address is the board's IPv4 address, sent to the broadcast address or to the board's MAC address,
- IPv4 frames to the board's MAC and IPv4 addresses with a header length of 5, the more-fragments flag and the fragment offset at 0 and a correct header checksum, that carry UDP to port 21324 (``0x534C``) with a UDP length of the total length less 20, or an ICMP echo request (type 8, code 0) with a correct ICMP checksum.

A frame must also be 64 to 1,518 bytes long from the destination address to the end of the frame check sequence, hold the whole IPv4 datagram, have a correct frame check sequence and arrive without RX_ER, which counts on every byte from the rise of RX_DV, the preamble and the delimiter included. The preamble may have any number of 0x55 bytes, none included. A register request carries at most 1,472 bytes of UDP payload, and an echo request at most 1,472 bytes of ICMP message. The UDP checksum of a request is not checked, and the board sends its own UDP packets with a checksum of 0. Every other frame is dropped and counted in ``ETHERNET_REJECTED``, also frames for other stations.

Register requests and echo requests share two places. The request being executed keeps its place until its response has left, so one request can wait while another is executed. Whether a place is free is decided when byte 34 of the frame arrives, and a request that finds both taken is dropped and counted. An ARP request waits in a place of its own, and one that arrives while it is taken is dropped and counted.

The board answers an ICMP echo request (ping) with an echo reply to the source MAC and IPv4 addresses of the request. The reply has type 0 and code 0, the identifier, sequence number and data of the request, and the request's ICMP checksum corrected for the new type. An echo request is answered in its turn like a register request, also while the core is in reset.

Every frame the board sends starts with seven 0x55 bytes and 0xD5, is padded with zeros to 60 bytes before the frame check sequence and is followed by at least 12 idle bytes. Every IPv4 header has identification 0, flags ``0x4000``, time to live 64 and a computed checksum. A response has UDP source port 21324, the request's source port as destination and checksum 0. An ARP reply has operation 2, the board's addresses as sender and the request's sender addresses as target.

ARP
~~~

The board answers an ARP request for its IPv4 address with an ARP reply to the sender's MAC address. It ignores ARP replies and ARP requests for other addresses, never sends an ARP request or a gratuitous ARP, and learns no address from ARP. A register response goes back to the source MAC address, IPv4 address and UDP port of its request, so it needs no address resolution. Readout packets go to the MAC address in ``READOUT_MAC_HIGH`` and ``READOUT_MAC_LOW``, which you set yourself. ARP is answered while the core is in reset.

Transmit order
~~~~~~~~~~~~~~

At every frame boundary the transmitter sends a waiting readout packet first, then a waiting ARP reply, then a waiting register response or echo reply. A frame that has started is never interrupted, except by a reset of the Ethernet domain, which ends the frame on the wire at once with a wrong frame check sequence. A readout packet cut off in this way is sent again in full after the reset, and a response, echo reply or ARP reply is lost. The Derandomizer section of the specification bounds the wait of a readout packet.

PHY management
~~~~~~~~~~~~~~

The PHY is held in reset for about 14 ms after configuration. Once it is out of reset and the Ethernet domain runs, the board writes ``0x1140`` to its basic control register (register 0: autonegotiation on, full duplex, 1000 Mb/s) through MDIO at 2.5 MHz, at the PHY address of the build parameter ``PHY_ADDRESS`` (0 unless set). The PHY must be strapped on the board to delay the receive clock inside the PHY and to leave the transmit clock alone, because the board delays its own transmit clock by 90 degrees (assumed board set-up). The set-up write starts about 1 ms (131,072 Ethernet transmit cycles) after the PHY and the Ethernet domain have both left reset, and again after every later reset of the Ethernet domain. The board first gives 32 MDC cycles with MDIO released, so that a PHY left in the middle of an access finishes it. The board changes MDIO while MDC is low, 200 ns before the rising edge, and samples read data 376 ns after the rising edge, which leaves 76 ns over the 300 ns output delay of clause 22. You can reach any PHY register through ``MDIO_ACCESS``, which shows busy until the set-up write has finished. The receive side handles 1000 Mb/s only.

Register requests
-----------------

You reach the registers and the tables with UDP requests to port 21324. Each request carries a sequence number, a host tag and a list of transfers, and the board answers it with one response. The rules that decide whether a request is executed are given in the Register protocol section of the specification. This section gives the formats, the widths and what you see.

Every packet is a list of 32-bit words sent most significant byte first. A request and its response each fit in one UDP payload of at most 1,472 bytes (368 words).

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``[31:24]`` format version 1, ``[23:16]`` 0, ``[15:0]`` length in words, header included
   * - 1
     - ``[31:0]`` sequence number
   * - 2
     - ``[31:16]`` host tag, ``[15:0]`` 0
   * - 3 onwards
     - transfers, in the order they are executed

.. list-table:: Transfers
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Action
     - Result words
   * - 1
     - read
     - ``{opcode[31:28], 0, address[15:0]}``
     - reads the register
     - status, read value
   * - 2
     - write
     - ``{opcode[31:28], 0, address[15:0]}``, data
     - writes the register
     - status
   * - 3
     - table block write
     - ``{opcode[31:28], count[27:16], 0}``, table address, ``count`` data words (1 to 363)
     - writes ``TABLE_ADDRESS`` with the table address, then writes each data word to ``TABLE_DATA``
     - status
   * - 4
     - commit
     - ``{opcode[31:28], 0, bank[0]}``
     - writes ``TABLE_COMMIT`` and waits until the commit has taken effect
     - status, ``TABLE_BANK`` after the commit
   * - 5
     - query
     - ``{opcode[31:28], 0}``
     - nothing
     - none, the header carries the answer

A query must be the only transfer of its request. A request of the header alone (length 3) is answered like a request of reads only, with status 2 and no result words. Fields shown as 0 in the formats are ignored. The status word of a result is ``{opcode[31:28], transfer status[27:24], 0[23:16], value[15:0]}``, where the value is the register address, or for a table block write the number of words written with status done.

.. list-table:: Transfer status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - done
     - the transfer took effect
   * - 1
     - refused
     - unknown address, a write to a read-only register, a read of a write-only register, a value outside the range of the register, or a flash address outside the field image
   * - 2
     - in reset
     - the domain that serves the address was in reset, and nothing happened. After the 65.5 µs time-out of the Register bus a transfer can still have taken effect.
   * - 3
     - busy
     - the flash controller was busy with an earlier command, and nothing happened

Transfers are executed in order, each after the previous one has completed. A transfer that does not complete with done does not stop the ones after it. A table block write stops at its first word that does not complete with done, the write of ``TABLE_ADDRESS`` included. Its status is that word's status, its value is the number of data words written before it, and the words after it are not written. The status of a commit is that of the ``TABLE_COMMIT`` write when it fails, and otherwise that of the ``TABLE_BANK`` read, which is always made and gives the second result word. A read that fails returns 0.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``[31:24]`` format version 1, ``[23:16]`` request status, ``[15:0]`` length in words, header included
   * - 1
     - ``[31:0]`` sequence number of the request
   * - 2
     - ``[31:16]`` host tag of the request, ``[15:1]`` 0, ``[0]`` last executed number valid
   * - 3
     - ``[31:0]`` last executed number, 0 when word 2 bit 0 is 0
   * - 4 onwards
     - the result words of the transfers, in order, only with request status 0 or 2

.. list-table:: Request status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - executed
     - The transfers were executed. A repeat of the last executed request gets the same response again, word for word, without being executed again.
   * - 1
     - stale
     - Not executed, because the number is not newer than the last executed number, or is equal to it with another host tag. Word 3 holds the last executed number.
   * - 2
     - answered
     - A query, or a request of reads only. It is executed each time it arrives and changes neither the last executed number nor the cached response.
   * - 3
     - interrupted
     - A reset of the Ethernet domain stopped the execution of the request with this number and tag. Any of its transfers may have taken effect.
   * - 4
     - malformed
     - Not executed and nothing changed. The version is not 1, the length does not match the packet, an opcode is unknown, a table block write has a count of 0 or runs past the length, a query is not alone, the packet is shorter than 12 bytes or not a whole number of words, or the response would exceed 368 words.

Words 1 and 2 of every response repeat those of its request, with 0 where the request is too short to hold them. A response with any status other than 0 or 2 carries the header only. While the Ethernet domain is in reset nothing is answered, and every frame that arrives is lost.

Sequence numbers and host tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 32 bits wide and are compared as serial numbers with ``N = 32``, as the specification describes. The host tag tells the requests of different hosts and of different runs of one host apart. You choose a new tag every time your host program starts, different from the tag of its previous run and from the tags of other hosts that may use the board. A random tag repeats the previous one once in 65,536 starts, so keep a count on disk if that is too often. The board keeps the tag of the last executed request with its number. A request counts as a repeat only when its number and its tag both equal those of the last executed request. A request with the last executed number and another tag gets the stale status.

A request of reads only and a query are exempt from the sequence rule, because no register changes when it is read. Their number is echoed but not compared.

The board records the number and tag of a request when it starts to execute it, and completes the cached response when the last transfer is done. A reset of the Ethernet domain in between leaves the record, so a repeat of that request gets the interrupted status instead of being executed a second time.

A request or response must arrive within 2\ :sup:`31` - 1 executed requests after the response that gave its host the number it uses, or never. Otherwise an old request can look newer than the last executed number and be executed again, and a host with a second host beside it can take an old stale status for its current request. The board executes at most one request per 672 ns (a frame of 84 byte times), so 2\ :sup:`31` - 1 requests take more than 1,443 s. You meet the rule when you stop retransmitting a request and discard its late responses 1,000 s after the response that gave you its number.

Starting and running a host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Choose a new host tag.
2. Send a query, and repeat it until an answer with your tag arrives.
3. Number your first request one higher than word 3 of the answer. When word 2 bit 0 is 0, no request has been executed since configuration, and any number will do.
4. Send each request until its response arrives, always with the same number and tag. A response whose number or tag differs from your outstanding request is a late duplicate and must be ignored.
5. After an executed response, number the next request one higher.

When a stale status arrives for your outstanding request and no other host writes to the board, the request was not executed. You then send the same transfers again, numbered one higher than word 3 of the stale response. When the interrupted status arrives, read back what the request writes, and continue with a new number.

Requests are handled one at a time in the order they arrive. The board takes the next request only after the response to the previous one has left the transmitter. A request that arrives while another is executing waits until that one has finished, so a repeat of it gets its complete cached response and a query returns its number. A response leaves when its last transfer is done, so a table write that waits for the shadow bank, or a commit that waits for the crossing boundary, delays it.

Register bus
------------

Inside the board the Ethernet unit executes every transfer whose address is not its own as one transfer on a register bus. The addresses from ``0x0200`` to ``0x02FF`` are served by the Ethernet unit itself, those from ``0x0300`` to ``0x03FF`` go to the bus of the monitor domain, where the flash controller serves them, and every other address goes to the bus of the core domain. The Ethernet unit is the only master of both buses, and each bus crosses from the Ethernet transmit clock to its domain through a handshake. The two buses work alike, and the core bus is described here.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``request``
     - 1
     - master to control
     - a transfer is offered, held until ``done`` unless the master withdraws it
   * - ``write``
     - 1
     - master to control
     - 1 for a write
   * - ``address``
     - 16
     - master to control
     - register address
   * - ``write_data``
     - 32
     - master to control
     - write data
   * - ``done``
     - 1
     - control to master
     - one cycle, the transfer is complete
   * - ``error``
     - 1
     - control to master
     - with ``done``, the transfer did not take effect
   * - ``reason``
     - 2
     - control to master
     - with ``error``, the transfer status (1 refused, 2 in reset, 3 busy)
   * - ``read_data``
     - 32
     - control to master
     - with ``done``, the read value

The control unit decodes the address in the cycle in which ``request`` rises, takes the transfer at the earliest in the next cycle, and raises ``done`` in the cycle after it is taken. A read of ``LANE_ERRORS`` or ``LANE_ARRIVAL`` takes one cycle more, because the control unit first registers the lane number and then selects the lane's value, which comes from the receivers on both sides of the die. The flash controller on the monitor bus follows the same timing without the lane reads and without waits. The table gives the cycles of the target's clock from the first cycle with ``request`` high to the cycle with ``done``.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Cycles to ``done``
   * - Read of any core register other than ``LANE_ERRORS`` and ``LANE_ARRIVAL``
     - 2
   * - Read of ``LANE_ERRORS`` or ``LANE_ARRIVAL``
     - 3
   * - Write that does not wait, and every refused transfer
     - 2
   * - Write of ``TABLE_DATA`` or ``TABLE_COMMIT``
     - 2 at the earliest, more while it waits
   * - Read or write of a flash controller register
     - 2
   * - Any transfer while the target domain is in reset
     - 1

A write to ``TABLE_DATA`` is taken only when the write slot of the next crossing is free and the shadow bank is not locked, and a write to ``TABLE_COMMIT`` only when no earlier commit or table write is pending, so ``request`` may wait for many crossings. A transfer to an unknown address completes with ``error``. While the core is in reset, every transfer completes with ``error`` and reason 2 in the cycle after ``request``. The master watches ``core_up`` and answers with the in-reset status without offering the transfer while the core is in reset or the core clock has no source. ``core_up`` is also low during each switch to or from holdover, for about 36 monitor cycles, so a transfer that starts in that time gets the in-reset status.

The master holds ``write``, ``address`` and ``write_data`` while ``request`` is high. It can withdraw a transfer by lowering ``request`` before ``done``. A withdrawn transfer has no effect, unless it was taken in the cycle before ``request`` fell, and then ``done`` still follows. The addresses of the Ethernet unit itself (``0x0200`` to ``0x02FF``) are served without a bus transfer.

The Ethernet unit reaches each bus through a bridge that holds ``request``, ``write``, ``address`` and ``write_data`` in the target domain until ``done``. A transfer that has been offered is waited for while its domain is up. A switch to or from holdover stops the core clock for about 1 µs, so a transfer that has been offered before a switch completes with its own status.

If the domain stays down for 8,192 Ethernet transmit cycles (65.5 µs) while a transfer waits, the bridge completes the transfer with the in-reset status and cancels it. The cancel passes two flops of the target clock, so it acts two target cycles after the clock runs again. The bridge then drops the transfer, or withdraws it from the control unit if the request had already reached it. A cancelled transfer never takes effect, except when the control unit already had its request in the cycle in which the clock stopped. Such a transfer can have been taken in that last cycle, or it can be taken in one of the first two cycles after the clock returns. After an in-reset status that came after the 65.5 µs, you must therefore read back what the transfer writes before you repeat a write that cannot be repeated without harm (``TABLE_DATA`` and ``CONTROL``). The next transfer to that domain is offered only after the bridge has taken the cancel in the target domain, and until the domain is up again every transfer gets the in-reset status at once.

After a reset of the Ethernet domain, the next transfer to a domain waits until the one cut off has completed there. On the monitor bus the bridge watches the monitor reset in the same way.

Registers
---------

After configuration the core runs on the holdover clock until the clock monitor accepts the crossing clock. From then on ``STATUS[0]`` reads 1 and ``STATUS[1]`` reads 0. The lanes also train on the holdover clock and train again after the switch, so you wait for ``STATUS[0]`` and then for ``LANE_UP`` before you write ``CONTROL[0]`` to measure the reference arrival. The holdover clock runs 397 ppm off the senders, so the lanes slip and retrain on it, and ``LANE_ERRORS`` and ``COMMAND_ERRORS`` can hold errors of that time. You take them as differences from a read after bring-up.

Addresses count 32-bit registers. Fields not listed read as 0 and ignore writes. No register changes when it is read. Each group below names the clock domain that serves it, and a transfer to that group completes with the in-reset status while its domain is in reset.

Control and lanes
~~~~~~~~~~~~~~~~~

These registers are served in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0000``
     - ``BOARD_ID``
     - RO
     - ``[31:0]`` constant ``0x534C3031``
     - constant
   * - ``0x0001``
     - ``FIRMWARE``
     - RO
     - ``[31:24]`` major and ``[23:16]`` minor version of the release, so the golden image of release 1.2 reads ``0x0102`` in ``[31:16]``, ``[0]`` image, 0 golden and 1 field
     - build
   * - ``0x0002``
     - ``STATUS``
     - RO
     - ``[0]`` crossing clock locked, ``[1]`` holdover active, ``[2]`` crossing counter synchronized, ``[3]`` right lanes' clock locked (always 1, the right lanes use the left edge clock), ``[4]`` Ethernet PLL locked, ``[5]`` reference arrival valid, ``[6]`` shadow bank locked
     - 0
   * - ``0x0003``
     - ``CONTROL``
     - WO
     - ``[0]`` measure the reference arrival, ``[1]`` soft reset of the core, ``[2]`` retrain every lane. Each bit acts when written as 1.
     - 0
   * - ``0x0010``
     - ``LANE_MASK``
     - RO
     - ``[31:0]`` lane masked
     - ``0xFFFFFFFF``
   * - ``0x0011``
     - ``LANE_LATE``
     - RO
     - ``[31:0]`` lane arrives later than the reference arrival allows
     - 0
   * - ``0x0012``
     - ``LANE_FORCE_MASK``
     - RW
     - ``[31:0]`` keep lane masked
     - 0
   * - ``0x0013``
     - ``REFERENCE_ARRIVAL``
     - RW
     - ``[7:0]`` reference arrival in bit periods, 0 to 143, ``[31]`` valid. A write takes ``[31]`` as written, ``STATUS[5]`` reads it, and no lane is accepted while it is 0.
     - survives a core reset, 0 at configuration
   * - ``0x0015``
     - ``LANE_UP``
     - RO
     - ``[31:0]`` lane trained, aligned and measured
     - 0
   * - ``0x0020``
     - ``TABLE_BANK``
     - RO
     - ``[0]`` active bank, ``[1]`` shadow bank locked after a commit
     - survives a core reset, 0 at configuration
   * - ``0x0021``
     - ``TABLE_COMMIT``
     - WO
     - ``[0]`` bank to make active at the next crossing boundary
     - none
   * - ``0x0022``
     - ``TABLE_ADDRESS``
     - RW
     - ``[25:24]`` kind (0 wire pattern, 1 strip pattern, 2 coincidence window, 3 segment window), ``[21:16]`` index, ``[10:0]`` word address within a bank
     - 0
   * - ``0x0023``
     - ``TABLE_DATA``
     - WO
     - ``[17:0]`` word written to the shadow bank at ``TABLE_ADDRESS``, which then increments
     - none
   * - ``0x0040`` to ``0x005F``
     - ``LANE_ERRORS``
     - RO
     - ``[15:0]`` frame errors of lane ``address - 0x40``, saturating
     - 0
   * - ``0x0060`` to ``0x007F``
     - ``LANE_ARRIVAL``
     - RO
     - ``[7:0]`` measured arrival of lane ``address - 0x60``, ``[31]`` measured
     - ``[31]`` 0, ``[7:0]`` kept until the lane is measured again
   * - ``0x0080``
     - ``COMMAND_ARRIVAL``
     - RO
     - ``[7:0]`` command lane marker arrival recorded with the reference, ``[31]`` valid
     - survives a core reset
   * - ``0x0081``
     - ``COMMAND_ERRORS``
     - RO
     - ``[15:0]`` discarded command frames, saturating
     - 0
   * - ``0x0082``
     - ``RESERVED_ACTIVITY``
     - RO
     - ``[15:0]`` reserved lane 0 frames with a hit, ``[31:16]`` reserved lane 1, saturating. A frame that fails parity or the marker, or arrives while the lane trains, reads as zero hits and is not counted. A frame is counted 25 core cycles after it is delivered, and not at all when a preset comes from 7 cycles before to 23 cycles after it.
     - 0
   * - ``0x0083``
     - ``ETHERNET_RECEIVE``
     - RO
     - ``[15:0]`` frame starts seen on the RGMII receive pins, also of dropped frames and during a reset of the Ethernet domain, wrapping. A frame starts at a 0xD5 byte that follows the rise of RX_DV with only 0x55 bytes before it. Anything else on the receive pins (a false carrier, a burst without a delimiter, a preamble byte other than 0x55) is ignored and counted neither here nor in ``ETHERNET_REJECTED``.
     - 0 at configuration

Readout
~~~~~~~

These registers are served in the core domain. Those marked as surviving a core reset keep their value through a soft reset from the command lane, so the readout goes on after it without your help.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0100``
     - ``ACCEPT_LATENCY``
     - RW
     - ``[8:0]`` accept latency, 24 to 400 crossings. A value outside that range is refused, and the register keeps its value. The whole written word is compared with the range, so a value with any bit above bit 8 set is refused.
     - survives a core reset, 0 at configuration
   * - ``0x0101``
     - ``READOUT_CONTROL``
     - RW
     - ``[0]`` send events. Writing 1 is refused while ``ACCEPT_LATENCY`` is 0.
     - survives a core reset, 0 at configuration
   * - ``0x0102``
     - ``EVENT_NUMBER``
     - RO
     - ``[23:0]`` number of the next event, counting every accept since the last event-counter reset
     - 0, also after an event-counter reset
   * - ``0x0103``
     - ``EVENTS_DROPPED``
     - RO
     - ``[15:0]`` events dropped because the derandomizer was full or sending was off, saturating
     - 0
   * - ``0x0104``
     - ``ACCEPTS_LOST``
     - RO
     - ``[15:0]`` crossings in which an accept may have been lost, in a discarded command frame, while the command lane was masked, or from a switch of the core clock or a preset until the command lane was aligned again, saturating
     - 0

While ``READOUT_CONTROL[0]`` is 0 every accept still takes an event number, and its event is dropped and counted. The first event sent afterwards has flag 0 set.

Ethernet addresses
~~~~~~~~~~~~~~~~~~

These registers are served by the Ethernet unit on the Ethernet transmit clock, so they answer while the core is in reset. They survive every reset and are set only at configuration.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0200``
     - ``ETHERNET_MAC_HIGH``
     - RW
     - ``[15:0]`` first two bytes of the board's MAC address, first byte in ``[15:8]``
     - ``MAC_ADDRESS``
   * - ``0x0201``
     - ``ETHERNET_MAC_LOW``
     - RW
     - ``[31:0]`` last four bytes of the board's MAC address, third byte in ``[31:24]``
     - ``MAC_ADDRESS``
   * - ``0x0202``
     - ``ETHERNET_IP``
     - RW
     - ``[31:0]`` board's IPv4 address, first byte in ``[31:24]``
     - ``IP_ADDRESS``
   * - ``0x0203``
     - ``READOUT_MAC_HIGH``
     - RW
     - ``[15:0]`` first two bytes of the readout destination MAC address
     - 0
   * - ``0x0204``
     - ``READOUT_MAC_LOW``
     - RW
     - ``[31:0]`` last four bytes of the readout destination MAC address
     - 0
   * - ``0x0205``
     - ``READOUT_IP``
     - RW
     - ``[31:0]`` readout destination IPv4 address
     - 0
   * - ``0x0206``
     - ``READOUT_PORT``
     - RW
     - ``[15:0]`` readout destination UDP port
     - 0
   * - ``0x0207``
     - ``ETHERNET_REJECTED``
     - RO
     - ``[15:0]`` received frames dropped by the address, protocol and checksum checks or because two requests were waiting, saturating
     - 0 at configuration
   * - ``0x0208``
     - ``MDIO_ACCESS``
     - RW
     - Write ``[31]`` 1 for a write and 0 for a read, ``[25:21]`` PHY address, ``[20:16]`` PHY register, ``[15:0]`` data to write, which starts one MDIO access. Read ``[31]`` access running, ``[15:0]`` data of the last read access. A write while an access runs gets the busy status.
     - 0

A new board address applies to frames whose start delimiter arrives 0.2 µs or more after the last byte of the response to the request that wrote it, and an earlier frame can still be compared with the old address. That response still leaves from the old address. If the Ethernet domain is reset before that response has left, the new address applies at the reset.

Flash
~~~~~

These registers are served by the flash controller in the monitor domain. The controller reaches only the field image slot of the Boot flash section of the specification, and it never writes the flash's status register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0300``
     - ``FLASH_ADDRESS``
     - RW
     - ``[23:0]`` byte address in the flash
     - 0
   * - ``0x0301``
     - ``FLASH_COMMAND``
     - WO
     - ``[1:0]`` 1 erases the 64 KiB block that holds ``FLASH_ADDRESS``, 2 programs the 256-byte page at ``FLASH_ADDRESS`` from ``FLASH_BUFFER``, 3 reads that page into ``FLASH_BUFFER``
     - none
   * - ``0x0302``
     - ``FLASH_STATUS``
     - RO
     - ``[0]`` busy, ``[1]`` last command refused
     - ``[0]`` 1 until the flash is idle, ``[1]`` 0
   * - ``0x0303``
     - ``REBOOT``
     - WO
     - ``[31:0]`` the key ``0x424F4F54`` starts a reconfiguration from flash address 0 about 1.7 ms (2\ :sup:`16` monitor cycles) later. Any other value is refused.
     - none
   * - ``0x0340`` to ``0x037F``
     - ``FLASH_BUFFER``
     - RW
     - word ``i`` holds page bytes ``4i`` to ``4i + 3``, byte ``4i`` in ``[31:24]``
     - undefined

A command whose address lies outside the field image slot, or a program or read command whose ``FLASH_ADDRESS[7:0]`` is not 0, is refused. Its transfer gets the refused status and ``FLASH_STATUS[1]`` is set until the next command is accepted. A write to ``FLASH_COMMAND``, ``FLASH_BUFFER`` or ``REBOOT``, and a read of ``FLASH_BUFFER``, while ``FLASH_STATUS[0]`` is 1 gets the busy status and does nothing. A value of 0 in ``FLASH_COMMAND[1:0]`` is refused like an address outside the slot and sets ``FLASH_STATUS[1]``. A command takes ``FLASH_ADDRESS`` when it is accepted, so you can write ``FLASH_ADDRESS`` while a command runs. ``FLASH_STATUS`` and ``FLASH_ADDRESS`` can be read at any time. After the ``REBOOT`` key is accepted, ``FLASH_STATUS[0]`` reads 1, and every flash command and ``REBOOT`` get the busy status until the device reconfigures. A reset of the monitor domain does not cancel it. The device clears its configuration when ``reconfigure_n`` pulls ``PROGRAMN`` low, which releases the pin, and loads the image at flash address 0 as at power-up. After a reset of the monitor domain the controller polls the flash's own busy bit before it takes a command, so an erase that was running when the reset came finishes first.

Table load and commit
---------------------

You load a new set of tables into the shadow bank and then activate it. The reference model writes the tables one file per RAM, both banks in address order and one hexadecimal word per line: ``wire_MM_J.hex`` (1,024 words, table index ``4 MM + J``), ``strip_S.hex`` (1,024 words) and ``window_MM.hex`` (4,096 words). Bank 0 is the first half of a file. The word you write to ``TABLE_DATA``, or in a table block, is the word of its line.

1. Read ``TABLE_BANK``. The shadow bank is the one that is not active.
2. Write each table with table block writes. Each block carries the kind, index and word address of its first word in the layout of ``TABLE_ADDRESS``, so a table longer than one block takes several blocks with rising word addresses. The loader sets the bank bit of every address to the shadow bank.
3. Send a commit of the shadow bank. Every crossing that is read from the deskew buffers from the next crossing boundary on uses it, and the result word shows the new active bank.

A block write sets the address before its data, so a block that is sent again writes the same words to the same place. A plain write to ``TABLE_DATA`` does not have this property, because the address increments. A commit of the bank that is already active does nothing. After a commit the new shadow bank is locked until the last crossing that read it has left the pipeline, 24 crossings later, and a ``TABLE_DATA`` write waits until then. A write is never dropped.

Flash update
------------

1. For each 64 KiB block of the field image slot, write ``FLASH_ADDRESS`` and then 1 to ``FLASH_COMMAND``, and read ``FLASH_STATUS`` until bit 0 is 0.
2. For each page, write the 64 words of ``FLASH_BUFFER``, ``FLASH_ADDRESS`` and then 2 to ``FLASH_COMMAND`` (one request can hold all of these), and wait for bit 0 of ``FLASH_STATUS`` again.
3. Read every page back with command 3 and ``FLASH_BUFFER``, and compare it with the image.
4. Write the key to ``REBOOT``, power-cycle the board or reload it through JTAG.

Erasing, programming the same page with the same data and reading can all be repeated without harm.

Readout packets
---------------

Each event goes in one UDP packet whose payload is the 42-word record of the Readout record section of the specification. The headers are these.

.. list-table::
   :header-rows: 1

   * - Header
     - Field
     - Value
   * - Ethernet
     - destination, source, type
     - ``READOUT_MAC_HIGH`` and ``READOUT_MAC_LOW``, the board's MAC address, ``0x0800``
   * - IPv4
     - version and header length, type of service
     - ``0x45``, 0
   * - IPv4
     - total length, identification, flags and fragment offset
     - 196, 0, ``0x4000`` (don't fragment)
   * - IPv4
     - time to live, protocol, header checksum
     - 64, 17, computed
   * - IPv4
     - source, destination
     - ``ETHERNET_IP``, ``READOUT_IP``
   * - UDP
     - source port, destination port
     - 21324, ``READOUT_PORT``
   * - UDP
     - length, checksum
     - 176, 0

Events leave in the order of their accepts, and the event number rises by one from packet to packet. After a gap, the first event sent has flag 0 set. An accept that the board never decoded takes no event number, so it leaves no gap and is shown by flag 1 instead.

Where requests meet
-------------------

The table gives what you see wherever two requests, or a request and the trigger, meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Situation
     - What you see
   * - Table writes and a commit in one request, or in requests that follow each other
     - They take effect in the order of the transfers. A commit waits until every earlier table write has reached its RAM, so the tables it activates are complete. A table write after the commit waits until the new shadow bank is unlocked and then goes to it.
   * - A commit and the crossings in flight
     - Every crossing keeps the bank it took when it left the deskew buffers (RAM port schedule in the specification). The output frames change from the old tables to the new ones at exactly one crossing, and no crossing mixes the two. The commit response leaves after that crossing boundary.
   * - Two commits in one request
     - The second waits until the first has taken effect, so both take effect in order. The lock after the first commit does not delay the second. A commit of the other bank during the lock takes effect at the next crossing boundary and starts the lock of 24 crossings again on the bank that it leaves. A commit of the bank that is already active does nothing, also during the lock.
   * - A core reset while a commit waits for its crossing boundary or the shadow bank is locked
     - A commit that has completed takes effect at the next crossing boundary, and the lock runs its 24 crossings, also during the reset. A ``TABLE_COMMIT`` or ``TABLE_DATA`` write that still waits when the reset begins completes with the in-reset status and does nothing.
   * - A register read and a counter update in the same cycle
     - The read returns the value of the cycle in which it is taken, which contains every update up to the cycle before. ``LANE_ERRORS`` and ``LANE_ARRIVAL`` return the value of the cycle before, and ``COMMAND_ERRORS`` counts a failed command frame one cycle after the frame is decoded. A counter from another clock domain (``ETHERNET_RECEIVE``) can be up to two core cycles old but is never a mix of two values. Two reads in one request are taken at different times and are not a snapshot.
   * - A repeated request (same number and tag as the last executed one)
     - The cached response, word for word, and nothing is executed. A repeat of an interrupted request gets the interrupted status.
   * - A repeat that arrives while its request is still executing
     - It waits, and then gets the cached response.
   * - An old request (number not newer than the last executed one, or equal with another tag)
     - The stale status with the last executed number. It is never executed, also when it arrives long after (within the lifetime rule above).
   * - A query or a request of reads only while another request is executing
     - It is answered after that request, and the query returns its number.
   * - Two hosts
     - Every request is still executed at most once, and no host gets the response to a request of the other, because the tags differ. They share one number space, so each host gets stale statuses when the other has executed a request in between. Such a stale status no longer shows that your request was not executed, because the other host can have moved the last executed number past it. Before you send the same transfers again with a new number, read back what they write, unless they can be repeated without harm (reads, writes of a value to a RW register, table block writes, commits and flash commands). Plain ``TABLE_DATA`` writes and ``CONTROL`` writes cannot. Queries and requests of reads only disturb nobody, so a monitoring host should send only those.
   * - Two hosts that use one register
     - Requests are executed one at a time in the order in which they arrive, and the transfers of one request never come between those of another. The request executed last therefore decides the value. What one request leaves for the next is shared by every host: ``TABLE_ADDRESS``, ``FLASH_ADDRESS``, ``FLASH_BUFFER`` and the read data of ``MDIO_ACCESS``. Keep a sequence that depends on them in one request (a table block write, or a page of ``FLASH_BUFFER`` with its ``FLASH_ADDRESS`` and ``FLASH_COMMAND``), and let only one host load tables, reach the flash or use ``MDIO_ACCESS``.
   * - A host that restarts while one of its requests is still in the network
     - The old request can still be executed once, before or after your new query. Your new requests carry a new tag, so they are never taken for a repeat of it. If it is executed after the query, your first request gets the stale status, and you continue from the number in it.
   * - A request to a domain in reset
     - Each transfer to that domain completes at once with the in-reset status and changes nothing, so a register that survives the reset keeps the value of the last write that was done. The request still counts as executed, and its repeat returns the same statuses, so after the reset you must send the transfers again with a new number. While the core is in reset, the query, echo requests, ARP and the addresses from ``0x0200`` to ``0x03FF`` are served. A transfer that reaches the core domain in the last cycles before a core reset begins, for example before a soft reset from the command lane, either completes with done or gets the in-reset status and changes nothing, and its status tells you which.
   * - A reset of the Ethernet domain while a request executes
     - No response. The request is recorded as executed when it starts, so its repeat gets the interrupted status and is not executed again.
   * - A core reset after a ``TABLE_DATA`` write has completed
     - The word is still written. The loader's pending write survives a core reset like the tables and the bank bit.
   * - A ``TABLE_DATA`` write while the shadow bank is locked
     - The write waits until the lock ends, at most 24 crossings after the commit, and is then written. The response is delayed by the wait. Nothing is dropped or refused.
   * - A measure command while lanes retrain
     - The reference arrival is set from the lanes that are up (``LANE_UP``) in the cycle of the command, and lanes still in training are not considered. When none of them is the latest lane, ``REFERENCE_ARRIVAL`` stays unchanged. A lane that comes up later is accepted or reported as late against the new value. A lane held masked by ``LANE_FORCE_MASK`` takes part when it is up. Wait until ``LANE_UP`` shows every lane that you expect before you measure.
   * - A core reset before a measure has set ``REFERENCE_ARRIVAL``
     - The measure is abandoned and ``REFERENCE_ARRIVAL`` keeps its value. Wait for ``LANE_UP`` after the reset and measure again.
   * - A measure command or a write of ``REFERENCE_ARRIVAL`` while the trigger runs
     - The read point of every deskew buffer moves at the next crossing boundary. Output frames sent in the 24 crossings after that boundary can repeat or skip a crossing, and their bit phase moves with ``R mod 4``, so the receiver of the output lanes may have to align again. From then on every frame has the fixed latency. Every crossing keeps the number that the crossing-counter reset gave it, so the block of a repeated crossing carries its number again. A measure that changes ``COMMAND_ARRIVAL`` moves the crossing of later command frames (specification, Decode timing of a command). In one request the last of them wins.
   * - A ``LANE_FORCE_MASK`` write and a lane in training
     - A forced lane is masked from the crossing read at the first crossing boundary that comes two or more core cycles after the control unit takes the write, whatever its training state, because the mask passes a register of the control unit and one of each side of the lane block. It goes on training, so ``LANE_UP`` can show it while ``LANE_MASK`` does too. When the force is released, the lane is unmasked at the same boundary if it is up, and otherwise once it is up.
   * - An ``ACCEPT_LATENCY`` write while accepts arrive
     - Accepts decoded from the crossing boundary after the write use the new value. An accept decoded earlier is copied with the old one.
   * - A write of 0 to ``READOUT_CONTROL[0]`` while events wait
     - Events already stored in the derandomizer are still sent. An accept whose copy would start at a crossing boundary after the write takes its event number and is dropped and counted.
   * - A flash command while the controller is busy
     - The busy status, and nothing happens. Poll ``FLASH_STATUS`` first.
   * - A readout packet and a register response waiting together
     - The readout packet goes first (Transmit order above), and so does every readout packet that waits at a later frame boundary. A response, echo reply or ARP reply can therefore wait behind the whole derandomizer, 32 packets of 234 byte times (59.9 µs), and behind the events that arrive meanwhile. A retransmission in that time does no harm, because a repeat gets the cached response and a request of reads only is answered again.
   * - A core transfer during a switch to or from holdover
     - A transfer offered before the switch completes with its own status when the core clock runs again. A transfer that starts while ``core_up`` is low gets the in-reset status at once.
   * - Commands around a switch to or from holdover
     - No command is decoded from the first core cycle after the switch until the command lane is aligned again after its retrain, so a command of that time has no effect and every crossing of that time counts in ``ACCEPTS_LOST``. The crossing counter stays unsynchronized until the next crossing-counter reset after the switch back.
   * - A domain whose clock stays stopped while a transfer waits
     - The in-reset status after 65.5 µs, and the bridge cancels the transfer. It can still take effect only when the control unit already had its request in the cycle in which the clock stopped (Register bus), so read back what a ``TABLE_DATA`` or ``CONTROL`` write does before you repeat it.
   * - ``CONTROL[0]`` and ``CONTROL[2]`` in one write
     - The measure takes the lanes that were up before the retrain and reads their arrivals while they retrain, so the value it leaves in ``REFERENCE_ARRIVAL`` is not defined. Write the retrain, wait for ``LANE_UP``, and then measure.
   * - ``CONTROL[0]`` and ``CONTROL[1]`` in one write
     - The soft reset abandons the measure, as any core reset before a measure has set ``REFERENCE_ARRIVAL`` does, and the register keeps its value. Wait for ``LANE_UP`` after the reset and measure again.
   * - A core reset and ``LANE_FORCE_MASK``
     - Every core reset clears ``LANE_FORCE_MASK``, a soft reset from the command lane too, so a lane that you keep masked must be forced again after the reset.
   * - A write of ``READOUT_MAC_HIGH``, ``READOUT_MAC_LOW``, ``READOUT_IP`` or ``READOUT_PORT`` while events are sent
     - Each readout packet takes the destination registers when it starts, so a packet that starts between two writes of one request goes to a mix of the old and the new destination. Switch sending off with ``READOUT_CONTROL[0]`` while you change the destination.
   * - A ``REBOOT`` key and a later flash transfer
     - ``FLASH_COMMAND``, ``FLASH_BUFFER`` and a second key get the busy status until the device reconfigures, while ``FLASH_ADDRESS`` and ``FLASH_STATUS`` are still served and ``FLASH_STATUS[0]`` reads 1. The reconfiguration starts 2\ :sup:`16` monitor cycles after the key is taken, which is a little before its response leaves, and no reset cancels it. A key that arrives while a flash command runs gets the busy status and does nothing.

Protocol models
---------------

The register protocol and the request pipeline of the Ethernet unit are model-checked with Murphi (rumur). ``formal/run.sh`` builds and runs every model and fails on any error, on a run that takes more than 300 s and on a missing tool. You start it with ``make model``. Each model also runs with a deliberately broken rule and must fail there with the expected error. The verifiers are generated and compiled under ``build/formal``.

Message model
~~~~~~~~~~~~~

``formal/register_protocol.m`` models hosts, the network and the board's execute, replay, stale and query rules. Each host has a tag per run, queries first, sends one operation at a time as a write request, retransmits it, follows stale statuses and can restart. The network drops, duplicates and reorders packets in a channel of two packets each way, and a packet disappears once more executions have passed it than the lifetime allows. The board can be reset while it executes a request. A host that receives a response it cannot expect is an error. The model checks that

- no operation is executed twice,
- no request older than the last executed one is executed,
- a host never accepts the response of another request, and a repeat gets the cached response of its own request,
- with one host, a stale status is never sent for an executed request,
- from every reachable state every host can still finish its operations, which also rules out deadlock.

Sequence numbers are 2 bits wide with one host and 3 bits wide with two, the smallest sizes at which the numbers wrap and requests of one or two hosts collide. The model leaves out the contents of transfers and requests of reads only, which change no protocol state. Two hosts that both restart were cut, because that run was stopped after 8 minutes with more than 90 million states. The restart is therefore checked with one host, and two hosts without restarts.

Pipeline model
~~~~~~~~~~~~~~

``formal/request_pipeline.m`` models the request engine cycle by cycle: the receive queue of two requests, the classification that reads the last executed number, the execution of two bus transfers per request that writes the cached response, and the transmitter that reads it. Its only stalls are those given above: the bus transfer that waits, the engine that waits for the transmitter, and the transmitter that waits for readout packets. It has no bypass. In every cycle the model chooses an arrival (none, the current request, a duplicate of the previous one, or a query), whether the bus and the line are ready, and whether the core or the Ethernet domain is reset. It checks that no transfer takes effect twice, that a response carries only words of its own request, and that the host can always finish its three requests. It leaves out the host tag (one host), the data values and the clock crossing between the receive and transmit clocks, where an arrival is taken to enter the queue in the engine's own clock.

Results
~~~~~~~

.. list-table:: Results of ``formal/run.sh``
   :header-rows: 1

   * - Configuration
     - Expected
     - States
     - Time
   * - One host with a restart, 3 operations
     - pass
     - 149,406
     - 3 s
   * - Two hosts, 2 operations each, 3-bit numbers
     - pass
     - 549,501
     - 15 s
   * - Two hosts, 3 operations each, lifetime at its bound
     - pass
     - 396,375
     - 11 s
   * - Request pipeline
     - pass
     - 43,383
     - 4 s
   * - Board that executes repeats
     - operation executed twice
     - 151
     - 0 s
   * - Repeat decided on the number alone
     - response of another request accepted
     - 2,063
     - 0 s
   * - Two hosts, resend after a stale status without reading back
     - operation executed twice
     - 23,675
     - 1 s
   * - Request lifetime one execution too long
     - older request executed
     - 41,069
     - 0 s
   * - Response lifetime one execution too long, two hosts
     - stale status of another request taken
     - 440,523
     - 10 s
   * - Classification when a request arrives
     - transfer executed twice
     - 3,801
     - 0 s
   * - Number recorded at the end of execution
     - transfer executed twice
     - 154
     - 0 s
   * - Engine released when the transmitter starts
     - word of another request in a response
     - 3,512
     - 0 s

The whole script took about 2 minutes, most of it in compiling the verifiers.

Counterexamples
~~~~~~~~~~~~~~~

Each rule below was set by a counterexample of the models, and each counterexample is a case of the top-level testbench and of the request engine's unit testbench (``tests/unit/ethernet_engine``).

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Test
   * - A host sends request 0 and crashes. After the restart its query finds nothing executed, and then the old request 0 is executed. The restarted host takes that response for its own request 0, which is a repeat and is never executed.
     - A repeat must match the number and the host tag.
     - ``restart_with_request_in_flight``
   * - With two hosts, request 5 of host A is executed and its response lost. Host B executes 6, A retransmits 5, gets a stale status and sends the same write as 7, which executes it twice.
     - A stale status proves nothing with two writing hosts. Read back before sending again.
     - ``two_hosts_stale_read_back``
   * - A duplicate that survives more executions than half the number space looks newer and is executed again. With two hosts, a stale status for an old request can match a later request with the same number.
     - The lifetime of 2\ :sup:`31` - 1 executions and 32-bit numbers.
     - ``sequence_wrap``
   * - The Ethernet domain resets after the first transfer of a request whose number is recorded only at its end. The retransmission executes the first transfer again.
     - The number is recorded when execution starts, and a repeat of an unfinished request gets the interrupted status.
     - ``ethernet_reset_mid_request``
   * - The engine takes the next request while the transmitter still sends the replayed response of the previous one. The replay goes out with the header of the new request and the data of the old one.
     - The next request is taken only after the response has left the transmitter.
     - ``replay_during_next_request``
   * - A repeat is classified when it arrives, while its request still waits in the queue, and both are executed.
     - A request is classified only when the engine takes it.
     - ``repeat_during_execution``

Inner-station coincidence
-------------------------

Everything in this section exists only in field images of release 2.0 and later. The specification's Inner-station coincidence section gives the segment word, the window rule, the crossing-number compare and the timing. The golden image in the protected flash slot stays release 1.x, and it is what runs after a fallback, so you read ``FIRMWARE`` before you load segment tables or rely on the check. The field image reads ``0x0200`` or higher in ``FIRMWARE[31:16]`` and 1 in ``FIRMWARE[0]``. The golden image reads ``0x0100``, ``0x0101`` or ``0x0102`` and 0. A field image of release 1.x also reads 1 in ``FIRMWARE[0]`` and has no check, so you compare the version too. In the output frame, ``P[29]`` at 1 tells the central trigger that the check ran on a crossing with both segment lanes, and the golden image always sends 0 there.

In the field image the reserved lanes carry the segment words and still feed ``RESERVED_ACTIVITY`` as before. Words without a segment carry the crossing number, so a segment lane that is up counts on nearly every crossing and its field saturates within about 2 ms.

Registers of the check
~~~~~~~~~~~~~~~~~~~~~~

These registers are served in the core domain of the field image. The golden image refuses every transfer to them, as to any unknown address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0090``
     - ``INNER_CONTROL``
     - RW
     - ``[0]`` check on, ``[7:4]`` fallback code ``F``, ``[8]`` a masked segment lane 0 turns the check off (1) or carries no segment (0), ``[9]`` the same for segment lane 1, ``[3:1]`` and ``[31:10]`` read 0
     - survives a core reset, ``0x0300`` at configuration (check off, ``F`` = 0, both bits 1)
   * - ``0x0091``
     - ``SEGMENT_STATUS``
     - RO
     - ``[1:0]`` segment lane masked for the last crossing that left the lane block, ``[3:2]`` segment lane trained, aligned and measured, ``[5:4]`` segment lane late
     - ``0x0003``
   * - ``0x0092``
     - ``SEGMENT_FORCE_MASK``
     - RW
     - ``[1:0]`` keep segment lane masked
     - survives a core reset, 0 at configuration
   * - ``0x0093``, ``0x0094``
     - ``SEGMENT_COUNT``
     - RO
     - ``[31:0]`` segments of lane ``address - 0x93``, wrapping
     - 0
   * - ``0x0095``
     - ``CHECK_KEPT``
     - RO
     - ``[31:0]`` wire tracks that needed a segment and had one, wrapping
     - 0
   * - ``0x0096``
     - ``CHECK_DROPPED``
     - RO
     - ``[31:0]`` wire tracks that needed a segment and had none, wrapping
     - 0
   * - ``0x0097``, ``0x0098``
     - ``SEGMENT_ARRIVAL``
     - RO
     - ``[7:0]`` measured arrival of segment lane ``address - 0x97``, ``[11:8]`` its read lag ``k`` in crossings (a lane with ``k`` of 0 or 1 is read at 2), ``[31]`` measured
     - ``[31]`` 0, ``[11:0]`` kept until the lane is measured again
   * - ``0x0099``
     - ``SEGMENT_ERRORS``
     - RO
     - ``[15:0]`` frame errors of segment lane 0, ``[31:16]`` of lane 1, saturating
     - 0

Every core reset clears these registers except ``INNER_CONTROL`` and ``SEGMENT_FORCE_MASK``, which keep a lane that you have forced out of the check masked across a soft reset from the command lane, and ``SEGMENT_ARRIVAL``, of which it clears bit 31 only. A write of ``INNER_CONTROL`` takes bits 0 and 4 to 9 of the word and ignores the others, so you write the fallback code and both lane bits each time, and bits 3 to 1 always read 0. Reads of ``SEGMENT_ARRIVAL`` and ``SEGMENT_ERRORS`` take 3 cycles to ``done``, like those of ``LANE_ARRIVAL``, and every other transfer of this table takes 2.

A segment lane is late in ``SEGMENT_STATUS`` when its arrival lies beyond its window or when a word without a segment failed the crossing-number compare. ``SEGMENT_ARRIVAL`` tells the two apart, because a lane whose compare failed has an arrival inside the window. Such a lane delivers the words of another crossing, and you correct the sender's timing or numbering. The lane stays late until it is retrained or ``R`` is set, by a measure command or a write, even to the value it had.

The counters count once per crossing, when the crossing reaches its output frame. ``SEGMENT_COUNT`` counts a segment lane's word when its valid bit is 1 and the lane is not masked for the crossing, on every crossing, a crossing with the clock-lost bit set included. While the check is active, each valid wire track with a window code above ``F`` counts once, in ``CHECK_KEPT`` when a segment confirms it and in ``CHECK_DROPPED`` otherwise, summed over the four merge units. A crossing with the check off counts in neither, and neither does a crossing with the clock-lost bit set, so only these two counters skip the clock-lost crossings. The lane masks that ``SEGMENT_COUNT`` uses, like the active bit and the masks of ``P[29:28]`` and of the readout, are those of merge unit 0. Every merge unit takes the same segments and control for a crossing, so the other units hold the same values. ``CHECK_DROPPED`` over the sum of both is the share of the checked tracks that lost their threshold. The 32-bit counters wrap after about 1,100 s at the 3.8 MHz of segments that the model gives one lane, so you take rates from the differences of two reads.

Segment window tables
~~~~~~~~~~~~~~~~~~~~~

The segment window tables are loaded through ``TABLE_ADDRESS`` and ``TABLE_DATA`` like the other tables, under the same shadow bank, commit and lock rules (Table load and commit).

.. list-table::
   :header-rows: 1

   * - Table
     - ``TABLE_ADDRESS`` kind
     - Index
     - Word address within a bank
     - ``TABLE_DATA``
     - File
   * - Segment window
     - 3
     - merge unit, 0 to 3
     - 0 to 1,023, ``{local M3 point[9:6], wire angle[5:0]}``
     - ``[17:0]`` entry
     - ``segment_Q.hex``, 2,048 lines

``python3 -m model segments --out DIR`` writes the four files, both banks in address order, and ``python3 -m model segments --check DIR`` compares a folder with the generator. A full bank of the field image is 73,728 words, the 69,632 of the other tables and 4,096 of segment windows.

The segment window EBRs hold no defined windows at configuration, and the check is off then. In the field image the table load procedure of Table load and commit runs like this:

1. Read ``FIRMWARE`` and check that the image is a field image of release 2.0 or later.
2. Read ``TABLE_BANK``, and write the wire, strip and window files and ``segment_Q.hex`` of merge units 0 to 3 into the shadow bank.
3. Send a commit of the shadow bank.
4. Write ``INNER_CONTROL`` with bit 0 set, the fallback code and both lane bits.

After a reconfiguration you load the tables again before you set ``INNER_CONTROL[0]``. A later load of new tables needs no change of ``INNER_CONTROL``, because each crossing takes its segment windows from the bank that it took at the deskew buffers.

Readout packets of the field image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event is the 44-word record of format version 2. The IPv4 total length is 204 and the UDP length 184, and every other header field is that of Readout packets. A host that reads events from both images tells them apart by the format version in word 0.

Where requests meet in the field image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Situation
     - What you see
   * - A segment-table write to the golden image (kind 3 in ``TABLE_ADDRESS``)
     - ``TABLE_ADDRESS`` takes kind 3 and ``TABLE_DATA`` completes with done and increments the word address, but no RAM takes the word. Nothing changes in any table or decision. Read ``FIRMWARE`` first.
   * - A ``TABLE_DATA`` write of kind 3 with an index above 3 in the field image
     - Done, and no RAM takes the word.
   * - A segment-table write or a commit while the trigger runs
     - The write goes to the shadow bank only, and a commit switches the segment window tables with the other tables at one crossing boundary. Each crossing reads its window and its segment window from the bank it took at the deskew buffers, so no decision of a crossing in flight changes.
   * - A write of ``INNER_CONTROL`` or ``SEGMENT_FORCE_MASK`` in the middle of a crossing
     - Each crossing takes the value when it leaves the lane block, two core cycles after its deskew read. A crossing that leaves the lane block in the cycle of ``done`` or later takes the new value, so a crossing read from the deskew buffers up to 2 cycles before ``done`` takes it too, and every crossing before it keeps the value it took. No crossing mixes the two values, in any merge unit.
   * - A ``SEGMENT_FORCE_MASK`` write while the lane trains
     - The force acts on the crossings from that boundary on and does not stop the training. When the force is released, the lane counts as masked only for the reasons that remain, from the first crossing taken after the write.
   * - A core reset, a soft reset from the command lane included, with the check off or a lane forced
     - ``INNER_CONTROL`` and ``SEGMENT_FORCE_MASK`` keep their values, so the check stays off, or the lane stays masked, after the reset. A write of either during the reset gets the in-reset status and changes nothing.
   * - The segment lanes after a core reset or a switch back from holdover
     - They retrain with every other lane and are masked until they are up, so with both bits of ``INNER_CONTROL[9:8]`` at 1 the check is off for those crossings, and ``P[28]`` and the readout mark show it. No crossing-number compare runs until the next crossing-counter reset.
   * - A crossing-counter reset
     - The compare starts, or goes on, from crossing ``m`` of the command, whose number is 0. A sender that applies the reset to another crossing fails the compare at its next word without a segment, and its lane becomes late.
   * - A segment frame that fails parity or the marker
     - The lane is masked for that crossing only, the error is counted in ``SEGMENT_ERRORS``, and a second error within 16 crossings masks the lane and retrains it.
   * - A measure command or a write of ``REFERENCE_ARRIVAL``
     - The segment lanes do not take part. Their read lags are set again against the new ``R`` at the next crossing boundary, and a segment lane that falls outside its window becomes late. When ``R`` changes, each segment lane is masked for the 24 crossings that follow, because its words can join other crossings while the read point moves, so the check treats those crossings as it treats a masked lane. A lane that was late after a failed compare is compared again.
   * - A register read and a count of the check in the same cycle
     - As for the other counters, the read returns the value of the cycle in which it is taken.
   * - A readout packet and a register response waiting together
     - As in the golden image, but a response can wait behind 32 packets of 242 byte times, 7,744 byte times (61.95 µs).
