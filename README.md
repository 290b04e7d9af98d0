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
at the north-west, the lane array in the north region, and the drawn `smp_clk` tree of inverters
(red) from the pin on the north edge down to the clock gates, drivers and SRAM clock pins.

## Release 1.1

Release 1.1 delivers two revisions of the block. The base, `quail_acq`, has the tracking
interface on the east edge. The north revision, `quail_acq_north`, moves the 83 tracking pins to
the north edge by a scripted change on the base's routed layout, with the clock tree frozen and
the tracking budgets at 65% (`flow/north_*.tcl`, `eco/`). Both come with their routed databases,
GDS, LEF abstracts, Liberty at ss, tt and ff, netlists, SPEF and SDC (`make views`,
`doc/handoff.rst`). Release 1.1 replaces the clock tree of release 1.0 by a tree of inverters
(`runs/clock_tree_inverting.rst`), which brings the `smp_clk` insertion delay within the
specification, and both revisions are **signed off**.

Figures come from the layout of commit d24f07f. `build/` was emptied and `make gds north` built
both revisions, the sign-off command renewed `runs/signoff.csv` with `--record` (run
record-inverting), and `make signoff SIGNOFF_FLAGS=--release` at commit 0f7bd92, whose layout
sources are those of d24f07f, ran each revision's whole sign-off with the release bars, the power
and drop over the search window and the own checks (runs release-base-1.1 and
release-north-1.1, `runs/signoff_inverting.rst`). A whole run of the base with `--record` on the
same build then wrote the same figures (`SIGNOFF PASS quail_acq: 29 passed`, run
record-base-whole). The north revision's record comes from the partial runs. The commits after d24f07f change documents,
records and the record of figures, not the design or the layout scripts. Runs are in
`runs/index.rst`.

### Base, `quail_acq`

`SIGNOFF PASS quail_acq: 30 passed`, with the release bars and the record compared (run
release-base-1.1).

| target | limit | measured |
|---|---|---|
| sample clock at ss, 1.60 V, 100 C, 5% OCV | setup slack >= 0 at 12.2189 ns | +0.712 ns (TNS 0) |
| hold at ff, 1.95 V, -40 C | >= 0 | +0.068 ns (tracking sample inputs +0.097 ns) |
| shift mode, `scan_en` free | slack >= 0 at 40 ns | +12.431 ns setup, +0.068 ns hold |
| size | about 37,000 cells, 24 to 32 lanes | 36,064 cells at 32 lanes (sign-off's `synth_cells`); the project's count of 35,686 leaves out 376 buffers and 2 tie cells |
| search throughput | <= 1,100 cycles a transform | 941 |
| sample latency | last accumulator write by edge 8 | edge 8 in lane 0 and lane 31 (`make check-latency`) |
| insertion delay, `smp_clk` | <= 3.5 ns (built for 3.3 ns) | 2.697 to 3.016 ns (`make check-clock`) |
| skew, `smp_clk` | <= 0.6 ns (built for 0.45 ns) | 0.319 ns |
| port-register skew | sign-off's rule | 0.182 ns at ss |
| clock-pin slew at typical | <= 150 ps | 130.6 ps |
| outline | 7.80 to 7.96 mm2 of die at 45% | 3,445.4 x 2,303.8 um (7.94 mm2), 45.3% |
| routing layers | signals on met1 to met4 | met1 to met4, grid on met4 and met5 |
| static IR drop | <= 2% a rail | 0.046% at 188.0 mW over the record, 0.046% at 156.7 mW over the search (estimates: typical SRAM views) |
| scan | 16 chains, none mixing domains | 15 on `smp_clk`, 1 on `reg_clk`, all flushed on the routed netlist |
| reset order | no reset pin reaches a port register | 17 endpoints, all in the synchronizers and the alive flag |
| coverage | 90% of lines and branches | 99.7% and 98.9% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 |
| DRC, LVS, antennas, routing, electrical | clean | clean |

### North revision, `quail_acq_north`

`SIGNOFF PASS quail_acq_north: 31 passed`, with the release bars, the record compared and its
[frozen] comparison against the base's routed DEF included (run release-north-1.1). The figures
not listed are the base's.

| target | limit | measured |
|---|---|---|
| tracking interface | north edge, committed order | 83 pins in order (`make check-north-pins`) |
| tracking inputs at ss, 65% budget | setup slack >= 0 | +1.816 ns |
| tracking outputs at ss, 65% budget | setup slack >= 0 | +2.197 ns |
| hold at ff | >= 0 | +0.068 ns; tracking inputs +0.095 ns, outputs +0.288 ns |
| touched instances | <= 1,500 | 76 (51 resized, 25 moved, none added or removed), 132 nets rerouted |
| clock tree frozen | no cell changed, every sink within 10 ps | frozen check passes; largest change 1.2 ps in arrival, 0.7 ps in slew over 15,499 sinks (`make check-north-clock`) |
| latency | unchanged, 8 edges | edge 8 in lane 0 and lane 31 on the revision's netlist |
| equivalence | with the frozen RTL | equiv and rtl checks pass |
| scan | all 16 chains | flushed on the revision's netlist |
| power and static IR drop | <= 2% a rail | 188.0 mW and 0.046% over the record (estimates) |
| DRC, LVS, antennas, routing, electrical | clean | clean |

## Status

Closed: the specification and interface document, the reference model and its cases, the full RTL
at 32 lanes (frozen at bdac2a9), the self-checking bench (twelve runs, the saturation arms of the
combine unit included), constraints of both modes with `scan_en` timed in the shift mode,
synthesis, the floorplan, placement with scan, the drawn clock tree of inverters, routing, the
GDS, the north revision by a scripted change, the hand-off views of both revisions, the project's
own checks and CI. The findings of the design reviews are in `doc/design_review.rst` with their
results (R1 to R14, C1 to C4, D1 to D4).

Open:
- One mutant of 30 and four of the 20 in control logic survive, and need better tests. Bit 3 of
  the E5b carrier phase stuck at 0 only shows at an exact table boundary. Bit 31 of the port's
  sample count needs 2^31 samples. The other three (the constant that clears `u_fft.fill_valid`
  at a search start, the reset of `u_realign.load_valid`, and `phase == WAIT` stuck at 1 in
  `u_control.fill_start`) change nothing that any run sees at the ports.
- The combine unit's discard of a drain when a new dwell starts is not reached by any case.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `quail_acq` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, signal synthesis and the case generator |
| `tests/cases/` | cases written by `model/make_cases.py` and broken inputs for the own checks |
| `constraints/` | SDC of both modes (`func`, `shift`) |
| `eco/` | the north revision's change to a copy of the constraints |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree, routing, north-revision and view scripts and settings |
| `checks/` | the project's own checks: floorplan, scan flush, sample latency, clock tree, north pins and clock comparison, views |
| `tools/` | make rules and scripts that name the design tools, with their versions: see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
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
bench at 24 lanes, the four-state run, the drift run on a combine unit that wraps in place of
saturating, the latency check, the flow through placement with its
checks, the reset-order check of the synthesized netlist, equivalence of the globally placed
netlist with the RTL, the early sign-off of the placed design, the floorplan and scan checks, and
each own check on its broken input. The own equivalence run proves the globally placed netlist,
because the gate copies and drawn clock cells of the later stages take it past its time budget,
and the sign-off command's equivalence check proves the final netlist. `make place` builds the placed design, `make gds` the base's
layout, `make north` the north revision, `make views` the hand-off views of both, and `make
signoff` rebuilds both revisions from a clean checkout and runs each one's sign-off, the power
and drop over the workload's search window, and the own checks. One whole sign-off run needs
about 22 GB, so the two revisions run one after the other unless `SIGNOFF_LEVELS=2` is given on a
larger machine. Results go to `build/`.
