# Parnassus-MMU sign-off configuration

# The revision (base, reclaim or overflow) selects the design, its files and
# what it keeps frozen, for example -D revision=reclaim. The limits and
# everything below apply to every revision. The base keeps the name mmu,
# under which its figures are recorded, and each ECO revision names itself.
include = ["signoff/mmu.limits.toml", "signoff/mmu.power.toml", "signoff/mmu-$revision.toml"]

# Time-outs
# The DRC deck's main run on the base's GDS comes close to its 90-minute
# time-out on a 15-core machine: on layout run 72 it took 78 minutes, and
# on run 69, with other sign-off runs beside it, it was stopped at line 639
# of its 912. Every tool's time-out is tripled.
patience = 3

[vars]
revision = "base"

# Modes
# One constraint file serves both. It reads SIGNOFF_MODE and sets the shift
# clocks at 40 ns. By case analysis, func holds test_mode and scan_en at 0
# and shift holds test_mode at 1; in shift scan_en is timed as a port with
# its budget, for setup and hold.
[[mode]]
name = "func"
sdc = ["constraints/mmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu.sdc"]

# Scan ports in the functional mode
# The chains are stitched through the scan-data pins, which scan_en = 0
# deselects, but their paths stay in the timing graph. The constraints give
# the scan ports a quarter of their clock's cycle in every mode (10 ns of
# the 40 ns shift cycle), and this entry holds them to it in func as well.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# SRAM macros
# The LEFs are run-time copies of the kit's, with ANTENNAGATEAREA added to
# every input pin so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty limits slew at the address and mask pins to 0.04 ns, which no standard cell drives. Their setup and hold tables are flat in slew, and the constraints hold them to 0.75 ns."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through its domain's two-flop reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin straight from rst_n and reg_rst_n. Both are held inactive while the chains shift."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "The register request is a level from the reg_clk front end, held until the acknowledge returns, and crosses into clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
reason = "The register acknowledge is a level from the clk register file, held until the request falls, and crosses into reg_clk through a two-flop synchronizer."

# Register port data
[[crossing]]
scheme = "qualified"
from = ["u_reg_front.access_write", "u_reg_front.access_address", "u_reg_front.access_wdata"]
reason = "Address, write flag and write data are held in reg_clk flops from the start of an access until the acknowledge falls, and the register file captures them through a clock gate that the synchronized request opens."

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata"]
reason = "Read data is held in clk flops while the acknowledge is high, and the front end captures it when it sees the synchronized acknowledge."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in scan flops and stitches the chains by location. The RTL leaves scan_in unread and ties scan_out low."

# Fixed AXI fields
[[allow]]
what = "constant_output"
names = ["axi_arlen"]
reason = "Every descriptor read is a single beat, so the burst length is always 0."

[[allow]]
what = "constant_output"
names = ["axi_arsize"]
reason = "Every descriptor is 64 bits, one full beat of the data bus, so the size is always 3 (8 bytes)."

[[allow]]
what = "constant_output"
names = ["axi_arburst"]
reason = "Reads are issued as INCR bursts (1), the type that every AXI4 slave must accept."

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "A descriptor address is its table address plus eight times the index, so every read is 8-byte aligned and the low three address bits are always 0."

# Inputs that carry nothing the design uses
[[allow]]
what = "unread_input"
names = [
  "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]",
  "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]",
  "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]",
  "axi_rdata[53]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]",
  "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"
]
reason = "These descriptor bits are ignored by the stage-2 format: only the valid and type bits, attributes, permissions, shareability, output address [39:12] and execute-never [54] are read."

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "Every descriptor read is a single beat, so each R beat is the last and rlast adds nothing."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32-bit words and the byte offset within a word is ignored."

# Unused state codes
# Both state machines have three-bit codes with fewer states than codes, and
# no input leads to an unused one. Their default branches return to idle.
[[coverage.exclude]]
module = "mmu_inval_sequencer"
text = ["default: begin"]
reason = "no input leads to one of the three unused state codes, so the default branch back to idle cannot be reached"

[[coverage.exclude]]
module = "mmu_walker"
text = ["default: begin"]
reason = "no input leads to an unused state code, so the default branch back to idle cannot be reached"
