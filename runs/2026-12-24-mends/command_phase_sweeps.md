# Command phase sweeps

The command phase cases were run with seed 1 on the RTL of release 2.1 (checked out at commit a4574b8), on the merge of the RTL that times every command word from `COMMAND_ARRIVAL` (commit 2dfdb38), and on commit 997b913, which adds the wrap of the early command index at 12. The testbench was that of commit a20edc2 or later, all with the same stimulus. The commands were `tb/run.py command_phases command_phases_count1 command_phases_skews --jobs 3`, the same with `--size full`, and `tb/run.py --image field field_command_phases` with and without `--size full`, on a machine that other runs shared. A CI sweep simulates 21,747 to 27,147 crossings and a full sweep 145,743 to 161,344.

On a4574b8 every case that was run failed at exactly the seven phases from 2.5 to 3.25 bit periods into a crossing, at every distance of `command_phases_skews` too. The board reported `A` = 3 modulo 12 there and copied every event one crossing early. At 3.375 bit periods and at every other phase the events followed the rule, and no frame failed.

```
phase 24 ( 3.000 bit periods into a crossing): A  27 R  12 (d +15, D 48), predicted m - j +0, seen -1 -1 -1  MISMATCH
phase 27 ( 3.375 bit periods into a crossing): A  27 R  12 (d +15, D 48), predicted m - j +0, seen +0 +0 +0  pass
```

On 2dfdb38, `command_phases` passed at both sizes and `command_phases_count1` and `field_command_phases` at CI size. `command_phases_skews` at both sizes and `command_phases_count1` at full size stopped at the lane block's assertion of the command timing, in their first phase at 2.5 bit periods with `COMMAND_ARRIVAL` 111:

```
%Error: sl_lanes.sv:561: Assertion failed in sl_tb.dut.lanes: command word of index 0 decoded for index 11, with COMMAND_ARRIVAL 111
```

Run again with `+verilator+error+limit+100000` added to the command in `command.txt`, both full sweeps ran to the end. Only the seven phases from 2.5 to 3.25 bit periods with `A` = 111 failed (at -4 crossings from the reference lane's in `command_phases_skews`, with `R` = 12, and in `command_phases_count1`, with `R` = 97), each with its accept in the marker frame copied one crossing early, and the assertion fired 140 and 145 times, only in those phases. The CI size of `command_phases_count1` reports `A` = 75 at those phases and passes, which is why `command_phases_skews` places the command lane at every crossing distance. On 997b913 every phase of every sweep follows the rule.

| Case | Size | Phases | a4574b8 | Time (s) | 2dfdb38 | Time (s) | 997b913 | Time (s) |
|---|---|---|---|---|---|---|---|---|
| `command_phases` | CI | 16 | fail, 7 phases | 57 | pass | 54 | pass | 55 |
| `command_phases` | full | 96 | fail, 7 phases | 305 | pass | 353 | pass | 265 |
| `command_phases_count1` | CI | 16 | fail, 7 phases | 57 | pass | 63 | pass | 60 |
| `command_phases_count1` | full | 96 | fail, 7 phases | 305 | fail, stopped in phase 20 | 121 | pass | 266 |
| `command_phases_skews` | CI | 12 | fail, 12 phases | 53 | fail, stopped in phase 8 | 40 | pass | 53 |
| `command_phases_skews` | full | 108 | fail, 84 phases | 354 | fail, stopped in phase 19 | 104 | pass | 291 |
| `field_command_phases` | CI | 16 | fail, 7 phases | 63 | pass | 63 | pass | 47 |
| `field_command_phases` | full | 96 | not run | | pass, six frames allowed per phase | 271 | pass, six allowed | 252 |

The rounding check of `d` was seen to fail once, on the records of the full run of `command_phases` on a4574b8 with `COMMAND_ARRIVAL` of phase 40 raised by 2 by hand: "phase 40: COMMAND_ARRIVAL 31 and REFERENCE_ARRIVAL 12 give d = +19, the pin times (17.000 bit periods apart) allow +17". A missing record fails the case in the same way.


## Allowance of the field sweep

`field_command_phases` at full length failed with three other well-formed frames allowed per phase (288 for the case), on the RTL of 3743db0 and inside `make coverage` on 7d7993d. The measures gave 3 or 4 such frames each, with `P[28]` set or a partly masked set of lanes while the lanes came back, and the allowance was used up in phase 90. The 20 frames that failed were of the same kind, 3 or 4 after each of the measures of phases 90 to 95:

```
checker: 126477 crossings checked, 125613 exact, 556 alternative, 288 excused, 20 mismatches, 0 not checked
checker: 3 mismatches on crossings 138456 to 138469
checker: 4 mismatches on crossings 139752 to 139765
...
checker: 3 mismatches on crossings 144954 to 144967
```

The case now allows six per phase, still only from 10 crossings before each measure to 100 after it. On 55d5dce the full sweep passes with 308 such frames (`tb/run.py --image field --size full field_command_phases` in a clean clone, 1,187 s beside a coverage run and CI):

```
TB SUMMARY case field_command_phases: crossings 19464 to 145940, mismatches 0, alternative 556, excused 308, ...
```
