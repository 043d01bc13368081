# tarawera-pktz

tarawera-pktz is the downstream subcarrier packetizer of a point-to-multipoint
coherent hub DSP, built in ASAP7 for 1.125 GHz at the SS corner (0.63 V,
100 C). It takes Ethernet packets for up to 64 leaves from a 512-bit
AXI4-Stream, clocked by the forwarded `s_axis_aclk`, stores them as 64-byte
cells in a 512-cell buffer of eight 256x128 macros, queues them per leaf, and
schedules them by deficit round robin onto eight subcarrier lanes bonded in
groups of 1, 2 or 4. Each lane wraps its share of every packet in part headers
and a CRC-32, frames and scrambles the stream and sends four dual-polarization
symbol labels (QPSK, 8QAM or 16QAM) every `clk_line` cycle. The block has two
hardened levels: the lane `pktz_lane`, placed eight times, and the top
`pktz_top`.

![top layout of run int-6 (releases 1.3 and 1.3.1): lanes on the east edge, buffer macro columns to their west, queue tables north, placed cells in magenta](doc/images/pktz_top.png)

The documents are in `doc/` (start at `doc/specification.rst`; ports and
registers in `doc/interface.rst`, hand-off in `doc/integration.rst`, release
notes in `doc/release_notes.rst`), the runs in `runs/`, open items in
`signoff/pending`.

## Release 1.3.1

Release 1.3.1 is commit bf7b3c4, run by `release-9`: `make signoff` from a
clean clone of that commit into an empty build folder, left untouched until it
ended, with the sign-off command's release bars (`--release`) on both levels.
It changes the sign-off testbench and the documents; the RTL, the constraints,
the flow and the layouts are those of release 1.3, and the final DEFs of both
levels are byte for byte those of `release-8`. The lane passes (SIGNOFF PASS,
29 passed). The top gives SIGNOFF FAIL with 30 items passed and one failed,
and is not signed off: its mutants over all modules catch 25 of 30, under the
bar of 26, listed in `signoff/pending`. Every own check passed in the same
run. The run took 86 min (`runs/release_131.rst`). CI took 7 min on commit
1c36cdd, from a clean clone with an empty home folder (`ci-14`).

The testbench's `test=config` now ends with a busy 4-lane group written again
with its own value and re-enabled at once, and `test=races` with a check-in
round over all 64 leaves that checks each lane's rate and each leaf's share.
They kill mutants 4 and 29. Three attempts aimed at the bar with the draw
unchanged: the port tests' cases with one leaf a group (`tbm-3`, 24 of 30),
the round over all 64 leaves (`tbm-4`, 25 of 30), and side-by-side probes of
survivors 24 and 2 against the design, which found no port difference
(`probe-24-4`, `probe-2-5`). The five survivors left (2, 5, 16, 23, 24) change
no port in a simulation without delays, each by the argument in
`runs/mutants.rst`, so the catch of this draw stays at 25 unless the design
or the draw changes, and neither is changed.

The two lane throughput misses are now listed over their cases, on the lowest
lane over 20 seeds in each FIFO build (`tput-4`), in place of the figures of
single draws that release 1.3 gave.

| figure | target | release 1.3 | release 1.3.1 |
|---|---|---|---|
| mutants over all modules, top | at least 26 of 30 | 23 of 30, missed | 25 of 30, missed |
| mutants in control logic, top | at least 14 of 20 | 19 of 20 | 19 of 20 |
| lane throughput, 4-lane groups with packets of 1 to 4 cells | at least 35.6 Gb/s | 33.82 to 34.02 Gb/s (3 draws) | 33.51 to 34.51 Gb/s (40 draws), missed |
| lane throughput, a visit a 64-byte packet | at least 35.6 Gb/s | 34.99 Gb/s (one payload) | 34.72 Gb/s (80 draws), missed |
| top setup, SS / hold, FF | not negative, setup no lower than +50 ps | +121.4 / +4.9 ps | +121.4 / +4.9 ps |

Open in the release, each with its figure:

- The top's mutants over all modules catch 25 of 30, under the bar of 26
  (`release-9`, `signoff/pending`). The top is therefore not signed off.
- Two lane throughput cases stay under 35.6 Gb/s in both FIFO builds, on the
  lowest lane over 20 seeds in each (`make port-throughput`, `tput-4`): two
  4-lane groups with packets of 1 to 4 cells, a payload drawn from 16 to 100
  words and a cell limit of 240 (33.51 to 34.51 Gb/s), and single-lane groups
  whose every 64-byte packet is a visit of its own, with each group's payload
  drawn from 16 to 4,095 words at cell limits 7 and 6 (34.72 Gb/s, design
  review S5).
- An access that overlaps a line reset asserting in its last three `hclk`
  cycles can still be answered OKAY after the reset (the interface states the
  window), and the design relies on `hresetn` being released on an `hclk` edge,
  which the crossing check takes on its stated reason and does not verify.
- The flow's repairs read the lane's functional view, so hold at the lanes'
  scan entry pins is checked by sign-off alone.
- Control mutant 100 at the top and mutants 27 and 96 in the lane survive,
  each with its argument in `runs/mutants.rst`.
- No gate level came off the lane's FIFO branch, the worst boundary path of some
  lanes still parts at the root mux or the scan clock hub, and the top's `shift`
  view sessions print a hold of -11.2 ps at FF without the driving cells, which
  was not traced (sign-off with them passes).

## Release 1.3

Release 1.3 is commit 25f4f93, run by `release-8`: `make signoff` from a
clean clone of that commit into an empty build folder, left untouched until it
ended, with the sign-off command's release bars (`--release`) on both levels.
The lane passes (SIGNOFF PASS, 29 passed). The top gives SIGNOFF FAIL with 30
items passed, drc, lvs, rebuilt and record among them, and one failed. The top is not signed
off: its mutants over all modules catch 23 of 30, under the bar of 26, and that
item is listed in `signoff/pending`. Every own check passed in the same run,
the port tests, scan at both levels, the lane's equivalence, flat timing and
the phase check among them. The run took 84 min (`runs/release_13.rst`). A later
commit folds two repeated lookups of the top's tree script into procedures;
the top rebuilt from it byte for byte as in `release-8` (`refactor-2`). CI took 7 min 20 s on commit 25f4f93, from a
clean clone with an empty home folder.

The release mends seven faults that tests of `pktz_top` from its ports found
in release 1.2 (design review P1 to P7): the AHB slave's state through
`hresetn`, an access that overlaps a line reset, lanes that a narrowed group
gave up, refused enables of a busy 2- or 4-lane group, the check-in order of
the queue sets, the discard rate under sustained overload, and a group
re-enabled at once after a disable. A walker's front cell is ready once its
link read has left, so the ten-word FIFO build and two 4-lane groups with long
packets meet the lane throughput target (R6). The top's `shift` sign-off now
times the lanes' scan entry pins on `shift` views of the lane (P8). Both
layouts were run again from synthesis; the lane's is unchanged. What changed
is listed in `doc/release_notes.rst`.

| figure | target | release 1.2 | release 1.3 |
|---|---|---|---|
| top setup, SS / hold, FF | not negative, setup no lower than +50 ps | +95.6 / +5.3 ps | +121.4 / +4.9 ps |
| lane setup, SS / hold, FF | not negative, setup no lower than +50 ps | +98.4 / +10.7 ps | +98.4 / +10.7 ps |
| scan entry at the lanes' pins, `shift`, hold at BC | not negative | not timed | +31.9 ps |
| hold buffers, lane / top | no more than release 1.1, at most 623 / 4,000 | 178 / 1,097 | 178 / 1,075 |
| cell area, top | | 10,260.9 um2 | 10,357 um2 |
| power on the workload at TT, top with its lanes | | 109.10 mW | 108.98 mW |
| lane throughput, 16QAM, 10 FIFO words | at least 35.6 Gb/s | 35.11 to 35.13 Gb/s | 35.70 Gb/s |
| mutants over all modules, top | at least 26 of 30 | 26 of 30 | 23 of 30, missed |

The hold buffer counts are from `pf-checks` and the scan entry hold from
`int-6`, on the layouts that `release-8` rebuilt byte for byte.

Release 1.3 left open what release 1.3.1 lists, with the top's catch at 23
of 30 (survivors 4 and 29 besides those of release 1.3.1) and the two lane
throughput misses given from single draws (33.82 to 34.02 Gb/s and 34.99
Gb/s).

## Release 1.2

Release 1.2 is commit da18ac5, signed off by run `release-6`: `make signoff`
from a clean clone of that commit into an empty build folder, left untouched
until it ended, with the sign-off command's release bars (`--release`) on both
levels. The verdicts are SIGNOFF PASS for `pktz_lane` (29 passed) and
SIGNOFF PASS for `pktz_top` (31 passed), with the kept hand-off views
among the passed items at both levels (`rebuilt`), and every own check passed
in the same run: the scan shift of every chain at both levels, the lane's
final netlist proved equal to its RTL, flat timing in both modes at SS and FF
with the boundary reported by lane, the lane clock insertion, the hold buffer
counts, the clock cells of each tree, the lane input budget, the divider
phase check with its selftests, the four-state reset and traffic checks, the
SLVT share and the stand-alone constraint files of the views. It took
40 min 53 s (`runs/release_12.rst`). CI took 3 min 17 s on commit da18ac5, from a
clean clone with an empty home folder. A later commit shares the routed repair's reading of the
constraints with `make hold-correlation`; both layouts rebuilt from it byte
for byte as in `release-6` (`refactor-1`).

The release works through the clock trees that release 1.1 left open (design
review I1 to I7): each lane's port and capacity registers at the top are
clocked from that lane's trunk taps, the lane's clocks reach its registers
within their 250 ps share, the memories' clock pins are hung before their
write registers, the routed hold repair aims at the margin that its
correlation with sign-off supports, the top's hold repairs use delay cells,
and the hand-off views are kept in `views/`. What changed is listed in
`doc/release_notes.rst`, with the runs in `runs/release_12.rst`. The one RTL
change, a `clk_qtr` gate for each lane's port registers, is commit 759b138;
the locked testbench is that of release 1.1.

| figure | target | release 1.1 | release 1.2 |
|---|---|---|---|
| hold buffers, lane | no more than release 1.1, at most 623 | 220 | 178 |
| hold buffers, top | no more than release 1.1, at most 4,000 | 2,018 | 1,097 |
| lane pin to lane registers at SS, `clk_line` / `clk_half` / `clk_qtr` | at most 250 ps | 250.5 / 252.6 / 249.9 ps | 240.6 / 244.6 / 242.2 ps |
| flat hold over the lane boundary at FF, `func` / `shift` | not negative | +8.2 / +4.3 ps | +36.2 / +25.9 ps |
| placed cells, top + 8 lanes (taps and fill left out) | | 130,572 | 130,371 |
| cell area, lane / top | | 1,506.2 / 10,243.2 um2 | 1,499.2 / 10,260.9 um2 |
| power on the workload at TT, lane / top | | 1.554 / 108.90 mW | 1.555 / 109.10 mW |
| lane setup, SS / hold, FF | not negative, setup no lower than +50 ps | +102.6 / +7.6 ps | +98.4 / +10.7 ps |
| top setup, SS / hold, FF | not negative, setup no lower than +50 ps | +111.4 / +0.8 ps | +95.6 / +5.3 ps |

The before and after table in full, with the clock figures of both levels and
every mode and corner, is in `runs/release_12.rst`.

Open in the release, each with its figure:

- A bench build at 10 FIFO words (design review R6) carries 35.11 to 35.13
  Gb/s on a 16QAM lane with all eight lanes backlogged over seeds 1 to 5,
  under 35.6 Gb/s (`signoff/pending`). The design has 14 words; 12 are the
  least that meet it.
- Five mutants at the top (2, 5, 16, 23, 100) and two in the lane (27, 96)
  survive within the bars, each with its argument (`runs/mutants.rst`,
  `signoff/pending`). The pending row names `record-3`, whose counts
  `release-6` gave again; the flow's macro clock pin check that stops 16 and
  23 has changed since and was not run on them again.
- No gate level came off the lane's FIFO branch: the lane meets its share by
  a copy of the scan clock mux and the balance stage's aim (design review I2).
- The worst boundary path of lane 0 in `func` and of lanes 2 to 7 in `shift`
  still parts at the root mux or the scan clock hub, since one of its ends is
  a `cfg_` register on the top's own tree.
- The two queue tables land up to 6.5 ps after their registers at the flow's
  macro pin check (design review I3).
- Not traced: the lane's 4.2 ps of setup below release 1.1 on the `lane_rst`
  path, the flat `clk_line` insertion's rise (+24.5 ps) and the `hclk`
  insertion's fall (-80.4 ps) at SS, and the top's 18.8 ps of setup at SS
  between `int-2` and `int-3`.

## Release 1.1

Release 1.1 is commit 068299a, signed off by run `release-5`: `make signoff`
from a clean clone of that commit into an empty build folder, left untouched
until it ended, with the sign-off command's release bars (`--release`) on both
levels. The verdicts are SIGNOFF PASS for `pktz_lane` and SIGNOFF PASS for
`pktz_top`, and every own check passed in the same run: the scan shift of
every chain at both levels, the lane's final netlist proved equal to its RTL,
flat timing in both modes at SS and FF, the hold buffer counts against their
limits, the lane input budget, the divider phase check with its selftests, the
four-state reset and traffic checks, the SLVT share and the stand-alone
constraint files of the views. It took 1 h 6 min (`runs/release_11.rst`). CI
took 6 min 2 s on commit 068299a, from a clean clone with an empty home folder.

The release takes the hold buffers back to their causes (design review H1 to
H7); what changed is listed in `doc/release_notes.rst`, and the fixes with
their runs are in `runs/hold_recovery.rst`. The RTL and the locked testbench
are those of release 1.0.1.

| figure | target | release 1.0.1 | release 1.1 |
|---|---|---|---|
| hold buffers, lane | at most 623 | 1,246 | 220 |
| hold buffers, top | at most 4,000 | 11,329 | 2,018 |
| placed cells, top + 8 lanes (taps and fill left out) | | 147,371 | 130,572 |
| cell area, lane / top | | 1,582.3 / 10,969.2 um2 | 1,506.2 / 10,243.2 um2 |
| power on the workload at TT, lane / top | | 1.563 / 109.10 mW | 1.554 / 108.90 mW |
| lane setup, SS / hold, FF | not negative, setup spent to no less than +50 ps | +120.1 / +5.7 ps | +102.6 / +7.6 ps |
| top setup, SS / hold, FF | not negative, setup spent to no less than +50 ps | +99.0 / +4.4 ps | +111.4 / +0.8 ps |

The before and after table in full, with every mode and corner, is in
`runs/release_11.rst`. The earlier run `release-4`, of commit 38a6ff9, passed
the lane and every own check, and failed the top on its record item alone: the
power figure in `runs/signoff.csv` had been written from a build folder
without the lane's run, which left the lanes out of the top's total. The
figure was renewed (commit 068299a) and the release run made again.

Open in the release, each with its figure:

- A bench build at 10 FIFO words (design review R6) carries 35.11 to 35.13
  Gb/s on a 16QAM lane with all eight lanes backlogged over seeds 1 to 5,
  under 35.6 Gb/s (`signoff/pending`). The design has 14 words; 12 are the
  least that meet it.
- The lane's `clk_half` takes 252.6 ps from the lane pin to its registers,
  2.6 ps over its 250 ps share of the insertion budget, while the flat
  insertion of the divided clocks, 509.9 and 518.7 ps at SS, meets 714 ps.
  The two clock gates in series on the FIFO branch set it
  (`signoff/pending`).
- Each lane's boundary registers are not clocked from their own trunk tap
  (design review D2); the flat per-bit hold check of the boundary stands in.
- Five mutants at the top (2, 5, 16, 23, 100) and two in the lane (27, 96)
  survive within the bars, each with its argument (`runs/mutants.rst`,
  `signoff/pending`).
- The top's hold at sign-off has +0.8 ps in hand at FF (`shift`, a stream
  input) and +1.1 ps in `func`; the flat hold over the lane boundary is +4.3
  ps in `shift` at FF. The memories' clock pins were not moved (design review
  H7), and the lane's repairs still pad endpoints that meet their margin.

## Release 1.0.1

Release 1.0.1 is commit 341f5d3, signed off by run `release-3`: `make signoff`
from a clean clone of that commit into an empty build folder, left untouched
until it ended, with the sign-off command's release bars (`--release`) on both
levels. The verdicts are SIGNOFF PASS for `pktz_lane` and SIGNOFF PASS for
`pktz_top`, and every own check passed in the same run: flat timing in both
modes at SS and FF, the divider phase check in RTL and gates with its
selftests, the four-state reset and traffic checks, the lane's scan shift, the
SLVT share and the stand-alone constraint files of the views. It took 2 h 36
min (`runs/release_101.rst`).

The release changes tests only. The RTL, the constraints, the flow and both
layouts are those of release 1.0, and `release-3` rebuilt them byte for byte
(the GDS files differ in their date stamps only), so its layout figures were
those of `release-2`. What changed:

- The memory models fill every entry on its own from the run's seed
  (`+random_start`), where the simulator's random start gave all entries of one
  array a single value. On the RTL before the E1 fix, `test=workload` now
  fails at 24 of 30 seeds, against 6 (`bench-r3`).
- `make xtraffic` drives the bytes beyond `tkeep` unknown and checks that none
  reaches a lane's packet bytes, a CRC or an output (`xtraffic-3`).
- A monitor in every bench run, and the new `test=alignment`, hold each lane's
  first label after a line reset and every `sym_sof` to the cycle that the
  interface note gives from the alignment edge. This kills the lane mutant
  that shifted the lanes' dividers by one cycle.
- Each mutant that survived release 1.0 is followed to the ports in
  `runs/mutants.rst`. Seven still survive, each with the reason that no test
  at the top's ports can see it.

Release 1.0 (commit 3600b3d, run `release-2`) built its layouts at a3814b5 and
signed off on a checkout that was moved on during the run (`runs/release.rst`).

Open in the release, each with its figure:

- A bench build at 10 FIFO words (design review R6) carries 35.11 to 35.13
  Gb/s on a 16QAM lane with all eight lanes backlogged over seeds 1 to 5,
  under 35.6 Gb/s (`signoff/pending`). The design has 14 words; 12 are the
  least that meet it.
- The lane's `clk_half` takes 252.3 ps from the lane pin to its registers,
  2.3 ps over its 250 ps share of the insertion budget, while the flat
  insertion of the divided clocks, 506.3 and 515.5 ps at SS, meets 714 ps.
  The two clock gates in series on the FIFO branch set it
  (`signoff/pending`).
- Each lane's boundary registers are not clocked from their own trunk tap
  (design review D2); the flat per-bit hold check of the boundary stands in.
- The top has 11,329 hold buffers, about half on scan stitches between
  neighbours on different branches of the tree; ordering the chains by branch
  was not tried.
- Five mutants at the top (2, 5, 16, 23, 100) and two in the lane (27, 96)
  survive within the bars. In a simulation without delays 5, 16, 23 and 100
  change no port, and 2, 96 and 27 change none that the top's ports can
  provoke; 16 and 23 are stopped by the flow's macro clock pin check
  (`runs/mutants.rst`, `signoff/pending`).

## RTL freeze

The RTL is frozen at commit f1aada7. Every later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. Two have
been made since: 7859f85 (design review E1), whose reason is the failing gate
simulation of `release-1` and a reading of the queue manager, and 759b138
(design review D2 and I1), whose reason is the flat boundary hold of
`release-5` and the specification's clocking of the boundary registers.
Eight more were made for release 1.3, each with its failing port test as its
reason (design review P1 to P7 and R6): 8d67075 (P1), 5625949 (P2), b534871
(P3), c134a43 (P4), e4866ea (P5), f6c3905 (P6), 4fc6340 (P7) and 2788869
(R6, the lane throughput cases).

## Targets and results

Every figure is from run `release-8`, the whole `make signoff` of release 1.3
(commit 25f4f93), except where another run is named. The figures of the
project's own checks come from `pf-checks` on `int-6`, whose final DEFs
`release-8` rebuilt byte for byte. Further:
`lane-clk-F` read the lane's utilization at the floorplan, whose netlist is
unchanged since, and `bench-r3` the bench at more seeds. Runs are named as in
`runs/runs.csv`, with a record for each in `runs/`. `release-9`, the whole
`make signoff` of release 1.3.1 (commit bf7b3c4), rebuilt both layouts byte for
byte and gave the same figures; the mutant catch is its own
(`runs/release_131.rst`).

| target | specification | measured | run |
|---|---|---|---|
| ingress throughput | at least 285 Gb/s | 287.96 Gb/s | bench `test=workload`, `release-8` |
| lane throughput, 16QAM | at least 35.6 Gb/s, counted as the fraction of line words that are not idle words, frame headers, part headers and CRC words included, times the lane's label rate | 36.0 Gb/s at 14 FIFO words, from a random start, with eight single-lane groups and 64-byte packets at a quantum of 512; two 4-lane groups with packets of 16 to 24 cells 35.99 to 36.00 Gb/s. Missed in two cases, in both FIFO builds, on the lowest lane over 20 seeds in each: two 4-lane groups with packets of 1 to 4 cells, payloads of 16 to 100 words and a cell limit of 240 33.51 to 34.51 Gb/s, and single-lane groups whose every 64-byte packet is a visit of its own, with payloads of 16 to 4,095 words, 34.72 Gb/s | bench `test=workload`, `release-8`; `make port-throughput`, `tput-4`, open |
| lane throughput at 10 FIFO words (design review R6) | at least 35.6 Gb/s, counted as above | 35.70 Gb/s over seeds 1 to 5 with eight single-lane groups; 35.70 to 35.79 Gb/s with two 4-lane groups and packets of 16 to 24 cells | `fifo10-2`, `tput-2` |
| credit loop | at most 9 `clk_qtr` cycles | 7 by construction, held by an RTL assertion | every bench run |
| cells in all | about 176,000 placed, the first estimate; corrected from the first synthesis with `LANE_FIFO_WORDS` at 14, the top of its range, to 108,889 synthesized | 130,529 placed, taps and fill left out (top 71,873, lane 7,332 x 8); 110,509 synthesized (top 58,917, lane 6,449 x 8) | `pf-checks`, `release-8` |
| synthesized cells per level | size check against 116,000 (top) and 12,800 (lane) | 58,917, 6,449, both pass | `release-8` |
| lane die area | at most 2,540 um2 | 2,526.4 um2 (97.5 x 25.9 um, 3.8:1) | `release-8` |
| lane utilization: synthesized cells over the core at the floorplan | 62% | 1,409 um2 over 2,264.6 um2, 62.2% | `lane-clk-F` |
| lane routed cell area over the core | | 66.2% (sign-off cell area 1,499.2 um2 over 2,264.6 um2; 66.5% in release 1.1) | `release-8` |
| channels between lanes | at most 10 um | 9.7 um, held by the floorplan check | CI |
| lane setup and hold, every mode and corner | not negative | +98.4 ps setup (SS), +10.7 ps hold (FF) | `release-8` |
| gate simulation from random starts and all ones | every run passes | lane and top: every bench run on both netlists, 24 of 24 items at each level | `release-8` |
| top setup and hold, every mode and corner | not negative | +121.4 ps setup (SS, `u_dequeue.walk_cells_m1` to `u_sched.credit`), +4.9 ps hold (FF in `shift`, at `s_axis_tdata[492]`); `shift` is timed at WC and BC, the kit's SS and FF libraries, with the lane's `shift` view, so the lanes' scan entry pins are timed too (hold +31.9 ps at BC) | `release-8`, `int-6` |
| clock insertion from the `clk_line` port, SS | 595 ps (`clk_line`), 714 ps (divided) | 512.1, 506.4, 516.8 ps | `pf-checks` |
| clock skew over both levels, SS | at most 100 ps | 40.5, 26.3, 38.1 ps | `pf-checks` |
| divided clocks at the lane boundary | within 100 ps of the top's | 24.6 ps (SS), 17.5 ps (FF) | `pf-checks` |
| lane pin to lane registers, SS | at most 250 ps | `clk_line` 240.6 ps, `clk_half` 244.6 ps, `clk_qtr` 242.2 ps | `pf-checks` |
| hold across the lane boundary, FF | not negative | +36.7 ps (`func`), +31.6 ps (`shift`), worst of 1,256 bits | `pf-checks` |
| `s_axis_aclk` against the ingress registers | within about 50 ps, and no earlier than the latest | +30.2 ps (SS), +18.4 ps (FF) after their mean; 23.2 ps (SS) and 13.6 ps (FF) after the latest, by the flow's estimate after the tree | `int-6` |
| lane static IR drop | at most 0.8% | 0.241% VDD, 0.249% VSS | `release-8` |
| top static IR drop | at most 2.0% | 1.383% VDD, 1.371% VSS | `release-8` |
| lane power on the workload | | 1.559 mW at TT | `release-8` |
| top power on the workload | | 109.0 mW at TT, lanes included | `release-8` |
| SLVT share | at most 32% | 0% (RVT only) at both levels | `pf-checks` |
| scan chains | at most 2,000 flops | top 1,810, lane 869 at most | `pf-checks` |
| routing layers | M1 to M6 lane, M1 to M7 top | as set, no router or DRC violation | `release-8` |
| mutants caught | 26 of 30 and 14 of 20 | top 25 of 30, missed, and 19 of 20 in control logic; lane 29 of 30 and 19 of 20 | `release-9`, open |
| hold buffers | at most 623 in the lane and 4,000 at the top, and no more than release 1.1 | lane 178, top 1,075 (220 and 2,018 in release 1.1) | `pf-checks` |

Figures on paths through the memories rest on their typical-only models with a
10% derate and are estimates.

## Status

Closed:

- Specification, interface, design review (three reviews and the findings
  after the first release and at the ports, each with its covering run) and
  the full RTL at full size, frozen, with the changes after the freeze named
  under RTL freeze.
- The faults at the ports of release 1.2 (design review P1 to P7), each with
  a port test that failed before the mend and passes after it, in CI; the
  lanes' scan entry pins timed in `shift` at the top (P8); the ten-word FIFO
  build at 35.70 Gb/s (R6).
- Both levels signed off with the release bars in `release-6` (release 1.2),
  as in `release-5` (release 1.1), `release-3` (release 1.0.1) and `release-2`
  (release 1.0). In `release-9` (release 1.3.1), as in `release-8` (release
  1.3), the lane passes and the top fails on its mutants alone, a listed miss.
- Hold buffers at both levels within their targets (178 in each lane, 1,097 at
  the top), each class fixed at its cause (design review H1 to H6 and I7).
- The clock trees of release 1.2 (design review I1 to I6): each lane's
  boundary registers at the top on that lane's trunk taps, the lane's clocks
  within their 250 ps share, the memories' clock pins ahead of their write
  registers, the routed hold repair's margin from its correlation with
  sign-off, and the hand-off views kept in `views/` and judged by the sign-off
  command.
- Every bench run starts from random initial state with its own seed, every
  memory entry drawn on its own, and `make bench` runs five seeds;
  `test=deficit_reset` and `make xtraffic` cover reads of unreset storage
  across resets and unknown fill bytes (design review E2).
- Symbol alignment after every line reset, checked in every bench run.
- The project's own checks, each in `release-9`, the port tests among them: flat timing over both levels
  with the boundary by lane, the lane clock insertion, the divider phase check
  in RTL and gates with its selftest, the four-state reset and traffic checks,
  the scan shift simulation of every chain at both levels, the lane's final
  netlist against its RTL, the hold buffer counts, the clock cells of each
  tree, the lane input budget, the SLVT share, the supply feed points and the
  floorplan check.

Open: the items listed under Release 1.3.1.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts and
the ASAP7 kit as installed on the build machine, and the tools that `tools/`
names; `tools/README.rst` says which tool runs each step.

    make ci          # the test command: what CI runs
    make bench       # the testbench, every run from random initial state at five seeds
    make port-tests  # the port tests of the top (AHB resets, line reset against an access, group changes, check-in order, overload), both FIFO builds
    make port-throughput  # the lane throughput cases at the ports, both FIFO builds; two cases are listed misses
    make signoff     # both levels from the sources to GDS, the hand-off views, the sign-off command on each with the release bars, own checks
    make record      # renews runs/signoff.csv from the built levels after a change that moves the figures
    make views       # the hand-off views of the routed levels
    make renew-views RUN=NAME  # copies the checked LEF, Liberty and constraints into views/ after a layout change
    make checks      # flat timing, divider phase, four-state reset and traffic, SLVT, hold buffer count, lane input budget
    make scan-top    # scan shift through every chain of the top's final netlist with the lanes'
    make hold-paths  # worst hold paths at FF of both final layouts with their hold buffers taken out
    make hold-gap    # hold at FF as the repair estimated it against the final extraction, by class

`build/` holds every result and is never committed. The hand-off LEF, Liberty
and stand-alone constraints of both levels are copied from it into `views/`,
and the sign-off command holds them equal to those of the build
(`views/README.rst`).
