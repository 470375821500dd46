# Runs of the planted-fault checks after a CI time-out

A CI run of 9d6057c on a clean checkout failed with exit status 2 after 1,099 s. Its planted-fault check ended with `plant_faults: FAIL, 2 of 58: F25, F32`, both `check timed out after 420 s`; every other step passed. The RTL, flow and constraints are those of 713f03c throughout. The runs below started on one 15-core machine with no other run on it: the planted-fault runs in a clean clone or in the working checkout, CI in a clean clone with an empty `build/` and an empty HOME.

| Run | Command | Commit | Result | Time (s) |
|---|---|---|---|---|
| Planted-fault check alone | `scripts/plant_faults.py run --jobs 10 --timeout 1500` | 9d6057c | 45 of 45 caught; load average up to 57; longest checks F32 258 s, F19 253 s, F07 182 s, F08 179 s, F09 173 s, F10 168 s, clean lane copy 145 s | 672 |
| Rows F25 and F32 alone | the same with a table of the two rows, `--jobs 4` | 9d6057c | F25 caught in 66 s, F32 in 251 s; F32 fails eight scenarios and holds `restart` to its 150 s limit | 266 |
| Ten rows with the new checks | a table of F07 to F10, F19, F25, F29, F32, F41 and F57, `--jobs 10` | working checkout of 99ee408 | 10 of 10 caught: control rows 21 to 84 s, F19 121 s, F32 119 s, F57 99 s; clean lane copy 9 of 9 in 125 s, clean control copy 5 of 5 in 83 s | 216 |
| Control unit script, full mode | `tests/unit/control/run.sh` | working checkout of 99ee408 | 59 passed, 0 failed, as before the change | 42 |
| CI | `.ci/run` | 99ee408 | passed: 79 of 79 golden and 27 of 27 field-image top cases, 12 loopback cases, 45 planted faults caught, 19 of 19 crossing assertions fired in both lists; planted-fault step 591 s | 1,206 |

## Cause and fix

`tests/unit/lanes/quick.sh` ran all nine scenarios of a planted copy to their end. F32 and F19 keep the lanes down, and `restart` then runs to the 150 s limit of a scenario, after a build that takes most of the rest; on a machine that CI itself loads to a load average of about 50, the check went past 420 s. The rows of `sl_control.sv` ran the whole control unit script: ten Verilator builds at four jobs each, a synthesis and place and route of a blank design on the 85k device and 43 bad inputs and planted faults of its own. The lane check now stops at its first failing scenario (a clean copy runs all nine), and the control rows run `tests/unit/control/run.sh benches`, the five testbenches alone. Each of the six control rows is caught by a failing testbench: F07 by `tb_flash`, F08 and F10 by `tb_control`, F09 and F41 by `tb_bridge`, F25 by `tb_control_field`.

## CI of 99ee408, excerpt

```
plant_faults: F25 caught: check failed in 59 s: FAIL tb_control_field: 135 passed, 3 failed
plant_faults: F32 caught: check failed in 102 s: FAIL lanes_skew: 5 passed, 8 failed
plant_faults: F19 caught: check failed in 102 s: FAIL lanes_skew: 3 passed, 10 failed
plant_faults: summary of the run, 591 s
plant_faults: PASS, 45 faults caught
[  796.3 s] built in 796 s with 26 warnings, log .../build/tb/obj_loopback/build.log
[  907.1 s] built in 907 s with 26 warnings, log .../build/tb/obj_top_short/build.log
[  916.2 s] built in 916 s with 26 warnings, log .../build/tb/obj_top_field_short/build.log
synth: yosys took 851 s
synth: yosys took 867 s
79 passed, 0 failed in 1122 s
27 passed, 0 failed in 1205 s
ci: passed in 1206 s
```
