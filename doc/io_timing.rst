I/O timing budgets
==================

Every external interface of the board has a timing budget here, built from three kinds of figure. The I/O cells (IDDRX2F, ODDRX2F, IDDRX1F, ODDRX1F and the LVDS and LVCMOS33 buffers) take their set-up, hold and delay figures from the Project Trellis timing database of speed grade 8 (``ECP5/timing/speed_8/cells.json``), which gives a triple per arc and is read here as its smallest and largest value. The fabric between a register and its pin takes the routed delays of a release run. Everything else (the signal at the pins, PLL jitter, the global clock network, the delay cells, the PHY and the flash) is assumed, and the tables mark it so.

``scripts/io_budget.py`` computes every budget of this document from one routed run and prints the figures with their source, then one margin per budget. You run it on the committed seed of a release run::

    python3 scripts/io_budget.py build/pnr/seed3

It reads ``report.json`` of the run (the per-endpoint delays that ``--detailed-timing-report`` adds), and it reloads ``routed.json`` in nextpnr-ecp5 (``--run``) once to read the routed delays of the clock source paths and of the RGMII receive pins and the delay taps of the RGMII I/O cells, which it keeps in ``clock_paths.json`` beside the run. The assumed figures sit in one table at the top of the script. A margin under 0.05 ns counts as none, because the assumed figures are given to 0.1 ns. The script exits with status 2 when a budget has no margin and with 1 when a file or a section is missing. It also stops with status 1 when the transmit pins of the run have no output delay cell or TXC leaves on another clock than its data, because the RGMII budgets below hold only for that design. For a run made before the delay cells you can give ``--design-delays``, and the script then takes the taps from the parameter defaults of ``rtl/sl_ethernet.sv`` and says so in its output.

The figures below come from seed 3 of the release run (``runs/2026-12-22-release``, netlist of commit a780f0f), which is the committed seed. The source column names the file: ``database`` is the Trellis timing database, ``report.json`` and ``routed.json`` are the files of that run, and ``design`` is a constant of the RTL or the specification. The delay taps of the RGMII cells are read from the routed I/O cells of the run.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Margin
   * - Hit, reserved and command lanes
     - sampling point to either eye edge
     - 0.214 ns
   * -
     - DELAYF range over one bit period
     - 1.121 ns
   * -
     - IDDRX2F outputs into the core, set-up
     - 4.136 ns
   * -
     - deskew, lanes earlier than ``R``
     - 21.7 bit periods
   * -
     - deskew, lanes later than ``R``
     - 7.7 bit periods
   * - Timing pair
     - PLL input jitter
     - 0.400 ns
   * -
     - phase detector over its lowest frequency
     - 36.955 MHz
   * -
     - VCO over its lowest frequency
     - 80.960 MHz
   * -
     - crossing phase sample to the nearest CLKOS edge
     - 0.805 ns
   * - Output lanes
     - lane-to-lane skew under one bit period
     - 1.913 ns
   * -
     - serializer words into the ODDRX2F, set-up
     - 5.640 ns
   * - RGMII receive
     - set-up at the IDDRX1F
     - 0.090 ns
   * -
     - hold at the IDDRX1F
     - 0.950 ns
   * - RGMII transmit
     - PHY set-up
     - 0.122 ns
   * -
     - PHY hold
     - 0.122 ns
   * - MDIO
     - PHY set-up and hold
     - 189.1 ns
   * -
     - read data before the sample
     - 69.8 ns
   * -
     - read data after the sample
     - 23.6 ns
   * - Quad-SPI flash
     - flash set-up
     - 16.0 ns
   * -
     - flash hold
     - 15.8 ns
   * -
     - read data before the sample
     - 17.3 ns
   * - ``phy_reset_n``
     - reset pulse over the PHY's shortest
     - 1.755 ms
   * - ``reconfigure_n``
     - ``REBOOT`` response before ``PROGRAMN`` falls
     - 1.469 ms

Every budget has margin on every seed of the run, and the RGMII margins are the thinnest. Receive set-up keeps 0.090 ns, 0.04 ns above the resolution, because the router took the shorter of its two routes from RXC to the DCCA on every seed (RGMII receive). The transmit margins of 0.122 ns rest on the assumed tap and spread of the DELAYG cells. The crossing phase sample keeps 0.805 ns, because the placer puts the flip-flop at the edge of its region farthest from the PLL (Timing pair).

Hit, reserved and command lanes
-------------------------------

Each lane enters an LVDS buffer, its DELAYF and an IDDRX2F on the edge clock. The DELAYF sweep of the lane receiver (specification, Lane training and masking) steps in positions of 8 taps and sets the delay to the centre of the longest run of passing positions. Static delays (cables, board, the pad to the I/O cell and the edge clock of each bank) are trained out by that sweep, so the budget only holds what moves after training and what the sweep cannot resolve.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bit period at 480.96 Mb/s
     - 2.079 ns
     - design
   * - Transmitter jitter and cable ISI at the pins, 0.35 UI
     - 0.728 ns
     - assumed
   * - IDDRX2F set-up and hold at ECLK (0.284 and 0.098 ns)
     - 0.382 ns
     - database
   * - Edge clock jitter at the IDDRX2F, peak to peak
     - 0.100 ns
     - assumed
   * - Drift of the sampling point between trainings
     - 0.100 ns
     - assumed
   * - DELAYF tap (``TAP_PS`` of ``sl_lanes``)
     - 0.025 ns
     - assumed
   * - Centring error, half a sweep step of 8 taps and half a tap
     - 0.113 ns
     - derived
   * - Centring error of an eye that the DELAYF range cuts
     - 0.058 ns
     - derived
   * - IDDRX2F outputs to their first flip-flop
     - 1.211 to 4.181 ns
     - report.json

The eye at the pins is 2.079 - 0.728 = 1.352 ns. Set-up and hold, jitter and drift leave 0.770 ns, so a centred sampling point has 0.385 ns to either edge, and the centring errors leave 0.214 ns. The DELAYF reaches 128 taps (3.2 ns), which is 1.121 ns more than a bit period. It is less than a bit period plus an eye (3.431 ns), so in the worst phase both eyes in the range are cut at a range end. The sweep then centres on the longer partial eye, which is at most a quarter of the 0.231 ns shortfall (0.058 ns) off the true centre.

The deskew accepts a lane from 72 bit periods before ``R`` to 11 after it (specification, Deskew and reference arrival). The cables give the hit lanes up to 4 crossings (48 bit periods) of skew (specification, Deskew buffer depth), the arrival of two lanes is rounded by up to 1.3 bit periods, and the right lanes' gearing window adds up to one bit period. That leaves 72 - 48 - 1.3 - 1 = 21.7 bit periods on the early side. On the late side the latest lane may drift after the measure, which is assumed below 2 bit periods, so 11 - 2 - 1.3 = 7.7 bit periods remain. The depth of the deskew buffer is derived in the specification (Deskew buffer depth).

Timing pair
-----------

The timing pair reaches the left PLL on its dedicated input P3 (0.250 ns in routed.json). The phase detector runs at 40.08 MHz against a lowest 3.125 MHz and the VCO at 480.96 MHz against a lowest 400 MHz (clock and reset plan, PLL settings). The timing pair is assumed to carry at most 0.1 ns of jitter peak to peak, against an input jitter tolerance of the PLL assumed at 0.5 ns.

The crossing phase sample is the one timing exception of the clock and reset plan. CLKOS edges lie one VCO period (2.079 ns) from every core edge at the PLL. CLKOS reaches the sample flip-flop through the fabric, while the core clock takes 0.350 ns from ECLKSYNCB to the bank buffer and from CLKDIVF into DCCA (routed.json), and nextpnr gives the global network itself no delay. The sample therefore moves towards one CLKOS edge by the difference of the two routes. Without a placement region the route took 0.950 to 2.014 ns on the four seeds of the sixth run (``runs/2026-12-21-pnr-sixth``), and seed 4 kept only 0.083 ns. ``flow/preplace.py`` therefore keeps ``clocks.phase_sample`` in a region of x 2 to 12 and y 84 to 93 beside the left PLL at X2/Y94. A region of x 3 to 4 and y 92 to 94 could not be legalised on seeds 3 and 4 of a release attempt at commit 515a323, because the lane receivers fill the tiles beside the PLL. It also pins the flip-flop to X12/Y92, and the route from CLKOS takes 0.949 to 1.292 ns in the layout of 713f03c (Other seeds). On seed 3 the route takes 1.290 ns in the golden image and 1.292 ns in the field image (routed.json), and the sample moves up to 0.942 ns. With the flip-flop's hold of 0.232 ns (database) and a phase error of 0.1 ns between the PLL outputs (assumed), 0.805 ns remain. The global network delays the core clock further, which moves the sample the other way, so the sample keeps 0.05 ns for any insertion delay of the global network up to 2.64 ns (2.35 ns on seed 1, which has the shortest route). nextpnr only warns when a region names a cell that does not exist, so the script stops when ``clocks.phase_sample_TRELLIS_FF_Q`` is missing.

Output lanes
------------

The three output lanes leave through ODDRX2F cells of bank 7 on one edge clock, and each is aligned by its receiver on its own, so their skew only has to stay well inside a bit period for all three frames to start in the same bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Edge clock skew within a bank, tSKEW_EDGE
     - 0.160 ns
     - assumed
   * - ODDRX2F ECLK to output, spread of the triple
     - 0.004 ns
     - database
   * - LVDS output buffer, spread of the triple
     - 0.002 ns
     - database
   * - Serializer words to the ODDRX2F inputs
     - 1.779 to 2.585 ns
     - report.json

The skew at the pins is 0.166 ns (0.08 bit periods), 1.913 ns under a bit period. It adds to the 0.65 bit periods to which the latency is known (specification, Deskew and reference arrival). The words reach the ODDRX2F inputs 2.585 ns after the core edge at most, and with the 0.092 ns set-up of the cell 5.640 ns of the core period remain.

RGMII receive
-------------

The PHY is assumed to be strapped to delay its receive clock (interface, PHY management), so data is valid at least 1.0 ns before and after each RXC edge at the pins (assumed). RXC enters on the PCLK pin D11 and reaches the IDDRX1F cells through DCCA and the global network. Each of the five data inputs (RXD and RX_CTL) passes a DELAYG of 36 taps (``RECEIVE_DELAY_TAPS`` of ``sl_ethernet``) on its way from the pad to its IDDRX1F, which makes up for the route of RXC to DCCA.

The Trellis timing database has no arc for DELAYF or DELAYG, and nextpnr-ecp5 gives the cell the same delay at every ``DEL_VALUE``, so the tap of 25 ps and its spread over process, voltage and temperature are assumed. A spread of 20% either way is taken, because the delay line is not compensated. The delay of the cell at 0 taps is not known either and is left out. On the receive side it adds to the data path only, so it takes from set-up and adds to hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Data valid before and after RXC at the pins
     - 1.000 ns
     - assumed
   * - LVCMOS33 input buffer
     - 0.921 to 0.970 ns
     - database
   * - RXC pin buffer to DCCA
     - 0.574 ns (every seed)
     - routed.json
   * - Global network of the receive clock, g
     - 0, no delay in nextpnr's model
     - routed.json
   * - Data pin buffers to their I/O cells
     - 0.050 ns
     - routed.json
   * - DELAYG of the data, 36 taps of 25 ps
     - 0.900 ns
     - routed.json, assumed tap
   * - DELAYG spread either way
     - 20%, 0.720 to 1.080 ns
     - assumed
   * - IDDRX1F set-up and hold
     - 0.305 and 0.197 ns
     - database

With the DCCA 0.574 ns from the pin, the route of every seed of this run, the clock reaches the IDDRX1F 0.147 to 0.605 ns before the data, before the delay g of the global network. That leaves 1.0 - 0.605 - 0.305 = 0.090 + g ns of set-up and 1.0 + 0.147 - 0.197 = 0.950 - g ns of hold. The router can also take a route of 0.946 ns from the pin to the same DCCA, as it did on seeds 2 and 3 of the sixth run, and the clock then arrives 0.233 ns before to 0.225 ns after the data, which leaves 0.462 + g ns of set-up and 0.578 - g ns of hold. Set-up keeps its margin on both routes for any g, and hold keeps it for g up to 0.53 ns, so g must be measured on the board. ``RECEIVE_DELAY_TAPS`` moves the sampling point by 25 ps a tap if g turns out larger. The DCCA of RXC sits on the same site (X67/Y0/TDCC1) on every seed of this run and of the sixth run, so the two figures are two routes that the router takes from the pin to it, and no placement constraint removes either.

The PHY must keep its receive delay strapped on. Without it, data changes within 0.5 ns of each RXC edge (assumed), and the design would need ``RECEIVE_DELAY_TAPS`` at 0, which gives 0.04 + g ns of set-up and 2.36 - g ns of hold. The clock rate cannot change, because the receive side works at 1000 Mb/s only.

RGMII transmit
--------------

TXC leaves its own ODDRX1F on ``ethernet_clock``, the clock of the data, with D0 high and D1 low, so it leaves aligned with the data edges. A DELAYG of 80 taps (``TRANSMIT_CLOCK_TAPS``), 2.0 ns nominal, then moves TXC into the middle of the 4 ns data eye. The five data outputs pass a DELAYG of 0 taps, so that every transmit pin holds the same cells and the delay of the cell at 0 taps, which no database gives, is common to TXC and its data. The PHY must be strapped to add no transmit delay, and it is assumed to need 1.0 ns of set-up and hold at TXC. ``ethernet_clock_90`` drives nothing in this design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - DELAYG of TXC, 80 taps of 25 ps
     - 2.000 ns
     - routed.json, assumed tap
   * - DELAYG spread either way
     - 20%, 1.600 to 2.400 ns
     - assumed
   * - ODDRX1F and LVCMOS33 output buffer, spread of the triples
     - 0.378 ns
     - database
   * - TXC and data cells on one global clock (``ethernet_clock``)
     - 0
     - routed.json
   * - Board skew between TXC and its data
     - 0.100 ns
     - assumed
   * - PHY set-up and hold
     - 1.000 ns
     - assumed

TXC follows its data by 1.6 to 2.4 ns. Set-up keeps 1.6 - 0.378 - 0.1 - 1.0 = 0.122 ns, and hold keeps the same from the other 1.6 ns of the half period. The skew between two global clocks (0.420 ns, tSKEW_PRI) and the phase error between two PLL outputs (0.100 ns) no longer enter, because TXC and its data leave on one clock.

The other design with TXC from the data clock leaves TXC aligned with its data and has the PHY strapped to add its own transmit delay. The PHY then accepts TXC within 0.5 ns of its data (assumed), and the buffer spread and the board skew leave 0.5 - 0.378 - 0.1 = 0.022 ns, which is no margin, so it was not taken. The margin of the chosen design depends mostly on the spread of the delay cell, which is assumed. It falls under 0.05 ns at a spread of 24%, and at 10% it would be 0.322 ns. The buffer spread is the spread of the database triple over its corners, which is larger than the spread of pins of one bank at one corner, so the figure is pessimistic on that term.

MDIO
----

MDC runs at 2.5 MHz. The board changes MDIO while MDC is low, 200 ns before the rising edge, and samples read data 376 ns after it (interface, PHY management). The PHY needs 10 ns of set-up and hold and drives read data 0 to 300 ns after the rising edge (clause 22 of IEEE 802.3). The routed delays are 1.948 to 2.014 ns from the MDC register and 1.512 to 1.578 ns from the MDIO register to their pin buffers, and 1.053 ns from the MDIO pin buffer to its first flip-flop (report.json). With the LVCMOS33 buffers the skew of MDIO against MDC at the pins stays under 1 ns, which leaves 189 ns of set-up and of hold. Read data arrives 69.8 ns before the sample, and the PHY can change it 23.6 ns after the sample at the earliest.

Quad-SPI flash
--------------

The flash controller runs SPI mode 0 at half the monitor clock, 22.3 MHz with the oscillator 15% fast, so a half period lasts 22.4 ns. Outputs change with the falling flash clock, and read data is sampled one whole flash clock after the flash drives it (specification, Boot flash).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Flash clock register to ``USRMCLK``
     - 7.473 to 7.539 ns
     - report.json
   * - Select and data registers to their pin buffers
     - 7.049 to 8.719 ns
     - report.json
   * - Data pin buffers to their first flip-flop
     - 7.077 ns
     - report.json
   * - ``USRMCLK`` to the MCLK pin
     - 0 to 5 ns
     - assumed
   * - Flash set-up and hold
     - 3.0 ns
     - assumed
   * - Flash output delay after the falling clock
     - 7.0 ns
     - assumed

The flash clock takes about as long through the fabric as the data, so set-up keeps 16.0 ns and hold 15.8 ns, and read data is at its flip-flop 17.3 ns before the sample. The controller sits beside the Ethernet unit while its pins are in bank 8 at the bottom left (Floorplan), which is why these routes take 7 to 9 ns.

Other seeds
-----------

Two budgets depend on the route to a clock cell or to a single flip-flop, so they change with the seed. ``flow/preplace.py`` pins the phase sample flip-flop to X12/Y92, and ``scripts/region_check.py`` runs on every seed in ``flow/pnr.sh`` and fails on a cell outside its region or off its pinned site. In the layout of 713f03c the other budgets stay within 2.4 ns of the figures of seed 3 on seeds 1, 2 and 4 of both images (the largest difference is the read data of the flash in the field image), and none of them loses its margin.

.. list-table:: Layout of 713f03c, from ``scripts/io_budget.py`` on each seed (``make pnr-seeds`` and ``make pnr-seeds-field``)
   :header-rows: 1

   * - Figure
     - Image
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - CLKOS to the phase sample flip-flop (routed.json)
     - golden
     - 1.033 ns
     - 1.267 ns
     - 1.292 ns
     - 1.292 ns
   * - Phase sample to the nearest CLKOS edge
     - golden
     - 1.064 ns
     - 0.830 ns
     - 0.805 ns
     - 0.805 ns
   * - RGMII receive, set-up and hold at the IDDRX1F
     - golden
     - 0.090 and 0.950 ns
     - 0.090 and 0.950 ns
     - 0.090 and 0.950 ns
     - 0.090 and 0.950 ns
   * - CLKOS to the phase sample flip-flop (routed.json)
     - field
     - 1.267 ns
     - 0.949 ns
     - 1.033 ns
     - 1.263 ns
   * - Phase sample to the nearest CLKOS edge
     - field
     - 0.830 ns
     - 1.148 ns
     - 1.064 ns
     - 0.834 ns
   * - RGMII receive, set-up and hold at the IDDRX1F
     - field
     - 0.090 and 0.950 ns
     - 0.462 and 0.578 ns
     - 0.090 and 0.950 ns
     - 0.090 and 0.950 ns

The pinned site keeps the route from CLKOS between 0.95 and 1.3 ns, against 0.95 to 2.01 ns without a region in the sixth run, so the phase sample keeps at least 0.805 ns on every seed. The RGMII receive set-up keeps 0.090 ns on the seeds that took the shorter route from RXC to its DCCA (0.574 ns) and 0.46 ns on the one that took the longer (0.946 ns, field seed 2), where hold falls to 0.578 ns. It is the smallest margin of the RGMII budgets.

PHY reset and reconfiguration request
-------------------------------------

``phy_reset_n`` is held low for 2\ :sup:`19` monitor cycles, at least 11.755 ms with the oscillator 15% fast, against a shortest reset pulse of the PHY assumed at 10 ms. ``reconfigure_n`` falls 2\ :sup:`16` monitor cycles (at least 1.469 ms) after the ``REBOOT`` response and stays low until the device reconfigures, so the response has left the board first and ``PROGRAMN`` sees a level, not a pulse. Neither output has a timing relation to a clock at the board.

Hold slack and clock skew
-------------------------

nextpnr-ecp5 gives the global clock network no delay, so its hold figures leave out the skew between the clock pins of a path. ``scripts/hold_skew.py`` takes the smallest hold slack of every clock from a routed run and compares it with a skew bound. nextpnr logs hold paths only when they fail, so the script computes the slack of every endpoint itself, as nextpnr does. It takes the earliest arrival at each register input from ``report.json`` (which includes the clock delay at the launching register), subtracts the clock delay at the capturing register, which it reads from ``routed.json`` through nextpnr (``--run``), and subtracts the hold time of the input from the Trellis timing database. Endpoints whose port has no database figure (the DELAYF controls of the IOLOGIC) take the largest hold time of the database, 0.323 ns (assumed). On ``tests/cases/hold_late_clock.sv`` the script gives -2.909 ns where nextpnr reports its violation at -2.91 ns.

The Trellis timing database has no figure for the global network, so the bound is the primary clock skew within the device, tSKEW_PRI of the ECP5 and ECP5-5G Family Data Sheet, taken as 0.42 ns for grade 8 (assumed, not checked against the data sheet). It applies between registers in different tiles. The registers of one logic tile take their clock from the same branch wire, so between them the skew is taken as zero (assumed). Applying 0.42 ns inside a tile too would fail every clock, because a flip-flop feeding the next one in its tile has 0.407 ns of slack. A path through logic counts as between tiles, because its launching register is not known from the report. Crossings between unrelated clocks are left to ``scripts/cdc_report.py``.

You run it on a routed run folder, and it exits with status 2 when a slack is below the bound or a clock of the report has no hold figure::

    python3 scripts/hold_skew.py build/pnr/seed3

.. list-table:: Smallest hold slack in ns, release run, netlist of commit a780f0f
   :header-rows: 1

   * - Clock
     - Within a tile, seeds 1 to 4
     - Between tiles, seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core_clock``
     - 0.407
     - 0.439
     - 0.443
     - 0.439
     - 0.439
   * - ``ethernet_clock``
     - 0.407
     - 0.466
     - 0.466
     - 0.466
     - 0.480
   * - ``rgmii_rx_clock``
     - 0.407
     - 0.466
     - 0.466
     - 0.466
     - 0.473
   * - ``monitor_clock``
     - 0.407
     - 0.541
     - 0.541
     - 0.477
     - 0.466
   * - ``timing_clock``
     - none
     - 0.700
     - 0.694
     - 0.700
     - 0.700

Every clock keeps its hold slack above the bound on every seed. The core clock keeps the least, 0.019 ns over the bound on seeds 1, 3 and 4 and 0.023 ns on seed 2, at the write address (``WAD0``) of an ``offset_check`` LUT RAM in a right lane receiver, which its own write slice drives. Every other clock keeps at least 0.046 ns. In the sixth run the core clock fell below the bound by up to 0.093 ns on every seed, always at an address or enable pin of a pattern or window RAM driven by a flip-flop in the tile beside the EBR. Every such pin now has a LUT in front of it (a kept LUT4 buffer on the addresses, the enable decode on the enables), and none of them is the smallest slack of any seed. The edge clock and ``ethernet_clock_90`` have no register-to-register path that nextpnr times, so they have no row.
