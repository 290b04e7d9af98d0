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

The sign-off command passes on the routed layout of commit 0cead39 (RTL at bdac2a9): `SIGNOFF
PASS quail_acq: 29 passed`, run signoff-review-fixes, with its record in `runs/signoff.csv`. The
block is **not signed off** by the specification's own terms, because one target that the command
does not measure is missed: the project's clock check reads an insertion delay of up to 3.644 ns
against 3.5 ns. Figures are from that run unless the run column says otherwise. Runs are in
`runs/index.rst`.

| target | limit | measured | run |
|---|---|---|---|
| sample clock at ss, 1.60 V, 100 C, 5% OCV | setup slack >= 0 at 12.2189 ns | +0.680 ns (TNS 0) | signoff-review-fixes |
| hold at ff, 1.95 V, -40 C | >= 0 | +0.084 ns | signoff-review-fixes |
| register clock, shift mode | slack >= 0 at 20 ns and 40 ns | met at every corner | signoff-review-fixes |
| size | about 37,000 cells, 24 to 32 lanes | 35,686 logic cells at 32 lanes | synth-review-fixes |
| search throughput | <= 1,100 cycles a transform | 941 | signoff-review-fixes (bench workload) |
| sample latency | last accumulator write by edge 8 | edge 8 in lane 0 and lane 31 | signoff-review-fixes (`make check-latency`) |
| insertion delay, `smp_clk` | <= 3.5 ns | 3.237 to 3.644 ns (**missed**) | signoff-review-fixes (`make check-clock`) |
| skew, `smp_clk` | <= 0.6 ns | 0.407 ns | signoff-review-fixes (`make check-clock`) |
| port skew at the tracking registers | within the port budgets | 0.327 ns at ss | signoff-review-fixes |
| outline | near 3:2 at 45% | 3,445.4 x 2,303.8 um (1.50), 44.8% | signoff-review-fixes |
| routing layers | signals on met1 to met4 | met1 to met4, grid on met4 and met5 | signoff-review-fixes |
| static IR drop | <= 2% a rail, during record and search | 0.046% (VDD) at 173.8 mW over the record; 0.046% VDD and 0.042% VSS at 143.9 mW over the search (estimates, since the SRAM views are typical only) | signoff-review-fixes, and its search-window run |
| scan | 16 chains, none mixing domains | 15 on `smp_clk`, 1 on `reg_clk`, all flushed on the routed netlist | signoff-review-fixes (`make check-scan`) |
| reset order | no reset pin reaches a port register | 17 endpoints, all in the synchronizers and the alive flag | signoff-review-fixes (`make check-reset-order`) |
| coverage | 90% of lines and branches | 99.4% and 98.6% | signoff-review-fixes |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff-review-fixes |
| DRC (KLayout deck and the router's check), antennas, LVS | clean | clean | signoff-review-fixes |
| electrical | slew and capacitance within limits | within limits at every corner | signoff-review-fixes |
| clock-pin slew at typical | <= 150 ps | 143.7 ps | signoff-review-fixes |

## Status

Closed: the specification and interface document, the reference model and its cases, the full RTL
at 32 lanes, the self-checking bench (twelve runs, all passing, under 40 s), constraints of both
modes, synthesis, the floorplan, placement with scan, the clock tree, routing, the GDS, the
hand-off views of the final layout (`make views`, run views-review-fixes), the project's own
checks and CI. The cases of the second design review (R10 to R14 in `doc/design_review.rst`) are
closed: the sidebands are joined with E5b subtracted at odd phases and each carrier NCO has a
start phase (CARR_PHASE), power and drop are judged over the record and over the search, each
reset is asserted on clock edges so that no port word is half cleared, and the register-port
handshake and the crossing at a short reset have their own bench runs. The electrical check's
slew misses are closed: they sat on nets that the flow's case analysis of `scan_mode` hid from
its repair (run route-scan-mode-nets). The RTL stands at commit bdac2a9; a later RTL change must
cite a report, a review finding or a failing test.

Open, in `signoff/pending`: the clock check's insertion delay, 3.644 ns against 3.5 ns. The tree
builder made a deeper tree for the current netlist than for the frozen RTL (2.725 to 3.193 ns
there), and three changes of its settings did not bring it under the limit (runs/route_clock_tree_second.rst).
The locked planned size of 74,000 cells is twice the specification's 37,000 and is listed as a
pending point for the lock's owner. Not done yet: the ECO revision that moves the tracking
interface to the north edge.

Figures above come from the layout of commit 0cead39; the commits after it change documents,
records and the layout picture only.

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
checks, the reset-order check of the synthesized netlist, equivalence of the placed netlist with
the RTL, the early sign-off of the placed design, the floorplan and scan checks, and each own
check on its broken input. `make place` builds the placed design, `make views` the hand-off
views, and `make signoff` rebuilds every stage from a clean checkout to GDS and runs the whole
sign-off, the power and drop over the workload's search window, and the project's own checks.
Results go to `build/`.
