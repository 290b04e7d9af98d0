include = "signoff/quail_acq_north.limits.toml"
design = "design.json"

[files]
synth = "build/synth/quail_acq.v"
def = "build/north/final.def"
gds = "build/north/final.gds"

# the base's routed layout; only the tracking pins, the wiring of their nets and the router's
# antenna diodes and the fill around them may differ
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]

# instances touched by the change, as the frozen figures count them
[[goal]]
figure = "touched_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500

# modes, from a copy of the base SDC with the tracking share of the revision (make north-sdc)
[[mode]]
name = "func"
sdc = ["build/north/quail_acq_north.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/north/quail_acq_north.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# power from the sustained workload of the testbench, over its record (the default) or its
# search: make signoff also runs power and drop with -D window=search
[vars]
window = "record"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pnr/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, below what any cell drives at ss. These pins are held to the 0.5 ns limit of the SDC, which is the limit of the other SRAM inputs."

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops and stitched into 16 chains after the floorplan. The RTL leaves scan_in unread and ties scan_out low."

# structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Register addresses are byte addresses of 32-bit registers, so the register port ignores bits 1:0 (Quail-ACQ interface, Ports)."

# crossings
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "The sample-domain reset pin is captured by two flops with an asynchronous clear, and two plain flops behind them assert and release the domain reset on smp_clk edges."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "The register-domain reset pin is captured by two flops with an asynchronous clear, and two plain flops behind them assert and release the domain reset on reg_clk edges."

[[crossing]]
scheme = "other"
from = ["smp_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "With scan_mode high the reset synchronizers are bypassed, so the tester drives every reset pin from the port while the chains shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request"]
reason = "The crossing request of the register side enters the sample domain through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_ack", "u_reg_port.smp_alive"]
reason = "The acknowledge and the alive flag of the sample side return to the register domain through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "Write flag, address and data stay still while the crossing request is high, and the sample side captures them on the rise of its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "Read data stay still while the acknowledge is high, and the register side takes them once its synchronized acknowledge is seen."
