include = ["signoff/occ_uhd_b0.limits.toml", "signoff/occ_uhd_sources.toml"]
name = "occ_uhd_b0"
# Stepping B0 of the UHD part: the UHD level's patched RTL with the pixel counts, laid out by an ECO on
# the UHD level's closing layout, in a build folder of its own.
design = "designs/occ_uhd_b0.json"

[vars]
uhd = "build/occ_uhd"
b0 = "build/occ_uhd_b0"
layout = "build/occ_uhd_b0/closing_eco"

[files]
synth = "$b0/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO keeps the UHD level's power grid, so the feed points that its layout gives are the UHD level's.
[[rebuilt]]
committed = "signoff/occ_uhd_sources.toml"
built = "$b0/occ_sources.toml"

# CORNERS
# The kit's own release of the standard-cell Liberty, which synthesis, the layout and the hand-off views read too.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/occ_uhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_uhd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/occ_uhd_capture.sdc"]

# FROZEN
# The stepping keeps the UHD level's ports, pin shapes, pin order and outline, against that level's
# closing layout.
[frozen]
start = "$uhd/closing/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_fabric_reset_sync.u_sync.first_stage", "u_ahb_regs.u_fabric_reset_sync.u_sync.q"]
modes = ["func"]
reason = "the fabric reset reaches the core's configuration flag through a reset synchronizer of its own on clk, which it asserts at once and which releases on clk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.cfg_valid", "u_ahb_regs.u_fabric_reset_sync.u_sync.first_stage", "u_ahb_regs.u_fabric_reset_sync.u_sync.q"]
modes = ["capture"]
reason = "in test mode the bypass takes the tester's hresetn straight to the configuration flag, as it takes rst_n to the core registers, and the tester holds both resets steady through capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_sender.req", "u_ahb_regs.u_config_receiver.ack", "u_ahb_regs.u_status_sender.req", "u_ahb_regs.u_status_receiver.ack", "u_ahb_regs.cfg_valid"]
reason = "request and acknowledge levels of both handshakes, and the core's configuration flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_sender.held", "u_ahb_regs.u_status_sender.held"]
reason = "held data of the handshakes, copied only once the synchronized request is seen"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB port has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that the register port ignores: bursts, protection, locks and BUSY transfers"

[decks]
# The kit's extra rules took 2.2 hours on the base's die and found nothing (run 04); a release leaves
# them out above 10,000 cells as well.
extra_rules = false
