Floorplan
=========

The design fills 83% of the logic cells of the LFE5U-85F, and the placer of nextpnr-ecp5 (HeAP) decides where every unit goes. The pins hold the lane receivers at the left and right edges and the Ethernet unit at the top, while the flash pins sit at the bottom left. The EBRs lie in four rows that span the die, and the matchers, the merge units and the readout gather around the EBRs they use. Only one flip-flop, the crossing phase sample, has a placement region in the flow (Placement constraints), so this document describes where the placer put the units of the release run and which registers carry the paths between them.

The figures below come from seed 3 of the release run (``runs/2026-12-22-release``, netlist of commit a780f0f), which is also the committed seed. Positions are the tile coordinates of nextpnr, x from 0 at the left edge to 126 at the right and y from 0 at the top edge to 95 at the bottom. A unit's extent is given by the 5th and 95th percentiles of the positions of its cells, so a few stray cells do not widen it.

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

.. list-table:: Seed 3 of the release run, netlist of commit a780f0f
   :header-rows: 1

   * - Unit
     - Cells
     - x
     - y
     - EBRs
   * - Lane receivers, left side
     - 14,554
     - 3 to 81 (receivers 3 to 32)
     - 8 to 91
     -
   * - Lane receivers, right side
     - 13,891
     - 99 to 124 (receivers 103 to 124)
     - 9 to 90
     -
   * - Wire pattern matchers (16)
     - 2,412 to 2,836 each
     - 2 to 75
     - 2 to 93
     - rows 22, 46, 70 and 82, x = 4 to 69
   * - Strip pattern matchers (8)
     - 1,251 to 1,399 each
     - 65 to 113
     - 47 to 93
     - rows 70 and 82, x = 60 to 114
   * - Merge units (4)
     - 1,214 to 1,267 each
     - 22 to 92
     - 3 to 45
     - row 22, x = 58 to 116
   * - Edge filters, strip ranking
     - 4,304
     - 31 to 93
     - 7 to 75
     -
   * - Sort, output framing and serializer
     - 4,697
     - 22 to 79
     - 2 to 18
     -
   * - Router
     - 2,641
     - 12 to 109
     - 29 to 88
     -
   * - Readout and derandomizer
     - 1,839
     - 35 to 97
     - 29 to 57
     - rows 22, 46 and 70
   * - Ethernet unit
     - 7,558
     - 93 to 115
     - 3 to 36
     - row 22, x = 107 to 114
   * - Control unit
     - 1,461
     - 78 to 118
     - 37 to 60
     -
   * - Flash controller
     - 874
     - 98 to 107
     - 29 to 42
     - row 22, x = 102

Each side of the lane block keeps its 16 receivers within 32 tiles of its pins, because the IDDRX2F of every lane sits in the I/O cell at the edge and its first registers follow it. The error counters and arrival records of the left side, about 1,700 cells, sit at x = 73 to 97 beside the control unit, which reads them. That is why the left side reaches x = 81.

The wire matchers fill the left two thirds of the die, the strip matchers the lower right and the merge units the top rows, with the sort at the top and the output serializer at the top left beside the output lanes. Most matchers have their EBRs side by side in one row, but the placer splits some of them between rows or far apart in a row. Wire matcher 2 has one EBR at x = 4 of row 22, one at x = 6 of row 70 and two at x = 8 and 10 of row 46, wire matcher 1 has three EBRs at x = 15 to 19 and one at x = 69 of row 22, and merge unit 2 has its four window RAMs at x = 89, 98, 100 and 116 of row 22. The Ethernet unit sits under its pins in the top right, with its EBRs in row 22 below it. The flash controller sits next to the Ethernet unit and the control unit, which drive its register bus, in the corner opposite its pins in bank 8, so its pins are reached through 7 to 9 ns of routing (I/O timing budgets, Quad-SPI flash).

The placement picture of the run (``runs/2026-12-22-release/placement_seed3.png``, drawn by ``scripts/placement_png.py``) shows the same. It colours the lanes orange, the router grey, the wire matchers dark blue, the strip matchers light blue, the merge units green, the sort and output red, the control unit, clocking and flash pink, the readout purple, the Ethernet unit light green and the EBRs yellow.

Paths across the die
--------------------

A path crosses the die when its register ends are far apart, and the RTL gives each such path registers of its own so that one core cycle covers one leg. The table lists the connections of the core clock that span 50 tiles or more in the run, with the longest routed delay from the launching edge (``report.json``). The span is counted in tiles along x and y from the launching register to the input. Two rows pass one LUT on the way, and the others are register to register.

.. list-table:: Seed 3 of the release run, netlist of commit a780f0f
   :header-rows: 1

   * - From
     - To
     - Connections
     - Longest span (tiles)
     - Longest delay (ns)
   * - matcher and merge enable registers (``tag.strobe_line``, ``write_target``), through their enable LUT
     - pattern and window EBR enables
     - 101
     - 96
     - 5.74
   * - ``table_write_quarter``
     - matcher write requests
     - 349
     - 92
     - 5.03
   * - matcher address registers (``a_address``, ``b_address``), through their hold buffer
     - pattern EBRs of the same matcher
     - 50
     - 77
     - 4.91
   * - ``clocks.core_reset_sync.third``
     - first stage of each unit's reset branch
     - 13
     - 93
     - 4.76
   * - ``readout.column_write_data``
     - derandomizer EBRs
     - 31
     - 86
     - 4.70
   * - ``lanes.side[].lanes.read_strobe``
     - deskew buffer read registers of the same side
     - 204
     - 90
     - 4.50
   * - lane block (``lanes.side[]``)
     - readout buffer EBRs (``readout.crossing_part[].memory``)
     - 99
     - 72
     - 4.13
   * - wire matcher tag and best-track registers (``tag``, ``best``)
     - registers of the same matcher
     - 1,301
     - 80
     - 4.08
   * - ``merge[].unit.tag``
     - registers of the same merge unit
     - 210
     - 77
     - 4.07
   * - lane reset branches (``lanes.left_reset_tree`` and the others)
     - lane registers
     - 401
     - 75
     - 4.03
   * - ``router.wire_strobe``
     - matcher hit inputs
     - 368
     - 75
     - 3.88
   * - lane block
     - ``router.spine``
     - 8
     - 65
     - 3.80
   * - ``strip_rank.out_slot``
     - merge unit slot copies
     - 5
     - 63
     - 3.38

The hits cross the die in three registered steps of the router. The spine registers (``router.spine``, 320 flip-flops, at x = 20 to 109 and y = 27 to 83) take the aligned hits from both sides, one copy per quarter of the die follows (``router.quarter``, 633 flip-flops), and each matcher's own copy of its window (``router.wire_hits``, ``router.strip_hits``) sits beside the matcher. The tracks come back to the edge filters and the sort through the gather, scatter and collect registers of ``sl_top`` (``wire_gather``, ``strip_gather``, ``slot_delayed``, ``wire_delayed``, ``collected_track``, ``collected_first`` and ``collected_second``), two registers on each hand-off. Table writes go out through ``table_write_spine`` and ``table_write_quarter`` beside the control unit.

The core reset leaves its synchronizer flip-flop at (53, 63) for the first stage of the reset branch of every unit, so its longest leg has a core cycle of its own, and the second stage of each branch, placed near its unit, drives the unit's registers. The lane block writes the readout buffer straight across the die, and each lane side reads its deskew buffers with one read strobe, both placed beside the control unit at (78, 49). The enables and addresses of a matcher whose EBRs the placer split must reach both groups, and the enables of wire matcher 7, with EBRs in rows 46 and 70, take the longest of these paths. These paths therefore depend on the placement of each seed.

The worst core path of every seed of the run is not in the table, because it passes one LUT and starts at the right edge. It runs from the preset control of the lane block (``preset`` or ``lanes.preset_quiet``) through ``lanes.preset_recent`` to the activity flag of reserved lane 0 at the left edge. On seed 3 it starts at (109, 48), ends 133 tiles away and takes 7.84 ns, 5.82 ns of it routing. It takes 7.69 to 8.18 ns on the four seeds, which leaves the core clock of seed 1 only 1.6% of margin (122.23 MHz against 120.25 MHz).

The short end of the same problem is hold. A register placed in the tile beside an EBR reaches its address or enable input in under 0.1 ns of routing, and on every seed of the sixth run (``runs/2026-12-21-pnr-sixth``) a few such inputs had less hold slack than the assumed skew of the global clock network. Every such input now has a LUT in front of it, and in the release run none of them has the smallest hold slack of its clock (I/O timing budgets, Hold slack and clock skew).

Placement constraints
---------------------

The flow places one cell by region. ``flow/preplace.py``, which ``flow/pnr.sh`` passes to nextpnr with ``--pre-place``, keeps the crossing phase sample (``clocks.phase_sample``) in x = 2 to 12 and y = 84 to 93, beside the left PLL at X2/Y94, so that its route from CLKOS stays short on every seed (I/O timing budgets, Timing pair). ``flow/preplace.py`` also pins it to X12/Y92, at the edge of the region farthest from the PLL, and ``scripts/region_check.py`` runs on every seed in ``flow/pnr.sh`` and fails on a cell outside its region or off its pinned site. A region of x = 3 to 4 and y = 92 to 94 could not be legalised on two seeds of four of an earlier release attempt (commit 515a323), because the receivers of the lower left lanes fill the tiles beside the PLL. ``constraints/sl_top.lpf`` locates every pin, and the ``BEL`` attribute in ``rtl/sl_clocking.sv`` fixes the site of each PLL (clock and reset plan, PLL settings). nextpnr chooses the sites of ECLKSYNCB, CLKDIVF and the DCCAs itself, and on every seed of this run it placed the core clock's CLKDIVF at X126/Y46 on the right edge, as in the sixth run.

``flow/floorplan.py`` draws the regions of the architecture: four column bands with one wire matcher beside each EBR row, the strip matchers on the outer rows, the merge units on the middle rows, and the router copies in the regions of their loads. ``flow/pnr.sh`` does not apply it, because a trial on the netlist of the first run stayed in strict legalisation for 17 minutes (``runs/2026-12-21-pnr-second``). Its regions have not been checked for room since, and the release run meets every clock without them. A region for the merge units and for each matcher with its own EBRs is the change that would remove the split EBRs and the longest matcher and merge paths above.
