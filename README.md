# Quail-ACQ

Quail-ACQ is the Galileo E5 AltBOC pilot acquisition engine of a high-sensitivity E5 receiver,
implemented as one flat block, `quail_acq`, in sky130 (sky130_fd_sc_hd and the kit's OpenRAM
macros) at 81.84 MHz. It correlates the E5a-Q and E5b-Q sidebands against the local codes in 32
lanes, keeps a 512 ms record of 4 ms coherent sums in eight 512x32 SRAM banks, searches the record
with 128-point FFTs over three Doppler-rate hypotheses, and hands the best cell to the tracking
bank as a 64-bit word. The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`.

<img src="doc/images/routed.png" alt="routed layout" width="480">

The routed block: eight record banks in two rows around the central channel, the two FFT buffers
at the north-west, the lane array in the north region and the clock trunk (red) coming down from
the north edge.

## Targets and results

The block is **not signed off**: the whole sign-off ran on the routed layout of commit 77c2e79
(RTL frozen at b62cab9) and left the items below open. The flow has since gained a scripted repair
of the routed database (run route-eco-misses), which moves the load of one SRAM output beside its
pin and splits five slow clock leaves; its layout, which `make signoff` now builds, has been judged
by the slack, clocks, electrical, routing and antenna checks only. Figures are from the whole run
unless the run column names the repair. Runs are in `runs/index.rst`.

| target | limit | measured | run |
|---|---|---|---|
| sample clock at ss, 1.60 V, 100 C, 5% OCV | setup slack >= 0 at 12.2189 ns | +0.80 ns (TNS 0) | signoff-routed |
| hold at ff, 1.95 V, -40 C | >= 0 | +0.09 ns | signoff-routed |
| register clock, shift mode | slack >= 0 at 20 ns and 40 ns | met at every corner | signoff-routed |
| size | about 37,000 cells, 24 to 32 lanes | 35,713 logic cells at 32 lanes | synth-first |
| search throughput | <= 1,100 cycles a transform | 941 | bench workload run |
| sample latency | last accumulator write by edge 8 | edge 8 in lane 0 and lane 31 | sample-latency |
| insertion delay, `smp_clk` | <= 3.5 ns | 2.73 to 3.12 ns; 2.73 to 3.19 ns after the repair | signoff-routed, route-eco-misses (`make check-clock`) |
| skew, `smp_clk` | <= 0.6 ns | 0.39 ns; 0.47 ns after the repair | signoff-routed, route-eco-misses |
| outline | near 3:2 at 45% | 3,445.4 x 2,303.8 um (1.50), 44.5% | route-no-useful-skew |
| routing layers | signals on met1 to met4 | met1 to met4, grid on met4 and met5 | signoff-routed |
| static IR drop | <= 2% a rail | 0.05% VDD, 0.04% VSS at 146.4 mW (102.4 mW of cells, 44 mW stated for the SRAMs; an estimate, since the SRAM views are typical only) | signoff-routed |
| scan | 16 chains, none mixing domains | 15 on `smp_clk`, 1 on `reg_clk`, all flushed | scan-flush |
| coverage | 90% of lines and branches | 99.4% and 98.9% | CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | CI |
| DRC (KLayout deck and the router's check), antennas, LVS | clean | clean | signoff-routed |
| electrical | slew and capacitance within limits | 13 pins up to 0.587 ns against 0.5 at ss (open); the SRAM output at 39.8 fF against 27.6 is within its limit after the repair | signoff-routed, route-eco-misses |
| clock-pin slew at typical | <= 150 ps | 153.4 ps on 27 pins; 141.7 ps after the repair | signoff-routed, route-eco-misses |

## Status

Closed: the specification and interface document, the reference model and its cases, the full RTL
at 32 lanes, the self-checking bench (ten runs, all passing, under 40 s), constraints of both
modes, synthesis, the floorplan, placement with scan, the clock tree, routing, the GDS, the
hand-off views (`make views`), the project's own checks and CI. The RTL is frozen at commit
b62cab9; a later RTL change must cite a report, a review finding or a failing test.

Open, in `signoff/pending`: the 13 slow pins of the electrical check, whose long nets the
router's own timer reads at a quarter of sign-off's slew, so that three repairs missed them, and
the sign-off record (`runs/signoff.csv`). DRC, LVS and the other layout checks of the repaired
layout wait for the next whole run. The whole run ended in SIGNOFF FAIL, because the pending list
it read still held rows under which nothing failed any more; those rows are removed, and its
other misses are the items above. The locked planned size of 74,000 cells is twice the
specification's 37,000 and is listed as a pending point for the lock's owner. The final
placement reads -0.81 ns with ideal clocks on one endpoint, the realignment address to bank B4
(run place-final), 0.2 ns past the aim of -0.61 ns at placement; the routed layout meets it. Not
done yet: the ECO revision that moves the tracking interface to the north edge.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `quail_acq` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, signal synthesis and the case generator |
| `tests/cases/` | cases written by `model/make_cases.py` and broken inputs for the own checks |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree, routing and view scripts and settings |
| `checks/` | the project's own checks: floorplan, scan flush, sample latency, clock tree, views |
| `tools/` | make rules and scripts that name the design tools, with their versions: see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration and hand-off notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The design tools (synthesis, place and route, simulation and equivalence, listed with their
versions in `tools/README.rst`), OpenROAD-flow-scripts, Verilator, Yosys, KLayout, the sky130A kit
and the `signoff` command must be installed. `signoff` is the project's sign-off, and only its
`SIGNOFF PASS` counts as signed off.

Test command, which CI runs:

    make ci

It runs the model's tests, the bench with coverage and mutants under the sign-off command, the
bench at 24 lanes, the four-state run, the latency check, the flow through placement with its
checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed design,
the floorplan and scan checks, and each own check on its broken input. `make place` builds the
placed design, `make views` the hand-off views, and `make signoff` rebuilds every stage from a
clean checkout to GDS and runs the whole sign-off and the project's own checks. Results go to
`build/`.
