Design review
=============

This table keeps every fault that has been shown in the design, with its fix and the test or run that covers it. Rows R1 to R14 are the findings of the Design review of the sector logic architecture, by finding number. Rows P1 to P6 come from the Murphi models of the register protocol and from reading the control RTL. Rows S1 to S5 are the cases of a second review of the plan, and rows F1 to F9 are faults found while the specification was written. A fault is serious when it can lose or corrupt a crossing or an event, move the latency or stop the board from triggering, and minor otherwise. Tests not yet written carry the name they will have and are marked planned. Top-level testbench cases are named by their ``+case`` name in ``tb/``. Rows T1 to T3 were found by the four-state run, the top-level testbench and place and route of the whole design. Rows C1 to C5 come from a review of two later architecture changes, the registered core reset tree and the deskew read moved one core cycle later (pad of 10 cycles), by a reviewer who read only the specification and the change. Rows L1 and L2 were found by the lanes unit testbench. Rows I1 to I5 are the findings of the review of the inner-station plan. Rows N1 to N11 come from a review of the specification of that change, by a reviewer who read only the requirements, the specification and the change. Rows G1 to G3 were found while the field image was built, tested and placed. Field testbench cases are the ``+case`` names of the field image in ``tb/`` (``--image field``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - With a marker period of 8, lane groups 4 crossings apart alias (+4 equals -4), so M3 hits of crossing ``n`` can meet M1 hits of ``n + 8`` with no error. The orbit of 3,564 crossings also breaks the marker at every wrap.
     - serious
     - Marker on crossing numbers that are multiples of 12, which covers the 9 skew values and divides the orbit.
     - ``tests/model/test_lanes.py::test_marker_period_across_the_orbit``. Testbench cases ``skew_plus4``, ``skew_minus4`` and ``orbit_wrap``.
   * - R2
     - Deskew against a crossing counter that resets gives lanes trained before and after a crossing-counter reset offsets that differ by whole crossings.
     - serious
     - Deskew against the free-running alignment count, which no crossing-counter reset touches.
     - Testbench case ``counter_reset_during_retrain``.
   * - R3
     - A reference fixed at the first full alignment never triggers with a dead lane at power-up, or is set too early so that the late lane needs a negative delay.
     - serious
     - ``R`` is a register, set by the measure command or by the host. A later lane stays masked and is reported as late.
     - Testbench case ``latest_lane_absent_at_power_up``.
   * - R4
     - With the read point on the latest lane's own arrival, a drift of one bit makes the read return crossing ``n - 1``.
     - serious
     - Read one guard crossing after ``R``, at least 45 bit periods later (41 until a core cycle of margin was added for a late right-lane edge clock), so lanes up to 11 bit periods late are read in time.
     - Testbench cases ``drift_one_bit`` and ``drift_most``.
   * - R5
     - The latency depended on the right word clock's phase, on the CLKDIVF restart edge and on the restart of the crossing strobe, and moved by 2 to 12 bits after a relock.
     - serious
     - Strobe and CLKDIVF phase set from the crossing clock after every lock, right word clock locked to the core, every lane retrained after a relock.
     - Testbench cases ``phases_1`` to ``phases_6`` (CLKDIVF start phases), ``clock_loss`` (relock) and ``soft_reset`` (core reset), each with the latency checked on every crossing. The right word clock is the core clock through the edge-clock bridge, so it has no phase of its own to vary.
   * - R6
     - A lost crossing clock stops the clocks of the logic that must send empty candidates, and a register write to the core can hang.
     - serious
     - Holdover clock from the PHY's reference, and error responses from a domain in reset or without its clock.
     - Testbench cases ``clock_loss`` and ``clock_loss_phase`` in the full list and ``clock_loss_short`` in CI, which write to the core across the loss and require an answer, and check that every frame sent on holdover has the clock-lost bit set and both candidates empty.
   * - R7
     - One flipped bit in a command frame that failed parity faked a soft reset or crossing-counter reset, and accepts lost during a retrain went uncounted.
     - serious
     - Codewords at least 3 bits apart, failed frames discarded and counted, possibly lost accepts flagged in the next event.
     - ``tests/model/test_lanes.py::test_command_codewords_are_three_bits_apart`` and ``::test_command_frames_with_one_or_two_flips_are_discarded``. Testbench case ``command_bit_flips``, and the ``commands`` scenario of ``tests/unit/lanes``.
   * - R8
     - Two 16-bit candidates, the clock-lost bit and a 32-bit lane mask do not fit the 30 payload bits of the output lanes.
     - serious
     - 13-bit candidates, clock-lost, any-lane-masked and 2 spare bits. The full mask goes to the registers and the readout.
     - ``tests/model/test_trigger.py::test_output_frame_layout``, and the output checker of the top-level testbench in every case.
   * - R9
     - A muon at a wire-matcher edge gives two candidates, because the neighbour cannot decluster its edge point.
     - serious
     - One M3 point beyond each edge for declustering, and edge-duplicate removal between neighbours (distance changed in F1).
     - ``tests/model/test_matcher_edges.py::test_single_muons_across_wire_matcher_edges``, ``::test_single_muons_across_strip_matcher_edges`` and ``::test_single_muons_with_inefficiency_never_give_two_candidates``. Testbench case ``single_muons``.
   * - R10
     - Two muons with distinct strip tracks both pair with the same strip track when the window favours the wrong pairing, and the second azimuth is lost.
     - serious
     - Two best partners per wire track and the second-candidate strip exclusion.
     - ``tests/model/test_trigger.py::test_second_candidate_takes_a_different_strip_track`` and ``::test_wrong_pairing_first_leaves_the_second_sharing``. Testbench case ``two_muons``.
   * - R11
     - A delayed duplicate of a commit toggled the banks back to the old tables.
     - minor
     - A commit names its bank, and a request older than the last executed one is never executed.
     - Murphi model ``formal/register_protocol.m`` (configurations ``protocol_one_host`` and ``protocol_two_hosts``). Testbench case ``delayed_commit_duplicate``.
   * - R12
     - A soft reset cleared the active bank bit and switched the matchers to a half-written bank.
     - minor
     - Active bank bit, bank valid flags and ``R`` are cleared only at configuration.
     - Testbench case ``core_reset_during_table_load``.
   * - R13
     - The router needs 3 cycles to cross the die, not 2.
     - minor
     - 3 router cycles in the latency budget, 54 cycles before the pad.
     - runs/2026-12-21-pnr-third: the router paths are not among the worst paths of any seed, which meet 120.24 MHz.
   * - R14
     - Two adjacent points with equal counts both survived declustering and hid a second muon nearby.
     - minor
     - On a tie the lower index survives.
     - ``tests/model/test_geometry.py::test_adjacent_equal_points_keep_the_lower_index``.
   * - S1
     - After 126 µs of holdover the alignment count is 2 crossings behind, every lane looks 2 crossings early and candidates leave after 26 crossings. A core reset can leave any offset, and good lanes may look late and stay masked.
     - serious
     - Marker arrivals are recorded with ``R``, and the crossing index of the count is preset from them after every switch back and core reset, before any hit lane's deskew is set.
     - ``tests/unit/lanes`` scenario ``preset`` (count forced two crossings behind, then preset, then a core reset). Testbench cases ``clock_loss`` and ``soft_reset``, in the full list.
   * - S2
     - With one channel stuck on, the window one bit late passes parity and the marker for ever, and training may take it.
     - serious
     - Already handled. When two cyclically adjacent offsets pass, the earlier one in the bit stream is taken.
     - ``tests/model/test_lanes.py::test_word_alignment_with_constant_hits_takes_the_earlier_offset``. ``tests/unit/lanes`` constant-hit test of ``tb_lane_rx``, seen failing when built without the rule (``-DNO_EARLIER_RULE``). Testbench case ``constant_hit``.
   * - S3
     - The switch back from holdover unlocks the right PLL, whose unlock started holdover again, so the board could stay in holdover with a good clock.
     - serious
     - Fixed. Holdover only on a loss of the crossing clock or of the left PLL lock. The right banks take the left edge clock through the edge-clock bridge, so the right PLL is dropped and cannot unlock.
     - ``tests/unit/clocking/run.sh``, with a PLL model that drops lock on a reference phase step: holdover entry and return, strobe phase after every relock, and resets of the other PLLs leaving the core on the crossing clock.
   * - S4
     - A host that restarts its numbering is locked out, or its first request is taken for a repeat and silently not executed.
     - serious
     - A query exempt from the sequence rule returns the last executed number, and older requests get a stale status with it.
     - Murphi model ``formal/register_protocol.m`` with a restarting host (``protocol_one_host``), and its variant ``broken_no_tag`` seen failing. Testbench case ``host_restart_query``.
   * - S5
     - Candidates stayed empty after lock returned until a crossing-counter reset, which may never come in the run.
     - serious
     - Candidates are released after the switch back and the preset. Only the unsynchronized flag waits for the crossing-counter reset.
     - ``tests/model/test_trigger.py::test_clock_lost_sends_empty_candidates``. Testbench case ``clock_loss``, which sends no crossing-counter reset after the loss.
   * - F1
     - Survivors in a doublet are never closer than 3 points, so an edge-duplicate distance of one point never fires. Hits in channel ``a`` of the first M3 layer and ``a + 1`` of the second leave survivors at ``2a`` and ``2a + 3``, which can lie in two matchers.
     - serious
     - Edge-duplicate distance of 3 points. Two real muons 3 points apart at an edge lose one track, as inside one matcher.
     - ``tests/model/test_trigger.py::test_wire_edge_duplicates_removed_at_distance_three``, ``::test_wire_edge_duplicates_kept_at_distance_four`` and the strip equivalents.
   * - F2
     - A golden image at address 0 cannot load the field image, because the ECP5 fabric cannot start a reconfiguration. With a board connection to ``PROGRAMN`` it would reload a failing field image for ever.
     - serious
     - Field image at address 0, golden image at ``0xC00000``, jump command in the last 256 bytes of the flash.
     - None in simulation, because the fallback happens inside the device. Board check with a corrupted field image (planned). Testbench case ``flash_golden_refused`` for the controller's address check, and ``scripts/flash_image.py check`` in ``tests/unit/control/run.sh`` for the layout.
   * - F3
     - The preset of S1 needed the command lane. With the command lane masked after a clock loss, no hit lane could be deskewed.
     - serious
     - Arrivals of the hit lanes are recorded with ``R`` too, and the first recorded lane to show its marker again sets the preset.
     - ``tests/unit/lanes`` scenario ``fallback`` (command lane absent at the measure and masked after it, each after a count slip and after a core reset). No top-level case.
   * - F4
     - With a finite sequence number and the rule that an older request is never executed, a host locks itself out when its number wraps.
     - serious
     - Serial-number comparison over half the number space.
     - Murphi model ``formal/register_protocol.m`` with wrapping numbers (``protocol_two_hosts_wrap``), and its variant ``broken_request_lifetime`` seen failing. Testbench case ``sequence_wrap``.
   * - F5
     - A monitor clock near 40 MHz samples the 40.08 MHz crossing clock at almost the same rate and can see it as stopped. The monitor clock, known to 15%, also cannot check the frequency.
     - serious
     - The crossing clock is divided by 16 before sampling, and a window of 1,024 monitor cycles must hold 50 to 85 of its edges (specification, Clock loss and holdover).
     - ``tests/unit/clocking/run.sh`` (a stopped crossing clock and a left PLL unlock, at both ends of the OSCG tolerance). A slow or fast crossing clock is not tested.
   * - F6
     - Three tracks at points ``4m - 1`` (7 layers), ``4m + 2`` (6) and ``4m + 5`` (5) in matchers ``m - 1``, ``m`` and ``m + 1`` leave only the first, although the third is 6 points from it.
     - minor
     - None. The pairs stay independent to keep the filter one level deep, and the case needs three tracks within 6 points.
     - ``tests/model/test_trigger.py::test_wire_edge_duplicate_pairs_are_independent``.
   * - F7
     - The projection "M1 coordinate 1.5 u" read in channel units puts the M1 window near ``9m``, not ``6m``.
     - minor
     - The specification states that every coordinate is counted in points of its own station.
     - ``tests/model/test_geometry.py::test_wire_windows``.
   * - F8
     - When the arrivals of the lanes that are up spread over more than 71 bit periods, no lane is the latest, and the outcome of a measure command was open.
     - minor
     - The measure command then leaves ``R`` and its valid bit unchanged.
     - ``tests/unit/lanes`` scenario ``spread``, seen failing against a copy whose check always passes.
   * - F9
     - After a switch back the plan only measured the lanes again, but the restart of CLKDIVF can move the word boundary, and a lane then runs misaligned until its errors mask it.
     - minor
     - Every lane, the command lane included, is retrained after a switch back.
     - Testbench case ``clock_loss``, in the full list.
   * - P1
     - A host restarts while one of its old requests is still in flight. The old request runs after the new query, and the host takes its response for its own first request, so that write never runs.
     - serious
     - A 16-bit host tag chosen anew at every start, and a repeat must match both number and tag.
     - Murphi ``protocol_one_host``, variant ``broken_no_tag`` seen failing. Testbench case ``restart_with_request_in_flight``.
   * - P2
     - With two hosts writing, a stale status no longer proves that a request was not executed, so a blind resend runs it twice.
     - serious
     - The host reads back before it resends. Requests of reads only are exempt from the sequence rule.
     - Murphi ``protocol_two_hosts``, variant ``broken_resend_after_stale`` seen failing. Testbench case ``two_hosts_stale_read_back``.
   * - P3
     - A reset of the Ethernet domain in the middle of a request leaves the number recorded at the end, so a repeat runs the request a second time.
     - serious
     - The number is recorded when execution starts, and a repeat of an unfinished request gets an interrupted status.
     - Murphi ``pipeline`` (model ``formal/request_pipeline.m``), variant ``broken_record_at_end`` seen failing. Testbench case ``ethernet_reset_mid_request``.
   * - P4
     - The next request overwrites the cached response while the transmitter still sends it as a replay.
     - serious
     - The next request is taken only after the previous response has left the transmitter.
     - Murphi ``pipeline`` (model ``formal/request_pipeline.m``), variant ``broken_release_at_handoff`` seen failing. Testbench case ``replay_during_next_request``.
   * - P5
     - A core reset dropped a ``TABLE_DATA`` write that had already been answered as done. Found by reading the control RTL, not by running it.
     - serious
     - The table loader ignores the core reset and starts from its configuration values.
     - Testbench case ``core_reset_during_table_load``.
   * - P6
     - A commit in the same crossing as the last table write activated the bank before that word reached its RAM. Found by reading the control RTL, not by running it.
     - serious
     - A commit waits until the loader is idle and its two pipeline registers have drained, and a second commit waits for the first.
     - Testbench cases ``table_load`` and ``table_commit``, which commit right after the last table block. Not tested in the same crossing.
   * - T1
     - The crossing-clock aligner and the strobe phase had no configuration value, so in a four-state simulation the crossing strobe was unknown on holdover (2.1 to 80.7 µs after configuration) and so were the output lanes.
     - minor
     - Configuration values for the aligner state, the phase sample and the strobe phase, as the device gives them, and for the lane block's read address.
     - ``tests/fourstate/run.sh`` (``make fourstate``), which passed at commit 515a323 with no unknown control output after the reset of its domain.
   * - T2
     - A reference lane whose first bit lies near the middle of a core bit gave frames up to 0.6 bit periods off the 288-bit target, beyond the half bit that the specification stated, on either side of the die.
     - minor
     - None in the RTL, because the arrival is measured to within 0.15 bit periods. The specification now gives 0.65 bit periods at the output.
     - ``tests/unit/lanes`` scenario ``reference``. Testbench cases ``noise`` and ``drift_phy_plus``.
   * - T3
     - Synchronous resets that yosys found in the logic gave 642 LSR nets in the lane block, and nextpnr, which allows one LSR net per logic tile, could not legalise the receivers beside their pins.
     - serious
     - Synchronous resets are mapped into logic before the flip-flops (``flow/synth.ys``).
     - runs/2026-12-21-pnr-third.
   * - C1
     - After a core reset in mid-traffic the centre of ``sl_lanes`` read entry 0 in the first cycle after the release, but the sides, whose read strobe comes from the reset crossing count, did not, so the first crossing after the reset carried the hits of the last crossing before it with every lane masked, and the trigger path and the readout took them as crossing 0.
     - serious
     - Each side loads its read strobe and read address in reset as the centre does, so the first crossing after a reset has no hits.
     - ``restart`` scenario of ``tests/unit/lanes`` (82 stale hit bits on the old RTL) and its planted copy ``stale_hits``, and the top-level cases ``core_reset_first_crossings`` and ``planted_stale_hits``, whose output checker follows the crossing numbering through the reset and catches a forced copy of the old read strobe.
   * - C2
     - Where a branch reset and another clear of the same register meet, yosys folds them into one reset of their OR, and ``flow/synth.ys`` maps that into LUTs: 212 of 2,237 flip-flop bits whose reset comes from a branch lost their LSR reset.
     - minor
     - The logic is correct. The clock and reset plan states that such resets go into LUTs. No check fails on the count.
     - Reviewer's synthesis of the design to ``map_ffs``; none in CI.
   * - C3
     - The hold of reserved frames counted a frame 26 cycles after delivery instead of 24, and counted a frame delivered 7 cycles after a preset although the specification drops frames of the 8 cycles from the preset.
     - minor
     - ``HELD_CYCLES`` of 22 and the count gated while a preset is recent, and the specification gives the window exactly. Each reserved lane now takes the preset into a register beside its pins, so a frame delivered in cycle ``t`` is counted in cycle ``t + 25``, one cycle after the window, and frames from ``P - 23`` to ``P + 7`` of a preset in cycle ``P`` are not counted.
     - ``hold`` scenario of ``tests/unit/lanes`` (4 of 8 checks fail on the old RTL) and the planted copies ``hold_late`` and ``hold_open``.
   * - C4
     - Both reserved receivers took the centre branch, so one flop's net reached the left and the right I/O edges in one core cycle, the path that the tree removes.
     - minor
     - Reserved lane 0 takes the left branch and reserved lane 1 the right branch.
     - Place and route of the release (branch nets among the worst paths), no test of its own.
   * - C5
     - The clock and reset plan put the command lane's receiver on the centre branch and said that the 2 cycles do not move the latency because the alignment count is not reset, while the count is reset and the latency returns through the preset.
     - minor
     - Both sentences corrected.
     - None beyond reading.
   * - L1
     - The five command codewords have an even number of ones in ``h0`` to ``h3``, so at the offset 4 bits late the command lane's parity always passed, and accepts exactly 12 crossings apart, which the trigger rules allow in a burst, put a false marker sequence in ``h2``. Two offsets then passed, the sweep restarted, and the lane was not up within 1,000 crossings.
     - serious
     - The command receiver also fails an offset on any frame that is no codeword, and Word alignment of the command lane shows that no other offset can pass on any sequence of codewords.
     - ``lanes_preset`` at seed 2 and the ``alignment`` scenario of ``tests/unit/lanes``, the exhaustive search ``tests/unit/lanes/command_offsets.py``, the planted copy ``no_code_check``, and the top-level case ``command_lane_dense_accepts``.
   * - L2
     - After a switch of the core clock the command receiver cut frames at its old word boundary until its retrain, and a cut frame that formed a codeword with good parity and marker was decoded as a command that was not sent.
     - serious
     - No command is decoded or counted from the cycle after a preset until the command receiver is aligned again, and after a switch from the first core cycle after the clock starts again, through ``switch_hold``, which the CLKDIVF reset sets while the core clock is stopped.
     - ``cut`` and ``command_switch`` scenarios of ``tests/unit/lanes`` with the planted copies ``no_command_hold``, ``no_switch_hold``, ``switch_hold_kept`` and ``switch_hold_short`` and the run without the set (``+no_switch_set``), planted-fault rows F29 to F31, and the assertions ``stopped_switch_hold``, ``stopped_switch_hold_set`` and ``switch_command_hold`` of the top-level testbench.
   * - I1
     - One segment check per wire track, made at its partner 1 code, could not cover both partners that the sort uses. A background track with partner 1 at code 10 on the first candidate's strip track and partner 2 at code 5 was checked at code 10 only, and the strip exclusion then sent it as candidate 2 at code 5, never checked.
     - serious
     - The segment window is keyed on the wire track (local M3 point and wire angle) and read in the merge unit beside the window lookups, and a failed check limits every code of the track to the fallback code before the two best partners are kept.
     - ``tests/model/test_segments.py::test_strip_exclusion_cannot_send_an_unchecked_partner`` and ``::test_partner_order_follows_the_limited_codes``. Field testbench case ``strip_exclusion``, and the cases of equal codes after the limit in ``tests/unit/backend/check.sh``.
   * - I2
     - During a 784-crossing retrain of reserved lane 1, every track that only its segment would confirm left at the fallback threshold while the output frame flagged hit lanes only, and a dead segment lane made the loss permanent.
     - serious
     - ``P[28]`` of the output frame, ``SEGMENT_STATUS`` and the readout mark the masked segment lanes, ``INNER_CONTROL[9:8]`` chooses per lane between turning the check off and carrying no segment, and ``INNER_CONTROL`` survives every core reset.
     - ``tests/model/test_segments.py::test_masked_lane_under_each_setting`` and ``::test_check_off_gives_the_golden_result_but_for_the_mask_bit``. Field testbench cases ``segment_lane_retrain_off`` and ``segment_lane_retrain_none`` (each lane masked in mid-traffic and back within 1,000 crossings while the hit lanes trigger, with the crossing at which the mask starts left unchecked) and ``check_off_soft_reset``.
   * - I3
     - Segment lanes in the hit lanes' deskew moved the latency or stayed masked. A segment lane 5 bits after the latest hit lane became the reference and every candidate left 5 bits late, and one a crossing after it stayed masked as late although the check needs its segment about 11 crossings later.
     - serious
     - Segment lanes take no part in the measure of ``R`` or the preset, and each has its own read lag of 0 to 8 crossings for arrivals from -24 to +107 bit periods after ``R``, with a delay to the check that row N8 derives.
     - Field testbench cases ``segment_window_ends`` (``d`` of -24 and +107, read lags 0 and 8) and ``segment_window_beyond`` (+108 and -25), with the output checker on every frame. The arrivals +119 and -36 of ``segment_window_beyond_far`` are in the full list only, which has not been run. ``tests/unit/lanes`` case ``segments_window`` (both lanes from ``d`` = -24 to +107, then +108, +119 and -30) and its planted copy ``late_edge``.
   * - I4
     - A frame that fails parity reads as zero, so with a plain 10-bit word a segment at position 0 and angle 0 could confirm a track, and the ranges of 10 bits need 20 bits, more than an 18-bit EBR port.
     - minor
     - A valid bit and 9 bits of position (6) and angle (3), with the valid bit at 0 meaning no segment, and an entry of exactly 18 bits.
     - ``tests/model/test_segments.py::test_zero_word_from_a_failed_frame_never_confirms`` and ``::test_all_zero_and_invalid_words_are_no_segment``. Field testbench case ``position_zero_parity``, with a window that holds position 0 and angle 0.
   * - I5
     - The golden slot is protected and the flash controller writes the field slot only, so the fallback in the field is the first release, which takes segment-table writes without a RAM and sends events of the old format.
     - minor
     - The fallback is stated as release 1.x, a segment-table write to it completes with done and changes nothing, the field image's events have format version 2, and a host reads the version and image bit of ``FIRMWARE`` before it loads segment tables.
     - ``tests/model/test_segments.py::test_field_event_carries_the_segments``. Field testbench case ``segment_table_golden``, which runs on the golden image. The golden build of the field-image control testbench (planted ``golden_known``).
   * - N1
     - The marker period of 144 bit periods let a segment lane outside its window alias into it. A lane 48 bit periods before ``R`` was taken as ``d = +96`` with ``k = 8`` and checked crossing ``n`` with the segment of crossing ``n + 12``, and a lane 125 bit periods after ``R`` was taken as ``d = -19`` and used crossing ``n - 12``. In both the lane looked up, ``P[28]`` was 0 and the check was active. No arrival range was stated for the sender.
     - serious
     - The sender's arrival (-24 to +107 bit periods after ``R``) and its crossing numbering are interface assumptions. A word without a segment carries the low 9 bits of its crossing number, and the receiver compares them on good frames once the crossing counter is synchronized. A mismatch masks the lane and reports it as late. A failed frame still reads as zero and is not compared.
     - ``tests/model/test_segments.py::test_every_slipped_arrival_fails_the_numbering_compare``, ``::test_slipped_segment_lane_is_masked_and_reported`` and ``::test_sender_numbers_the_words_without_a_segment``. ``tests/unit/lanes`` case ``segments_compare`` (a lane 130 bit periods after ``R``, read 12 crossings late, and a lane numbered one crossing late, compared from a crossing-counter reset on) and its planted copy ``no_compare``. The field testbench case ``planted_sender_numbering`` imitates a slip with a sender that numbers one crossing late. No test places a lane 48 bit periods before ``R`` or 125 after it.
   * - N2
     - With ``INNER_CONTROL`` at ``0x0361`` (``F`` = 6) codes 1 to 6 never needed a segment, so a noise track with window code 4 and no segment left the board as a 6 GeV candidate, against the requirement that a candidate keeps its threshold only with a segment inside its window. At 5% occupancy the fake rate stayed 3.61 kHz at 3 GeV and 1.16 kHz at 6 GeV with the check.
     - serious
     - The configuration value of ``F`` is 0, so a track that no segment confirms gives no candidate, and every threshold keeps 0.946 to 0.948 of its efficiency. A host may raise ``F``, and the specification states that a raised ``F`` departs from the rule for the codes up to ``F``. The reference model document gives the figures for ``F`` of 0 and 6.
     - ``tests/model/test_segments.py::test_unconfirmed_track_gives_no_candidate_at_the_default_fallback``. ``python3 -m model physics`` with ``F`` of 0 and 6.
   * - N3
     - The merge units grow from 16 to 24 EBRs (50%) and by about 130 LUTs each against the 90 of a tenth, while the specification measured the tenth against the whole image only and gave no LUT figure.
     - minor
     - None in the design. The tenth is read per unit, and the merge units, the readout and the control unit do not meet it. The specification (Size of the change) and the README known issues give each unit's growth and the cause. A compressed window in the reserved pattern bits, which would keep the merge units within a tenth, is not built.
     - Synthesis of both images per unit at 713f03c (README, Utilisation): the merge units grow from 2,695 to 3,708 LUT4 (+37.6%) and from 16 to 24 EBRs, the readout from 715 to 826 LUT4 (+15.5%) and from 16 to 17 EBRs.
   * - N4
     - ``P[28]`` did not mark every unchecked crossing. With ``INNER_CONTROL[0]`` at 0 and both segment lanes up it was 0, and after a fallback to the golden image every crossing had it at 0, so the 10 GeV fake rate at 5% occupancy rose from 0.0018 to 0.441 kHz in frames that looked checked.
     - minor
     - ``P[29]`` is 1 only when the check is active and neither segment lane is masked for the crossing, and the golden image sends 0 there. ``P[28]`` stays the mask bit.
     - ``tests/model/test_segments.py::test_checked_bit_needs_the_check_and_both_segment_lanes``. The output checker of every field testbench case compares ``P[28]`` and ``P[29]`` with the model, among them ``check_off_soft_reset`` (check off with both lanes up) and ``segment_table_golden`` (golden image), and the frame watcher requires ``P[28]`` at 1 and ``P[29]`` at 0 in every clock-lost frame.
   * - N5
     - One failed segment frame lowered thresholds without a mark. The lane stayed up until a second error within 16 crossings, so the failed frame read as a crossing without a segment, a 20 GeV track dropped to the fallback code with ``P[28]`` at 0, and a lane with one error every 17 crossings lost 1 segment in 17 unmarked.
     - minor
     - A crossing whose segment frame failed counts as masked on that lane, so ``INNER_CONTROL[9:8]``, ``P[28]`` and the readout mask bit apply to it. The error is still counted in ``SEGMENT_ERRORS``.
     - ``tests/model/test_segments.py::test_failed_frame_masks_its_lane_for_the_crossing``. Field testbench case ``position_zero_parity``. ``tests/unit/lanes`` case ``segments_parity`` (three single failed frames, each masking its crossing only, then a second error within 16 crossings that retrains the lane) and its planted copy ``failed_frames_compared``.
   * - N6
     - A soft reset from the command lane cleared ``SEGMENT_FORCE_MASK``, so a lane forced out for sending the segments of the wrong crossing came back after its retrain. The force also acted at the lane's own read, up to 8 crossings after the hit read, and so changed crossings already in flight.
     - minor
     - ``SEGMENT_FORCE_MASK`` survives every core reset and is sampled when the crossing leaves the deskew buffers, and it travels with the crossing like ``INNER_CONTROL``.
     - ``tests/unit/lanes`` case ``segments_force`` (``SEGMENT_FORCE_MASK`` and ``INNER_CONTROL`` changed on every crossing, each crossing checked against the values of its hit read) and its planted copy ``no_force``. The field-image control testbench reads both settings back in the first cycle after a plain reset and after soft resets from ``CONTROL[1]`` and from the command lane (planted ``field_survive``). No top-level case forces a segment lane.
   * - N7
     - The check was on at configuration before any segment table was loaded, and the table load procedure named only the wire, strip and window files. A host tool of release 1.x would have left every track above code 6 at 8 GeV on every crossing with ``P[28]`` at 0.
     - minor
     - ``INNER_CONTROL`` is ``0x0300`` at configuration (check off, ``F`` = 0). The host sets ``INNER_CONTROL[0]`` after it has loaded and committed the segment tables, and ``segment_Q.hex`` is part of the table load procedure of the field image.
     - ``tests/model/test_segments.py::test_check_is_off_at_configuration``. The field-image control testbench reads ``INNER_CONTROL`` as 0x0300 and ``SEGMENT_FORCE_MASK`` as 0 at configuration. No top-level case checks the frames before the first write of ``INNER_CONTROL``, because they carry no hits.
   * - N8
     - The segment path was fixed at 28 cycles, while the latency rule lets the RTL move cycles between the fixed stages and the pad. With the matchers 5 cycles shorter the compare in cycle 27 would have taken the segments of crossing ``n - 1``. The specification also left 4 cycles from the arrival of the segments to the compare, more than the 3 of a crossing, without saying what held them.
     - minor
     - The segment delay ``N`` is derived from the stage lengths of the RTL with ``T + W - 2 ≤ 3 N + 4 ≤ T + W``, so the segments of crossing ``n`` reach the compare no later than its tracks and one register per lane holds them. ``N`` is now 9 crossings, and a build with ``N`` below 8 stops at elaboration.
     - ``tests/unit/lanes`` cases ``segments_delay7`` (a segment delay of 7 must stop at elaboration) and ``segments_delay8`` (the window scenario at the smallest delay). The simulation assertion of each merge unit checks the segment strobe of every compare, and ``tests/unit/backend/check.sh`` runs the segment strobe 3, 4 and 5 cycles after ``in_strobe``. No test builds ``sl_top`` with shorter stages.
   * - N9
     - ``SEGMENT_COUNT`` had 16 saturating bits per lane and only a core reset cleared it. At the 3.8 MHz of segments that the model puts on lane 0 it stuck at 65,535 after about 17 ms and gave no rate.
     - minor
     - Two 32-bit wrapping counters, one address per lane (``0x0093`` and ``0x0094``), whose differences give the rate.
     - The field testbench cases read ``SEGMENT_COUNT``, ``CHECK_KEPT`` and ``CHECK_DROPPED`` at their end and compare them with the model's sums, except the two retrain cases, ``table_commit_traffic``, ``clock_loss_traffic`` and the golden case. The field-image control testbench counts 300 random crossings with clock-lost crossings and masked lanes, and wraps all four counters from 0xFFFFFFF8 (planted ``field_wrap`` and ``field_clear``).
   * - N10
     - The version 2 readout fields had no rule for a crossing cut by a core reset or marked clock-lost, and the model wrote the segment words and active bit of the check for a clock-lost crossing (``0x2B0`` recorded, check active).
     - minor
     - Such a crossing reads 0 in both segment fields, 1 in both mask bits and 0 in the check bit, and a clock-lost crossing has ``P[28]`` at 1 and ``P[29]`` at 0. The model does the same.
     - ``tests/model/test_segments.py::test_clock_lost_or_cut_crossing_reads_as_unchecked``. Field testbench case ``clock_loss_traffic``, whose frame watcher requires ``P[28]`` at 1 and ``P[29]`` at 0 in every clock-lost frame. The field build of ``tests/unit/readout`` writes clock-lost and cut crossings with random segment inputs and compares their events with ``model/readout.py``. No top-level case reads the event of a cut crossing.
   * - N11
     - The reference model document gave windows of 3 to 7 positions by 1 to 4 angles, while the generator (seed 11, 400,000 muons) gives 2 to 8 positions (17 cells of 2 at the sector edges and 53 of 8) and 1 to 5 angles (15 cells of 5). The interface gave the wait behind a full derandomizer as 32 packets of 234 byte times (59.9 µs), while the field image's packets take 242, 7,744 byte times (61.95 µs).
     - minor
     - Both figures corrected.
     - A run of the generator gave the same counts. None beyond reading for the interface.
   * - G1
     - A write of ``INNER_CONTROL`` stored bits 3 to 1, which the interface leaves out of the register and gives as 0, so a host that wrote all ones read them back as ones.
     - minor
     - The write is masked with 0x3F1, so bits 3 to 1 always read 0.
     - Field-image control testbench, group Writes (all ones written to ``INNER_CONTROL`` and ``SEGMENT_FORCE_MASK`` read back in the listed fields only), which found it.
   * - G2
     - In the first place and route of the field image, seed 3 left a derandomizer address pin 0.012 ns below the hold bound of 0.42 ns of the clock skew (assumed), because ``readout.write_address`` drove the pin straight from its flip-flop.
     - serious
     - Each readout RAM takes its write address through an AND with its write enable, so a LUT sits in front of the pins. The readout is shared by both images, so the golden netlist gains these LUTs too.
     - Place and route of the field image, runs/2026-12-22-field-pnr. The RAM driver check of CI (``make ebr-drivers``) looks at the matcher and merge RAMs only, so no CI check finds a readout RAM pin driven straight by a flip-flop.
   * - G3
     - The hold register of the segments in the merge unit is loaded at ``segment_strobe``, so segments that arrive in the compare cycle itself, which the rule ``T + W - 2 ≤ 3 N + 4 ≤ T + W`` allows at its upper end, would have been compared with the segments of the crossing before.
     - serious
     - Segments that arrive in the compare cycle go straight to the compare. The active bit, the fallback code and the masks are read from the hold register one cycle later, at the code limit, when it always holds those of the crossing.
     - ``tests/unit/backend/check.sh``, which runs the segment strobe 3, 4 and 5 cycles after ``in_strobe`` (2 cycles before the compare, 1 before it and in its cycle) with the simulation assertion of each merge unit on every compare.
