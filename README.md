# tarawera-pktz

tarawera-pktz is the downstream subcarrier packetizer of a point-to-multipoint
coherent hub DSP, built in ASAP7 for 1.125 GHz at the SS corner (0.63 V,
100 C). It takes Ethernet packets for up to 64 leaves from a 512-bit
AXI4-Stream, stores them as 64-byte cells in a 512-cell buffer of eight
256x128 macros, queues them per leaf, and schedules them by deficit round
robin onto eight subcarrier lanes bonded in groups of 1, 2 or 4. Each lane
wraps its share of every packet in part headers and a CRC-32, frames and
scrambles the stream and sends four dual-polarization symbol labels (QPSK,
8QAM or 16QAM) every `clk_line` cycle. The block has two hardened levels: the
lane `pktz_lane`, placed eight times, and the top `pktz_top`.

![top layout: lanes on the east edge, buffer macro columns to their west](doc/images/pktz_top.png)

The documents are in `doc/` (start at `doc/specification.rst`; ports and
registers in `doc/interface.rst`), the runs in `runs/`, open items in
`signoff/pending`.

## Targets and results

Figures are from commit 669a4bc, except `synth-1`, `place-1` and `place-2`, which ran at 423d104. Runs are
named as in `runs/runs.csv`, with a record for each in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ingress throughput | at least 285 Gb/s | 287.96 Gb/s | bench `test=workload` in `lane-signoff-2` |
| lane throughput, 16QAM | at least 35.6 Gb/s | 36.0 Gb/s | bench `test=workload` in `lane-signoff-2` |
| credit loop | at most 9 `clk_qtr` cycles | 7 by construction, held by an RTL assertion | every bench run |
| cells in all | about 176,000 | 108,889 synthesized (top 57,969, lane 6,365 x 8) | `synth-1` |
| top cells | at most 48,000 logic cells (1.5 x 32,000) | about 57,700 | `synth-1`, open |
| placed timing, SS | within about 5% of the period | lane +207 ps, top +28 ps | `place-1`, `place-2` |
| lane utilization | 62% | 62% at floorplan, 71.2% routed | `lane-signoff-2` |
| lane aspect | about 4:1 | 97.5 x 25.9 um, 3.8:1 | `lane-signoff-2` |
| channels between lanes | at most 10 um | held by the floorplan check | `place-2` |
| lane setup and hold, every mode and corner | not negative | +139 ps setup (SS), +7.8 ps hold (FF) | `lane-signoff-2` |
| top setup and hold, func | not negative | passes at SS, TT and FF | `top-signoff-1` |
| top hold, shift | not negative | -421 ps (SS), -253 ps (FF) | `top-signoff-1`, open |
| routing layers | M1 to M6 lane, M1 to M7 top | as set; 0 router and DRC markers in the lane | `lane-signoff-2` |
| SLVT share | at most 32% | 0% (RVT only) | `make slvt` on `lane-signoff-2` and `top-route-4` |
| lane clock skew and insertion | part of 100 ps and 595 ps over both levels | 12 ps, 363 ps | `lane-signoff-2` |
| clock insertion over both levels | 595 ps (`clk_line`), 714 ps (divided) | 698 to 870 ps | `top-route-4`, open |
| clock skew over both levels | at most 100 ps | 135 to 162 ps | `top-route-4`, open |
| divided clocks at the lane boundary | within 100 ps of the top | not measured yet | open |
| lane static IR drop | at most 0.8% | 0.22% | `lane-signoff-2` |
| top static IR drop | at most 2.0% | 5.85% VDD, 3.08% VSS | `top-signoff-1`, open |
| lane power on the workload | | 1.64 mW at TT | `lane-signoff-2` |
| scan chains | at most 2,000 flops | lane 870, top 1,791 at most; lane chains flushed | `lane-scan` |

## Status

Closed:

- Specification, interface, design review table and the full RTL at full size.
- The self-checking testbench and its reference model: eleven runs pass in
  both simulators and in the sign-off bench check; coverage passes at both
  levels and runs in CI with the mutants.
- Constraints for both levels and both modes; both levels placed on their
  floorplans at the real clock, then routed to GDS.
- The lane's whole sign-off: every check passes but gate simulation.
- The project's own checks: a scan shift simulation through the lane's chains,
  a four-state reset check of the top, the SLVT share, and a flat timing script
  over both levels.

Open, each with its figure in `signoff/pending`:

- The top's synthesized size is over its limit.
- The top's mutant catch rate is 80% against 85%.
- Gate simulation fails from random starts, on two RTL assertions that judge
  the first clock edges before the reset acts.
- At the top, shift-mode hold, clock insertion and skew over both levels and
  the static IR drop are missed (`runs/top_route.rst`).
- `s_axis_phase` cannot tell a host which `clk_line` edge is the `clk_half`
  edge across corners (design review S2).
- The flat timing script has not yet run on the routed top.
- The RTL is not frozen: the top's clock insertion calls for a change to the
  scan clock mux wrapper.

Nothing is signed off: no level has given SIGNOFF PASS.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts and
the ASAP7 kit as installed on the build machine, and the tools that `tools/`
names; `tools/README.rst` says which tool runs each step.

    make ci          # the test command: what CI runs
    make bench       # the testbench, every run
    make place-lane  # the lane through placement; place-top for the top
    make final-lane  # the lane to GDS

`build/` holds every result and is never committed.
