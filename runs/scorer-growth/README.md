# Scorer growth with the quality feature in the whole design

`sh rtl/score/growth.sh` synthesizes the whole design twice on the same
RTL, with `NF=8` and `NF=9`, with the commands of `flow/synth.sh` and the
scorer kept as a module of its own so that its cells can be counted. It
then compares the scorer's own cells and the whole design's
(`rtl/score/growth_summary.py`) and fails when the scorer's LUT4 positions
or flip-flops grow by more than a tenth. LUT4 positions count a CCU2C as
two LUT4 and a TRELLIS_DPR16X4 as six (Specification, Scorer features).
The run below is of commit cf39024, on a machine shared with eight
place-and-route runs.

```
part           cells                NF=8     NF=9   ratio
scorer         LUT4                 7046     7607   1.080
scorer         CCU2C                 721      721   1.000
scorer         TRELLIS_DPR16X4       576      576   1.000
scorer         TRELLIS_FF           4513     4709   1.043
scorer         LUT4 positions      11944    12505   1.047
whole design   LUT4                35222    35758   1.015
whole design   CCU2C                6968     6959   0.999
whole design   TRELLIS_DPR16X4       576      576   1.000
whole design   TRELLIS_FF          37103    37299   1.005
whole design   LUT4 positions      52614    53132   1.010
growth: scorer LUT4 positions 1.047, flip-flops 1.043, limit 1.10
growth: passed
```

The scorer grows by 1.080 in LUT4 and 1.047 in LUT4 positions, the same
LUT4 ratio as out of context (`runs/ooc`, 1.080). The whole design grows
by 536 LUT4 (1.010 in LUT4 positions). Keeping the scorer apart changes
the whole design's count slightly against `flow/synth.sh` (35,182 LUT4 at
NF 8 in CI synthesis against 35,222 here). Only synthesis was run: the
nine-feature netlist has not been placed, routed or simulated at top level.

The check was seen to fail on a bad input: the NF 9 report with the
scorer's LUT4 count raised by half gives `growth: scorer LUT4 positions
1.365` and `growth: FAILED` with exit status 1.
