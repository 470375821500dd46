# Runs of the testbench build times

CI of 343f31a failed after 1,611 s: the planted-fault check stopped the clean copy of `tests/unit/lanes/quick.sh` and the lane rows F19, F21, F29, F30, F31, F32, F33 and F37 at its limit of 420 s a check. The lane bench ran every scenario in one initial block, and Verilator expands each call of a task in place, so that block became one C++ function of about 133,000 lines (`Vtb_lanes_tb_lanes__0.cpp`, 8.9 MB). `-ftime-report` gave 204 s for that file at `-Os`, most of it in the callgraph expansion, incremental SSA and points-to passes. Every lane row of the planted-fault check builds the bench again, 41 rows in all. The top-level testbench had the same shape: its protocol sequences ran in one process, one C++ function of about 70,000 lines, which ended about 340 s after the other files of the golden build.

Each lane bench scenario now runs in an initial block of its own and one process runs the shared checks (e7f3cc4), and each protocol sequence of the top-level testbench runs in a process of its own (c3fbf54). The runs below were alone on one 15-core machine unless the row says otherwise. CI runs started from clean clones with an empty `build/` and an empty HOME.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Lane bench build | `verilator --binary` of `tb_lanes` inside `quick.sh` | 343f31a | C++ compile 217 s of a 224 s build | 224 |
| Lane planted-fault check, clean copy | `tests/unit/lanes/quick.sh` | 343f31a | 10 of 10 | 246 |
| Lane bench build, every file at `-O0` | `MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" quick.sh` | 343f31a | build 42 s, but `moves` took 143 s instead of about 20 s; not used | 185 |
| Lane bench build, `-O1` | `MAKEFLAGS="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" quick.sh` | 343f31a | build 254 s; not used | 274 |
| Lane bench, scenarios in processes of their own | every scenario at seed 1 against the build of 343f31a | working tree | the logs of all 16 scenarios equal line for line apart from the simulator's statistics | not kept |
| Lane planted-fault check, clean copy | `tests/unit/lanes/quick.sh` | e7f3cc4 | 10 of 10, build 62 s (107 s of CPU) | 89 |
| CI | `.ci/run` | e7f3cc4 | passed: 83 of 83 golden and 29 of 29 field-image cases, 12 loopback cases, 54 planted faults caught (the longest check 141 s, the step 711 s); testbench builds 985, 1,126 and 1,124 s | 1,496 |
| Top-level golden build and CI list | `tb/run.py --suite ci --jobs 12` | working tree of c3fbf54 | build 63 s (391 s at 343f31a), 83 of 83 | 440 |
| Top-level field-image CI list | `tb/run.py --image field --suite field-ci --jobs 12` | working tree of c3fbf54 | both builds 62 and 59 s, 29 of 29 | 589 |
| CI | `.ci/run` | c3fbf54 | passed: 83 of 83 golden and 29 of 29 field-image cases, 12 loopback cases, 54 planted faults caught (the longest check 150 s, the step 787 s); testbench builds 434, 798 and 799 s, golden list ended at 1,453 s and field-image list at 1,540 s | 1,581 |
| Lane block unit test | `make unit-lanes`, beside the coverage run below | c3fbf54 | 78 of 78, every planted copy caught | 889 |
| Line coverage, full lists of both images | `make coverage TB_JOBS=6`, its first 889 s beside the lane unit test | c3fbf54 | 98.97% of the lines of `rtl/` (3,737 of 3,776), 128 of 128 cases passed, 19 of 19 crossing assertions fired | 4,805 |
| CI | `.ci/run` | 2856dda (documents only after c3fbf54) | passed: 83 of 83 golden and 29 of 29 field-image cases, 12 loopback cases, 54 planted faults caught (the longest check 138 s, the step 629 s); testbench builds 358, 628 and 630 s, golden list ended at 1,170 s and field-image list at 1,240 s | 1,241 |
| CI | `.ci/run` | 681db31 (one list of names in each testbench, no relay process of the sequences) | passed: 83 of 83 golden and 29 of 29 field-image cases, 12 loopback cases, 54 planted faults caught (the longest check 114 s, the step 580 s); testbench builds 319, 584 and 580 s, golden list ended at 1,081 s and field-image list at 1,133 s | 1,152 |
