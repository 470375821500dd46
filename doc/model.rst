Reference model
===============

The reference model in ``model/`` is the bit-exact description of the trigger path. It takes the 320 hit bits of a crossing and gives every intermediate result, the output frame and the readout record exactly as the RTL must. It also holds the field model from which the pattern and window tables are generated, and it turns crossings into lane frames and bit streams for the testbenches. It needs Python 3.11 and numpy, and you run it from the repository root as ``python3 -m model``.

The model has two implementations of the trigger path. ``model.trigger`` handles one crossing at a time and follows the rules of the specification line by line. ``model.batch`` runs many crossings at once with numpy and is used for the physics figures. Every physics run first compares the two on random crossings and stops on a difference.

Field model
-----------

A muon is described by its charge ``q``, its transverse momentum ``pT`` (GeV) and its position at M3, ``u`` in wire points (0 to 64) and ``y`` in strip points (0 to 32). M3 is the pivot, so the infinite-momentum line maps ``u`` to ``u`` at M2 and to ``1.5 u`` M1 points at M1, and the strip coordinate to itself at every station. The track crosses every layer of a station at the same position.

In the wire coordinate the track deviates from that line by the bending

.. math::

   b_1 = K_1 f \frac{q}{p_T} + z_1 \frac{S_1}{p_T}, \qquad b_2 = K_2 f \frac{q}{p_T} + z_2 \frac{S_2}{p_T}

in M3 wire points, where ``z1`` and ``z2`` are independent standard normal numbers for multiple scattering. The M1 coordinate is ``1.5 (u + b1)`` M1 points and the M2 coordinate is ``u + b2`` M2 points. The strip coordinate is not bent. It only scatters, by ``z3 T1 g / pT`` at M1 and ``z4 T2 g / pT`` at M2.

The field strength ``f`` and the material factor ``g`` vary linearly across the sector. A uniform field would make every matcher's tables equal, and a testbench could then not see a table loaded into the wrong matcher. With the gradients, no two of the 64 wire tables or the 8 strip tables are equal.

.. list-table:: Field model constants
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BEND_M1`` (K1)
     - 14.0
     - M1 bending at nominal field, M3 wire points x GeV
   * - ``BEND_M2`` (K2)
     - 8.4
     - M2 bending at nominal field, M3 wire points x GeV
   * - ``SCATTER_WIRE_M1``, ``SCATTER_WIRE_M2`` (S1, S2)
     - 1.8, 1.2
     - wire scattering sigma, points x GeV
   * - ``SCATTER_STRIP_M1``, ``SCATTER_STRIP_M2`` (T1, T2)
     - 3.6, 0.9
     - strip scattering sigma, strip points x GeV
   * - field strength ``f``
     - ``(1 + 0.08 (u - 32) / 32) (1 + 0.05 (y - 16) / 16)``
     - 0.87 to 1.13 across the sector
   * - material factor ``g``
     - ``1 + 0.10 (y - 16) / 16``
     - 0.9 to 1.1 across the sector
   * - ``WIRE_EFFICIENCY``
     - 0.927
     - probability that a wire layer records the muon
   * - ``STRIP_EFFICIENCY``
     - 0.921
     - probability that a strip layer records the muon

The per-layer efficiencies are the measured averages quoted in "Development of a first-level muon trigger algorithm for the HL-LHC ATLAS experiment and its implementation in hardware" (master's thesis, Kyoto University, 2020), section 4.2.3.

A layer records the muon in the channel that covers its coordinate. In a doublet with coordinate ``v`` in points, the first layer has channel ``floor(v / 2)`` and the second ``floor((v - 1) / 2)``. In the wire triplet with coordinate ``w``, layer ``s`` has channel ``floor((w - s) / 3)``. A channel outside the layer gives no hit. Noise sets each of the 320 channels independently with a given occupancy.

Window margins
~~~~~~~~~~~~~~

The constants are chosen so that a 3 GeV muon of either charge stays inside the matcher windows for every M3 point of the matcher, with 3 sigma of scattering, the strongest field and the point shifts caused by a missing layer. A missing layer can move the reported point down by one point in a doublet and by two in the triplet, and a missing M3 layer can move the reported M3 point down by one.

For local M3 point 0 the M1 window starts 13 M1 points below ``1.5 u``, and two of those points may be lost to a missing layer, so ``1.5 b1`` must not fall below -11 M1 points (``b1`` of -7.33 M3 points). For local point 3, reported one point low, the M1 window ends 11.5 M1 points above the track, so ``b1`` must stay below +7.67. The M2 window gives ``|b2| < 5`` by the same count. The strip windows give ``|t2| < 1`` strip point at M2 and ``|t1| < 5`` at M1.

.. list-table:: Deviation of a 3 GeV muon at the strongest field
   :header-rows: 1

   * - Coordinate
     - Bending
     - 3 sigma scattering
     - Total
     - Limit
   * - wire M1, M3 points
     - 5.29
     - 1.80
     - 7.09
     - 7.33
   * - wire M2, M3 points
     - 3.18
     - 1.20
     - 4.38
     - 5
   * - strip M1, strip points
     - 0
     - 3.96
     - 3.96
     - 5
   * - strip M2, strip points
     - 0
     - 0.99
     - 0.99
     - 1

Table generation
----------------

``python3 -m model tables --out DIR`` generates every table in about 20 s and writes 88 files to ``DIR``. The generation is deterministic.

Pattern tables
~~~~~~~~~~~~~~

A wire pattern word is valid when some muon with ``pT`` of at least 3 GeV, of either charge, can produce that combination of M3 point, M2 offset and M1 offset. The generator walks a lattice for each matcher: 8 positions in each M3 point, 81 values of ``q/pT`` from -1/3 to 1/3, 3 field strengths across the strip coordinate, and scattering of -3 to +3 sigma in 5 steps at M1 and at M2. Each lattice track fills its all-layer combination and the seven combinations that a missing layer can produce within the 5-of-7 rule.

The angle of a valid word is the mean ``q/pT`` of the lattice tracks that reach it, weighted by a Gaussian in the scattering and by 0.079 for each missing layer. It is stored on a square-root scale, ``angle = sign(c) round(31 sqrt(3 |c|))`` with ``c`` in 1/GeV, so that a 3 GeV track gets 31 and the high thresholds still get several bins each. The charge bit is 1 when the mean is positive (a positive muon bends towards higher wire points). Invalid words and the reserved bits are 0.

A strip pattern word is valid when a track with scattering within 3 sigma at 3 GeV can produce it, with the same lattice and the six combinations of missing layers allowed by the 4-of-6 rule. Its angle is the mean M1 deviation of those tracks in strip points, rounded and limited to -8 to 7.

Window tables
~~~~~~~~~~~~~

The window tables are calibrated with single muons that pass through the track finding of a muon alone in the sector (``tables.single_muon_tracks``). The random generator is seeded, so the result does not change between runs.

1. A sample of 1,500,000 muons, uniform in ``q/pT`` between -1/2 and 1/2, gives each wire angle bin of each matcher and half a score, the mean ``|q/pT|`` of the muons that reach it.
2. For each threshold, 200,000 muons at exactly that ``pT`` set, for each matcher and half, a band of strip angles that holds all but 0.25% on each side and a score cut that passes half of the muons found at that threshold.
3. A window word gets the highest code whose score cut and strip band it passes. Cells that no muon of the first sample reached get 0.

The bands and cuts are made to narrow with rising threshold, so a cell that passes a threshold also passes every lower one.

Bank 1 is a copy of bank 0. For the two-muon testbench case, ``tables.generate(bank1="wrong_pairing")`` fills the bank 1 window instead with ``8 + strip angle`` (limited to 1 to 15) at every address. Every wire track then takes the strip track with the largest strip angle as partner 1, which is the wrong pairing for one of two muons.

Files and check
~~~~~~~~~~~~~~~

Each table is one file of hex words, one per line in address order, both banks. The word written to ``TABLE_DATA`` is the word of that line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - ``TABLE_ADDRESS`` kind and index
   * - ``wire_MM_J.hex``
     - 1,024
     - 5
     - ``TABLE_WIRE``, ``4 MM + J``
   * - ``strip_S.hex``
     - 1,024
     - 5
     - ``TABLE_STRIP``, ``S``
   * - ``window_MM.hex``
     - 4,096
     - 1
     - ``TABLE_WINDOW``, ``MM``

``python3 -m model check --tables DIR`` reads a folder back and compares every word with a fresh generation. It prints the mismatches and exits with status 1 when there is one. A missing file, a wrong line count or a word wider than the table also count as mismatches. For the tables of the two-muon case, you add ``--bank1 wrong_pairing`` to both ``tables`` and ``check``.

Physics figures
---------------

The coincidence efficiency of the layer rules alone follows from the per-layer efficiencies. The model computes it by enumerating every layer pattern, by the closed form of the thesis section above, and by sampling 1,000,000 patterns.

.. list-table:: Coincidence efficiency
   :header-rows: 1

   * - Rule
     - Analytic
     - Sampled
   * - wire, 5 of 7 with every station hit
     - 0.9818
     - 0.9819
   * - strip, 4 of 6 with every station hit
     - 0.9783
     - 0.9785

``python3 -m model physics --out FILE`` measures the turn-on of each threshold with single muons run through the batch model, and the fake rate with noise-only crossings. It writes the report to ``FILE`` and the turn-on curves to the same name with ``.csv``. ``--quick`` runs 1,000 muons per point and 20,000 noise crossings per occupancy in about 30 s. The full run takes 10,000 muons per point and 1,000,000 crossings per occupancy and took 6 minutes on one core, and about 9 minutes with the figures of the field image.

The muons are uniform in ``u`` from 2 to 62 and ``y`` from 1 to 31, where a straight track crosses every layer, with both charges and with scattering and layer efficiencies. A muon passes a threshold when the larger candidate code reaches its code. The plateau is the mean efficiency of the ``pT`` points at or above twice the threshold (38 points from 2 to 100 GeV). The 50% point is interpolated where the efficiency reaches half of the plateau of that threshold, and also half of the plateau of code 1.

.. list-table:: Single-muon turn-on (full run)
   :header-rows: 1

   * - Code
     - Threshold (GeV)
     - Plateau
     - Efficiency at threshold
     - 50% of own plateau (GeV)
     - 50% of code 1 plateau (GeV)
   * - 1
     - 3
     - 0.959
     - 0.578
     - 2.9
     - 2.9
   * - 2
     - 4
     - 0.959
     - 0.507
     - 3.9
     - 3.9
   * - 3
     - 5
     - 0.959
     - 0.527
     - 4.9
     - 4.9
   * - 4
     - 6
     - 0.957
     - 0.517
     - 5.9
     - 5.9
   * - 5
     - 7
     - 0.952
     - 0.510
     - 6.8
     - 6.9
   * - 6
     - 8
     - 0.948
     - 0.522
     - 7.7
     - 7.7
   * - 7
     - 10
     - 0.938
     - 0.536
     - 9.4
     - 9.5
   * - 8
     - 12
     - 0.922
     - 0.536
     - 11.1
     - 11.3
   * - 9
     - 14
     - 0.904
     - 0.534
     - 12.7
     - 13.1
   * - 10
     - 16
     - 0.886
     - 0.558
     - 14.1
     - 14.6
   * - 11
     - 18
     - 0.838
     - 0.523
     - 15.4
     - 16.8
   * - 12
     - 20
     - 0.819
     - 0.539
     - 16.3
     - 18.2
   * - 13
     - 22
     - 0.796
     - 0.525
     - 17.6
     - 19.9
   * - 14
     - 25
     - 0.777
     - 0.544
     - 18.8
     - 22.0
   * - 15
     - 30
     - 0.733
     - 0.576
     - 19.4
     - 24.2

The occupancies are assumed figures of 0.5% (nominal), 2% (high) and 5% (worst case) per channel per crossing. A rate in kHz is the rate per crossing times 40,080 kHz. Where no crossing passed, the table gives the 95% upper limit of 3 over the number of crossings.

.. list-table:: Fake rate of noise-only crossings (full run, 1,000,000 crossings per occupancy)
   :header-rows: 1

   * - Occupancy
     - Per crossing, 3 GeV
     - 3 GeV, kHz
     - 6 GeV, kHz
     - 10 GeV, kHz
     - 20 GeV, kHz
     - 30 GeV, kHz
   * - 0.5%
     - < 3.0e-06
     - < 0.12
     - < 0.12
     - < 0.12
     - < 0.12
     - < 0.12
   * - 2%
     - < 3.0e-06
     - < 0.12
     - < 0.12
     - < 0.12
     - < 0.12
     - < 0.12
   * - 5%
     - 9.00e-05
     - 3.61
     - 1.16
     - 0.441
     - 0.16
     - 0.12

At 5% occupancy 90 of the 1,000,000 crossings gave a candidate. The figures were made with ``python3 -m model physics --out build/model/physics.txt``.

Inner station
-------------

The field image checks each wire track against the segments of an inner station in front of the toroid (Inner-station coincidence in the specification). The model adds that station to its field model, makes segments from single muons and from noise, generates the segment window tables and runs the check bit for bit.

Segments
~~~~~~~~

The inner station sits before the field, so a muon reaches it close to the line to the interaction point, and the track then bends away from that line on the side opposite to M1 and M2. Its position in inner points (the pitch of an M3 wire point seen from the interaction point) and its angle in bins of the sender are

.. math::

   x = u + K_I f \frac{q}{p_T} + z_5 \frac{S_I}{p_T} + r_1 \sigma_x, \qquad a = K_A f \frac{q}{p_T} + z_6 \frac{S_A}{p_T} + r_2 \sigma_a

where ``z5``, ``z6``, ``r1`` and ``r2`` are independent standard normal numbers and ``f`` is the field strength of the field model. The segment word takes ``floor(x)`` as its position and ``a`` rounded and limited to -4 to +3 as its angle. A muon whose ``x`` falls outside 0 to 64 leaves no segment, and a muon that the station misses leaves none either. Every figure of this station is assumed, because the reference documents give none for it.

.. list-table:: Inner-station constants (assumed)
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BEND_INNER`` (K_I)
     - -6.0
     - position bending at nominal field, inner points x GeV
   * - ``BEND_INNER_ANGLE`` (K_A)
     - 4.0
     - angle bending at nominal field, bins x GeV
   * - ``SCATTER_INNER``, ``SCATTER_INNER_ANGLE`` (S_I, S_A)
     - 0.8, 1.0
     - scattering sigma, inner points x GeV and bins x GeV
   * - ``INNER_POSITION_SIGMA``, ``INNER_ANGLE_SIGMA``
     - 0.3, 0.4
     - resolution of the station, inner points and bins
   * - ``INNER_EFFICIENCY``
     - 0.95
     - probability that the station gives the muon's segment
   * - ``segments.NOISE_SEGMENTS``
     - 0.1
     - mean number of noise segments per crossing in the sector (4 MHz)

Noise segments come in a Poisson number per crossing, uniform over the 64 positions and 8 angles. The sender puts the segments of a crossing, from muons and from noise, in an order that does not depend on their origin and sends the first two, on lanes 0 and 1 (``segments.send``). A sender that preferred the muon's segment would do better, so this is the worst case for the muons. A lane without a segment gets the word of ``segments.idle_word(n)``, the low 9 bits of the crossing number ``n`` with the valid bit at 0, and ``send`` numbers the crossings from 0 unless you pass their numbers.

Segment window tables
~~~~~~~~~~~~~~~~~~~~~

``python3 -m model segments --out DIR`` generates the pattern and window tables, then the segment window tables, and writes ``segment_Q.hex`` for merge units 0 to 3 in about 60 s. ``--check DIR`` compares a folder with a fresh generation and exits with status 1 on a mismatch, a missing file, a wrong line count or a word wider than 18 bits.

The generator runs 400,000 muons (seed 11) through the batch model up to the wire tracks after edge-duplicate removal. The muons are uniform in ``u`` from 0 to 64 and ``y`` from 0 to 32, with scattering and layer efficiencies, and uniform in the square root of ``|q/pT|`` up to 1/3, so every wire angle bin gets about a hundred of them. Each cell of a valid track ({merge unit, local M3 point, wire angle}) takes the lowest and highest segment position and angle of its muons, without the station's inefficiency, and the position range is widened by one position on each side. A cell that no muon reaches gets the empty entry ``0x3F01C``. Bank 1 is a copy of bank 0. Of the 4,096 cells of a bank, 1,732 are reached, and their windows are 2 to 8 positions (6.0 on average) by 1 to 5 angles (3.2 on average), about 4% of the 512 segment words. The 17 windows of 2 positions lie at the sector edges, where the widening is clipped at 0 or 63.

Check
~~~~~

``trigger.process_crossing(..., inner=segments.Inner(table, segments, lane_mask, control, frame_errors, crossing_number))`` runs a crossing of the field image. The arguments are these:

- ``segments`` holds the words of lanes 0 and 1,
- bit ``k`` of ``lane_mask`` masks segment lane ``k`` (a lane that trains, retrains or is late at its own read, or that ``SEGMENT_FORCE_MASK`` held when the crossing left the deskew buffers),
- bit ``k`` of ``frame_errors`` marks a failed frame on lane ``k``, which masks the lane for the crossing,
- ``crossing_number`` is the number that the readout gives the crossing, or -1 while the counter is not synchronized, and a word without a segment that does not carry it masks its lane,
- ``control`` is a ``segments.Control`` in the layout of ``INNER_CONTROL``.

``segments.Control()`` is the configuration value ``0x0300`` with the check off, and ``segments.checking(F)`` is the check on with fallback code ``F``. ``Inner`` and ``BatchInner`` take ``checking()``, with ``F`` at 0, when you give no control. The result carries the raw window codes in ``codes`` and the check in ``check`` (active, the lane mask of the crossing, the segment words used, the tracks confirmed, the code limit of each track, the counts of ``CHECK_KEPT`` and ``CHECK_DROPPED``, and the lanes whose crossing-number compare failed), and ``P[28]`` and ``P[29]`` are set in the payload. A clock-lost crossing has the check off and both lanes masked. Without ``inner`` the result is that of the golden image. ``batch.process(..., inner=segments.BatchInner(table, segments, lane_mask, control, frame_errors, crossing_numbers))`` does the same for many crossings. ``readout.field_event`` builds the 44 words of format version 2, and its ``cut`` argument marks the crossings that a core reset cut, which read like clock-lost crossings. Every physics run compares the scalar and the batch check on 2,000 crossings with muon and noise segments, random segment-lane masks, failed frames, slipped and unsynchronized crossing numbers and five settings of the control, and stops on a difference.

Physics figures of the field image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model physics`` also runs the field image. The single muons of the turn-on run again with the check, with segments drawn from a generator of their own, so the figures without the check do not move. The noise crossings that gave a candidate are each run again with 1,000 sets of noise segments, which gives the expected fake rate with the check. The figures below have the check on with the configuration value of the fallback code (``F`` = 0) and with ``F`` raised to 6, and 0.1 noise segments per crossing.

.. list-table:: Plateau efficiency (full run)
   :header-rows: 1

   * - Threshold (GeV)
     - 3
     - 6
     - 8
     - 10
     - 12
     - 16
     - 20
     - 25
     - 30
   * - Without the check
     - 0.959
     - 0.957
     - 0.948
     - 0.938
     - 0.922
     - 0.886
     - 0.819
     - 0.777
     - 0.733
   * - With the check, ``F`` = 0
     - 0.909
     - 0.907
     - 0.898
     - 0.890
     - 0.874
     - 0.840
     - 0.776
     - 0.736
     - 0.693
   * - With the check, ``F`` = 6
     - 0.959
     - 0.957
     - 0.948
     - 0.890
     - 0.874
     - 0.840
     - 0.776
     - 0.736
     - 0.693

Every checked threshold keeps 0.946 to 0.948 of its efficiency, the station's efficiency of 0.95 and a window loss of about 0.2%. With ``F`` at 6 the thresholds up to 8 GeV are not checked and keep their efficiency exactly.

.. list-table:: Fake rate at 5% occupancy, 1,000,000 noise crossings (full run)
   :header-rows: 1

   * - Threshold (GeV)
     - 3
     - 6
     - 10
     - 20
     - 30
   * - Crossings with a candidate
     - 90
     - 29
     - 11
     - 4
     - 3
   * - Without the check, kHz
     - 3.61
     - 1.16
     - 0.441
     - 0.16
     - 0.12
   * - With the check, ``F`` = 0, kHz
     - 0.0146
     - 0.0048
     - 0.0018
     - 0.0007
     - 0.0005
   * - With the check, ``F`` = 6, kHz
     - 3.61
     - 1.16
     - 0.0018
     - 0.0007
     - 0.0005

At 0.5% and 2% no noise crossing gave a candidate, so every rate stays below 0.12 kHz. The rates with the check rest on the 90, 29, 11, 4 and 3 fake crossings that the run found, so they carry the statistical error of those counts.

Noise segments take the place of the muon's own segment and confirm fake tracks, so the check helps less as their rate grows. The scan below takes the turn-on muons from 20 GeV up and the 90 fake candidates at 5% occupancy, checked at fallback code 0. The check helps a counting selection while the efficiency ratio over the square root of the fake ratio stays above 1. It falls to 1 at about 9 noise segments per crossing (370 MHz in the sector). The share of the fakes that noise confirms saturates near 8%, because a lane carries one segment and a window covers about 4% of the segment words, so the rejection never drops below a factor of about 13. What noise costs is efficiency, which falls to 0.86 of its value without the check at one noise segment per crossing.

.. list-table:: Noise-segment scan (full run)
   :header-rows: 1

   * - Noise segments per crossing
     - 0
     - 0.1
     - 0.3
     - 1
     - 3
     - 10
     - 30
   * - Plateau efficiency ratio, 10 GeV
     - 0.950
     - 0.949
     - 0.939
     - 0.863
     - 0.592
     - 0.261
     - 0.145
   * - Share of fakes confirmed
     - 0
     - 0.0041
     - 0.0113
     - 0.0345
     - 0.0660
     - 0.0771
     - 0.0755
   * - Merit
     - none
     - 14.9
     - 8.8
     - 4.6
     - 2.3
     - 0.94
     - 0.53

The figures were made with ``python3 -m model physics --out build/physics/report.txt`` at commit d34da64. The noise-segment scan and every figure with ``F`` at 6 equal those of the run at commit 2e8b1c4.

Application interface
---------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model.geometry``
     - sizes, ``point_counts(hits, station)``, ``decluster(counts)``, ``best_points(counts, survivors, first, size)``, ``wire_windows(m)`` and ``strip_windows(s)`` giving the M2 and M1 windows as ``(first, size)`` pairs
   * - ``model.trigger``
     - ``WireTrack``, ``StripTrack``, ``Partner``, ``Candidate`` with ``pack()`` and ``unpack(word)`` in the layout of ``rtl/sl_pkg.sv``, ``Tables``, ``process_crossing(hits, tables, bank, clock_lost, lane_mask, index)``
   * - ``model.batch``
     - ``process(bits, tables, bank, detail, inner)`` on a (crossings, 320) array, split into ``front`` (up to the window lookups) and ``back``
   * - ``model.field``
     - ``Muon``, ``muon_hits(muon, rng)``, ``noise_hits(rng, occupancy)`` and batch versions
   * - ``model.tables``
     - ``generate(bank1)``, ``write(tables, folder)``, ``read(folder)``, ``check(folder, reference)``
   * - ``model.lanes``
     - ``encode_frame``, ``check_frame``, ``crossing_to_lane_frames``, ``command_frame``, ``decode_command``, ``decode_output``, ``serialize``, ``align_offsets``, ``word_offset``
   * - ``model.readout``
     - ``event(previous, result, next, crossing_numbers, hits, lane_mask, event_number, flags)``, ``to_bytes``, ``parse``, and ``field_event`` and ``parse_field`` for format version 2
   * - ``model.physics``
     - ``coincidence_passes``, ``analytic_coincidence``, ``formula_coincidence``, ``sampled_coincidence``, ``run``
   * - ``model.segments``
     - ``segment_word``, ``idle_word``, ``numbering_error``, ``window_entry``, ``confirms``, ``Control``, ``checking``, ``Inner``, ``BatchInner``, ``muon_segments``, ``send``, ``generate(table_set)``, ``write``, ``read``, ``check``
   * - ``model.vectors``
     - the testbench cases and the vector and lane frame files

``process_crossing`` returns the 16 wire tracks of the matchers and after edge-duplicate removal, the 8 strip tracks likewise, the 4 strip slots, the two partners of each wire track, the two candidates, the 30-bit payload and the 3 output frames. Angles are signed integers in the objects and two's complement in the packed words. The hits of lanes set in ``lane_mask`` are cleared before the matchers see them, as the receiver does, and ``clock_lost`` empties both candidates. The marker of the output frames is set when ``index`` (crossing number modulo 12) is 0.

``readout.event`` takes the three results and builds the 42 words. It takes the hits and lane masks from the results unless you pass them, clears masked lanes in the hits, and sets event flag 3 when a crossing of the event has the clock-lost bit.

``lanes.serialize(frames_per_crossing, skew_crossings, phase_bits)`` sends each lane ``12 skew + phase`` bit periods late, ``h0`` first, with 0 before the first frame and after the last. ``lanes.align_offsets(bitstream, crossings=24, start=0)`` returns the offsets modulo 12 at which every frame from ``start`` on has odd parity and the markers repeat exactly once every 12 frames. ``lanes.word_offset`` applies the choice of the specification to that list: one offset is taken, of two cyclically adjacent offsets the earlier one (11 before 0), and anything else gives ``None``.

Testbench vectors
-----------------

``python3 -m model vectors --case NAME [--crossings N] [--seed S] [--first N] [--tables DIR] --out FILE`` writes one crossing per line as ``key=value`` fields separated by spaces. Values are hex without ``0x`` and zero-padded to their width, except ``n``.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``n``
     - crossing number, decimal, from ``--first`` (default 0), wrapping at 3,564
   * - ``bank``
     - table bank of the crossing
   * - ``hits``
     - 320 hit bits, 80 digits
   * - ``wire``, ``wiref``
     - 16 packed wire tracks, matcher 0 first, before and after edge-duplicate removal
   * - ``strip``, ``stripf``
     - 8 packed strip tracks, likewise
   * - ``slots``
     - 4 packed strip tracks of the strip slots
   * - ``p1``, ``p2``
     - 16 packed partners 1 and 2
   * - ``c1``, ``c2``
     - packed candidates
   * - ``payload``
     - 30-bit output payload
   * - ``frames``
     - 3 output lane frames, lane 0 first, bit ``i`` at frame position ``i``

.. list-table::
   :header-rows: 1

   * - Case
     - Default crossings
     - Contents
   * - ``single``
     - 512
     - one muon per crossing, swept across the wire coordinate in steps of 1/8 point, strip coordinate spread over the sector, ``pT`` 3 to 100 GeV, with scattering and layer efficiencies
   * - ``edges``
     - 540
     - one muon per crossing at and half a point either side of every wire and strip matcher boundary, with all layers or one M3 layer missing, 6 and 30 GeV, no scattering; each gives exactly one candidate
   * - ``two``
     - 400
     - two muons in different wire and strip matchers, each pair on bank 0 and then on bank 1 with the wrong-pairing window
   * - ``noise``
     - 500
     - noise only, 5% occupancy
   * - ``mixed``
     - 1,000
     - 0 to 3 muons with 0% to 5% noise and a random bank

A case writes its tables only when it needs its own. The ``two`` case writes them to ``--tables DIR``, or else to a folder named after the output file with ``_tables`` in place of the suffix (``build/model/two.txt`` gives ``build/model/two_tables``). The other cases use the tables of ``python3 -m model tables``.

``python3 -m model lanes --vectors FILE [--command N=NAME ...] --out FILE`` writes, for each crossing of a vector file, ``n``, the 32 hit-lane frames (``lanes``, lane 0 first) and the command frame (``command``), which is idle unless ``--command`` names a command for that crossing number (``accept``, ``crossing_counter_reset``, ``event_counter_reset``, ``soft_reset``).

Limits
------

The pT resolution at the high thresholds is limited by the point pitch. A 30 GeV muon bends by only 0.7 M1 points at M1, while the M3 point alone spans 1.5 M1 points, so the thresholds above about 16 GeV turn on slowly and their plateaus drop to 0.73 at 30 GeV. The window calibration passes half of the muons found at each threshold, so the efficiency at the threshold is about half of the code 1 plateau. Measured against its own lower plateau, the 50% point of a high threshold falls well below it (19.4 GeV for 30 GeV).

The window calibration uses a fast single-muon path that takes the top surviving point of each station and the two best of the wire triplet. It is exact only for a muon alone in the sector. Every physics run compares it with the batch model on 20,000 single muons and stops on a difference.

The scattering at M1 and M2 is uncorrelated and Gaussian. There is no energy loss, no muon from outside the interaction point and no correlated noise, so the fake rates hold for uncorrelated noise only.
