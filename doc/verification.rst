Verification
============

The Python model in ``model/`` is the reference for every result of the design. The model is tested against the rules of the specification, each unit of the trigger path is compared with the model in its own Verilator testbench, and the top-level testbench drives the whole design through its pins and compares the output frames with the model. Planted faults then show that these checks catch bugs in the design and the constraints.

Model tests
-----------

``make test-model`` runs the pytest suite in ``tests/model``. It checks the geometry, the tables, the decision rules and the lane and readout formats of the model. The inner-station check of the field image, with its segment words, windows, masks, crossing-number compare and readout fields, is tested in ``tests/model/test_segments.py``.

Unit testbenches
----------------

The matcher and back-end testbenches read vectors and tables written by the model and compare every crossing that leaves the unit.

.. list-table::
   :header-rows: 1

   * - Units
     - Command
   * - ``sl_wire_matcher``, ``sl_strip_matcher``
     - ``tests/unit/matchers/run.sh [CASE...]``
   * - ``sl_edge_filter``, ``sl_strip_rank``, ``sl_merge``, ``sl_sort``, ``sl_output_frame``
     - ``tests/unit/backend/run.sh [CASE...]``
   * - lane block, deskew, output serializer
     - ``tests/unit/lanes/run.sh``
   * - segment lanes of the lane block, field image
     - ``tests/unit/lanes/segments.sh [PATTERN...]``
   * - segment check of the four merge units, field image
     - ``tests/unit/backend/check.sh``
   * - clocking
     - ``tests/unit/clocking/run.sh``
   * - ``sl_readout``
     - ``tests/unit/readout/run.sh``
   * - ``sl_ethernet_receive``, ``sl_ethernet_transmit``, ``sl_mdio``
     - ``tests/unit/ethernet_mac/run.sh``
   * - ``sl_request_engine``, ``sl_bus_bridge``, ``sl_ethernet``
     - ``tests/unit/ethernet_engine/run.sh``
   * - ``sl_control``, ``sl_flash``, flash layout
     - ``tests/unit/control/run.sh``
   * - ``sl_output_serializer`` across core resets
     - ``tests/unit/serializer/run.sh``
   * - place-and-route checks (hold, clock crossings, placement regions)
     - ``tests/unit/pnr_checks/run.sh``

``make units`` runs the readout, Ethernet, control, serializer and EBR wrapper testbenches in CI (``tests/unit/dpram`` compares the DP16KD and LUT4 cells of the synthesis branch of ``sl_dpram.sv`` with its behavioural branch), and ``make unit-lanes``, ``make unit-matchers`` and ``make unit-backend`` run the trigger-path testbenches outside it. Each testbench is seen to fail on planted faults of its own, as its script shows. The scripts share their result counting through ``tests/unit/common.sh``, and the testbenches share their checks and benches through the ``.svh`` files in ``tests/unit``. A testbench run through ``run_bench`` of ``common.sh`` is stopped after 900 s (``BENCH_TIME_LIMIT``, 300 s in ``tests/unit/ethernet_mac/run.sh``, whose runs take a few seconds), and a run stopped by that limit, or by a ``timeout`` of its own, counts as a failure whatever its log says. The failing runs of the Ethernet MAC script have the same limit, so a bad input that hangs its testbench is not counted as caught.

``tests/unit/ethernet_engine/run.sh`` runs ``ethernet_reset_random`` at the first 12 of the 100 fixed seeds of ``tests/cases/ethernet_engine_seeds.txt`` in CI, and ``make unit-ethernet-seeds`` runs all 100. Before the transmitter model of the testbench was mended, 21 of the 100 seeds failed with the previous request's response after a reset, and after it all 100 pass (the README gives the run).

``tests/unit/lanes/quick.sh`` is the check of the planted faults in the lane files. It builds the lane block testbench once and runs ten of its scenarios at seed 1 (``skew``, ``preset``, ``commands``, ``restart``, ``hold``, ``alignment``, ``return``, ``command_switch``, ``moves`` and ``wrap``) side by side, each stopped after 150 s. At the first failing scenario it stops the others and fails, so a planted fault that keeps the lanes down in one scenario ends the check there instead of waiting for the 150 s limit of another; a clean copy runs all ten. ``tests/unit/lanes/README.md`` lists the scenarios and the planted copies of ``run.sh``. ``make unit-lanes`` runs every scenario at two seeds with the planted copies of its own.

Field-image units
~~~~~~~~~~~~~~~~~

The units that the inner-station check adds or changes have testbenches of their own, and each is seen to fail on its planted faults.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Command
     - Runs
     - Planted faults
   * - ``tb_segments.sv``, the lane block with its segment lanes
     - ``tests/unit/lanes/segments.sh``, in ``make unit-lanes``
     - 15 cases: the scenarios ``window`` (seeds 1 and 2), ``compare``, ``parity``, ``force`` and ``preset``, the golden image, a segment delay of 8, a segment delay of 7 that must stop at elaboration, and the 6 planted copies
     - 6 copies of ``sl_segment_lane.sv`` and ``sl_lanes.sv``, each judged by the failure that it must show
   * - ``tb_segment_check.sv``, the four merge units with ``FIELD_IMAGE=1``
     - ``tests/unit/backend/check.sh``, at the end of ``make unit-backend``
     - 35 checks in each of 5 runs: the three phases of the write bus with ``segment_strobe`` 4 cycles after ``in_strobe``, and ``segment_strobe`` 3 and 5 cycles after it. The reference of the testbench is compared with ``model/segments.py`` on every unit result.
     - 10 copies of ``sl_merge.sv``, listed in ``tests/cases/segment_check_faults.txt``
   * - ``tb_control_field.sv``, ``sl_control`` with the registers of the check, built as the field and the golden image
     - ``tests/unit/control/run.sh``, in ``make unit-control``
     - register timing, status fields, writes, counters against a reference of the check inputs, reads beside a count, core resets
     - 5 bad references of the testbench, and 13 of the 22 faults that ``plant.py`` plants in its copy of ``sl_control.sv``, 12 on the field build and one on the golden build
   * - ``tb_readout.sv``, built with ``FIELD_IMAGE=1`` and the sort output 42 core cycles after the deskew read
     - ``tests/unit/readout/run.sh``, in ``make unit-readout``
     - seeds 11 and 12, whose events are compared with ``field_event`` of ``model/readout.py``
     - 7 faults planted in the segment part of a copy of the unit by ``plant.py``, and 9 bad references of the testbench and one of the dump

``make unit-control`` and ``make unit-readout`` are part of ``make units`` and so of CI, and ``make unit-lanes`` and ``make unit-backend`` run outside it. ``tests/unit/backend/check.sh`` passed at commit 1476994 with ``JOBS=1`` in about 11 minutes on one core, including its 11 builds: 17 of 17 steps, with 35 of 35 checks in each of the 5 runs, no difference from the model in 166,944 unit results, and all 10 planted copies caught. ``tests/unit/control/run.sh`` passed 59 of 59 steps at the same commit on one core in about 4 minutes, with 138 of 138 checks on the field build, 32 of 32 on the golden build and every bad reference and planted fault of the field testbench caught. ``tests/unit/readout/run.sh`` passed 44 of 44 steps there on one core in about 3 minutes. Seeds 11 and 12 of the field build ran 150,000 crossings each and gave 340 and 323 events equal to ``model/readout.py``, and the 7 planted faults and every bad reference of the field build were caught. ``tests/unit/lanes/segments.sh`` was not run for this document.

Top-level testbench
-------------------

``make tb-ci`` runs the short cases of the top-level testbench and ``make tb-full`` runs every case at full length. Both call ``tb/run.py``, which lists its cases with ``--list``. ``make tb-netlist`` keeps its tables in ``build/tb/netlist/tables`` and ``make coverage`` in ``build/tb/coverage/tables``, apart from those of ``make tb-full`` in ``build/tb/tables``, and a lock file beside each table folder holds a second run of the same kind until the first has written its tables, so the targets can run at once. Every simulation has a wall-clock limit (``--timeout``), and a case that reaches it fails.

The readout comparison places every event at the crossing ``m`` that Decode timing of a command in the specification gives for the stimulus, so a decode that is off by a constant fails. ``tb/README.md`` describes the cases and their checks.

These cases check the crossing numbers over a move of the read point, the decode crossing of a command and RX_ER before the start delimiter. The CI sizes of the first four were run on the RTL of release 2.1 (e09ee1e) with the testbench of 7d7993d and failed there, and they pass on 7d7993d (runs/2026-12-24-mends). ``command_phases_count1`` and ``command_phases_skews`` at both sizes and ``field_command_phases`` at CI size failed there too, at the same phases, on the same RTL checked out at a4574b8 (runs/2026-12-24-mends).

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Failure on the RTL of release 2.1
   * - ``reference_move_numbers``
     - ``REFERENCE_ARRIVAL`` written 33 bit periods later than measured and back, with events after each write
     - the block of crossing index 6243 carries crossing number 0x2e3, 0x2e0 expected
   * - ``reference_move_segments`` (field image)
     - the same writes with segment lanes whose senders number crossings from the same crossing-counter reset
     - the block of crossing index 41287 carries crossing number 0x08f, 0x08c expected, and both lanes late
   * - ``ethernet_preamble_errors``
     - a read of ``BOARD_ID`` with RX_ER on each of the seven preamble bytes and on the delimiter
     - all eight answered, ``ETHERNET_REJECTED`` unchanged
   * - ``command_phases``, and ``command_phases_count1``, ``command_phases_skews`` and ``field_command_phases`` like it
     - crossing ``m`` at every eighth of a bit of command-lane phase across a crossing (16 phases at CI size, 96 at full length), from the arrivals read after the measure of each phase
     - at 2.5 to 3.25 bit periods (``A`` 123, ``R`` 108) the accepts act on ``m - j`` = -1 where the rule gives 0

The lane bench adds the planted copy ``command_early``, which times commands 12 bit periods early, and the timing check of the lane block must fail on it in the ``reference`` scenario.

Two more cases check the crossing numbers over moves of the read point of up to 7 crossings either way. Every hit lane's first bit lies within 0.29 bit periods before the reference lane's, which sits on a whole bit at a count of 0 modulo 12, and the command lane follows 5 bit periods later. After a crossing-counter reset, ``REFERENCE_ARRIVAL`` is written to the measured value -11 (every hit lane at ``d`` = +11), +72 (``d`` = -72), -11 and +72, then measured again, and then written to +72 and -5, so that the read point moves by -1, +7, -7, +7, -6, +6 and -6 crossings. Two events follow each move. Both cases were run at CI size on the RTL of ad527b8, with the testbench of b17d272 copied into a checkout of that commit, and failed there, and they pass on b17d272.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Failure on the RTL of ad527b8
   * - ``reference_move_far``
     - the numbers of 16 events after the seven moves, with every lane accepted and ``STATUS[2]`` set after each
     - after each move of +7 the blocks carry numbers 12 higher (0x5a6 for crossing number 0x59a) and after the last move of -6 12 lower (0x554 for 0x560)
   * - ``reference_move_far_segments`` (field image)
     - the same moves with segment lanes 50 and 90 bit periods after the hit lanes, both up and not late after each move
     - ``SEGMENT_STATUS`` reads 0x3f (both segment lanes masked and late) after the same moves, 2,641 frames differ in ``P[28]``, and the events carry the same wrong numbers

The lane bench compares ``out_skip`` with the move that the anchor rule of the specification gives, and its ``moves`` scenario writes ``R`` across the whole accepted range (``tests/unit/lanes/README.md``). On the lane block of ad527b8 that scenario fails at every move of +7, -7, -6 and +8 crossings.

Four cases check the crossing numbers over writes of ``R`` for which the anchor lane is not accepted at one of the values, written from the rule of Crossing numbers and accepts in the specification. In ``reference_move_forced`` and ``reference_move_down`` every hit lane lies at one pin time, ``R`` is written 63 bit periods later than measured and then back, 5 crossings earlier, while every hit lane is held by ``LANE_FORCE_MASK`` or carries no signal until ``LANE_UP`` reads 0. In ``reference_move_anchor_late`` lane 0 is the reference lane and lanes 1 to 31 reach their pins 38.5 to 41 bit periods before it, and ``R`` is written 48 bit periods earlier, which leaves lane 0 late, and back. Two events follow each step. The cases were run on the RTL of 1ce268c (that of 713f03c) with the testbench of 82f1200 copied into a checkout of that commit, and pass on 2882918 and 89c8e51.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Failure on the RTL of 713f03c
   * - ``reference_move_forced``
     - the numbers of the events after the write back and after the force is released
     - the block of crossing index 7508 carries crossing number 0x7c3, 0x7cf expected, and the numbers stay 12 low after the release
   * - ``reference_move_down``
     - the numbers of the events after the write back and after the lanes train again
     - the block of crossing index 7208 carries crossing number 0x697, 0x6a3 expected, and the numbers stay 12 low after the lanes return
   * - ``reference_move_anchor_late``
     - the numbers of the events with lane 0 late and after the write back, lane 0 alone masked and late in between
     - the block of crossing index 6212 carries crossing number 0x2b3, 0x2bf expected
   * - ``reference_move_anchor_late_segments`` (field image)
     - the same writes with segment lanes at ``d`` = -10 and +45, both up and not late after each hold
     - the block of crossing index 40847 carries crossing number 0xcb2, 0xcbe expected, ``SEGMENT_STATUS`` reads 0x3f and 2,167 frames differ in ``P[28]``

Two more cases write ``R`` through a value at which every hit lane is late. Lane 0 is the reference lane, 38.5 to 41 bit periods after the latest of lanes 1 to 31, which lie within 6 bit periods of one another. ``R`` is written 60 bit periods earlier than measured (every hit lane late), then 12 bit periods later (lanes 1 to 31 accepted, lane 0 late) and back, which must move the read point by -5, +1 and +4 crossings. The cases were run at CI size, seed 1, on the RTL of bc25069 with the testbench of 7abd616, and both passed at full length in ``make coverage`` on 604858a.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Failure on the RTL of bc25069
   * - ``reference_move_all_late``
     - the numbers of two events after the second write and two after the write back
     - the events after the second and third writes carry numbers 12 low (0x570 for 0x57c, 0x828 for 0x834)
   * - ``reference_move_all_late_segments`` (field image)
     - the same writes with segment lane 0 at ``d`` = -10, which delivers its own crossing at every ``R`` and must pass the crossing-number compare, and segment lane 1 at ``d`` = +91, 151 and 139 bit periods after ``R`` at the first two writes, which must fail it
     - ``SEGMENT_STATUS`` reads 0x1d for 0x2e after the first two writes and 0x3f for 0x0c after the third, and 1,693 frames differ after the third write

The field image has lists of its own, built from ``sl_top`` with ``FIELD_IMAGE=1``. ``make tb-ci-field`` runs the 24 short cases of ``field-ci`` and ``make tb-field-full`` runs the full-length list ``field-full``. On a clean clone of commit 0c1697f, CI passed all 24 cases of ``field-ci``, and ``make tb-field-full`` passed all 25 cases of ``field-full`` (the 24 and ``segment_window_beyond_far``) in 651 s, with the three planted cases caught and every crossing assertion fired. The line coverage, the netlist smoke case and the four-state run have not been run with the field image.

Seven cases of ``field-full`` check what the first list left open: a segment lane forced masked through ``SEGMENT_FORCE_MASK`` in traffic under both settings of its bit of ``INNER_CONTROL`` (``segment_force_mask_off``, ``segment_force_mask_none``), the counters of the check after a segment lane retrain, a commit in traffic and a loss of the crossing clock (``segment_lane_retrain_counted_off``, ``segment_lane_retrain_counted_none``, ``table_commit_counted``, ``clock_loss_counted``), and segment lanes 125 and -48 bit periods from the reference, which only the crossing-number compare can find (``segment_lane_slip``). The counters count a crossing when it reaches its output frame and a register read takes about 64 crossings, so these cases read the counters in quiet gaps of 1,200 crossings and compare the growth between two gaps with the sums of the model. ``planted_force_counters`` expects the counters and ``SEGMENT_STATUS`` of a lane that was never forced, with the right frames, and passes only when register checks fail while every frame and event is exact. Each of these cases takes more than a minute at CI size, so none is in ``field-ci``. ``tb/README.md`` gives the results.

Besides ``make tb-ci-field``, CI lints both images, synthesizes and packs the field image (``make synth-field`` and ``make pack-field``) and runs the RAM driver check on the netlists of both images (``make ebr-drivers``). That check looks at the pattern and window RAMs of the matchers and the merge units, not at the readout RAMs.

Coverage
--------

``make coverage`` measures the line coverage of ``rtl/`` by the full-length lists of the top-level testbench for both images (suite ``all-full``: the golden list and the field-image cases), and fails when it is below 90%. It runs outside CI, because it takes as long as ``make tb-full``. ``TB_JOBS`` sets how many cases run at once and how many jobs build the model (8 by default).

The target first runs ``make coverage-check`` and then ``tb/run.py --coverage --suite all-full``. The runner builds a model of its own for each image (``build/tb/obj_top_coverage`` and ``build/tb/obj_top_field_coverage``) with ``--coverage-line``, and a configuration file in that folder turns the coverage of ``tb/`` and ``sim/`` off. Each case writes its own data file, ``build/tb/coverage/data/<case>.dat``, through ``+verilator+coverage+file+``, and the case folders and tables of the run are kept under ``build/tb/coverage``. After the last case the runner hands the list of cases, with their verdicts and data files, to ``scripts/coverage_report.py``. The script checks every line of every data file, merges the files with ``verilator_coverage`` into ``merged.dat`` and ``coverage.info`` (lcov), prints the figures of every file and writes them to ``report.txt`` with the text of each missed line. You can run the script again on the same data:

.. code-block:: sh

   python3 scripts/coverage_report.py --results build/tb/coverage/cases.txt --out report.txt

What counts
~~~~~~~~~~~

Verilator gives every block of statements a line coverage point: the body of an ``initial`` or ``always`` block, each branch of an ``if`` or ``case`` (``else`` and ``default`` included), a loop body and a function body. A point holds the lines of its block, and a branch point also holds the line of its condition. The lcov file gives each line the largest count of the points that hold it, and a line is covered when that count is not zero. The figure is the number of covered lines over the number of lines with a point, summed over the files of ``rtl/``.

Continuous assignments, declarations and instances carry no point, so logic written with ``assign`` is not measured. Lines that Verilator does not compile carry no point either, such as the ``DP16KD`` instance of ``sl_dpram.sv`` under ``ifdef SYNTHESIS``, which the netlist smoke case and ``tests/unit/dpram`` run. The simulation checks under ``ifndef SYNTHESIS`` in ``sl_deskew.sv``, ``sl_output_serializer.sv``, ``sl_readout.sv`` and ``sl_top.sv`` are compiled and counted. Toggle coverage is not measured, because the requirement asks for lines and toggle points on the wide hit buses would slow the model down.

The report also counts points, where each point of each module specialization counts alone. A branch on a parameter then counts as missed in every specialization that does not take it (``sl_dpram.sv`` has every line covered but 76% of its points), so the points are given for information only.

Left out
~~~~~~~~

These constant functions set a ``localparam`` or a generate condition. Verilator runs them at elaboration and never at run time, although it gives their lines points. The script leaves their lines out by function name and fails when a line of one of them has a count. ``sl_pkg.sv`` holds only constants and types and has no point. Nothing else is left out, and the report also gives the figure with these lines.

.. list-table::
   :header-rows: 1

   * - File
     - Functions
     - Lines
   * - ``sl_lane_side.sv``
     - ``position_eighths``, ``lower_edges``
     - 11
   * - ``sl_lanes.sv``
     - ``count_values``
     - 6
   * - ``sl_output_serializer.sv``
     - ``thirds``
     - 5
   * - ``sl_readout.sv``
     - ``part_reads``, ``word_places``
     - 18
   * - ``sl_router.sv``
     - ``wire_channel_used``, ``strip_channel_used``, ``quarter_bit_used``
     - 38

Failures
~~~~~~~~

The script fails when any of these holds:

* a case failed, or passed without a data file (the data of a failed case still counts in the figure);
* a data file is truncated or has a line that is not a coverage point, or the lcov file has a line that the script cannot read (``verilator_coverage`` skips such lines without an error);
* a file of ``rtl/`` has no line in the data, or the data names a line beyond the end of its file or a file that is not in ``rtl/``;
* a left-out function is missing or has a count;
* ``verilator_coverage`` is missing or fails;
* the figure is below the threshold (``--threshold``, 90 by default).

``make coverage-check`` runs the script with ``--expect-fail`` on ``tests/cases/coverage_bad.dat`` (a truncated file with an unreadable line, a line beyond its file and two files of ``rtl/`` only) and on ``tests/cases/coverage_cases_bad.txt`` (a failed case and a case without data). Each names the rules it breaks in ``# expect:`` lines, and the check passes only when the script fails on every one of them.

Results
~~~~~~~

The figures below come from ``make coverage TB_JOBS=8`` on a clean checkout of commit 201b132 (release 2.0), with seed 1, on a 15-core machine that CI and the field-image list shared (runs/2026-12-23-release-2.0). The 111 cases of both images' full-length lists (78 golden, 33 field image) passed and ran in 2,372 s, including the builds of both models. The line coverage of ``rtl/`` is 99.16% (3,425 of 3,454 lines), and 96.53% (3,425 of 3,548) when the 12 left-out functions are counted.

.. list-table::
   :header-rows: 1

   * - File
     - Lines covered
     - Lines
     - Coverage
   * - ``sl_bus_bridge.sv``
     - 85
     - 93
     - 91.40%
   * - ``sl_clocking.sv``
     - 180
     - 188
     - 95.74%
   * - ``sl_ethernet_transmit.sv``
     - 220
     - 224
     - 98.21%
   * - ``sl_flash.sv``
     - 168
     - 169
     - 99.41%
   * - ``sl_lane_rx.sv``
     - 267
     - 269
     - 99.26%
   * - ``sl_lane_side.sv``
     - 265
     - 266
     - 99.62%
   * - ``sl_request_engine.sv``
     - 354
     - 357
     - 99.16%
   * - ``sl_segment_lane.sv``
     - 164
     - 166
     - 98.80%
   * - the other 25 files with points
     - 1,722
     - 1,722
     - 100%
   * - total
     - 3,425
     - 3,454
     - 99.16%

The 29 lines that no case reaches are these.

.. list-table::
   :header-rows: 1

   * - File and lines
     - Code
     - Why no case reaches it
   * - ``sl_bus_bridge.sv`` 102 to 107, 153, 154
     - in-reset answer and cancel after 8,192 cycles with the target down, and the cancel of an offer not yet started
     - Needs a target clock that stops for 65.5 us while the Ethernet clock runs. From the pins the core clock always has the holdover source and the monitor clock never stops, so only ``tests/unit/control`` (``tb_bridge``) reaches them.
   * - ``sl_clocking.sv`` 555, 556, 562, 563
     - aligner left when the request drops in its settle or check step
     - Needs the crossing clock to be lost within the 12 core cycles of an alignment step.
   * - ``sl_clocking.sv`` 401, 402, 576, 577, ``sl_request_engine.sv`` 558, 649, 650, ``sl_flash.sv`` 398
     - ``default`` of a ``case``
     - Every state or address that the ``case`` can see has its own branch.
   * - ``sl_ethernet_transmit.sv`` 140 to 143
     - frame with neither payload nor padding
     - A frame without payload is always padded to 60 bytes, by 18 or 26 bytes.
   * - ``sl_lane_rx.sv`` 322, 323
     - ``EARLIER_OF_TWO`` at 0
     - ``sl_top`` keeps the parameter at 1.
   * - ``sl_lane_side.sv`` 665
     - measure that finds no latest lane
     - Needs arrivals spread over more than 71 bit periods, beyond the 0 to 4 crossings of skew of the specification. The lane block testbench (``spread``) runs it.
   * - ``sl_segment_lane.sv`` 457, 458
     - the segment of a lane read at the segment delay itself (``SEGMENT_DELAY`` of 8)
     - ``sl_top`` builds the field image with a segment delay of 9. The segment lane bench (``segments.sh``) builds a delay of 8.

Planted faults
--------------

``python3 scripts/plant_faults.py run`` plants a set of faults, one at a time, in copies of the repository and passes only if the check of every fault fails. The faults are listed in ``tests/faults.csv``. For each active row the script copies the repository without ``.git`` and ``build/`` into ``build/faults/<id>/``, plants the fault, lints the whole design with Verilator to show that the copy still builds (for a row in ``rtl/``), and runs the row's check in the copy. Every check also runs once on a clean copy, where it must pass, so that a check that fails on any input is never counted as a catch. The rows run in parallel, and the script prints a line as each row starts and ends and a summary at the end.

The run fails when any of these holds:

* the check of a fault passes (the fault survived);
* the anchor or the target of a row is not found exactly once;
* a row does not build;
* a check cannot run, crashes or takes longer than 420 s, or fails on the clean copy;
* fewer than three faults are active, fewer than two of them in ``rtl/`` or none in ``constraints/`` or ``flow/``.

A dry run (``run --dry-run``) plants every fault and builds the copies without running any check.

Table
~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``id``
     - row name, also the name of its copy
   * - ``file``
     - file that the fault changes
   * - ``anchor``
     - the changed line, with every run of spaces collapsed to one
   * - ``operator``
     - operator from the list below
   * - ``target``
     - text of the line that the fault replaces, found exactly once in it
   * - ``replacement``
     - text that the fault puts in its place
   * - ``check``
     - shell command, run from the top of the copy, that must fail
   * - ``status``
     - ``active``, ``equivalent`` or ``removed``
   * - ``reason``
     - why a row is equivalent or removed
   * - ``seed``
     - seed of the draw that added the row

The line is found by its content, so a row still applies when its line moves or is re-indented. When the line is renamed or rewritten, the run stops with an anchor error, and you must edit the anchor, target and replacement so that the same fault follows the line. Set a row to ``removed``, with a reason, only when the fault no longer builds or its logic has been deleted. When you show that a fault is equivalent to the design, set its row to ``equivalent`` with the argument as the reason, keep it in the table and draw another row. Rows are never deleted.

Operators
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``invert_comparison``
     - SystemVerilog
     - ``<`` becomes ``>=``, ``==`` becomes ``!=`` and so on
   * - ``swap_operands``
     - SystemVerilog
     - the operands of ``<``, ``<=``, ``>`` or ``>=`` change places
   * - ``off_by_one``
     - SystemVerilog
     - an integer literal outside a select gains or loses one
   * - ``bit_select``
     - SystemVerilog
     - a constant select index, or the constant term of one, gains or loses one
   * - ``invert_condition``
     - SystemVerilog
     - the single-signal condition of an ``if`` or ``?:`` is inverted
   * - ``change_io_type``
     - LPF
     - an ``IO_TYPE`` becomes another standard
   * - ``change_site``
     - LPF
     - a ``SITE`` becomes a package pin that the file does not use
   * - ``remove_frequency``
     - LPF
     - a ``FREQUENCY`` line is deleted

Comparisons of ``==`` and ``!=`` are not swapped, because the result would be the same. A ``<=`` that is the first operator at the outer level of a line is taken as a non-blocking assignment and is never changed.

Checks
~~~~~~

The draw gives each row the fastest check that covers its file.

.. list-table::
   :header-rows: 1

   * - Files
     - Check
   * - ``constraints/``
     - ``python3 scripts/check_pins.py constraints/sl_top.lpf``
   * - matchers, ``sl_station.sv``, ``sl_best_track.sv``, ``sl_decluster.sv``, ``sl_points_best.sv``
     - ``MAKEFLAGS=OPT_FAST=-O1 tests/unit/matchers/run.sh stress``
   * - ``sl_dpram.sv``
     - ``tests/unit/dpram/run.sh``
   * - ``sl_output_serializer.sv``
     - ``tests/unit/serializer/run.sh``
   * - ``sl_clocking.sv``
     - ``tests/unit/clocking/run.sh sim``
   * - back-end units and ``sl_tag_delay.sv``
     - ``tests/unit/backend/run.sh busy two``
   * - ``sl_readout.sv``
     - ``tests/unit/readout/run.sh``
   * - MAC receive, transmit, MDIO, CRC
     - ``tests/unit/ethernet_mac/run.sh``
   * - request engine, bus bridge, Ethernet wrapper
     - ``tests/unit/ethernet_engine/run.sh``
   * - ``sl_control.sv``, ``sl_flash.sv``
     - ``tests/unit/control/run.sh benches``: the five testbenches alone, without the lint, the planted copies, the bad inputs and the flash image of the full script
   * - ``sl_segment_lane.sv``
     - ``tests/unit/lanes/segments.sh``, given to the rows by hand, because the draw table has no entry for the file

The matcher testbenches are compiled with ``-O1`` instead of the Verilator default ``-Os``. On a loaded 15-core machine the wire matcher testbench took 136 s to 190 s to compile at ``-Os`` and 27 s to 56 s at ``-O1``, and the simulation time hardly changed.

Drawing rows
~~~~~~~~~~~~

``python3 scripts/plant_faults.py draw --count N --files FILE...`` adds N rows. It collects the lines of the files that offer at least one site for the operators, picks lines at random, then an operator that applies to the line and then one of its sites. A line whose text occurs twice in its file, or that already has a row, is never picked. The seed is random unless you give ``--seed``, and it is recorded in every new row. ``--lines REGEX`` limits the draw to the lines that match the expression, so that a draw can be made in the lines of one change. A draw only adds rows.

The table must be committed before its first run. After a draw, run only the dry run, commit the table, and then run the checks.

Rows F08 to F17 were drawn in the lines that the lane read register, the cancelled transfers, the held board address, the hold buffers, the reset changes and the aligner's done register changed. Rows F08 to F16 were run once from a copy of the table before they were committed, against the rule above. That run found F13 surviving the matcher test, which simulates the behavioural branch of ``sl_dpram.sv`` while F13 swaps an address pin of its synthesis branch, so ``tests/unit/dpram`` was written and given to F13 as its check, and the draw table now gives that test to ``sl_dpram.sv``. It found F16 surviving as well, and F16 is set to ``equivalent`` with its argument and replaced by F17. No row was dropped or redrawn for any other reason. Row F18 was drawn in ``sl_sort.sv`` after the sort was rewritten, and rows F19 to F21 in the lane receiver, the lane block and the lane side after their changes for the preset gate and the arrival capture. F19 first survived ``tests/unit/lanes/quick.sh``, because the sweep it inverts kept the lanes down and the script then waited past the time limit of the run. The limit of 150 s per scenario was added, and F19 to F21 are now caught.

Rows F22 to F27 were drawn in the RTL of the field image, each committed before its run. F22, F23, F26 and F27 lie in ``sl_segment_lane.sv`` and are checked by the segment lane cases of ``tests/unit/lanes/segments.sh`` without its planted copies, F24 in the segment window RAM of ``sl_merge.sv``, checked by ``tests/unit/backend/check.sh`` with ``PLANTED=0``, and F25 in the register decode of ``sl_control.sv``, now checked by ``tests/unit/control/run.sh benches`` like every row of that file. The lighter checks keep each row within the 420 s of a check on a loaded machine. F23, F24, F25 and F27 are caught. F22 (the read flag at 1 in reset) survived its first run and is equivalent: it adds one read of the buffer entry that the first read after the reset takes again, both store a masked word in the same slot, and no failed frame is counted before the receiver has aligned after the reset. F26 (the settle count after R is set at 2 instead of 3) survived too and is marked equivalent within the specification: the lane is accepted one cycle earlier with the new window and lag already in place, and only the mask of a crossing read in that cycle can differ, which the specification leaves free after an R change. F27 was drawn in its place.

Rows F28 to F31 were drawn with ``--lines 'switch_hold|clock_switching'`` in the four lines of ``sl_lanes.sv`` that hold the command decode after a switch of the core clock, and are checked by ``tests/unit/lanes/quick.sh``. Each row was committed before its first run. F29 (the set tested inverted) and F31 (the clear loading 1) keep the command lane down and fail ``skew``. F30 (the set loading 0) fails only ``command_switch``, which reads an accept from a cut frame. F28 (the reset value of ``switch_hold`` at 0) survived and is equivalent, because the centre reset branch starts at 1 and clears ``switch_hold`` at the first core edge, before the command receiver is aligned. F31 was drawn in its place and caught. With ``--jobs 1`` on 3 cores the run of the four rows took 283 s, about 60 s per check.

Rows F32 and F33 were drawn with ``--lines`` in the lines of ``sl_lanes.sv`` that load and step the preset division apart from the preset decisions, F34 and F35 in the lag map and the delayed buffer writes of ``sl_segment_lane.sv``, and F36 in the buffered column writes of the derandomizer in ``sl_readout.sv``, each committed before its first run. F32 and F33 are checked by ``tests/unit/lanes/quick.sh``, F34 and F35 by the segment lane cases of ``tests/unit/lanes/segments.sh`` without its planted copies, and F36 by ``tests/unit/readout/run.sh``. All five are caught, in 187 s (F32, which keeps the lanes from their preset), 33 to 43 s (F33 to F35) and 13 s (F36).

Rows F37 to F42 were drawn with ``--lines`` in the lines that commit 3743db0 changed, each committed before its first run. F37 lies in the command timing of ``sl_lanes.sv``, F38 in its crossing-number skip, F39 and F42 in the skip of ``sl_readout.sv``, F40 in the hold of ``sl_segment_lane.sv`` after a change of ``R`` and F41 in the lane select of ``sl_control.sv``. The changed lines of ``sl_ethernet_receive.sv`` offer no site for any operator, so they have no row. The receive bench of ``tests/unit/ethernet_mac`` sends RX_ER on each preamble byte and on the start delimiter instead, and it fails on a copy whose ``line_fault`` ignores ``preamble_error``.

.. list-table:: Rows F37 to F42, ``run --any-rows --jobs 4`` on tables of these rows
   :header-rows: 1

   * - Row
     - Outcome
     - Caught by
     - Check time
   * - F37
     - caught
     - the command timing assertion of the lane block, in 7 of the 8 cases of ``quick.sh``
     - 55 s
   * - F38
     - survived at b7f21a0, caught at d3d567e
     - the ``out_skip`` comparison of the lane bench, in ``skew``, ``preset``, ``restart`` and ``return``
     - 53 s, then 51 s
   * - F39
     - equivalent
     - none, because the planted bit is bit 12 of a sum that is cut to 12 bits (a yosys ``sat`` proof of the two expressions)
     - 40 s
   * - F40
     - caught
     - ``segments_window`` (35 of 101 checks failed)
     - 41 s
   * - F41
     - caught
     - ``tb_control`` (8 checks) and ``tb_bridge`` (1 check)
     - 52 s
   * - F42
     - caught
     - the lint of ``tests/unit/readout/run.sh`` (an out-of-range select) and its four-state run, while its simulation passes
     - 36 s

F37 to F41 ran at commit b7f21a0 and F42 at 7514b41. F38 survived because the lane bench did not look at ``out_skip``, which it now compares with the move that the anchor rule of the specification gives. The readout bench tied its skip inputs to 0. It now drives skips of -11 to 11, the range of the 5-bit ``crossing_skip``, and numbers its reference from them, and two faults planted in the skip by ``plant.py`` fail ``crossing_read``. F39 was replaced by F42. ``make faults FAULT_JOBS=10`` then passed at commit e22590a with 37 faults caught and 13 clean copies in 454 s, on a machine whose load fell from about 15 to 0 during the run. The new rows took 37 to 60 s each there, and the longest checks were F19 and F32 (197 s and 204 s).

F38 is set to ``removed``, because its line, the choice of the nearer way round for the skip, was deleted when the skip became a table taken from the age of an anchor lane. Rows F43 to F48 were drawn in that anchor rule. The skip table is now indexed by the move modulo 12, and the anchor is held by the counter ``move_wait`` for 31 cycles after ``R`` is set, so the lines of F43 (a modulo subtraction per table entry) and F46 (the ``move_open`` flag) are gone and both rows are ``removed``. The line of F47 now takes ``accepted_held``, and the row follows it with the same fault. F44, F45 and F48 are unchanged.

Rows F49 to F57 were drawn with ``--lines`` in the new lines, one part at a time, and committed before their first run: the load and count of ``move_wait``, the anchor enable, the ``move_skip`` table, ``read_moved``, ``COMMAND_EARLY`` and the pick of the first accepted lane in ``sl_lane_side.sv``. F51 does not build, because the swap took the width of the cast ``8'(...)`` as its operand, so it is ``removed`` and F55 was drawn in the loop of the same table. F49 and F54 are equivalent, so F56 and F57 were drawn in their parts. Every row is checked by ``tests/unit/lanes/quick.sh``.

.. list-table:: Rows F44 to F57, ``run --any-rows --jobs 2`` with ``JOBS=2`` at commits 9972a2d and 5c654c2
   :header-rows: 1

   * - Row
     - Line
     - Outcome
     - Caught by
     - Check time
   * - F44
     - the anchor choice, taking the right side's arrival
     - caught
     - ``moves``, where lanes 16 to 31 sit 40 bit periods earlier
     - 78 s
   * - F45
     - the wrap of the anchor age by 288
     - equivalent
     - none. The copy gives age 153 instead of 152 only where ``anchor_offset`` is -136, which changes only ``move_skip[0]``, and that entry reaches ``out_skip`` only while ``read_moved`` is 0 and ``out_skip_strobe`` is low.
     - 75 s, at 18d86c8
   * - F47
     - ``first_accepted`` empty
     - caught
     - ``moves``
     - 76 s
   * - F48
     - the wrap of the anchor age by 144, inverted
     - caught
     - ``commands`` and ``moves``
     - 70 s
   * - F49
     - ``move_wait`` loaded with 30
     - equivalent within the specification
     - none. The hold of 30 cycles still covers the 21 cycles in which the read point settles and the skip goes out. The copy loads the anchor one cycle earlier, and the anchors differ through a move only when ``R`` is set again exactly 32 cycles after the previous setting. There the copy takes the anchor that the specification names, the lane accepted just before the change, while the design keeps the anchor from before the previous setting. This is an argument from the RTL, not a proof.
     - 72 s
   * - F50
     - the anchor enable, inverted
     - caught
     - ``moves``
     - 70 s
   * - F51
     - the ``move_skip`` comparison, operands swapped
     - removed
     - does not build
     - none
   * - F52
     - ``read_moved``, comparison inverted
     - caught
     - every case but ``hold``, which stop before their summary
     - 66 s
   * - F53
     - ``COMMAND_EARLY`` taken as ``COMMAND_READ``
     - caught
     - all nine cases, which stop before their summary
     - 64 s
   * - F54
     - a 9-bit mask in the group pick
     - equivalent
     - none. The OR is cut to the 8 bits of ``group_next``, so the low 8 bits are the same for every input (a yosys ``sat`` proof of the two expressions, which fails with a 7-bit mask).
     - 80 s
   * - F55
     - the ``move_skip`` loop, comparison inverted
     - caught
     - every case but ``hold``, which stop before their summary
     - 71 s
   * - F56
     - the ``move_wait`` count, comparison inverted
     - caught
     - ``moves`` (2 checks)
     - 90 s
   * - F57
     - the group loop of the pick, comparison inverted
     - survived at 5c654c2, caught at 16bcc98
     - ``moves``, in its step with every lane at arrival 80 (4 checks). The copy gives every found anchor the arrival 0, whose skips equal those of every arrival from 136 to 143 and 0 to 3, where the anchor lanes of the earlier steps sit at seed 1 (142, then 136).
     - 91 s, then 98 s

The clean copy passed in 81 s and 95 s, and the two runs took 426 s and 209 s. F57 is not equivalent, because an anchor at any of the other 132 arrivals gives another skip for some moves. ``moves`` therefore has a step with every lane retrained at arrival 80, a measure there and writes of ``R`` 69, 8 and 69, which move the read point by -5, -1, +7 and -7 crossings. Where the true moves are -5, +7 and -7, the copy reports skips of -7, 5 and -5. A build of the copy fails ``moves`` at seeds 1 and 2 with 4 failed checks, and ``run --any-rows --jobs 2`` with ``JOBS=2`` on a table of row F57 alone caught it at commit 16bcc98 in 111 s, with the clean copy passing in 97 s.

``make faults FAULT_JOBS=3`` with ``JOBS=2`` failed at commit 76abc2b in 1,222 s, with 44 of 45 active faults caught, F57 surviving, 13 clean copies passing, 8 rows equivalent and 4 removed. Inside ``.ci/run`` at commit 1c962e0, which has the step at arrival 80, the planted-fault check passed in 769 s with all 45 active faults caught. The new rows took 61 s to 85 s each there, and the longest checks were F19 and F32 (229 s and 208 s).

The qualifying anchor of 51821f8 renamed or rewrote the lines of F44, F47, F50 and F54, and each row follows its line with the same fault. Rows F58 to F62 were drawn with ``--lines`` in the new lines and committed before their first run: F58 to F60 in the hold and the qualifying flags of the sides, F61 and F62 in the gate of the read point. ``run --any-rows --jobs 4`` with ``JOBS=3`` on a table of the 30 rows of the two lane files, at commit 89c8e51, caught every active row except F50 and F58, each check in 104 s to 125 s, with the clean copy passing in 114 s. F58 holds the arrivals one cycle late, after the setting of ``R`` has overwritten the record, so a lane that is down cannot qualify. F50 takes the anchor in every cycle of the hold instead of once 11 cycles after the last setting. Both survived because the lane that stays the anchor gave the same moves in every step. ``moves`` then gained two steps with lane 0 40 bit periods after the other lanes, two settings of ``R`` 6 cycles apart for which no lane qualifies, and a write of ``R`` 48 bit periods earlier while every hit lane is down, and the same run on a table of F50 and F58 caught both at commit 7739397 (148 s and 142 s, clean copy 152 s).


The latest-arrival anchor deleted or rewrote the lines of F44, F45, F47, F48, F50, F54, F55, F58 and F59, whose rows are ``removed`` with their reasons. Rows F63 to F73 were drawn with ``--lines`` in the new lines, one part at a time, and committed before their first run: the skip table and its wrap, the skip strobe, the offers and the search, the take, the later and preceding compares of the sides and the measure guard. ``run --any-rows --jobs 6`` with ``JOBS=2`` at commit f5ab43d caught F63 to F66 and F68, and F67, F69 to F73 survived. F73 loads the measure guard with 7 instead of 6 and is equivalent by the argument in its reason, so F74 was drawn in its part. The others led to three additions:

* F67 (a search end in the reset) and F70 (a take gate that counts down by 2) change only when a search or a take happens. Two simulation checks in the lane block now hold every search to 64 cycles of offers and every open take gate to an anchor and an ``R`` in use that have been still for four edges, the depth of the step and the bounds of a take.
* F69 (a take bound of 70 instead of 71) needs the latest arrival at ``d`` = +71 exactly, which ``moves`` now reaches with every lane forced.
* F71 and F72 (the wrap compares of the sides) need lanes on both sides of arrival 0 within one side, which no scenario had. The scenario ``wrap`` places them there, and ``quick.sh`` runs it.

.. list-table:: Rows F63 to F74, ``run --any-rows --jobs 3`` with ``JOBS=2`` at commit 604858a, 1,017 s
   :header-rows: 1

   * - Row
     - Line
     - Outcome
     - Caught by
     - Check time
   * - F63
     - the wrap of an offset to -72 to 71, comparison inverted
     - caught
     - ``preset``
     - 214 s
   * - F64
     - entry 0 of the skip table written to entry 1
     - caught
     - ``moves``
     - 220 s
   * - F65
     - the anchor's offset from the current ``R`` with a sign bit set
     - caught
     - ``skew``
     - 228 s
   * - F66
     - the skip strobe set in the core reset
     - caught
     - ``preset`` (1 check)
     - 234 s
   * - F67
     - the search end set in the core reset
     - survived at f5ab43d, caught at 604858a
     - the search-length check of the lane block, in ``skew``
     - 229 s
   * - F68
     - the later compare of the search, first bound inverted
     - caught
     - ``moves`` (10 checks)
     - 280 s
   * - F69
     - the upper bound of a take 70 instead of 71
     - survived at f5ab43d, caught at 604858a
     - ``moves``, in its step with the latest arrival at ``d`` = +71 (2 checks)
     - 277 s
   * - F70
     - the wait between takes counted down by 2
     - survived at f5ab43d, caught at 604858a
     - the take-freshness check of the lane block, in ``skew``
     - 241 s
   * - F71
     - the preceding compare of a side across the wrap, inverted
     - survived at f5ab43d, caught at 604858a
     - ``wrap`` (7 checks)
     - 233 s
   * - F72
     - the wrap bound of the later compare of a side, operands swapped
     - survived at f5ab43d, caught at 604858a
     - ``wrap`` (7 checks)
     - 224 s
   * - F73
     - the measure guard loaded with 7
     - equivalent
     - none. The first result of a new search reaches ``find_ready`` more than 36 cycles after the start, and a result of an earlier search has left the sides and the three ``find_seen`` registers within 6 cycles, so a guard of 7 ignores the same results as one of 6. This is an argument from the RTL, not a proof.
     - 178 s, at f5ab43d
   * - F74
     - ``find_ready`` one register early
     - caught
     - ``skew`` (6 checks)
     - 202 s

The clean copy passed in 248 s. ``quick.sh`` stops at its first failing scenario, so the scenario named is the first to fail, not the only one.

The closure commits rewrote the lines of F41 (the side loop of the lane select of the control unit, now a generate loop) and F61 (the gate of the read point, now in ``read_load``), and both rows follow their lines with the same fault. F62 inverts the compare that opens the gate and survived ``quick.sh`` in the CI run of 11fa37b, because the anchor is now held from the setting of ``R`` itself, so an early move of the read point reads the right anchor. The specification still gives 16 core cycles, so the lane block gained a simulation check that the read point moves no earlier, which catches F62.
