# ============================================================================
# dfb_90.toml : sign-off configuration of the 90 MHz grade
# ============================================================================

include = "signoff/dfb_90.limits.toml"
name    = "dfb-90"
design  = "signoff/dfb_90.design.json"

# The grade is the layout of level dfb, revision B0, timed at its own core
# clock.
[files]
synth = "build/synth/dfb.v"
def   = "build/flow/11_finish.def"
gds   = "build/flow/dfb.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/grade90_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The LEF copies add gate areas to the SRAM inputs, which the kit's LEF lacks,
# so that antenna repair protects the nets into them.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the kit view limits address and mask slew to 0.04 ns, which no cell of the library drives; the specification limits every SRAM input to 0.5 ns at the slow corner, which the flow holds through its view copy and make check-sram-slew-90 reads at each corner and mode"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

# APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req"]
reason = "APB request level, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
reason = "core acknowledge level, synchronized in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "loaded only at the edge that raises the request and held until the next request, which follows the synchronized fall of the acknowledge, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
reason = "not reset, loaded with the acknowledge and held until the next read, which follows the synchronized fall of the request, and read only after the synchronized acknowledge"

# core reset into the APB domain
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_apb.u_core_reset.stage1"]
reason = "core reset state, synchronized on both edges in the APB domain by a synchronizer that apb_presetn clears to core in reset"

# resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's synchronizer, except at the APB slave's core reset synchronizer, which apb_presetn clears directly and whose release only starts its sampling of core_rst_n"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only with both clocks stopped"

# test mode
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "set before the clocks start and held for the whole test or mission"

# ============================================================================
# Structure
# ============================================================================

# The slave starts a transfer on apb_psel in either phase, so that one whose
# setup cycle falls while the APB reset synchronizer releases is still
# served. apb_penable then carries nothing that the slave needs.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts a transfer on apb_psel in the setup or the access phase, so apb_penable is not read"
