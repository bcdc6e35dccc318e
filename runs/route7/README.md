# Route 7: the wired board with the sclk_right fixes (unfinished)

Commit 407da61 (the RTL of f86107e: spy buffers and lane monitors wired
in, the two-step reference select, the framer's local resets and word
decode, the registered deserializer word) was synthesized with
`flow/synth.sh` (about 11 minutes) and placed and routed by `flow/pnr.sh`
with the static placer, router1 and the bound crossing floorplan: grade 8
seeds 1 to 4 and grade 7 seed 1, side by side from 22:33. Two more runs
without a floorplan were stopped after placement to save time. Commit
bf6a7e8, which adds the timeline relock, was started on grade 8 seeds 1
and 2 at 23:11 as route 8.

None of these runs had finished routing when the work had to be committed,
so this record gives what the logs showed at 23:50.

| Run | Placer estimate clk_proc / sclk_left / sclk_right, MHz | Wire length after annealing | Arcs left (of about 265,000) | Time in the router |
|---|---|---|---|---|
| grade 8, seed 1 | 75.0 / 103.5 / 81.8 | 584,955 | 155,049 | 3,690 s |
| grade 8, seed 2 | | 594,389 | 135,448 | 3,795 s |
| grade 8, seed 3 | | 624,280 | 135,120 | 3,780 s |
| grade 8, seed 4 | | 636,638 | 148,773 | 3,815 s |
| grade 7, seed 1 | | 629,298 | 154,563 | 3,571 s |

At 00:52 the five runs had 98,000 to 114,000 arcs left after about
7,300 to 7,500 s in the router, and route 8 had 117,000 and 145,000 left
after 5,200 s.

Route 4, without the spy buffers and lane monitors, had routed about
125,000 of its 211,000 arcs after 1,160 s in the router and finished in 45
to 95 minutes of routing. Route 7 had routed 110,000 to 130,000 arcs in its
first hour. The placer's estimates were
as far below the routed figures in route 4 (74.6 MHz estimated against
110.0 MHz routed for clk_proc on grade 8 seed 1), so they say little.

## Cause of the slower routing

A placement-only run of the route 8 netlist (grade 8, seed 1) was compared
with route 4's placement by the half-perimeter wire length of every net,
summed by the unit that drives it:

| Unit | Route 4 | Route 8 placement |
|---|---|---|
| matcher | 146,379 | 190,577 |
| assembler | 139,647 | 163,492 |
| link receivers | 58,528 | 81,612 |
| scorer | 60,872 | 61,598 |
| spy buffers | | 34,093 |
| ranker | 6,686 | 17,905 |
| lane monitors | | 6,949 |
| all nets | 458,237 | 618,899 |

The spy buffers and lane monitors add about 45,000 themselves, but the
matcher, assembler, receivers and ranker grow by 108,000 more: with 7,000
more flip-flops and 27 more block RAMs, the static placer spreads every
unit further. The spy alone holds 4,699 flip-flops beside its 24 block
RAMs, and the assembler now keeps a 1,080-bit copy of the elastic-buffer
words for it.

## Next fix

Let routes 7 and 8 finish and read their census. Then reduce what the spy
adds to the die: take its input words from the assembler's existing frame
registers instead of a separate copy, and shrink its staging registers.

## Not checked

No timing figure of the wired board exists yet.
