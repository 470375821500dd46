Design units
============

The trigger path is a fixed pipeline in the core clock domain. Each unit takes a crossing in, holds a fixed latency in core cycles and hands the crossing on. The types are in ``rtl/sl_pkg.sv``.

Crossing tag
------------

Every crossing-rate bus travels with a tag of three signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``strobe``
     - 1
     - first core cycle of the crossing at this stage, one cycle in three
   * - ``bank``
     - 1
     - table bank that every lookup of this crossing uses
   * - ``index``
     - 4
     - crossing number modulo 12, from the markers of the aligned hit lanes

Data is valid in the strobe cycle and is held until the next strobe. A unit samples ``bank`` and ``index`` only in the strobe cycle. A unit with latency ``L`` asserts its output strobe exactly ``L`` cycles after its input strobe, with the bank and index of that crossing. Because the core runs three cycles per crossing, a unit may spend up to three cycles on one crossing in each of its stages. A unit never looks at the crossing phase of another stage, so a unit's schedule stays valid when the units around it change their latency.

Every unit, and every tag line in ``sl_top``, delays its tag with ``sl_tag_delay``. Stage ``k`` of the line has its own strobe, ``k`` cycles after the input strobe, and holds the bank and index of its crossing from that cycle until the next crossing reaches it. A unit schedules its steps and RAM ports on these strobes and forms its RAM addresses from the bank of the stage.

Table writes
------------

The table loader drives one ``table_write_t`` per crossing and holds it for exactly three core cycles. The bus reaches every RAM through a fixed number of pipeline registers. A RAM whose kind and index match performs the write in its own write slot, the third cycle of its crossing, through port B. The three-cycle hold always contains exactly one write slot of every unit. The loader puts the shadow bank into the top address bit, so a write never reaches the bank that the crossings in flight read.

.. list-table::
   :header-rows: 1

   * - Kind
     - Index
     - RAMs written
   * - ``TABLE_WIRE``
     - ``{matcher[5:2], M3 point[1:0]}``
     - the one pattern RAM of that M3 point
   * - ``TABLE_STRIP``
     - strip matcher (0 to 7)
     - all three pattern RAMs of that matcher
   * - ``TABLE_WINDOW``
     - wire matcher (0 to 15)
     - the window RAM of that wire matcher in its merge unit

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - In
     - Out
   * - ``sl_lanes``
     - 1
     - 32 hit lanes, the command lane and 2 reserved lanes at their pins
     - 320 aligned hit bits and the lane mask with the crossing tag, the command words
   * - ``sl_router``
     - 1
     - 320 aligned hit bits
     - the channels of every matcher, three register stages
   * - ``sl_wire_matcher``
     - 16
     - 224 wire hit bits
     - one ``wire_track_t``
   * - ``sl_strip_matcher``
     - 8
     - 96 strip hit bits
     - one ``strip_track_t``
   * - ``sl_station``
     - 3 per matcher
     - the layers of one station
     - the declustered point counts of the window
   * - ``sl_best_track``
     - 1 per matcher
     - every combination with its layers and angle
     - the best combination
   * - ``sl_edge_filter``
     - 2
     - the tracks of all matchers of one kind
     - the tracks after edge-duplicate removal
   * - ``sl_strip_rank``
     - 1
     - 8 strip tracks
     - 4 strip slots
   * - ``sl_merge``
     - 4
     - 4 wire tracks, 4 strip slots
     - 2 ``partner_t`` per wire track
   * - ``sl_sort``
     - 1
     - 16 wire tracks with partners, 4 strip slots
     - 2 ``candidate_t``
   * - ``sl_output``
     - 1
     - 2 candidates, status bits
     - 3 output lanes through ODDRX2F
   * - ``sl_readout``
     - 1
     - the crossing from the deskew read, the candidates from the sort, command frames
     - 42-word events on ``ethernet_clock`` (44 words in the field image)

Lane block
----------

``sl_lanes`` holds the alignment count, the read point, the reference arrival, the measure and the preset. One ``sl_lane_side`` for each side of the die holds the receivers and deskew buffers of that side (lanes 0 to 15 and the command lane on the left, lanes 16 to 31 on the right), the scan that converts their marker positions to arrivals, their status and their share of the measure and the preset. A side takes every signal from ``sl_lanes`` into a register of its own and sends back only registers, so no path of the block crosses more than half the die in one cycle. The two sides scan in step, so their reports arrive together.

Pattern and window RAMs
-----------------------

Every pattern and window RAM is an ``sl_dpram``, which instantiates one DP16KD with the output register of both ports in use (``REGMODE_A`` and ``REGMODE_B`` set to ``OUTREG``). Read data therefore appears two cycles after its address, and the path out of the EBR starts at a register. yosys never infers the output register, so the RAM is instantiated directly in synthesis and modelled in simulation, with the tables loaded from the ``+tables`` plusarg. A write leaves the read data of its port as it was (``NORMAL`` write mode). A write on port B comes in the cycle after the last read of that port, and the output register takes that read at the clock edge of the write, so the write mode changes no result.

Latencies
---------

The middle pipeline runs from the deskew read to the output serializer. Its length sets the serializer's delay, which the serializer derives from ``MIDDLE_CYCLES`` in ``sl_top`` and the reference arrival, so a change of any stage below only needs the constant in ``sl_top`` to follow. The gather, scatter and collect stages are plain registers between units that lie far apart on the die. Each has two stages, so the placer can put one of them halfway.

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles
   * - router
     - 3
   * - wire and strip matchers
     - 14
   * - gather at the edge filters
     - 2
   * - edge filter
     - 1
   * - strip ranking (the wire tracks wait beside it)
     - 3
   * - scatter to the merge units
     - 2
   * - merge and coincidence window
     - 6 (8 in the field image)
   * - collect at the sort
     - 2
   * - sort
     - 7
   * - output frame
     - 1
   * - total (``MIDDLE_CYCLES``)
     - 41 (43 in the field image)

The lanes take ``read_lag`` bit periods (49 to 60) from the reference arrival to the deskew read. The serializer adds the rest of the 288 bit periods, which leaves 11 core cycles of pad at ``MIDDLE_CYCLES`` = 41. Nine of them are kept for the inner-station coincidence, and ``sl_top`` sets ``PAD_RESERVED`` of the serializer to 9, so a build whose pad falls below 9 cycles stops at elaboration. The candidates of a crossing leave the sort 40 cycles after the crossing leaves the deskew buffers.

In the field image the segment compare and the code limit add 2 cycles to each merge unit, so ``MIDDLE_CYCLES`` is 43 and the candidates leave the sort 42 cycles after the crossing leaves the lane block. ``sl_top`` sets ``PAD_RESERVED`` to 1 in the field image, so the same total of 72 core cycles holds. The lane block then also sends the segments of each crossing, with their masks and the ``INNER_CONTROL`` value that the crossing took, 27 cycles after the crossing leaves it (Latency of the field image in the specification).

