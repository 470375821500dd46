Sector logic specification
==========================

The sector logic receives the hit bitmaps of one endcap trigger sector on 32 lanes, finds muon tracks in them every crossing and sends the best two candidates on three output lanes. This document defines the geometry, every data format and every decision rule. The reference model in ``model/`` implements it bit for bit, and the RTL must give the same output frame for every crossing.

A crossing lasts 24.95 ns (40.08 MHz). The core clock runs at 120.24 MHz, so a crossing lasts three core cycles, and a lane bit lasts one quarter of a core cycle (480.96 Mb/s). Times in this document are given in bit periods (2.079 ns) or core cycles (8.317 ns).

Sector geometry
---------------

A crossing carries 320 hit bits. Wire layers measure the bending coordinate and strip layers the azimuthal one.

.. list-table::
   :header-rows: 1

   * - Station
     - Wire layers
     - Strip layers
     - Wire points
     - Strip points
   * - M1 (triplet)
     - 0, 1, 2
     - 0, 1
     - 96
     - 32
   * - M2 (doublet)
     - 3, 4
     - 2, 3
     - 64
     - 32
   * - M3 (doublet)
     - 5, 6
     - 4, 5
     - 64
     - 32

Each wire layer has 32 channels and each strip layer 16. Wire layer ``l`` channel ``c`` is hit bit ``32 l + c``. Strip layer ``l`` channel ``c`` is hit bit ``224 + 16 l + c``. Lane ``k`` carries hit bits ``10 k`` to ``10 k + 9``.

Representative points
~~~~~~~~~~~~~~~~~~~~~

The layers of a station are staggered, so the overlap of one channel from each layer defines a representative point with a finer pitch than a channel. In a doublet the second layer is offset by half a channel, and in the wire triplet layers 1 and 2 are offset by one third and two thirds of a channel. The hit count of a point is the number of its layers whose covering channel is hit.

.. list-table::
   :header-rows: 1

   * - Station type
     - Points
     - Hit count of point ``p``
   * - Doublet (layers A, B)
     - ``2 N``
     - ``A[p >> 1] + B[(p - 1) >> 1]``, where the B term is 0 for ``p = 0``
   * - Triplet (layers A, B, C)
     - ``3 N``
     - ``A[p / 3] + B[(p - 1) / 3] + C[(p - 2) / 3]``, integer division, where a term with a negative index is 0

``N`` is the number of channels per layer. Channel ``c`` of doublet layer B covers points ``2c + 1`` and ``2c + 2``, so the last channel of layer B reaches only point ``2N - 1``. The first layer of each station is the lower-numbered one in the table above.

Declustering
~~~~~~~~~~~~

A point survives when its count is not zero, its lower neighbour has a smaller count and its upper neighbour has a count no larger than its own::

    survives(p) = cnt[p] > 0 and cnt[p-1] < cnt[p] and cnt[p+1] <= cnt[p]

Points outside the station have a count of 0. A cluster therefore keeps one point, and of two adjacent equal points the lower index survives. Declustering is a property of the station, so every matcher gets the same result for a point that it shares with a neighbour. The router delivers the channels that a matcher needs for this, including one point beyond each edge of its M3 points and of its M1 and M2 windows.

Best points of a window
~~~~~~~~~~~~~~~~~~~~~~~

The best points of a window are the surviving points ordered by count (highest first) and then by index (lowest first). A matcher uses the first two and marks a missing one as absent.

Field model
~~~~~~~~~~~

The reference model's field model is described in the reference model document. It places the channels in space, bends the muons and generates every table from them. The RTL never sees it, because it only reads the tables.

The noise occupancy is assumed to be 0.5% per channel per crossing in normal running, 2% at high luminosity and 5% in the worst case. Channels are independent.

Wire pattern matcher
--------------------

Wire matcher ``m`` (0 to 15) owns M3 wire points ``4m`` to ``4m + 3``. Its M2 window is the 16 points from ``4m - 6`` to ``4m + 9`` and its M1 window is the 32 points from ``6m - 13`` to ``6m + 18``. The offset of a point in its window is its index minus the first index of the window. A window position outside the station holds no point. The windows are centred on the infinite-momentum projection of the matcher's M3 points, which maps M3 coordinate ``u`` to M2 coordinate ``u`` and M1 coordinate ``1.5 u``, with every coordinate counted in points of its own station.

Each surviving M3 point ``j`` (local index 0 to 3) is combined with the two best M2 points and the two best M1 points of the windows. Combination ``k = 2 i2 + i1`` uses M2 rank ``i2`` and M1 rank ``i1``, and exists when both points are present. It is looked up in the pattern RAM of point ``j`` at address ``{bank, M2 offset, M1 offset}``.

A combination matches when the pattern word is valid and the hit layers ``cnt3 + cnt2 + cnt1`` are at least 5. A matcher without a matching combination outputs a track with every field 0. Every station has at least one hit because each point has a count of at least 1. The matcher output is the matching combination with the most hit layers, then the smallest absolute angle (the absolute value of -32 is 32), then the lowest M3 point, then the lowest ``k``.

.. list-table:: Wire track
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - a combination matched
   * - point
     - 6
     - global M3 point, ``4m + j``
   * - layers
     - 3
     - hit layers, 5 to 7
   * - angle
     - 6
     - signed angle bin from the pattern word
   * - charge
     - 1
     - charge bit from the pattern word

Strip pattern matcher
---------------------

Strip matcher ``s`` (0 to 7) owns M3 strip points ``4s`` to ``4s + 3``. Its M2 window is the 8 points from ``4s - 2`` to ``4s + 5`` and its M1 window is the 16 points from ``4s - 6`` to ``4s + 9``. The strip coordinate is not bent, so the projection maps ``u`` to ``u`` in every station.

The matcher takes the two best surviving M3 points of its four, the two best M2 points and the two best M1 points. Combination ``k = 4 i3 + 2 i2 + i1`` is looked up at address ``{bank, local M3 point, M2 offset, M1 offset}``. The three RAMs of a strip matcher hold the same table and are written together, so the eight lookups can use any of their 15 read slots. A combination matches when the word is valid and the hit layers are at least 4. The output is the matching combination with the most hit layers, then the smallest absolute angle, then the lowest M3 point, then the lowest ``k``.

.. list-table:: Strip track
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - a combination matched
   * - point
     - 5
     - global M3 strip point, ``4s + j``
   * - layers
     - 3
     - hit layers, 4 to 6
   * - angle
     - 4
     - signed angle bin from the pattern word

Edge duplicates
---------------

A muon near a matcher edge can make tracks in two neighbouring matchers. For every pair of neighbours ``m`` and ``m + 1`` whose tracks are both valid and whose M3 points are at most 3 points apart, only the track with more hit layers goes on, and on equal layers the one of matcher ``m``. A removed track, like an invalid one, is an all-zero word. The comparison uses the tracks as the matchers produced them, so the pairs are independent. The same rule applies to the strip matchers.

Declustering never lets two adjacent points survive, because the upper one would need a larger count than the lower one and the lower one a count no smaller than the upper one. A distance of one point, as first planned, could therefore never remove anything. In a doublet two survivors are never closer than three points. A muon whose hits in the two M3 layers do not overlap (channel ``a`` in the first layer and ``a + 1`` in the second) leaves survivors at ``2a`` and ``2a + 3``, and the rule is set to remove that case. Two real muons three points apart at a matcher edge lose one track, as they would inside one matcher.

Strip ranking
-------------

The strip tracks that remain after edge-duplicate removal are ranked by hit layers (most first), then absolute angle (smallest first), then matcher index (lowest first). The first four are strip slots 0 to 3 and go to every merge unit. A slot without a track is empty.

Merge and coincidence window
----------------------------

Merge unit ``q`` owns wire matchers ``4q`` to ``4q + 3`` and one window RAM per wire matcher. Each valid wire track looks up every filled strip slot ``r`` at address ``{bank, half, wire angle, strip angle}``, where ``half`` is 1 when the strip track's M3 point is 16 or higher. The word is a 4-bit threshold code, and 0 means no candidate.

A wire track keeps its two best partners. Partners are strip slots with a non-zero code, ordered by code (highest first) and then by slot (lowest first). The first is partner 1 and the second partner 2. Each partner records its code and slot, and a missing partner has code 0 and slot 0.

Candidate sort
--------------

A wire track with partner 1 present is a contender. Its rank key is, in order of priority:

1. the threshold code of the partner (higher first);
2. the total hit layers, wire layers plus the partner's strip layers (more first);
3. the wire M3 point (lower first).

The first candidate is the contender with the best key using partner 1. Its strip slot is the excluded slot.

For the second candidate every other contender takes partner 1 when its slot differs from the excluded slot, otherwise partner 2 when it is present, and otherwise keeps partner 1 and is marked as sharing. A contender that is not sharing ranks above every sharing one, and within each group the key above applies to the chosen partner. The best of them is the second candidate. Without this rule two muons with distinct strip tracks can both be paired with the same strip track, and the azimuth of the second muon is lost. The exclusion keeps the strip tracks distinct only when the second contender has a partner other than the excluded slot. When the window gives its only other pairing code 0, the two candidates share a strip track. No rule depends on arrival order.

.. list-table:: Candidate
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - threshold
     - 4
     - code of the chosen partner, 0 when there is no candidate
   * - region
     - 8
     - ``{wire M3 point >> 1 (5 bits), strip matcher of the partner (3 bits)}``
   * - charge
     - 1
     - wire track charge

A missing candidate has every field 0.

Threshold codes
---------------

.. list-table::
   :header-rows: 1

   * - Code
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Threshold (GeV)
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 20
     - 22
     - 25
     - 30

A candidate with code ``t`` passes every threshold up to the one of code ``t``.

Lane frame
----------

Every lane, hit, command, reserved or output, carries 12 bits per crossing. Bits leave in the order below, ``h0`` first.

.. list-table::
   :header-rows: 1

   * - Position
     - 0 to 9
     - 10
     - 11
   * - Bit
     - ``h0`` to ``h9``
     - ``c`` (crossing marker)
     - ``p`` (parity)

The marker ``c`` is 1 on crossings whose number is a multiple of 12. The parity makes the number of ones among all 12 bits odd. An orbit of 3,564 crossings is 297 marker periods, so the marker stays regular across the orbit wrap.

Output frame
------------

The three output lanes carry 30 payload bits ``P[29:0]``. Output lane ``j`` carries ``P[10 j + i]`` as ``h_i``. The marker of an output frame is 1 when the crossing whose candidates it carries has a number that is a multiple of 12, as measured on the aligned hit lanes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``P[3:0]``
     - candidate 1 threshold
   * - ``P[11:4]``
     - candidate 1 region
   * - ``P[12]``
     - candidate 1 charge
   * - ``P[16:13]``
     - candidate 2 threshold
   * - ``P[24:17]``
     - candidate 2 region
   * - ``P[25]``
     - candidate 2 charge
   * - ``P[26]``
     - clock lost
   * - ``P[27]``
     - any lane masked
   * - ``P[29:28]``
     - spare, 0

While the clock-lost bit is set, both candidates are empty. The field image uses ``P[29:28]`` as Inner-station coincidence describes.

Table formats
-------------

Every pattern and window RAM holds two banks. The bank is the top address bit.

.. list-table::
   :header-rows: 1

   * - Table
     - Count
     - Words
     - Address
     - Word
   * - Wire pattern
     - 64 (16 matchers x 4 M3 points)
     - 1,024 x 18
     - ``{bank[9], M2 offset[8:5], M1 offset[4:0]}``
     - ``{valid[17], charge[16], angle[15:10], reserved[9:0]}``
   * - Strip pattern
     - 8 (each written to 3 RAMs)
     - 1,024 x 18
     - ``{bank[9], M3 point[8:7], M2 offset[6:4], M1 offset[3:0]}``
     - ``{valid[17], angle[16:13], reserved[12:0]}``
   * - Coincidence window
     - 16 (one per wire matcher)
     - 4,096 x 4
     - ``{bank[11], half[10], wire angle[9:4], strip angle[3:0]}``
     - ``threshold[3:0]``

Angles are two's complement. The reserved bits of the pattern words are loaded as 0 and are kept for the inner-station extrapolation.

RAM port schedule
~~~~~~~~~~~~~~~~~

Every pattern and window RAM is a true dual-port EBR on the core clock. A crossing gives it three core cycles, counted from 0 in the strobe cycle of the RAM's own stage. Port A reads in all three cycles. Port B reads in cycles 0 and 1 and owns cycle 2, the write slot. Each RAM therefore has five read slots per crossing.

.. list-table::
   :header-rows: 1

   * - RAM
     - Lookups
     - A, cycle 0
     - B, cycle 0
     - A, cycle 1
     - B, cycle 1
     - A, cycle 2
     - B, cycle 2
   * - Wire pattern, one per M3 point
     - 4 in 5 slots
     - ``k = 0``
     - ``k = 1``
     - ``k = 2``
     - ``k = 3``
     - free
     - write
   * - Strip pattern, RAM 0 of a matcher
     - 8 in 15 slots of the three RAMs
     - ``k = 0``
     - ``k = 1``
     - ``k = 6``
     - free
     - free
     - write
   * - Strip pattern, RAM 1
     -
     - ``k = 2``
     - ``k = 3``
     - ``k = 7``
     - free
     - free
     - write
   * - Strip pattern, RAM 2
     -
     - ``k = 4``
     - ``k = 5``
     - free
     - free
     - free
     - write
   * - Window, one per wire matcher
     - 4 in 5 slots
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - free
     - write

The three strip RAMs of a matcher hold the same table, so any lookup can use any of them. The write slot of a strip matcher writes all three at once.

Reads use the bank that travels with the crossing, which was the active bank when the crossing left the deskew buffers. Writes go only to the shadow bank. The two banks differ in the top address bit, so a read and a write never meet on one address, and the RAMs need no collision logic. This holds across a commit only because the loader locks the new shadow bank for 24 crossings. The last lookup of a crossing is its window lookup, 30 core cycles (10 crossings) after the crossing is read from the deskew buffers (2 read registers, 3 router, 14 matchers, 2 gather, 1 edge filter, 3 strip ranking, 2 scatter, 3 into the merge unit). The lock therefore has 14 crossings of margin. A commit takes effect at the first crossing boundary after every earlier table write has reached its RAM, and a second commit waits until the first has taken effect.

Command codewords
-----------------

The command lane carries one command per crossing in ``h0`` to ``h9``. The codewords are at least 3 bits apart (the closest pair, crossing-counter reset and soft reset, differ in 4), so a single bit error never turns one command into another. A payload that is not exactly one of the codewords below fails the code. A frame that fails parity, the marker or the code is discarded and counted.

.. list-table::
   :header-rows: 1

   * - Command
     - Codeword ``h9..h0``
   * - idle
     - ``0x000``
   * - accept
     - ``0x01F``
   * - crossing-counter reset
     - ``0x3E0``
   * - event-counter reset
     - ``0x3FF``
   * - soft reset
     - ``0x2AA``

Word alignment of the command lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every codeword has an even number of ones in ``h0`` to ``h3``. A window 4 bits late therefore always has good parity, and its marker position holds ``h2`` of the next frame, which is 1 in an accept and an event-counter reset. Two accepts exactly 12 crossings apart, which the trigger rules allow, then give that window a correct marker sequence. The command receiver therefore passes an offset, in the delay sweep and in the word alignment, only when every frame of its window is also one of the five codewords. The hit and reserved lanes do not make this check.

The true offset always passes, because every frame sent is a codeword with good parity and the marker comes every 12 crossings. No other offset can pass on any sequence of codewords, so no rule on the spacing of commands is assumed. A window ``k`` bits late reads the last ``12 - k`` bits of one frame and the first ``k`` bits of the next. The table gives, for each ``k``, the pairs of frames that read as a codeword with good parity, and why a window of 24 frames fails anyway. A star marks a frame that carries the marker (``accept*``), and a name without one is a frame without the marker. The next frame of a pair may carry the marker or not, unless a star or the text says otherwise.

.. list-table::
   :header-rows: 1

   * - ``k``
     - Pairs that read as a codeword with good parity
     - Why the window fails
   * - 2, 3, 4, 8, 9, 10
     - none
     - Its first frame fails.
   * - 1
     - idle, then idle, crossing-counter reset or soft reset (read as idle with the marker set); ``event-counter reset*``, then accept or event-counter reset
     - The 24 frames start in 24 crossings, of which 22 carry no marker. Those must all be idle, so 22 frames read with the marker set.
   * - 5
     - crossing-counter reset, then idle or crossing-counter reset (read as accept); ``accept*``, then accept or event-counter reset
     - Every frame must start in a crossing-counter reset or an ``accept*``, and the crossing after an ``accept*`` holds neither.
   * - 6
     - ``event-counter reset*``, then idle; idle, then event-counter reset; ``crossing-counter reset*``, then accept; accept, then crossing-counter reset
     - An idle must be followed by an ``event-counter reset*`` and an accept by a ``crossing-counter reset*``. Marker frames are 12 crossings apart, so no run of such frames is longer than 3.
   * - 7
     - ``crossing-counter reset*``, then idle or crossing-counter reset; accept, then accept or event-counter reset
     - Every frame must start in an accept or a ``crossing-counter reset*``, and an accept followed by a ``crossing-counter reset*`` fails.
   * - 11
     - idle, event-counter reset, ``accept*``, ``crossing-counter reset*`` or ``soft reset*``, then an event-counter reset without the marker (read as event-counter reset with the marker set); accept, crossing-counter reset or soft reset, then ``idle*``
     - Every frame must end in an event-counter reset or an ``idle*``, so at least 22 frames read with the marker set.

``tests/unit/lanes/command_offsets.py`` searches every sequence of codewords at all 12 marker phases and finds no false offset that passes, also when any one frame of the window reads wrongly. A bit error therefore never makes a false offset pass. It fails the true offset for its window, as on a hit lane, so that delay position fails in the sweep, or the word alignment restarts the sweep.

Lane training and masking
-------------------------

A lane is trained in three steps, all in the lane receiver.

1. Delay sweep. The DELAYF is stepped across its 128 taps in 16 positions of 8 taps. At each position the receiver checks the frames at all 12 bit offsets in parallel for 24 crossings. A position passes when at least one offset sees 24 frames with good parity and exactly one marker in every 12, and on the command lane 24 codewords as well (Word alignment of the command lane). The delay is set to the centre of the longest run of passing positions.
2. Word alignment. At the chosen delay the 12 offsets are checked again for 24 crossings. When exactly one offset passes, it is taken. When two cyclically adjacent offsets pass, the earlier one in the bit stream is taken (offsets 11 and 0 are adjacent, and 11 is the earlier), because a constant hit pattern can make the window one bit late pass both checks (the marker position then holds the parity bit, which equals the marker). Any other result restarts the sweep.
3. Deskew. The receiver waits for a marker frame, which comes within 12 crossings, and measures its arrival against the alignment count. The next marker, 12 crossings later, must give the same arrival, otherwise the sweep restarts. The arrival is then compared with the reference arrival.

A lane in use is masked at the next crossing boundary after its second frame error within 16 crossings. A frame error is a parity failure or a marker out of sequence. The frame that fails reads as zero hits, and every error is counted. A masked lane reads as zero, sets its bit in the lane mask and is retrained at once. After training it is unmasked at a crossing boundary, from the first crossing whose buffer entry it wrote after its deskew was set.

Every receiver is also retrained at each preset of the alignment count, that is after a core reset and after every switch of the core clock to holdover and back (Return from holdover). Until the retrain reaches it, a receiver cuts frames at its old word boundary, and a frame of an idle lane cut at another boundary passes parity with one hit bit set. A reserved-lane frame with hits that the receiver delivers in core cycle ``t`` is therefore counted in ``RESERVED_ACTIVITY`` in cycle ``t + 25``, unless a preset comes in one of the cycles from ``t - 7`` to ``t + 23``. For a preset in cycle ``P`` the frames delivered from ``P - 23`` to ``P + 7`` are not counted. Each reserved lane takes the preset into a register beside its pins, because the preset comes from the centre of the die, and the frame waits one cycle with it, so the count comes one cycle after the last cycle of the window.

The command lane has no such delay, because it would move the decode of every command. Instead no command frame that the receiver delivers from cycle ``P + 1`` on is decoded until the command receiver is up again after its retrain. After a switch of the core clock the hold starts earlier, in the first core cycle after the clock starts again, because the restart of CLKDIVF can move the word boundary before the preset reaches the lanes. The clocking unit sets ``switch_hold`` in the lane block while the core clock is stopped (steps 2 to 4 of a switch, clock and reset plan, Clock monitor and holdover), and the preset that follows the switch clears it, from where the hold of the preset goes on. A frame of either time is neither passed to the readout nor counted in ``COMMAND_ERRORS``, and the command lane counts as not up, so every crossing of that time counts in ``ACCEPTS_LOST``. Without the early hold, a frame cut at the old boundary after the switch could read as a codeword with good parity and the expected marker, as a crossing-counter reset and the frame after it do when cut 5 bits late (an accept, see the table of Word alignment of the command lane for ``k = 5``). A core reset also clears ``switch_hold``, because the command receiver then trains from the start. After a core reset alone the clocks keep running and the boundary stays, so the hold starts with the preset.

Recovery budget
~~~~~~~~~~~~~~~

A lane must be unmasked within 1,000 crossings of the first error that led to its mask. The budget assumes that the lane's signal is good from the moment it is masked. A step that fails restarts the sweep and the budget, and a lane whose signal stays bad stays masked and keeps retrying.

.. list-table::
   :header-rows: 1

   * - Step
     - Crossings
     - Basis
   * - Masking
     - 16
     - second error at most 15 crossings after the first, mask at the next boundary
   * - Delay reset
     - 1
     - ``LOADN`` returns the DELAYF to its initial setting, tap 0
   * - Delay sweep
     - 589
     - 16 positions of up to 3 crossings to settle, 24 of checks and 5 core cycles to decide, and 15 moves of 8 taps in 26 core cycles each (1,767 core cycles)
   * - Move to the centre
     - 124
     - at most 120 taps in 362 core cycles (121 crossings), then 3 to settle
   * - Word alignment
     - 29
     - one check of the 12 offsets, then 15 core cycles to pick one
   * - Deskew
     - 41
     - first marker within 12 crossings, second 12 crossings later, then up to 51 core cycles until the side accepts the arrival (below)
   * - Unmasking
     - 1
     - next crossing boundary
   * - Total
     - 801
     - 199 crossings (20%) under the 1,000 allowed

The DELAYF moves one tap per ``MOVE`` pulse, and the receiver gives each pulse three core cycles: one with ``MOVE`` high, one to wait and one to compare the tap count with the target (the two after the pulse are assumed enough for the DELAYF, to be checked on the device). Eight taps then take 24 cycles, and the step takes two more to start and to end. The frames of the 3 crossings after a move are not checked, because the sampling point may still be changing (assumed). When a PLL relocks, the budget starts at the relock, because the lock time of the PLL is not part of it. The command lane has the same budget, because its codeword check runs in the same 24 crossings as the other checks.

The receiver stores the arrival of the second marker frame two core cycles after it checks the frame, and the side notes it one cycle later. The side accepts the lane when two scans have found the same arrival. A scan visits each lane every 18 core cycles and writes its result 11 cycles after the visit. From the check of the frame this takes 3 cycles to note the arrival, up to 17 to the next visit, 11 to the first write, 18 to the second and 2 to the registered accept, 51 core cycles (17 crossings) in all.

The 12 offsets are checked in the same window of 24 crossings, four per core cycle, because a receiver sees 4 bits per core cycle and 3 cycles per crossing, so every offset ends one frame per crossing. A checker that steps through the offsets instead keeps the state of one offset at a time, so ``n`` such checkers need ``12 / n`` windows for one check. The check runs at each of the 16 sweep positions and once more for the word alignment, 17 times in all. Stopping at the first passing offset does not help the worst case, in which 15 positions fail, and the word alignment must see all 12 offsets to apply the rule for two adjacent ones.

.. list-table::
   :header-rows: 1

   * - Checker
     - Crossings per check
     - Added to the budget
     - Worst-case retrain
   * - 12 offsets in one window (built)
     - 24
     - 0
     - 801
   * - 4 stepping checkers
     - 72
     - 17 x 48 = 816
     - 1,617
   * - 2 stepping checkers
     - 144
     - 17 x 120 = 2,040
     - 2,841
   * - 1 stepping checker
     - 288
     - 17 x 264 = 4,488
     - 5,289

Even four stepping checkers exceed the 1,000 crossings by 617, so every receiver keeps the check of all 12 offsets in one window.

Deskew and reference arrival
----------------------------

The core keeps a free-running alignment count of core bit time modulo 144 (12 crossings). It consists of a crossing index modulo 12, which the crossing strobe advances, and the bit position within the crossing, so the count is a multiple of 12 in every strobe cycle. No crossing-counter reset touches it. The arrival of a lane is the alignment count at which the first bit of a marker frame reaches the pin, corrected for the fixed receive delay of its side. Each lane writes the word of its crossing ``n`` into entry ``n mod 12`` of its deskew buffer, where ``n mod 12`` is counted from the lane's own markers. Every receiver must have the word in its buffer no later than 30 bit periods after the first bit of the frame reaches the pin: 26 in the receiver's logic and the 4 of the IDDRX2F (``GEARING_LATENCY_BITS``).

The reference arrival ``R`` is a register in core bit time. A measure command sets it from the latest of the lanes that are up, and the host can write it. Nothing else changes it. The latest lane is the one that every other lane precedes by 0 to 71 bit periods. When no lane that is up satisfies this, the measure command leaves ``R`` and its valid bit unchanged. Every side of the die finds its own latest lane and the later of the two is checked against every lane that is up, so a measure takes at most 95 core cycles from the command to the new ``R``. A measure command in that time starts the measure again, and a write of ``R`` ends it, so the later of the two wins. A lane whose arrival ``A`` gives ``d = A - R`` (modulo 144, taken in -72 to 71) from -72 to +11 is accepted, and a lane with ``d`` from +12 to +71 stays masked and is reported as late.

The buffers are read one guard crossing after ``R``. For each crossing the read happens at the first crossing boundary that is at least 45 bit periods after ``R``, which is count ``c = 12 ceil((R + 45) / 12)`` modulo 144. The 45 bit periods are the 11 that the latest accepted lane (``d = +11``) may lag, the 30 in which its receiver writes the word, and one core cycle of margin for a right lane whose edge clock arrives late inside the window of Clocks and resets, Right-lane gearing. The crossing read carries its ``n mod 12`` from the buffers, the active bank bit and the crossing strobe into the core pipeline.

The output serializer starts the frame of crossing ``n`` exactly 288 bit periods after ``R`` of that crossing, so the latency does not depend on the phase of the reference lane. It delays the frame by whole core cycles and shifts it by ``R mod 4`` bits. The arrival refers to the pin, so the receiver removes the delay of its DELAYF setting and of its I/O cell before it reports an arrival. The output bits leave on the core's bit grid while the input phase is arbitrary, and the arrival is measured to within 0.15 bit periods (half a delay step and the rounding to eighths of a bit), so the latency from the pin of the reference lane to the output pin is 288 bit periods to within 0.65 bit periods. An arrival read relative to ``R`` carries the rounding of two lanes and lies within 1.3 bit periods of the difference of their pin arrivals.

The first crossing read after a core reset is read from entry 0 of every buffer in the first core cycle after the reset. It leaves the lane block with every lane masked and no hits, as does every crossing until the lanes are accepted again, so no hit read before the reset leaves the lane block after it. The output lanes are held low during a core reset and until the frame of the first crossing read after it is due. The serializer keeps the frames of the last 16 crossings, and a frame written before the reset is never sent after it.

Deskew buffer depth
~~~~~~~~~~~~~~~~~~~

The buffer has 12 entries, one per value of ``n mod 12``, because the marker period is 12. An entry must be written before it is read and must not be written again before it is read. The write comes 12 to 30 bit periods after the first bit of the frame reaches the pin (the frame itself takes 12), the read 45 to 56 bit periods after ``R``, and the next write to the same entry 144 bit periods after the first.

.. list-table::
   :header-rows: 1

   * - Lane
     - ``d`` (bits)
     - Written after ``R`` (bits)
     - Longest hold (bits)
     - Margin (bits)
   * - Latest accepted
     - +11
     - 23 to 41
     - 33
     - 4 before the read
   * - Four crossings early, worst bit phase
     - -59
     - -47 to -29
     - 103
     - 41 before the overwrite
   * - Earliest accepted
     - -72
     - -60 to -42
     - 116
     - 28 before the overwrite

The longest hold is 116 bit periods, during which nine more words are written, so at most 10 entries are in use at once and two are spare. The 4 bit periods before the read are the core cycle of margin for a late right edge clock, and the deskew buffer model in simulation counts every read that follows its write by less than one core cycle.

Latency budget
--------------

Candidates leave 288 bit periods (72 core cycles, 24 crossings) after the first bit of their crossing reached the pin of the latest lane. The pipeline from the deskew read to the output pin is a fixed number of core cycles. The time from the pin to the read depends on ``R``, and the serializer makes up the difference.

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles
   * - Pin to the deskew read, plus the shift of ``R mod 4`` bits
     - 12 to 14, with ``R``
   * - Deskew read registers
     - 2
   * - Router across the die
     - 3
   * - Pattern matchers: station points, declustering, selection, pattern lookups through the EBR output registers, layer count, best track
     - 14
   * - Gather at the edge filters
     - 2
   * - Edge duplicates
     - 1
   * - Strip ranking
     - 3
   * - Scatter to the merge units
     - 2
   * - Window lookups through the EBR output registers, two best partners
     - 6
   * - Collect at the sort
     - 2
   * - Sort tree with the strip exclusion
     - 7
   * - Framing
     - 1
   * - Serializer and ODDRX2F
     - 4
   * - Phase delay in the serializer
     - 1 to 3, with ``R``
   * - Pad
     - 10
   * - Total
     - 72

The first row and the phase delay always add up to 15 cycles, which cover the 30 bit periods of the receiver, the core cycle of margin and the deskew buffer with its guard crossing. The twelve fixed rows add up to 47 cycles. With the pad, 15 + 47 + 10 = 72. The receiver's own delay does not enter the total, because the read point is fixed by ``R`` alone. The RTL can move cycles between the fixed stages and the pad, provided the fixed rows and the pad add up to 57 cycles. The gather, scatter and collect rows are two registers each between units that lie far apart on the die, so their placement matters less.

Of the 10 cycles of pad, 9 are kept for the inner-station coincidence of the later field image. It checks the 16 wire tracks before the sort, because a lost threshold changes the ranking, so its cycles are taken from the pad and placed in front of the sort. The last cycle is margin for closure. A build whose pad is shorter than 9 cycles stops at elaboration. The field image takes 2 of the kept cycles and has its own pad rule (Latency of the field image). The serializer derives the pad from the largest ``read_lag`` that the lanes give (``READ_LAG_MAX``, 56 + 8 = 64 bit periods) and the length of the middle pipeline.

The read happens at count ``c``, ``D = c - R`` bit periods after ``R`` (45 to 56, adding 144 when ``c`` has wrapped). Both ``c`` and ``R - (R mod 4)`` are multiples of 4, so ``D + (R mod 4)`` is a whole number of core cycles, from 12 to 14. The serializer waits ``V = 15 - (D + (R mod 4)) / 4`` cycles (1 to 3), then the pad, and starts the frame ``R mod 4`` bits into its cycle. The total is ``D + (R mod 4) + 4 V + 4 x 57 = 60 + 228 = 288`` bit periods for every ``R`` from 0 to 143.

.. list-table::
   :header-rows: 1

   * - ``R``
     - ``R mod 4``
     - Read at count ``c``
     - ``D``
     - ``V``
     - Total in bit periods
   * - 0
     - 0
     - 48
     - 48
     - 3
     - 48 + 0 + 12 + 228 = 288
   * - 9
     - 1
     - 60
     - 51
     - 2
     - 51 + 1 + 8 + 228 = 288
   * - 10
     - 2
     - 60
     - 50
     - 2
     - 50 + 2 + 8 + 228 = 288
   * - 71
     - 3
     - 120
     - 49
     - 2
     - 49 + 3 + 8 + 228 = 288
   * - 100
     - 0
     - 12
     - 56
     - 1
     - 56 + 0 + 4 + 228 = 288
   * - 143
     - 3
     - 48
     - 49
     - 2
     - 49 + 3 + 8 + 228 = 288

``V`` depends only on ``R mod 12``. It is 3 for 0 to 3, 1 for 4 to 7 and 2 for 8 to 11.

Readout record
--------------

An accept copies crossings ``n - 1``, ``n`` and ``n + 1`` into one event of 42 words of 32 bits, sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``[31:24]`` format version 1, ``[23:16]`` flags, ``[15:0]`` length in words (42)
   * - 1
     - ``[31:8]`` event number, ``[7:0]`` 0
   * - 2
     - ``[31:20]`` accepted crossing number, ``[19:0]`` 0
   * - 3 to 15
     - crossing ``n - 1``
   * - 16 to 28
     - crossing ``n``
   * - 29 to 41
     - crossing ``n + 1``

.. list-table:: Crossing block (13 words)
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``[31:20]`` crossing number, ``[19]`` clock lost, ``[18]`` bank, ``[17:0]`` 0
   * - 1 to 10
     - hit bits, word ``1 + i`` holds hits ``32 i + 31`` to ``32 i`` (bit 0 is hit ``32 i``)
   * - 11
     - lane mask, bit ``k`` for lane ``k``
   * - 12
     - ``[28:16]`` candidate 1 as ``{charge, region, threshold}``, ``[12:0]`` candidate 2 likewise

.. list-table:: Event flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - an earlier event was dropped at the derandomizer
   * - 1
     - an accept may have been lost since the last event
   * - 2
     - crossing counter not synchronized since the last relock
   * - 3
     - the clock-lost bit of one of the three crossing blocks is set

Crossing numbers run from 0 to 3,563 and wrap. The field image sends format version 2, which adds the segment words (Inner-station coincidence).

Crossing numbers and accepts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout numbers every crossing that leaves the deskew buffers. The number has 12 bits, runs from 0 to 3,563 and wraps. When a measure or a write of ``R`` moves the read point ``k`` crossings later, the first crossing read at the new point is numbered ``k`` lower than the next number would be, so every crossing keeps its number while the counter is synchronized. A counter that is not synchronized steps by one. The read count ``c`` gives ``k`` only modulo 12, so the way round comes from an anchor, which stands for the latest hit lane. A hit lane's arrival for this rule is its measured arrival while the lane is measured and otherwise the arrival recorded with ``R`` when ``R`` was last set (Alignment count after a relock or core reset), whether the lane is accepted, held by ``LANE_FORCE_MASK``, late or not up. Every 64 core cycles the board finds the latest of these arrivals, the one that every other precedes by 0 to 71 bit periods. Between changes of ``R`` the anchor takes it while ``R`` is not valid, and otherwise where both read ``R`` the same way, that is where the anchor's ``d`` against the current ``R`` plus the distance from the anchor to the latest arrival (taken in -72 to 71) lies from -72 to 71. Otherwise, and while no hit lane's arrival is held, the anchor stays. After a core reset the anchor is the current value of ``R`` until it first takes an arrival. A measure command sets the anchor to its new ``R``, the arrival of the latest lane that is up, as it sets ``R``. Settings of ``R`` less than 31 core cycles apart form one change, and the anchor is held from the first setting until 31 core cycles after the last. With ``R1`` the value before the change and ``d1`` and ``d2`` the anchor's ``d`` against ``R`` before and after it, each taken in -72 to 71, ``R`` moves by ``d1 - d2`` bit periods and::

    k = ceil((R1 + d1 - d2 + 45) / 12) - ceil((R1 + 45) / 12)

without a modulo, so ``k`` lies from -12 to 12. A move of 133 bit periods or more can leave ``c`` where it was and still give ``k`` = 12 or -12. Hit lanes lie within four crossings of one another, so the anchor's ``d`` agrees with the ``d`` of every accepted hit lane and, where no hit lane is accepted, with that of every late one. Every crossing therefore keeps its number through any sequence of writes and measures, whether the lanes are accepted, forced, late or down, for hit lanes up to 60 bit periods apart. The one exception to that agreement is a lane that moves or comes up later than the anchor while it lies more than 71 bit periods after ``R``, which the anchor does not take. That lane reads as accepted with a ``d`` from -72 to -13 and delivers the words of a crossing 12 away, while the anchor and the numbers keep the true distance, until a setting of ``R`` lets the anchor take it. The read point moves at the earliest 16 core cycles after ``R`` is set. A command frame belongs to the crossing that leaves the deskew buffers at the first crossing boundary after the frame is decoded, which is called crossing ``m`` of that command. The command lane's cables are fixed, so this relation stays the same after a relock or a retraining, except for a command lane within 0.15 bit periods of a step of Decode timing of a command, and you find it when you calibrate the accept latency.

.. list-table::
   :header-rows: 1

   * - Command in crossing ``m``
     - Effect
   * - crossing-counter reset
     - Crossing ``m`` gets number 0. The counter counts as synchronized until the next relock or core reset.
   * - event-counter reset
     - The next accept gets event number 0.
   * - accept
     - Takes the next event number and copies crossings ``n - 1``, ``n`` and ``n + 1``, with ``n = m - L``.
   * - any frame that is discarded, and every crossing while the command lane is not up
     - Counts in ``ACCEPTS_LOST`` and sets flag 1 of the next event that is stored.

Every accept takes an event number, also when its event is dropped. An event is dropped when sending is off or the derandomizer is full, and flag 0 is then set on the next event that is stored. Flag 2 is set when the counter was not synchronized at the decode of the accept.

A discarded frame, or a core cycle in which the command lane is not up, counts for the crossing at the next crossing boundary, and each crossing counts at most once in ``ACCEPTS_LOST``. The command lane is not up while it trains after configuration, so the first event after bring-up has flag 1 set.

The copy of an event starts at the crossing boundary of crossing ``m`` and runs for 11 core cycles. An accept whose crossing boundary comes while the previous copy still runs is dropped, which happens only when two accepts are less than 4 crossings apart. A second accept decoded before the crossing boundary of the first is dropped too. Both count in ``EVENTS_DROPPED`` and set flag 0 like any other drop. The event is stored when its copy is complete, 14 core cycles after the crossing boundary. It takes one of the 32 places of the derandomizer from the start of its copy until the Ethernet side releases it.

A core reset sets the crossing counter, the event number, ``EVENTS_DROPPED`` and ``ACCEPTS_LOST`` to 0 and clears the synchronized flag, so the first crossing after the reset gets number 0. An accept that is decoded but not yet copied, and a copy that is not complete, are abandoned. Commands that arrive during the reset are not decoded, so the first event stored after a core reset has flag 1 set, and also flag 0 when an accept or a copy was abandoned. A command frame in the first cycle after the reset is decoded.

Decode timing of a command
~~~~~~~~~~~~~~~~~~~~~~~~~~

The command lane has the receiver of a hit lane but no deskew buffer. The receiver delivers a word in the core cycle that its sampled bit position gives, and that position moves with the delay setting that the training chooses, so the lane block times every word from the recorded arrival ``A`` instead. The word of buffer index ``i`` (the marker frame has index 0) is decoded for the crossing boundary of count crossing ``i + ceil((A + 22) / 12)``, and a word that the receiver delivers one crossing before that boundary waits for it in one register. The readout starts the copy of an accept at that boundary, which comes two core cycles after the buffers of that crossing are read. A command frame therefore acts on the first crossing whose deskew read comes at least 22 bit periods after ``A``, counted in core bit time. The 22 bit periods are a property of the RTL. The receiver must deliver every word by then, which an assertion in the lane block checks in every simulation, and the readout comparison of the top-level testbench checks the crossing in every case with events. Until ``A`` is first recorded (``COMMAND_ARRIVAL[31]`` 0), a word is decoded when the receiver delivers it.

Crossing ``m`` of a command frame follows from the arrival ``A`` of the command lane (``COMMAND_ARRIVAL``) and the reference arrival ``R``. Take ``d`` as the distance in bit periods from ``R`` to the pin arrival of the command lane, and ``D = c - R`` as the read offset of Deskew and reference arrival (45 to 56). ``d`` equals ``A - R`` modulo 144, taken in -72 to 71, only while the command lane reaches the pin from 72 bit periods before ``R`` to 71 after it. A write of ``R`` that puts the command lane further from ``R`` gives an ``m`` 12 crossings away from the value that ``A - R`` modulo 144 gives, earlier when the lane lies before ``R``. For the command frame that is sent with the hit frames of crossing ``j``, crossing ``m`` is

``m = j + ceil((d + 22 - D) / 12)``

so ``m - j = k`` for every ``d`` from ``12 k + D - 33`` to ``12 k + D - 22``. The same value is ``ceil((R + d + 22) / 12) - ceil((R + 45) / 12)``, which shows the two steps. At a fixed ``R``, ``m`` moves one crossing later each time ``A`` passes from 2 to 3 modulo 12, because the frame then misses the read that it used to make. At a fixed ``A``, ``m`` moves one crossing earlier each time the read count ``c`` moves to the next boundary, which happens as ``R`` passes from 3 to 4 modulo 12.

.. list-table:: ``m - j`` by ``d``, continuing in steps of 12 up to ``d = 71``
   :header-rows: 1

   * - ``m - j``
     - ``d`` with ``D = 45``
     - ``d`` with ``D = 48``
     - ``d`` with ``D = 56``
   * - -8
     - none
     - -72 to -70
     - -72 to -62
   * - -7
     - -72 to -61
     - -69 to -58
     - -61 to -50
   * - -6
     - -60 to -49
     - -57 to -46
     - -49 to -38
   * - -5
     - -48 to -37
     - -45 to -34
     - -37 to -26
   * - -4
     - -36 to -25
     - -33 to -22
     - -25 to -14
   * - -3
     - -24 to -13
     - -21 to -10
     - -13 to -2
   * - -2
     - -12 to -1
     - -9 to 2
     - -1 to 10
   * - -1
     - 0 to 11
     - 3 to 14
     - 11 to 22
   * - 0
     - 12 to 23
     - 15 to 26
     - 23 to 34

A measure that changes ``A`` changes ``m - j`` for the frames that follow. Where it drops by one, two command frames act on the same crossing and a second accept is dropped (Crossing numbers and accepts), and where it rises by one, one crossing gets no command frame.

The steps are exact in the arrivals that the board reports. An arrival is the pin time rounded to the bit grid to within 0.15 bit periods, so a command lane whose first bit reaches the pin within 0.15 bit periods of a half bit at a step can report either value after a retrain or a relock, and its ``m`` then differs by one crossing between trainings. Read ``COMMAND_ARRIVAL`` and ``REFERENCE_ARRIVAL`` after every measure and take ``m`` from them rather than from an earlier calibration.

Readout buffer
~~~~~~~~~~~~~~

An accept in the command frame of crossing ``m`` refers to crossing ``n = m - L``, where ``L`` is the programmed accept latency. The accept latency lies between 24 and 400 crossings (assumed). Every crossing is kept in a circular buffer of 512 entries. An entry holds 392 bits (320 hits, the 32-bit lane mask, two 13-bit candidates, the 12-bit crossing number, the clock-lost bit and the bank bit). It is written in two parts at the same address, because the candidates leave the sort 35 core cycles after the hits leave the deskew buffers. The 366 bits known at the deskew read fill 11 EBRs of 512 x 36, and the candidates take a twelfth.

The entry of crossing ``n - 1`` must survive until its copy is done. Counting conservatively, as if every crossing were written the moment it arrives, the entries in use at once are these.

.. list-table::
   :header-rows: 1

   * - Term
     - Crossings
   * - Largest accept latency (assumed)
     - 400
   * - Crossing ``n - 1``, one older than the accepted crossing
     - 1
   * - Decoding the accept
     - 1
   * - Copying the event into the derandomizer
     - 4
   * - Entry written during the copy
     - 1
   * - Entries needed
     - 407
   * - Buffer depth
     - 512
   * - Spare
     - 105

The buffer therefore serves accept latencies up to 505 crossings. The record of crossing ``n + 1`` is complete 43 core cycles after crossing ``n`` leaves the deskew buffers (3 for the next crossing and 40 to the sort output), so accept latencies down to 15 crossings also work. The candidates are written at the entry of their crossing a fixed number of core cycles after the deskew read, so they stay at the right entry across a core reset. A crossing that is in the trigger pipeline when a core reset begins loses its sort result, and its candidates read as 0 in the readout. The candidates of a crossing with the clock-lost bit set also read as 0, as in the output frame.

Derandomizer
~~~~~~~~~~~~

The derandomizer is sized for these trigger rules, which are assumed:

1. Two accepts are at least 4 crossings apart.
2. Accepts pass a leaky bucket of 8 that drains one accept every 400 crossings. At most 8 accepts come in a burst, and the long-term rate is at most 100.2 kHz.

An event takes 234 byte times on the link (see below), 1.872 µs or 75 crossings. The readout has priority over register responses at frame boundaries, so an event waits at most for one register response frame already on the wire. That frame takes 1,538 byte times, 12.304 µs or 493 crossings. During the wait at most 9 accepts arrive, 8 from the bucket and one more after 400 crossings. They then drain at one per 75 crossings, which is faster than the bucket refills. The derandomizer needs 9 events and holds 32, which leaves 23 spare.

The copy of an event must finish within the 4-crossing accept spacing, so the copy writes at least 4 words per core cycle (42 words in 11 cycles, under the 12 of 4 crossings). Four EBRs give that width. Each holds one byte of every word. It is written 36 bits wide on the core clock, with that byte of the four words of a copy step, and read 9 bits wide on the Ethernet transmit clock, so a read takes one word from the four EBRs together. An event has a place of 16 rows of four words, of which its 42 words use 11, and the 32 places fill the 2,048 bytes of each EBR. With the buffer, the readout uses all 16 of its EBRs. The derandomizer is written on the core clock and read on the Ethernet transmit clock. Its write and read pointers are set only at configuration and survive every reset, so the two sides always agree. A copy that a core reset cuts short is abandoned, because the write pointer moves only when an event is complete, and an event whose packet a reset of the Ethernet domain cuts short is sent again in full. An event that finds the derandomizer full is dropped, counted and flagged in the next event, and the trigger never waits for the readout.

Ethernet bandwidth
~~~~~~~~~~~~~~~~~~

Each event goes in one UDP packet whose payload is the 168-byte record.

.. list-table::
   :header-rows: 1

   * - Part
     - Byte times
   * - Event record
     - 168
   * - UDP header
     - 8
   * - IPv4 header
     - 20
   * - Ethernet header and frame check sequence
     - 18
   * - Preamble, start delimiter and inter-frame gap
     - 20
   * - Total per event
     - 234

At 100 kHz the events take 234 x 8 x 100,000 = 187.2 Mb/s, 18.7% of the link. Register traffic is assumed to take at most 100 Mb/s in each direction. The transmit side then carries at most 287.2 Mb/s (28.7%) and the receive side 100 Mb/s. A full table bank is 69,632 words (32,768 wire, 4,096 strip and 32,768 window). At 100 Mb/s and 8 bytes per word (assumed) it loads in about 45 ms, and the write slot alone would allow one word per crossing (1.74 ms). Each table word is one transfer over the core register bus, whose handshake across the clock domains and wait for the write slot take about 250 ns (10 crossings) per word, so the board itself needs about 17.5 ms for a bank and the network stays the limit.

Register protocol
-----------------

You reach the registers and the tables through UDP requests. Each request carries a sequence number and a list of register transfers, and the board answers with one response that carries the same number and the result of every transfer. The packet formats are in the interface document. The rules below protect the board from lost, repeated and delayed packets, which UDP does not prevent.

.. list-table::
   :header-rows: 1

   * - Request
     - Executed
     - Response
   * - Number newer than the last executed number
     - yes, and its number becomes the last executed number
     - its own, which is also kept as the cached response
   * - Number and host tag equal to those of the last executed request
     - no
     - the cached response again
   * - Any other number that is not newer, or the last executed number with another host tag
     - never
     - a stale status with the last executed number
   * - Query, or a request of reads only
     - reads only, nothing changes
     - the last executed number and the read results

Numbers are 32 bits wide and are compared as serial numbers. With ``N``-bit numbers, ``s`` is newer than the last executed number ``S`` when ``(s - S) mod 2^N`` lies between 1 and ``2^(N-1) - 1``, and older when it is any other non-zero value. The numbers can therefore wrap without locking the host out. Until the first request after configuration has been executed there is no last executed number, and the first request is executed whatever its number. The last executed number and the cached response survive a reset of every clock domain and are cleared only at configuration.

The query is exempt from the sequence rule. It has no side effect and is answered at any time, also while the core is in reset. A host that starts, or restarts after a crash, sends the query first and numbers its next request one higher than the number returned. A host that skips the query and gets a stale status can continue in the same way from the number in that response, provided no other host writes to the board. A request of reads only is exempt from the sequence rule like the query, because no register changes when it is read. A request or response must arrive within 2^31 - 1 executed requests after the response that gave its host its number, or never, because a request that outlives 2^(N-1) + 1 executions can look newer and run again, and with two hosts a response that outlives 2^(N-1) - 1 can be taken for a later request with the same number.

Answers to queries and requests of reads only are built in a second buffer, so they never change the cached response. Requests are handled one at a time in the order they arrive. A request is classified only after the previous response has left the transmitter, so a repeat that arrives while its request is still executing gets the complete cached response afterwards, and the cached response is never overwritten while it is sent. The query takes its turn like any request.

A request counts as executed from the moment it starts to execute. Its number and host tag become the last executed ones then, and its cached response is complete when its last transfer is done, also when some transfers completed with an error, which the cached response carries. A repeat of a request whose execution a reset of the Ethernet domain stopped gets an interrupted status and is not executed again. A table write in a request can wait for the shadow bank, and the response then goes out after the wait.

Each request carries a host tag that its host chooses anew at every start. Two hosts share one number space. Every request is still executed at most once, but a stale status no longer shows that a request was not executed, and the interface document gives what a host must then do.

Clock loss and holdover
-----------------------

A clock monitor in the monitor clock domain (OSCG, 38.75 MHz nominal) watches the crossing clock and the left PLL. The undivided 40.08 MHz clock is not sampled directly, because a monitor clock near 40 MHz would alias it and could see a running clock as stopped. The figures below are assumed.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Basis
   * - Stop
     - The crossing clock divided by 16 is sampled in the monitor clock domain. No rising edge for 64 monitor cycles is a loss.
     - A period of the divided clock is 399 ns, at most 18 monitor cycles with the oscillator 15% fast.
   * - Frequency
     - A window of 1,024 monitor cycles must hold 50 to 85 rising edges of the divided clock.
     - Nominal 66.2 edges. The oscillator is known only to 15%, so the window catches a clock that is grossly off, not a small drift.
   * - Left PLL
     - Its lock output low is a loss.
     -
   * - Return
     - The clocks switch back after 16 consecutive good windows with the left PLL locked throughout (423 µs at 38.75 MHz).
     - About 17,000 crossings, assumed long enough for the left PLL to settle.

Holdover
~~~~~~~~

Only a loss of the crossing clock or of the left PLL lock switches the core and the left edge clock to the holdover clock. The holdover clock is 125 MHz x 25 / 13 = 240.385 MHz, 397 ppm slower than 240.48 MHz. While it runs, the output lanes send well-formed frames at the holdover rate with the clock-lost bit set and both candidates empty, and the register bus stays reachable. Without the PHY's reference there is no holdover clock, and a loss of the crossing clock then stops the output lanes.

No other PLL moves the core to holdover. The right banks take the left edge clock through the edge-clock bridge, so there is no right PLL. A right PLL referenced to the core clock would be unlocked by every switch of the core clock, and if its unlock started holdover, each switch back would unlock it again and the board could stay in holdover although the crossing clock is good.

The clock-lost bit is attached to a crossing when it leaves the deskew buffers and travels with it to the output frame. It is set on every crossing read from the moment the monitor declares the loss until the core clock restarts on the crossing clock, a few core cycles before the preset that follows the switch back. The output stage also empties the candidates and sets the bit in every frame it builds while the loss is declared. The stop rule declares the loss 67 to 68 monitor cycles after the last rising edge of the divided clock, 64 cycles of the rule and 3 to 4 cycles of the synchronizer, the edge detect and the switch register. That edge comes 0 to 399 ns before the stop, so while the left PLL stays locked the loss is declared 1.33 to 1.75 µs after the stop at 38.75 MHz (67 x 25.8 ns - 399 ns to 68 x 25.8 ns), and 1.10 to 2.06 µs over the oscillator's tolerance of 15%. The core clock then stops for the switch. The clock-lost bit and the empty candidates start with the first frame that the output stage builds after the core clock restarts on the holdover clock, from the third core cycle on, because the holdover state passes a two-flop synchronizer. The frames of the last 3 or 4 crossings before the core clock stopped wait in the output pad and leave after the restart without them.

Return from holdover
~~~~~~~~~~~~~~~~~~~~

When the return condition holds, the board recovers in this order.

1. The core and left edge clocks switch back glitch-free, and the CLKDIVF phase and the crossing strobe are set from the crossing clock.
2. Every lane, the command and reserved lanes included, is retrained, because the restart of CLKDIVF can move the word boundary. The retrain starts with the preset of step 3, which reaches the lanes about 8 core cycles after the clocks switch.
3. The alignment count is preset as described below, and only then is the deskew of the hit lanes set.
4. From the first crossing boundary after the preset, crossings leave the deskew buffers without the clock-lost bit. Each hit lane adds its hits once it is unmasked, and lanes still in training read as zero and set the any-lane-masked bit. The output marker comes from the crossing index of the aligned hit lanes.
5. The crossing counter stays marked unsynchronized (``STATUS`` bit 2 reads 0 and event flag 2 is set) until the next crossing-counter reset. Nothing else waits for that reset.

Alignment count after a relock or core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Relock restores the phase within a crossing but not the crossing index of the alignment count. A loss of 126 µs on the holdover clock, for example, leaves the count 126 µs x 397 ppm = 50 ns, or 2 crossings, behind. Without a correction every lane would then look two crossings early and the candidates would leave after 26 crossings. A core reset can leave any offset.

Whenever ``R`` is set, by the measure command or by the host, the marker arrival of the command lane and of every hit lane that is up is recorded with it. After a switch back or a core reset, the alignment count is preset before the deskew of any hit lane is set. The preset uses the first lane with a recorded arrival whose marker arrival is measured again, the command lane first on a tie and then the lowest lane number. Each side of the die measures its lanes in turn in a scan of 18 core cycles, and lanes measured in the same scan tie. While the preset is pending every lane with a recorded arrival is measured, and no hit lane is accepted until the preset is done and the lane has been measured again. The crossing index of the count is moved by the whole number of crossings nearest to the difference between the new and the recorded arrival. The bit position within the crossing is left alone. Every lane then gives the same correction, because the cables have not changed, so the preset still works while the command lane is masked. After a core reset the lanes in the core clock domain are retrained, and every lane is measured again after the preset.

Boot flash
----------

The configuration flash is a 128 Mbit Quad-SPI device with 24-bit addresses (assumed). It holds the field image at address 0 and the golden image in the top quarter. The flash's block protection is set over the top quarter when the board is first programmed through JTAG, and it keeps the golden image from being written. Both images are built from the same sources with a build option.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Size
     - Contents
   * - ``0x000000`` to ``0x3FFFFF``
     - 4 MiB
     - field image
   * - ``0x400000`` to ``0xBFFFFF``
     - 8 MiB
     - unused, erased
   * - ``0xC00000`` to ``0xFFFEFF``
     - 4 MiB less 256 bytes
     - golden image
   * - ``0xFFFF00`` to ``0xFFFFFF``
     - 256 bytes
     - jump command to ``0xC00000``

At power-up the device loads the image at address 0. When that image fails to configure (no preamble, a CRC error or a wrong device ID), the configuration engine reads the jump command at the end of the flash and loads the golden image. This fallback happens inside the device, so it cannot be simulated. You must check it on the board by loading a field image with a corrupted frame.

The ECP5 fabric cannot start a reconfiguration itself. The board is assumed to connect the output ``reconfigure_n`` to ``PROGRAMN``, and a write of the key to ``REBOOT`` pulls it low, which loads the image at address 0 as at power-up. The golden image is not placed at address 0, because it would then need that connection to load the field image, and it would load a failing field image again and again. The jump command, not a multi-boot address in either image, selects the fallback.

An uncompressed LFE5U-85F bitstream from ``ecppack`` is 1,927,725 bytes, and every EBR with initial contents adds 2,318 bytes. An image is therefore at most 1,927,725 + 208 x 2,318 = 2,409,869 bytes, and each slot keeps more than 1.7 MB spare.

The flash controller runs on the monitor clock and drives the flash clock through ``USRMCLK``. Over the register bus it erases, programs and reads the flash. It runs SPI mode 0 at half the monitor clock (19.4 MHz nominal, 22.3 MHz with the oscillator 15% fast) and uses write enable (06), read status register 1 (05), 64 KiB block erase (D8), quad input page program (32) and quad output fast read (6B, 8 dummy clocks). Command and address go on IO0, and IO2 and IO3 are driven high outside the quad phases. The pins are released from the first dummy clock of a read until two monitor cycles after the select rises. Data is sampled one whole flash clock after the flash drives it. With a half period of 22.4 ns, an output skew under 10 ns and a flash output delay under 7 ns (all assumed), both directions keep more than 10 ns of margin. The quad-enable bit and the block protection of the top quarter are set in the flash's status registers when the board is first programmed through JTAG (assumed), because the controller never writes a status register.

The jump command is the short bitstream that Project Trellis writes for a golden image: 16 bytes of 0xFF, the preamble FF FF BD B3, 4 bytes of 0xFF, 22 00 00 00 00 00 00 00, the jump 7E 00 00 00, the SPI read opcode 03 with the address C0 00 00, and 18 bytes of 0xFF. The rest of its page is erased. ``scripts/flash_image.py assemble`` writes the flash file from the two images, and ``check`` unpacks both images with ``ecpunpack`` and reads the addresses back.

.. list-table::
   :header-rows: 1

   * - Operation
     - Unit
     - Typical time (assumed)
     - Longest time (assumed)
   * - Erase
     - 64 KiB block
     - 0.15 s
     - 2 s
   * - Program
     - 256-byte page
     - 0.7 ms
     - 3 ms
   * - Read
     - any length
     -
     -

The controller polls the flash's busy bit, so these times only serve planning. It accepts erase and program only inside the field slot (``0x000000`` to ``0x3FFFFF``) and refuses any other address with an error, and it never writes the flash's status register, so the golden slot stays protected. A field image of 2,409,869 bytes needs 37 block erases and 9,414 page programs, about 12 s typical and 102 s at most.

To update the field image you erase its slot, program it, read it back and compare, and then write the key to ``REBOOT``, power-cycle the board or reload it through JTAG. The update does not disturb the running image, because the device keeps its configuration in SRAM. A power loss during the update leaves a field image that fails, and the board then boots the golden image.

Inner-station coincidence
-------------------------

The field image of release 2.0 checks every wire track against the segments of an inner station in front of the toroid. The two reserved lanes carry up to one segment each per crossing. A wire track keeps its window codes only when a segment of its own crossing falls inside the track's segment window, and otherwise every code above the fallback code drops to the fallback code before the two best partners are kept, so the sort ranks what leaves the board. Only the field image has the check. The golden image in the protected flash slot stays release 1.x, with the pad, the reserved lanes and the formats of the sections above. The interface document gives the registers and the table address space of the check.

Segment word
~~~~~~~~~~~~

A segment lane uses the lane frame of a hit lane, and its ten payload bits hold one segment word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Word with a segment (``h9`` = 1)
     - Word without a segment (``h9`` = 0)
   * - ``h9``
     - valid
     - valid
   * - ``h8`` to ``h3``
     - position, 0 to 63, unsigned
     - crossing number bits 8 to 3
   * - ``h2`` to ``h0``
     - angle, -4 to +3, two's complement
     - crossing number bits 2 to 0

A word with the valid bit at 0 holds no segment, whatever its other bits. The sender puts the low 9 bits of the crossing number into such a word, which lets the receiver find a lane that delivers the words of another crossing (Crossing number on a segment lane). A frame that fails parity or the marker reads as zero, so its valid bit is 0 and it never makes a segment. The position and the angle take 9 bits together because a window entry holds a low and a high edge of each, 18 bits, which is the width of one EBR port.

Position ``p`` is the part of the inner station that the infinite-momentum line of M3 wire coordinate ``p`` to ``p + 1`` crosses, so the inner station has the pitch of an M3 wire point seen from the interaction point and 64 positions across the sector. The angle is the direction of the segment minus the direction to the interaction point, in bins of the sender, limited to -4 and +3. The relation between a muon and its segment belongs to the field model of the reference model document, whose inner-station figures are assumed. The RTL only compares words with the window table.

Segment window
~~~~~~~~~~~~~~

Merge unit ``q`` holds one segment window table of 2,048 words of 18 bits in two EBRs of 2,048 x 9, which give bits 17 to 9 and 8 to 0 of a word at the same address. The address is ``{bank[10], local M3 point[9:6], wire angle[5:0]}``, where the local M3 point is the wire track's point minus ``16 q`` and the wire angle is that of the track. The port schedule is that of a window RAM (RAM port schedule), with wire track ``i`` of the unit in the slot of strip slot ``i``, and the lookup reads the bank that travels with the crossing.

.. list-table:: Segment window entry
   :header-rows: 1

   * - Bits
     - Field
   * - ``[17:12]``
     - position low
   * - ``[11:6]``
     - position high
   * - ``[5:3]``
     - angle low, two's complement
   * - ``[2:0]``
     - angle high, two's complement

A segment confirms a wire track when its valid bit is 1 and both of these hold, every edge included:

- position low ≤ position ≤ position high,
- angle low ≤ angle ≤ angle high.

An entry with position low above position high, or angle low above angle high, confirms no segment. The model writes ``0x3F01C`` (63, 0, +3, -4) for every cell that no muon reaches. Note that the all-zero entry is the window of position 0 and angle 0, not an empty one. The segment window EBRs have no defined content at configuration.

Check and fallback threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check runs in each merge unit for each valid wire track, after its four window lookups of Merge and coincidence window and before its two best partners are kept. The track is confirmed when either segment of its crossing confirms it. When the check is active and the track is not confirmed, each of its four codes ``c`` becomes ``min(c, F)``, where ``F`` is the fallback code in ``INNER_CONTROL[7:4]``. The partners are then chosen from these codes with the rule of Merge and coincidence window, so partner 1 can move to a lower slot when two codes become equal, and a code that becomes 0 is no partner.

The configuration value of ``F`` is 0, so a track that no segment confirms gives no candidate, and every threshold keeps its code only with a segment inside its window, as the requirements ask. You can raise ``F``. Codes up to a raised ``F`` then leave the board without a segment, which departs from that rule for those codes. With ``F`` at 6 (8 GeV) only the thresholds of 10 GeV and above need a segment, and with ``F`` at 15 the check changes nothing. The reference model document gives the efficiency and fake rate for ``F`` of 0 and 6.

The check is active for a crossing when ``INNER_CONTROL[0]`` is 1 and no segment lane that is masked for that crossing has its bit in ``INNER_CONTROL[9:8]`` set. A masked segment lane whose bit is 0 carries no segment. The value of ``INNER_CONTROL`` is taken when the crossing leaves the lane block, two core cycles after its deskew read, and travels with it like the bank bit, so a write never changes the check of a crossing in flight. ``INNER_CONTROL`` survives every core reset, a soft reset from the command lane included, and is set only at configuration, to ``0x0300`` (check off, ``F`` = 0, both lane bits 1). The check stays off until you have loaded and committed the segment window tables and set ``INNER_CONTROL[0]``, because the segment window EBRs hold no defined windows before that.

.. list-table:: Segment lanes masked for a crossing
   :header-rows: 1

   * - Lane 0
     - Lane 1
     - ``INNER_CONTROL[8]``, ``[9]``
     - Check
   * - up
     - up
     - any
     - active, with both segments
   * - masked
     - up
     - 1, any
     - off, every code kept
   * - masked
     - up
     - 0, any
     - active, with the segment of lane 1 only
   * - up
     - masked
     - any, 1
     - off, every code kept
   * - up
     - masked
     - any, 0
     - active, with the segment of lane 0 only
   * - masked
     - masked
     - 1 in either
     - off, every code kept
   * - masked
     - masked
     - 0 in both
     - active without a segment, so every code above ``F`` drops to ``F``

A segment lane is masked for crossing ``n`` when any of these holds:

- it is masked at its own read of crossing ``n``, because it trains, retrains or is late,
- ``SEGMENT_FORCE_MASK`` holds it when crossing ``n`` leaves the lane block,
- its frame of crossing ``n`` fails parity or the marker,
- its word of crossing ``n`` fails the crossing-number compare.

``SEGMENT_FORCE_MASK`` is sampled with ``INNER_CONTROL`` and travels with the crossing, so a write never changes the check of a crossing in flight, and it survives every core reset like ``INNER_CONTROL``. A single failed frame masks its lane for that crossing only. The frame is still counted in ``SEGMENT_ERRORS`` and in the second-error rule of Lane training and masking, so the lane as a whole is masked only at its second error within 16 crossings. The configuration value of both lane bits is 1, so a segment lane that is down, or a lost segment frame, turns the check off for the crossing instead of lowering thresholds. With both bits at 0 a dead segment lane lowers the thresholds of the tracks that only its segments would confirm, for as long as it stays down. Either way ``P[28]`` and the readout mark the crossing.

Segment lanes
~~~~~~~~~~~~~

Reserved lane 0 enters on the left banks and reserved lane 1 on the right banks. Each segment lane is trained, aligned, masked, retrained and counted exactly like a hit lane (Lane training and masking), within the same recovery budget (Recovery budget), and every preset of the alignment count retrains it. Segment lanes take no part in the measure of ``R``, in the choice of the lane for the preset of the alignment count or in ``LANE_MASK``, so the latency reference stays the latest hit lane.

The segment sender must meet two interface assumptions. The first bit of its frame of crossing ``n`` must reach the pin from 24 bit periods before to 107 bit periods after ``R``, the arrival of crossing ``n`` on the latest hit lane. The sender must also number its crossings as the readout of this board does, with the same crossing-counter reset applied to the same crossing and the same wrap after 3,563.

Each segment lane has its own arrival ``A``, measured like that of a hit lane, and its own read point. With ``d = A - R`` taken modulo 144 in -36 to 107, the lane is accepted when ``d`` lies from -24 to +107 and then has the read lag

``k = max(0, ceil((d - 11) / 12))``

from 0 to 8 crossings. Its word of crossing ``n`` is read from its deskew buffer ``j = max(k, 2)`` crossings after the hit lanes read crossing ``n`` and then delayed by ``N - j`` crossings, where ``N`` is the segment delay of Latency of the field image, so every segment of crossing ``n`` leaves the lane block ``N`` crossings and two read registers after the hit read of crossing ``n``. A lane with ``k`` of 0 or 1 is read 2 crossings after the hit read, because the number of crossing ``n`` that its word is compared with (Crossing number on a segment lane) comes from the readout one cycle after the crossing leaves the lane block and is stored in the lane only after the hit read of crossing ``n + 1``. ``SEGMENT_ARRIVAL`` still reports ``k``. The read at ``k`` of 2 or more keeps the 4 bit periods of margin of the hit read for a lane up to ``12 k + 11`` bit periods after ``R``.

The later read of the early lanes holds their words longer in the buffer, and the earliest accepted lane sets the margin (Deskew buffer depth gives the write and read times). A lane at ``d`` = -24 writes its word of crossing ``n`` from -12 to +6 bit periods after ``R`` and the word is read 24 bit periods after the hit read of crossing ``n``, from 69 to 80 bit periods after ``R``. The longest hold is 92 bit periods, so the entry is written again at least 52 bit periods after the read, and at most 8 of the 12 entries hold words at once.

The mask bit of the lane for crossing ``n`` travels with the segment word to the check, the output frame and the readout. A segment lane with ``d`` from +108 to +119, one crossing beyond its window, stays masked and is reported as late. A lane from 25 to 36 bit periods before ``R`` looks the same and is reported as late too. Whenever ``R`` changes, ``k`` is set again at the next crossing boundary.

Crossing number on a segment lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The marker period of 144 bit periods cannot tell an arrival from one 144 bit periods earlier or later. A lane that arrives from 96 to 37 bit periods before ``R`` is taken as an accepted ``d`` and reads the word of crossing ``n + 12`` as crossing ``n``, and a lane from 120 to 143 bit periods after ``R`` reads that of crossing ``n - 12``. Every other arrival beyond the window and its late ranges moves the read by a multiple of 12 crossings in the same way, and the lane would look up.

The receiver therefore compares ``h8`` to ``h0`` of every good frame whose valid bit is 0 with the low 9 bits of the number of the crossing it is read as. The number and the synchronized flag are those that the readout gives crossing ``n`` when it leaves the deskew buffers, and they travel with the crossing to the compare. Only a lane that is otherwise up for the crossing and not forced by ``SEGMENT_FORCE_MASK`` for it is compared, so a forced crossing never marks a lane late. A mismatch masks the lane for that crossing and from then on, and reports it as late in ``SEGMENT_STATUS``. The lane stays masked and late until it is retrained (after frame errors, at a preset of the alignment count or at a core reset) or ``R`` is set, by a measure command or a write, whatever its new value. Its arrival alone never shows the slip, so a lane that still delivers the words of another crossing fails the compare again at its next word without a segment. A slip of 12 crossings changes the low 9 bits of every crossing number, across the orbit wrap too, so it is found at the first word without a segment. A change of ``R`` moves the hit read, by up to 11 crossings, within 6 crossings of the change and the lane's lag at once, so in the crossings between, a word can join the entry of another crossing. Each segment lane is therefore masked, and not compared, for the 24 crossings after every change of ``R``, and a measure that gives the same ``R`` masks it for one crossing only.

The compare needs a synchronized crossing counter. From configuration, a core reset or a relock until the next crossing-counter reset, the board's numbers bear no relation to those of the sender, so nothing is compared and a slipped lane is used unnoticed. A crossing-counter reset in crossing ``m`` gives crossing ``m`` the number 0, and crossing ``m`` is the first one compared after such a period. A crossing-counter reset while the counter is already synchronized leaves the compare running, because every crossing in flight keeps the number that it took at its own deskew read. A frame that fails parity or the marker reads as zero and is not compared, so it can neither make a segment nor a false mismatch, although a word without a segment is no longer all zero.

Output frame and readout mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the field image ``P[28]`` and ``P[29]`` of the output frame mark how the crossing was checked.

.. list-table::
   :header-rows: 1

   * - Bit
     - 1 when
   * - ``P[28]``
     - either segment lane is masked for the crossing, whatever ``INNER_CONTROL`` says
   * - ``P[29]``
     - the check is active for the crossing and neither segment lane is masked for it

The golden image sends 0 in both bits, so a crossing after a fallback to the golden image reads as unchecked, like a field-image crossing with the check off. A crossing with the clock-lost bit set has ``P[28]`` at 1 and ``P[29]`` at 0.

The readout event of the field image has format version 2 and 44 words. Words 0 to 41 are those of the Readout record, with these changes.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents in format version 2
   * - 0
     - ``[31:24]`` format version 2, ``[23:16]`` flags, ``[15:0]`` length in words (44)
   * - 0 of each crossing block
     - as in version 1, and ``[17]`` segment lane 1 masked, ``[16]`` segment lane 0 masked, ``[15]`` check active, for that crossing
   * - 42
     - segment lane 0, ``[29:20]`` crossing ``n - 1``, ``[19:10]`` crossing ``n``, ``[9:0]`` crossing ``n + 1``
   * - 43
     - segment lane 1, in the same layout

A segment field holds the word that the check used, a word without a segment with its crossing number included, and 0 while its lane is masked for the crossing. A crossing that was in the trigger pipeline when a core reset began, and a crossing with the clock-lost bit set, read as 0 in both segment fields, 1 in both mask bits and 0 in the check bit, as their candidates read as 0. The event flags are those of version 1.

The readout buffer entry grows by 23 bits (two segment words, two mask bits and the check bit) to 415 bits. They take a thirteenth EBR of 512 x 36, written with the candidates. The field image writes the candidates 2 core cycles later than the golden image (Latency of the field image), so the record of crossing ``n + 1`` is complete 45 core cycles after crossing ``n`` leaves the deskew buffers, 15 crossings, still well below the smallest accept latency.

The copy still writes 4 words per core cycle, so the 44 words take 11 cycles, under the 12 of the 4-crossing accept spacing, and an event keeps its place of 16 rows in the derandomizer, of which it uses 11. Each event is one UDP packet of 176 bytes of payload (UDP length 184, IPv4 total length 204), which takes 176 + 8 + 20 + 18 + 20 = 242 byte times on the link, 1.936 µs or 78 crossings. At 100 kHz the events take 242 x 8 x 100,000 = 193.6 Mb/s, 19.4% of the link, and with 100 Mb/s of register traffic the transmit side carries 293.6 Mb/s (29.4%). The events still drain faster than the leaky bucket of the trigger rules refills, so the derandomizer needs 9 of its 32 places, as derived in Derandomizer. A full derandomizer takes 32 x 242 = 7,744 byte times (61.95 µs) to send.

Latency of the field image
~~~~~~~~~~~~~~~~~~~~~~~~~~

The segment window lookup runs beside the window lookups and adds no cycle. The compare and the limit of the codes take one core cycle each, between the capture of the codes and the choice of the two best partners, and both come from the pad.

.. list-table::
   :header-rows: 1

   * - Stage
     - Golden image (core cycles)
     - Field image (core cycles)
   * - Window lookups through the EBR output registers, two best partners
     - 6
     - 6
   * - Segment compare and code limit
     - 0
     - 2
   * - Every other fixed row of Latency budget
     - 41
     - 41
   * - Pad
     - 10
     - 8
   * - Fixed rows and pad
     - 57
     - 57

The total stays 72 core cycles, 288 bit periods, on every crossing. Of the 9 pad cycles that the golden image keeps, the field image uses 2, and the 7 others stay available for retiming the check, besides the closure cycle. The elaboration check of the pad therefore asks for at least 9 cycles in the golden image and at least 1 in the field image.

The segment delay follows the stage lengths of the RTL, because the RTL may move cycles between the fixed stages and the pad. Let ``T`` be the core cycles from the hit read of crossing ``n`` to the entry of its tracks into the merge units and ``W`` the cycles from that entry to the compare, both summed from the stage parameters of the RTL. The segments of crossing ``n`` reach the merge units ``3 N + 4`` cycles after its hit read (2 read registers in the lane block and 2 of scatter), and each merge unit holds them in one register per lane from their strobe until the compare. Segments that arrive in the compare cycle itself, at the upper end of the rule below, would replace the held segments only after the compare, so they go straight to the compare instead. The active bit, the fallback code and the masks of the crossing are read from the register one cycle later, at the code limit, when it always holds those of the crossing. The RTL must meet this rule:

``T + W - 2 ≤ 3 N + 4 ≤ T + W``, with ``N ≥ 8``

so the segments of crossing ``n`` reach the compare no later than its tracks and before the segments of crossing ``n + 1`` replace them. The lane block takes ``N = floor((T + W - 4) / 3)``, and a build with ``N`` below 8, the largest read lag, stops at elaboration, as does one with ``N`` above 15, because each segment lane keeps the crossings in flight in a ring of 16 entries. With the present stages the tracks enter the merge units 27 cycles after the hit read (2 read registers, 3 router, 14 matchers, 2 gather, 1 edge filter, 3 strip ranking, 2 scatter), and the compare takes the segments 5 cycles later, so ``T + W`` is 32 and ``N`` is 9.

.. list-table:: Segment path of crossing ``n`` with the present stages, in core cycles after its hit read
   :header-rows: 1

   * - Step
     - Cycles
   * - Read at the lane's own read point
     - ``3 max(k, 2)``
   * - Read registers
     - 2
   * - Delay
     - ``3 (9 - max(k, 2))``
   * - Leaving the lane block
     - 29
   * - Scatter to the merge units
     - 2
   * - At the merge units
     - 31
   * - Taken by the compare
     - 32

A stage that becomes 5 cycles shorter, with 5 cycles more of pad, gives ``T + W`` of 27 and ``N`` of 7, so that build stops at elaboration instead of checking crossing ``n`` with the segments of crossing ``n - 1``.

The top level times the field image from the ``out_strobe`` of the lane block, which comes two cycles after the hit read. The segment words for the readout and ``SEGMENT_COUNT`` travel from the lane block to the frame on a line of 15 registers, and the active bit and the masks of merge unit 0, with the kept and dropped counts of all four units, on a line of 9. Every merge unit takes the same segments and control for a crossing, so units 1 to 3 repeat the active bit and the masks of unit 0. In simulation ``sl_top`` requires every sort ``out_strobe`` to follow the segment strobe by 15 cycles and the ``out_strobe`` of merge unit 0 by 9.

.. list-table:: Field image timing of crossing ``n``, in core cycles after its ``out_strobe`` from the lane block
   :header-rows: 1

   * - Event
     - Cycles
   * - Tracks enter the merge units (``in_strobe``)
     - 25
   * - ``segment_strobe`` of the lane block (``3 N``)
     - 27
   * - Segments at the merge units, 4 cycles after their ``in_strobe``
     - 29
   * - Compare
     - 30
   * - Code limit
     - 31
   * - Merge ``out_strobe`` (8 cycles)
     - 33
   * - Sort ``out_strobe``, output frame input, readout candidate write, count of the check
     - 42
   * - Output frame to the serializer
     - 43

Size of the change
~~~~~~~~~~~~~~~~~~

The requirements let the change grow the existing units by at most a tenth. The architecture (Sector logic architecture, Inner-station coincidence) also gives the whole image a budget of about 5,800 LUT4 and 12 EBRs, a tenth of the first release. The field image meets that budget but not the per-unit target, because three units grow by more than a tenth. The table gives the synthesis of both images at the release 2.0 commit (``flow/synth.sh`` on the RTL of fd51a45, LUT4 as ``scripts/utilisation.py`` counts them), with the growth that was estimated from the structure of the logic before the RTL was written.

.. list-table::
   :header-rows: 1

   * - Unit
     - Golden LUT4
     - Field LUT4
     - Growth
     - Estimated growth
     - Golden EBR
     - Field EBR
   * - Lane block
     - 15,839
     - 16,451
     - +612 (+3.9%)
     - 250
     - 0
     - 0
   * - Merge and coincidence window (4)
     - 3,037
     - 3,653
     - +616 (+20.3%)
     - 880
     - 16
     - 24
   * - Control, table loader, counters, boot
     - 1,935
     - 2,139
     - +204 (+10.5%)
     - 350
     - 1
     - 1
   * - Readout and derandomizer
     - 685
     - 798
     - +113 (+16.5%)
     - 50
     - 16
     - 17
   * - Sort and output framing
     - 2,780
     - 2,776
     - -4
     - 5
     - 0
     - 0
   * - Ethernet MAC, register bus, readout packets
     - 3,951
     - 3,969
     - +18
     - 5
     - 4
     - 4
   * - Top level and glue
     - 3,222
     - 3,245
     - +23
     - 0
     - 0
     - 0
   * - Wire matchers (16)
     - 22,045
     - 22,045
     - 0
     - 0
     - 64
     - 64
   * - Strip matchers (8)
     - 4,974
     - 4,974
     - 0
     - 0
     - 24
     - 24
   * - Hit router
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Whole image
     - 58,468
     - 60,050
     - +1,582 (+2.7%)
     - about 1,540 (2.7%)
     - 125
     - 134

The whole image grows by 1,582 LUT4 (2.7%) and 9 EBRs (7.2%), within the budget of 5,794 LUT4 and 12 EBRs. Its flip-flops grow from 51,967 to 55,028, and nextpnr packs the two images into 70,270 and 72,926 TRELLIS_COMB (84.0% and 87.2% of 83,640). The merge units grow by 20.3% in LUT4 and from 16 to 24 EBRs (50%), the readout by 16.5% in LUT4 and the control unit by 10.5%, so the target of at most a tenth per existing unit is not met for these three units. A merge unit takes about 760 LUT4 on average and 4 EBRs in the golden image. Its segment window table alone takes 2 EBRs, and the addressing of that table, the compares, the code limit and the counts of the check add 154 LUT4 per unit against a tenth of about 76. Keeping the merge units within a tenth would need a compressed window in the reserved bits of the wire pattern words, carried with the wire track, which is not built. The lane block grows by 612 LUT4 against the 250 estimated, of which the lag map of the two segment lanes (16 read addresses each) takes about 100. The sort reads 4 LUT4 fewer in the field image than in the golden image.

The golden image itself maps to 58,468 LUT4 at this commit, against 57,975 at release 1.1. Its logic differs in the LUTs in front of the readout's RAM write addresses and the DELAYF controls, the two registered strobes of the readout and the registered byte compares of the RGMII receive side. The rest is the abc mapping of the merge units, which changes with the text of the module: one merge unit in the context of the whole design went from 615 to 753 LUT4.

At release 2.1 (e09ee1e) the golden image takes 58,298 LUT4 and the field image 59,965, a growth of 1,667 LUT4 (2.9%), with 125 and 134 EBRs, and nextpnr packs them into 70,100 and 72,839 TRELLIS_COMB (83.8% and 87.1%). The lane block takes 15,806 and 16,443 LUT4 there, the merge units 3,037 and 3,653, the readout 692 and 796 (+15.0%) and the control unit 1,905 and 2,098 (+10.1%), so the per-unit target is not met at release 2.1 either (runs/2026-12-23-release-2.1).

Each new or changed unit was also placed and routed alone with ``nextpnr-ecp5 --out-of-context`` at 160 MHz on three seeds.

.. list-table:: Out-of-context maximum frequency at 160 MHz (MHz)
   :header-rows: 1

   * - Unit
     - Seed 1
     - Seed 2
     - Seed 3
   * - Lane block, field image
     - 167.48
     - 171.47
     - 171.94
   * - Lane block, golden image
     - 181.32
     - 178.28
     - 160.44
   * - Merge unit, field image
     - 190.19
     - 209.03
     - 209.42
   * - Merge unit, golden image
     - 190.33
     - 193.24
     - 191.72
   * - Control, field image
     - 199.44
     - 182.75
     - 193.99
   * - Readout, field image (core clock)
     - 188.01
     - 189.79
     - 189.54

The figures come from ``make ooc`` on e09ee1e, the commit of release 2.1 (runs/2026-12-23-release-2.1), where every unit meets its target on every seed. Release 2.0 missed on the lane block, on the path from the read address register of a side through the lag map to the segment buffer (field image, 152.84 MHz on seed 3), and in the preset logic of the count (golden image, 156.20 MHz on seed 2). Each segment lane now registers the output of its lag map and reads its buffer a cycle later with its writes delayed by the same cycle, and the data registers of the preset division no longer sit in the priority chain of the preset decisions. The golden lane block passes seed 3 by 0.02 ns, on the load of the division (``preset_raw`` to ``preset_apply``).
