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

![top layout of run release-2: lanes on the east edge, buffer macro columns to their west, queue tables north, placed cells in magenta](doc/images/pktz_top.png)

The documents are in `doc/` (start at `doc/specification.rst`; ports and
registers in `doc/interface.rst`, hand-off in `doc/integration.rst`, release
notes in `doc/release_notes.rst`), the runs in `runs/`, open items in
`signoff/pending`.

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
(the GDS files differ in their date stamps only), so the layout figures below
are those of `release-2`. What changed:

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
a report, a review or a failing test, named in its commit message. One has
been made since: 7859f85 (design review E1), whose reason is the failing gate
simulation of `release-1` and a reading of the queue manager.

## Targets and results

The bench, gate simulation and mutant figures are from run `release-3`, the
whole `make signoff` of release 1.0.1 (commit 341f5d3). The layout figures are
from run `release-2` (commit 3600b3d), whose layouts `release-3` rebuilt
byte for byte, and from `flat-3`, `top-e1` and `lane-clk-F`, built from the same
sources. Runs are named as in `runs/runs.csv`, with a record for each in
`runs/` (`runs/release_101.rst` and `runs/release.rst` for the last ones). CI
took 10 min 29 s on commit e00e5e0, from a clean clone with an empty home folder.

| target | specification | measured | run |
|---|---|---|---|
| ingress throughput | at least 285 Gb/s | 287.96 Gb/s | bench `test=workload`, `release-3` |
| lane throughput, 16QAM | at least 35.6 Gb/s | 36.0 Gb/s at 14 FIFO words, from a random start; 35.92 to 36.00 Gb/s over seeds 1 to 30 with every memory entry drawn on its own | bench `test=workload`, `release-3`, `bench-r3` |
| lane throughput at 10 FIFO words (design review R6) | at least 35.6 Gb/s | 35.11 to 35.13 Gb/s over seeds 1 to 5, missed | `bench-r3`, open |
| credit loop | at most 9 `clk_qtr` cycles | 7 by construction, held by an RTL assertion | every bench run |
| cells in all | about 176,000 placed, the first estimate; corrected from the first synthesis with `LANE_FIFO_WORDS` at 14, the top of its range, to 108,889 synthesized | 147,351 placed (top 80,271, lane 8,385 x 8); 109,767 synthesized (top 58,175, lane 6,449 x 8) | `release-2` |
| synthesized cells per level | size check against 116,000 (top) and 12,800 (lane) | 58,175, 6,449, both pass | `release-2` |
| lane die area | at most 2,540 um2 | 2,526.4 um2 (97.5 x 25.9 um, 3.8:1) | `release-2` |
| lane utilization: synthesized cells over the core at the floorplan | 62% | 1,409 um2 over 2,264.6 um2, 62.2% | `lane-clk-F` |
| lane routed cell area over the core | | 70.3% | `release-2` |
| channels between lanes | at most 10 um | 9.7 um, held by the floorplan check | CI |
| lane setup and hold, every mode and corner | not negative | +120.1 ps setup (SS), +5.7 ps hold (FF) | `release-2` |
| gate simulation from random starts and all ones | every run passes | lane and top: every bench run on both netlists, 24 of 24 items at each level | `release-3` |
| top setup and hold, every mode and corner | not negative | +99.0 ps setup (SS), +16.8 ps hold (FF, func), +4.4 ps hold (FF, shift, at `scan_in[1]`) | `release-2` |
| clock insertion from the `clk_line` port, SS | 595 ps (`clk_line`), 714 ps (divided) | 499.4, 506.3, 515.5 ps | `flat-3` |
| clock skew over both levels, SS | at most 100 ps | 22.8, 27.0, 49.4 ps | `flat-3` |
| divided clocks at the lane boundary | within 100 ps of the top's | 24.0 ps (SS), 17.5 ps (FF) | `flat-3` |
| lane pin to lane registers, SS | at most 250 ps | 249.6, 252.3, 249.4 ps (`clk_half` over by 2.3 ps) | `lane-clk-F`, open |
| hold across the lane boundary, FF | not negative | +38.3 ps, worst of 1,256 bits | `flat-3` |
| `s_axis_aclk` against the ingress registers | within about 50 ps | -2.6 ps (SS), +2.1 ps (FF) | `top-e1` |
| lane static IR drop | at most 0.8% | 0.24% VDD, 0.23% VSS | `release-2` |
| top static IR drop | at most 2.0% | 1.374% VDD, 1.390% VSS | `release-2` |
| lane power on the workload | | 1.56 mW at TT | `release-2` |
| top power on the workload | | 109.1 mW at TT, lanes included | `release-2` |
| SLVT share | at most 32% | 0% (RVT only) at both levels | `release-2` |
| scan chains | at most 2,000 flops | top 1,800, lane 869 at most | `release-2` |
| routing layers | M1 to M6 lane, M1 to M7 top | as set, no router or DRC violation | `release-2` |
| mutants caught | 26 of 30 and 14 of 20 | top 26 of 30 and 19 of 20 in control logic; lane 29 of 30 and 19 of 20 | `release-3` |
| hold buffers at the top | | 11,329 (9,251 in `release-1`) | `release-2` |

Figures on paths through the memories rest on their typical-only models with a
10% derate and are estimates.

## Status

Closed:

- Specification, interface, design review (three reviews and the findings
  after the first release, each with its covering run) and the full RTL at
  full size, frozen, with one change after the freeze (E1).
- Both levels signed off with the release bars in `release-3` (release
  1.0.1), as in `release-2` (release 1.0).
- Every bench run starts from random initial state with its own seed, every
  memory entry drawn on its own, and `make bench` runs five seeds;
  `test=deficit_reset` and `make xtraffic` cover reads of unreset storage
  across resets and unknown fill bytes (design review E2).
- Symbol alignment after every line reset, checked in every bench run.
- The project's own checks, each in `release-3`: flat timing over both levels,
  the divider phase check in RTL and gates with its selftest, the four-state
  reset and traffic checks, the scan shift simulation of the lane, the SLVT
  share, the supply feed points and the floorplan check.

Open: the five items listed under Release 1.0.1, except the fourth, which the
hold work below replaces.

## Since release 1.0.1: hold buffers

The flow now fixes each class of hold buffer at its cause
(`runs/hold_recovery.rst`, design review H1 to H7). The repairs aim at 3 ps,
the first percentile of the difference between their estimate and extraction
(`make hold-gap`), and a hold repair on the routed database mends what routing
takes under 3 ps. At the top, the repairs before routing buffer only the
endpoints under that margin: laypnr otherwise pads endpoints that already meet
it, which had bought more than half of the top's buffers. Once the tree is
built, the scan chains are put in tree order. The forwarded `s_axis_aclk`
leaves no earlier than the latest ingress port register is clocked, and the
repairs give the stream inputs the shared clock path's credit that sign-off
gives. The lane's `dq_` and `cfg_` inputs count a minimum delay of 25 ps,
checked against the flat arrival by `make lane-budget`.

Runs `hold-5` (both levels, the flow of commit 45439c0) and `hold-7` (the top
rebuilt with the repairs unpadded, commit 872ae9a, on the same lane), built at
eight threads, with `signoff --only slack,electrical` on each:

| figure | target | release 1.0.1 | `hold-5` / `hold-7` |
|---|---|---|---|
| hold buffers, lane | at most 623 | 1,246 | 220 |
| hold buffers, top | at most 4,000 | 11,329 | 2,018 (`hold-7`; 4,388 in `hold-5`) |
| placed cells, lane / top | | 8,385 / 80,291 | 7,366 / 71,644 |
| lane setup, SS / hold, FF | not negative, setup spent to no less than +50 ps | +120.1 / +5.7 ps | +102.6 / +7.6 ps |
| top setup, SS / hold, FF | not negative, setup spent to no less than +50 ps | +99.0 / +4.4 ps | +111.4 / +0.8 ps |
| flat hold over the boundary bits, FF | not negative | +38.3 ps | +8.2 ps (`func`), +4.3 ps (`shift`) |

The scan shift of every chain at both levels passes, and the lane's final
netlist is proved equal to its RTL. `make record` renewed `runs/signoff.csv`
from these layouts. The release run on them has not been made, so the figures
table above stays that of the release.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts and
the ASAP7 kit as installed on the build machine, and the tools that `tools/`
names; `tools/README.rst` says which tool runs each step.

    make ci          # the test command: what CI runs
    make bench       # the testbench, every run from random initial state at five seeds
    make signoff     # both levels from the sources to GDS, the sign-off command on each with the release bars, own checks, views
    make record      # renews runs/signoff.csv from the built levels after a change that moves the figures
    make views       # the hand-off views of the routed levels
    make checks      # flat timing, divider phase, four-state reset and traffic, SLVT, hold buffer count, lane input budget
    make scan-top    # scan shift through every chain of the top's final netlist with the lanes'
    make hold-paths  # worst hold paths at FF of both final layouts with their hold buffers taken out
    make hold-gap    # hold at FF as the repair estimated it against the final extraction, by class

`build/` holds every result and is never committed.
