Floorplan
=========

The design fills 84% of the logic cells of the LFE5U-85F, and the placer of nextpnr-ecp5 (HeAP) decides where every unit goes. The pins hold the lane receivers at the left and right edges and the Ethernet unit at the top, while the flash pins sit at the bottom left. The EBRs lie in four rows that span the die, and the matchers, the merge units and the readout gather around the EBRs they use. No unit has a placement region in the flow, so this document describes where the placer put the units of the release run and which registers carry the paths between them.

The figures below come from seed 3 of the sixth place and route (``runs/2026-12-21-pnr-sixth``, netlist of commit 9f0fb58), which is also the committed seed. Positions are the tile coordinates of nextpnr, x from 0 at the left edge to 126 at the right and y from 0 at the top edge to 95 at the bottom. A unit's extent is given by the 5th and 95th percentiles of the positions of its cells, so a few stray cells do not widen it.

Device and pins
---------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Position
   * - Left LVDS banks 7 and 6
     - x = 0, output lanes and the command and reserved pairs at y = 11 to 17, hit lanes 0 to 15 at y = 20 to 56 and 83 to 92, timing pair at y = 92
   * - Right LVDS banks 2 and 3
     - x = 126, hit lanes 16 to 31 at y = 11 to 56 and 83 to 89, reserved lane 1 at y = 92
   * - Bank 1 (RGMII, MDIO, PHY reset and clock)
     - y = 0, x = 69 to 105
   * - Bank 8 (Quad-SPI flash)
     - y = 95, x = 9 to 11
   * - EBR rows
     - y = 22, 46, 70 and 82, 52 EBRs each at x = 4 to 120

No lane pin sits between y = 57 and y = 82 on either side, so the lower lanes are 27 tiles away from the upper ones. The EBR rows are not evenly spaced. The two lower rows are only 12 tiles apart, while 22 tiles of logic lie above the first row.

Where the units land
--------------------

.. list-table:: Seed 3 of the sixth run, netlist of commit 9f0fb58
   :header-rows: 1

   * - Unit
     - Cells
     - x
     - y
     - EBRs
   * - Lane receivers, left side
     - 14,810
     - 3 to 87 (receivers 2 to 31)
     - 14 to 91
     -
   * - Lane receivers, right side
     - 14,109
     - 95 to 124
     - 9 to 89
     -
   * - Wire pattern matchers (16)
     - 2,395 to 2,865 each
     - 4 to 79
     - 12 to 93
     - rows 22, 46, 70 and 82, x = 4 to 71
   * - Strip pattern matchers (8)
     - 1,177 to 1,358 each
     - 76 to 117
     - 47 to 93
     - rows 70 and 82, x = 60 to 107
   * - Merge units (4)
     - 1,203 to 1,280 each
     - 14 to 91
     - 2 to 36
     - row 22, x = 42 to 114
   * - Edge filters, strip ranking
     - 4,308
     - 24 to 94
     - 8 to 56
     -
   * - Sort, output framing and serializer
     - 4,895
     - 3 to 66
     - 2 to 16
     -
   * - Router
     - 2,641
     - 16 to 110
     - 29 to 90
     -
   * - Readout and derandomizer
     - 1,847
     - 44 to 88
     - 20 to 52
     - rows 22, 46 and 70
   * - Ethernet unit
     - 8,009
     - 90 to 111
     - 3 to 36
     - row 22, x = 96 to 105
   * - Control unit
     - 1,557
     - 77 to 113
     - 28 to 65
     -
   * - Flash controller
     - 889
     - 96 to 107
     - 37 to 45
     - row 46, x = 105

Each side of the lane block keeps its 16 receivers within 30 tiles of its pins, because the IDDRX2F of every lane sits in the I/O cell at the edge and its first registers follow it. The error counters and arrival records of the left side, about 1,300 cells, sit at x = 74 to 93 beside the control unit, which reads them. That is why the left side reaches x = 87.

The wire matchers fill the left two thirds of the die, the strip matchers the lower right and the merge units the top rows, with the sort and the output serializer at the top left beside the output lanes. Most matchers have their EBRs side by side in one row, but the placer splits some of them between rows or far apart in a row. Wire matcher 12 has two EBRs at x = 4 and 6 and two at x = 58 and 60 of row 70, and merge unit 3 has its four window RAMs at x = 42, 44, 73 and 107 of row 22. The Ethernet unit sits under its pins in the top right, with its EBRs in row 22 below it. The flash controller sits next to the Ethernet unit and the control unit, which drive its register bus, in the corner opposite its pins in bank 8, so its pins are reached through 6 to 8 ns of routing (I/O timing budgets, Quad-SPI flash).

The placement picture of the run (``runs/2026-12-21-pnr-sixth/placement_seed3.png``, drawn by ``scripts/placement_png.py``) shows the same. It colours the lanes orange, the router grey, the wire matchers dark blue, the strip matchers light blue, the merge units green, the sort and output red, the control unit, clocking and flash pink, the readout purple, the Ethernet unit light green and the EBRs yellow.

Paths across the die
--------------------

A path crosses the die when its register ends are far apart, and the RTL gives each such path registers of its own so that one core cycle covers one leg. The table lists the register-to-register connections of the core clock that span 50 tiles or more in the run, with the longest routed delay from the launching edge (``report.json``).

.. list-table:: Seed 3 of the sixth run, netlist of commit 9f0fb58
   :header-rows: 1

   * - From
     - To
     - Connections
     - Longest span (tiles)
     - Longest delay (ns)
   * - ``clocks.core_reset_sync.third``
     - reserved lane and lane block reset inputs
     - 5
     - 140
     - 6.31
   * - lane block (``lanes.side[]``)
     - readout buffer EBRs (``readout.crossing_part[].memory``)
     - 145
     - 84
     - 4.93
   * - matcher address registers (``a_address``, ``b_address``)
     - pattern EBRs of the same matcher
     - 179
     - 76
     - 4.51
   * - ``table_write_quarter``
     - matcher write requests
     - 292
     - 81
     - 4.26
   * - ``merge[].unit.tag``
     - registers of the same merge unit
     - 198
     - 80
     - 4.16
   * - ``router.wire_strobe``
     - matcher hit inputs
     - 282
     - 68
     - 3.93
   * - ``strip_rank.out_slot``
     - merge unit slot copies
     - 4
     - 71
     - 3.69
   * - lane block
     - ``router.spine``
     - 4
     - 54
     - 3.27

The hits cross the die in three registered steps of the router. The spine registers (``router.spine``, 320 flip-flops, at x = 19 to 110 and y = 29 to 85) take the aligned hits from both sides, one copy per quarter of the die follows (``router.quarter``, 633 flip-flops), and each matcher's own copy of its window (``router.wire_hits``, ``router.strip_hits``) sits beside the matcher. The tracks come back to the edge filters and the sort through the gather, scatter and collect registers of ``sl_top`` (``wire_gather``, ``strip_gather``, ``slot_delayed``, ``wire_delayed``, ``collected_track``, ``collected_first`` and ``collected_second``), two registers on each hand-off. Table writes go out through ``table_write_spine`` and ``table_write_quarter`` beside the control unit.

Three of the long connections have no register of their own on the way. The core reset leaves one synchronizer flip-flop at (45, 33) and reaches every unit in the same cycle, and it limits seeds 2, 3 and 4 of the run. The lane block writes the readout buffer straight across the die. The address registers of a matcher or merge unit whose EBRs the placer split must reach both groups, so these paths depend on the placement of each seed.

The short end of the same problem is hold. A register placed in the tile beside an EBR reaches its address or enable input in under 0.1 ns of routing, and on every seed of the run a few such inputs have less hold slack than the assumed skew of the global clock network (I/O timing budgets, Hold slack and clock skew).

Placement constraints
---------------------

The flow places one cell by region. ``flow/preplace.py``, which ``flow/pnr.sh`` passes to nextpnr with ``--pre-place``, keeps the crossing phase sample (``clocks.phase_sample``) in x = 2 to 12 and y = 84 to 93, beside the left PLL at X2/Y94, so that its route from CLKOS stays short on every seed (I/O timing budgets, Timing pair). A region of x = 3 to 4 and y = 92 to 94 could not be legalised on two seeds of four of an earlier release attempt (commit 515a323), because the receivers of the lower left lanes fill the tiles beside the PLL. ``constraints/sl_top.lpf`` locates every pin, and the ``BEL`` attribute in ``rtl/sl_clocking.sv`` fixes the site of each PLL (clock and reset plan, PLL settings). nextpnr chooses the sites of ECLKSYNCB, CLKDIVF and the DCCAs itself, and in this run it placed the core clock's CLKDIVF @@CLKDIVF@@.

``flow/floorplan.py`` draws the regions of the architecture: four column bands with one wire matcher beside each EBR row, the strip matchers on the outer rows, the merge units on the middle rows, and the router copies in the regions of their loads. ``flow/pnr.sh`` does not apply it, because a trial on the netlist of the first run stayed in strict legalisation for 17 minutes (``runs/2026-12-21-pnr-second``). Its regions have not been checked for room since, and the release run meets every clock without them. A region for the merge units and for each matcher with its own EBRs is the change that would remove the split EBRs and the longest matcher and merge paths above.
