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

![lane layout](doc/images/pktz_lane.png)

The documents are in `doc/` (start at `doc/specification.rst`; ports and
registers in `doc/interface.rst`), the runs in `runs/`, open items in
`signoff/pending`.

## Targets and results

Figures are from commit FIGURES_COMMIT unless a run says otherwise. Runs are
named as in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| ingress throughput | at least 285 Gb/s | 287.96 Gb/s | bench `test=workload`, sign-off bench check |
| lane throughput, 16QAM | at least 35.6 Gb/s | 36.0 Gb/s | bench `test=workload`, sign-off bench check |
| credit loop | at most 9 `clk_qtr` cycles | 7 by construction, held by an RTL assertion | bench, every run |
| cells in all | about 176,000 | 108,889 synthesized (top 57,969, lane 6,365 x 8) | `synth-1` |
| top cells | at most 48,000 logic cells (1.5 x 32,000) | about 57,700 | `synth-1`, open |
| lane utilization | 62% | 62% at floorplan, 71.2% routed | `lane-signoff` |
| lane aspect | about 4:1 | 97.5 x 25.9 um, 3.8:1 | `lane-signoff` |
| placed timing, SS | within about 5% of the period | lane +207 ps, top +28 ps | `place-1`, `place-2` |
| lane setup and hold, every corner | not negative | +139 ps setup, +8 ps hold | `lane-signoff` |
| lane routing layers | M1 to M6 | M1 to M6, 0 router and DRC markers | `lane-signoff` |
| SLVT share | at most 32% | 0% (RVT only) | `synth-1` |
| lane clock skew | part of 100 ps over both levels | 12 ps | `lane-signoff` |
| lane static IR drop | at most 0.8% | 0.22% | `lane-signoff` |
| skew, insertion and divided arrival over both levels | 100 ps, 595 / 714 ps, 100 ps | not measured | open |
| top IR drop | at most 2.0% | not measured | open |

## Status

Closed:

- Specification, interface, design review table and the full RTL at full size.
- The self-checking testbench and its reference model: eleven runs pass in
  both simulators and in the sign-off bench check.
- Constraints for both levels and both modes; both levels placed on their
  floorplans at the real clock.
- The lane routed to GDS, with a whole sign-off run in which every layout,
  timing, DRC, LVS, power and IR check passes, and a scan shift simulation
  through its three chains.

Open:

- The top has not reached GDS or a whole sign-off run.
- The top's synthesized size is over its limit (see `signoff/pending`).
- The scripts for flat timing over both levels, skew and insertion over both
  levels, divided clock arrival and the four-state reset check are not
  written yet.
- Coverage is not yet part of CI, and the RTL is not frozen.
- `s_axis_phase` cannot tell a host which `clk_line` edge is the `clk_half`
  edge across corners (design review S2).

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
