include = "signoff/amaranth_dmr.limits.toml"
design = "$design_json"
patience = 4

# the database to judge; a placed one can stand in with -D layout_odb=...
[vars]
design_json = "designs/amaranth_dmr.json"
layout_odb = "build/amaranth_dmr/final/amaranth_dmr.odb"
gds_file = "build/amaranth_dmr/final/amaranth_dmr.gds"

[files]
synth = "build/amaranth_dmr/synth/amaranth_dmr.v"
odb = "$layout_odb"
gds = "$gds_file"

# The bench model drives a random word between reads, as the sky130
# macros do, so no capture may rely on the kit model holding its output.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/ihp_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ihp_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/ihp_sram_models.sv"]

# The bench's SRAM model must catch a capture that relies on the output
# holding between reads, and a wrapper that leaves A_DLY low.
[[fault]]
patch = "tests/cases/builder_relies_on_held_output.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/surface_delay_tied_low.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["flow/constraints/amaranth_dmr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/amaranth_dmr.sdc"]
vars = { MODE = "shift" }

# Scan flops, their enables and the stitched chains are added by the flow,
# so equivalence compares the functional mode only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_replace swaps the flops before the power grid and the chains are stitched by location after global placement"

# Each reset pin reaches only the two-stage synchronizer of its domain.
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in each domain that they reset"

# The ring side sees the pixel reset from the pin until the builder and
# crossing reset ends, through the synchronizer that shows it in status.
[[crossing]]
scheme = "reset"
from = ["u_reset_span.u_stage2"]
modes = ["func"]
reason = "pixel reset span, asserted from the pin and released at the pixel edge that releases the builder and crossing reset, which reaches in the ring domain only the two-stage synchronizer that shows the pixel reset"

# In test mode the synchronizers are bypassed, so the tester drives reset.
[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.commit_request", "u_config_cdc.mailbox_request", "u_config_cdc.commit_ack_pix", "u_config_cdc.mailbox_ack_pix"]
reason = "request and acknowledge levels of the commit and mailbox handshakes"

[[crossing]]
scheme = "qualified"
from = ["ring_demura_en", "ring_droop_en", "ring_surface_base", "ring_hold_unit", "ring_plane_node", "ring_plane_recip", "mailbox_op", "mailbox_addr", "mailbox_lane", "mailbox_wdata", "mailbox_rdata"]
reason = "held steady by the sender until the handshake completes, and loaded only under the synchronized request or acknowledge"

# The grid feed carries three 8-bit offsets in a 32-bit word.
[[allow]]
what = "unread_input"
names = ["grid_data[24]", "grid_data[25]", "grid_data[26]", "grid_data[27]", "grid_data[28]", "grid_data[29]", "grid_data[30]", "grid_data[31]"]
reason = "bits 31:24 of a grid feed word are not used, as the interface specification's Grid feed section states"

# The chip feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 straps. The lines between the markers are written by
# make power-sources.
[power]
# power sources begin
# Feed points where the chip's TopMetal2 straps (pitch 151.2 um) cross
# the block's TopMetal1 straps. Written by flow/scripts/power_sources.tcl.
sources.VDD = [["TopMetal1", 28.98, 37.80], ["TopMetal1", 104.58, 37.80], ["TopMetal1", 180.18, 37.80], ["TopMetal1", 255.78, 37.80], ["TopMetal1", 331.38, 37.80], ["TopMetal1", 406.98, 37.80], ["TopMetal1", 482.58, 37.80], ["TopMetal1", 558.18, 37.80], ["TopMetal1", 633.78, 37.80], ["TopMetal1", 709.38, 37.80], ["TopMetal1", 740.18, 37.80], ["TopMetal1", 784.98, 37.80], ["TopMetal1", 860.58, 37.80], ["TopMetal1", 936.18, 37.80], ["TopMetal1", 1011.78, 37.80], ["TopMetal1", 1087.38, 37.80], ["TopMetal1", 1162.98, 37.80], ["TopMetal1", 1191.62, 37.80], ["TopMetal1", 1238.58, 37.80], ["TopMetal1", 1314.18, 37.80], ["TopMetal1", 1389.78, 37.80], ["TopMetal1", 1465.38, 37.80], ["TopMetal1", 1540.98, 37.80], ["TopMetal1", 1616.58, 37.80], ["TopMetal1", 1692.18, 37.80], ["TopMetal1", 1767.78, 37.80], ["TopMetal1", 1843.38, 37.80], ["TopMetal1", 1918.98, 37.80], ["TopMetal1", 1994.58, 37.80], ["TopMetal1", 2070.18, 37.80], ["TopMetal1", 2145.78, 37.80], ["TopMetal1", 2221.38, 37.80], ["TopMetal1", 28.98, 189.00], ["TopMetal1", 104.58, 189.00], ["TopMetal1", 180.18, 189.00], ["TopMetal1", 255.78, 189.00], ["TopMetal1", 331.38, 189.00], ["TopMetal1", 406.98, 189.00], ["TopMetal1", 482.58, 189.00], ["TopMetal1", 558.18, 189.00], ["TopMetal1", 633.78, 189.00], ["TopMetal1", 709.38, 189.00], ["TopMetal1", 784.98, 189.00], ["TopMetal1", 860.58, 189.00], ["TopMetal1", 936.18, 189.00], ["TopMetal1", 1011.78, 189.00], ["TopMetal1", 1087.38, 189.00], ["TopMetal1", 1162.98, 189.00], ["TopMetal1", 1238.58, 189.00], ["TopMetal1", 1314.18, 189.00], ["TopMetal1", 1389.78, 189.00], ["TopMetal1", 1465.38, 189.00], ["TopMetal1", 1540.98, 189.00], ["TopMetal1", 1616.58, 189.00], ["TopMetal1", 1692.18, 189.00], ["TopMetal1", 1767.78, 189.00], ["TopMetal1", 1843.38, 189.00], ["TopMetal1", 1918.98, 189.00], ["TopMetal1", 1994.58, 189.00], ["TopMetal1", 2070.18, 189.00], ["TopMetal1", 2145.78, 189.00], ["TopMetal1", 2221.38, 189.00], ["TopMetal1", 28.98, 340.20], ["TopMetal1", 104.58, 340.20], ["TopMetal1", 180.18, 340.20], ["TopMetal1", 255.78, 340.20], ["TopMetal1", 331.38, 340.20], ["TopMetal1", 406.98, 340.20], ["TopMetal1", 482.58, 340.20], ["TopMetal1", 558.18, 340.20], ["TopMetal1", 633.78, 340.20], ["TopMetal1", 709.38, 340.20], ["TopMetal1", 740.18, 340.20], ["TopMetal1", 784.98, 340.20], ["TopMetal1", 860.58, 340.20], ["TopMetal1", 936.18, 340.20], ["TopMetal1", 1011.78, 340.20], ["TopMetal1", 1087.38, 340.20], ["TopMetal1", 1162.98, 340.20], ["TopMetal1", 1191.62, 340.20], ["TopMetal1", 1238.58, 340.20], ["TopMetal1", 1314.18, 340.20], ["TopMetal1", 1389.78, 340.20], ["TopMetal1", 1465.38, 340.20], ["TopMetal1", 1540.98, 340.20], ["TopMetal1", 1616.58, 340.20], ["TopMetal1", 1692.18, 340.20], ["TopMetal1", 1767.78, 340.20], ["TopMetal1", 1843.38, 340.20], ["TopMetal1", 1918.98, 340.20], ["TopMetal1", 1994.58, 340.20], ["TopMetal1", 2070.18, 340.20], ["TopMetal1", 2145.78, 340.20], ["TopMetal1", 2221.38, 340.20], ["TopMetal1", 28.98, 491.40], ["TopMetal1", 104.58, 491.40], ["TopMetal1", 180.18, 491.40], ["TopMetal1", 255.78, 491.40], ["TopMetal1", 331.38, 491.40], ["TopMetal1", 406.98, 491.40], ["TopMetal1", 482.58, 491.40], ["TopMetal1", 558.18, 491.40], ["TopMetal1", 633.78, 491.40], ["TopMetal1", 709.38, 491.40], ["TopMetal1", 784.98, 491.40], ["TopMetal1", 860.58, 491.40], ["TopMetal1", 936.18, 491.40], ["TopMetal1", 1011.78, 491.40], ["TopMetal1", 1087.38, 491.40], ["TopMetal1", 1162.98, 491.40], ["TopMetal1", 1238.58, 491.40], ["TopMetal1", 1314.18, 491.40], ["TopMetal1", 1389.78, 491.40], ["TopMetal1", 1465.38, 491.40], ["TopMetal1", 1540.98, 491.40], ["TopMetal1", 1616.58, 491.40], ["TopMetal1", 1692.18, 491.40], ["TopMetal1", 1767.78, 491.40], ["TopMetal1", 1843.38, 491.40], ["TopMetal1", 1918.98, 491.40], ["TopMetal1", 1994.58, 491.40], ["TopMetal1", 2070.18, 491.40], ["TopMetal1", 2145.78, 491.40], ["TopMetal1", 2221.38, 491.40], ["TopMetal1", 28.98, 642.60], ["TopMetal1", 104.58, 642.60], ["TopMetal1", 180.18, 642.60], ["TopMetal1", 255.78, 642.60], ["TopMetal1", 331.38, 642.60], ["TopMetal1", 406.98, 642.60], ["TopMetal1", 482.58, 642.60], ["TopMetal1", 558.18, 642.60], ["TopMetal1", 633.78, 642.60], ["TopMetal1", 709.38, 642.60], ["TopMetal1", 784.98, 642.60], ["TopMetal1", 860.58, 642.60], ["TopMetal1", 936.18, 642.60], ["TopMetal1", 1011.78, 642.60], ["TopMetal1", 1087.38, 642.60], ["TopMetal1", 1162.98, 642.60], ["TopMetal1", 1238.58, 642.60], ["TopMetal1", 1314.18, 642.60], ["TopMetal1", 1389.78, 642.60], ["TopMetal1", 1465.38, 642.60], ["TopMetal1", 1540.98, 642.60], ["TopMetal1", 1616.58, 642.60], ["TopMetal1", 1692.18, 642.60], ["TopMetal1", 1767.78, 642.60], ["TopMetal1", 1843.38, 642.60], ["TopMetal1", 1918.98, 642.60], ["TopMetal1", 1994.58, 642.60], ["TopMetal1", 2070.18, 642.60], ["TopMetal1", 2145.78, 642.60], ["TopMetal1", 2221.38, 642.60], ["TopMetal1", 28.98, 793.80], ["TopMetal1", 104.58, 793.80], ["TopMetal1", 180.18, 793.80], ["TopMetal1", 255.78, 793.80], ["TopMetal1", 331.38, 793.80], ["TopMetal1", 406.98, 793.80], ["TopMetal1", 482.58, 793.80], ["TopMetal1", 558.18, 793.80], ["TopMetal1", 633.78, 793.80], ["TopMetal1", 709.38, 793.80], ["TopMetal1", 784.98, 793.80], ["TopMetal1", 860.58, 793.80], ["TopMetal1", 936.18, 793.80], ["TopMetal1", 1011.78, 793.80], ["TopMetal1", 1087.38, 793.80], ["TopMetal1", 1162.98, 793.80], ["TopMetal1", 1238.58, 793.80], ["TopMetal1", 1314.18, 793.80], ["TopMetal1", 1389.78, 793.80], ["TopMetal1", 1465.38, 793.80], ["TopMetal1", 1540.98, 793.80], ["TopMetal1", 1616.58, 793.80], ["TopMetal1", 1692.18, 793.80], ["TopMetal1", 1767.78, 793.80], ["TopMetal1", 1843.38, 793.80], ["TopMetal1", 1918.98, 793.80], ["TopMetal1", 1994.58, 793.80], ["TopMetal1", 2070.18, 793.80], ["TopMetal1", 2145.78, 793.80], ["TopMetal1", 2221.38, 793.80], ["TopMetal1", 28.98, 945.00], ["TopMetal1", 104.58, 945.00], ["TopMetal1", 180.18, 945.00], ["TopMetal1", 255.78, 945.00], ["TopMetal1", 331.38, 945.00], ["TopMetal1", 406.98, 945.00], ["TopMetal1", 482.58, 945.00], ["TopMetal1", 558.18, 945.00], ["TopMetal1", 633.78, 945.00], ["TopMetal1", 709.38, 945.00], ["TopMetal1", 784.98, 945.00], ["TopMetal1", 860.58, 945.00], ["TopMetal1", 936.18, 945.00], ["TopMetal1", 1011.78, 945.00], ["TopMetal1", 1087.38, 945.00], ["TopMetal1", 1162.98, 945.00], ["TopMetal1", 1238.58, 945.00], ["TopMetal1", 1314.18, 945.00], ["TopMetal1", 1389.78, 945.00], ["TopMetal1", 1465.38, 945.00], ["TopMetal1", 1540.98, 945.00], ["TopMetal1", 1616.58, 945.00], ["TopMetal1", 1692.18, 945.00], ["TopMetal1", 1767.78, 945.00], ["TopMetal1", 1843.38, 945.00], ["TopMetal1", 1918.98, 945.00], ["TopMetal1", 1994.58, 945.00], ["TopMetal1", 2070.18, 945.00], ["TopMetal1", 2145.78, 945.00], ["TopMetal1", 2221.38, 945.00], ["TopMetal1", 28.98, 1096.20], ["TopMetal1", 104.58, 1096.20], ["TopMetal1", 180.18, 1096.20], ["TopMetal1", 255.78, 1096.20], ["TopMetal1", 331.38, 1096.20], ["TopMetal1", 406.98, 1096.20], ["TopMetal1", 482.58, 1096.20], ["TopMetal1", 558.18, 1096.20], ["TopMetal1", 633.78, 1096.20], ["TopMetal1", 709.38, 1096.20], ["TopMetal1", 784.98, 1096.20], ["TopMetal1", 860.58, 1096.20], ["TopMetal1", 936.18, 1096.20], ["TopMetal1", 1011.78, 1096.20], ["TopMetal1", 1087.38, 1096.20], ["TopMetal1", 1162.98, 1096.20], ["TopMetal1", 1238.58, 1096.20], ["TopMetal1", 1314.18, 1096.20], ["TopMetal1", 1389.78, 1096.20], ["TopMetal1", 1465.38, 1096.20], ["TopMetal1", 1540.98, 1096.20], ["TopMetal1", 1616.58, 1096.20], ["TopMetal1", 1692.18, 1096.20], ["TopMetal1", 1767.78, 1096.20], ["TopMetal1", 1843.38, 1096.20], ["TopMetal1", 1918.98, 1096.20], ["TopMetal1", 1994.58, 1096.20], ["TopMetal1", 2070.18, 1096.20], ["TopMetal1", 2145.78, 1096.20], ["TopMetal1", 2221.38, 1096.20]]
sources.VSS = [["TopMetal1", 66.78, 113.40], ["TopMetal1", 142.38, 113.40], ["TopMetal1", 217.98, 113.40], ["TopMetal1", 293.58, 113.40], ["TopMetal1", 369.18, 113.40], ["TopMetal1", 444.78, 113.40], ["TopMetal1", 520.38, 113.40], ["TopMetal1", 595.98, 113.40], ["TopMetal1", 671.58, 113.40], ["TopMetal1", 747.18, 113.40], ["TopMetal1", 822.78, 113.40], ["TopMetal1", 898.38, 113.40], ["TopMetal1", 973.98, 113.40], ["TopMetal1", 1049.58, 113.40], ["TopMetal1", 1125.18, 113.40], ["TopMetal1", 1200.78, 113.40], ["TopMetal1", 1276.38, 113.40], ["TopMetal1", 1351.98, 113.40], ["TopMetal1", 1427.58, 113.40], ["TopMetal1", 1503.18, 113.40], ["TopMetal1", 1578.78, 113.40], ["TopMetal1", 1654.38, 113.40], ["TopMetal1", 1729.98, 113.40], ["TopMetal1", 1805.58, 113.40], ["TopMetal1", 1881.18, 113.40], ["TopMetal1", 1956.78, 113.40], ["TopMetal1", 2032.38, 113.40], ["TopMetal1", 2107.98, 113.40], ["TopMetal1", 2183.58, 113.40], ["TopMetal1", 66.78, 264.60], ["TopMetal1", 142.38, 264.60], ["TopMetal1", 217.98, 264.60], ["TopMetal1", 293.58, 264.60], ["TopMetal1", 369.18, 264.60], ["TopMetal1", 444.78, 264.60], ["TopMetal1", 520.38, 264.60], ["TopMetal1", 595.98, 264.60], ["TopMetal1", 671.58, 264.60], ["TopMetal1", 747.18, 264.60], ["TopMetal1", 822.78, 264.60], ["TopMetal1", 898.38, 264.60], ["TopMetal1", 973.98, 264.60], ["TopMetal1", 1049.58, 264.60], ["TopMetal1", 1125.18, 264.60], ["TopMetal1", 1200.78, 264.60], ["TopMetal1", 1276.38, 264.60], ["TopMetal1", 1351.98, 264.60], ["TopMetal1", 1427.58, 264.60], ["TopMetal1", 1503.18, 264.60], ["TopMetal1", 1578.78, 264.60], ["TopMetal1", 1654.38, 264.60], ["TopMetal1", 1729.98, 264.60], ["TopMetal1", 1805.58, 264.60], ["TopMetal1", 1881.18, 264.60], ["TopMetal1", 1956.78, 264.60], ["TopMetal1", 2032.38, 264.60], ["TopMetal1", 2107.98, 264.60], ["TopMetal1", 2183.58, 264.60], ["TopMetal1", 66.78, 415.80], ["TopMetal1", 142.38, 415.80], ["TopMetal1", 217.98, 415.80], ["TopMetal1", 293.58, 415.80], ["TopMetal1", 369.18, 415.80], ["TopMetal1", 444.78, 415.80], ["TopMetal1", 520.38, 415.80], ["TopMetal1", 595.98, 415.80], ["TopMetal1", 671.58, 415.80], ["TopMetal1", 747.18, 415.80], ["TopMetal1", 822.78, 415.80], ["TopMetal1", 898.38, 415.80], ["TopMetal1", 973.98, 415.80], ["TopMetal1", 1049.58, 415.80], ["TopMetal1", 1125.18, 415.80], ["TopMetal1", 1200.78, 415.80], ["TopMetal1", 1276.38, 415.80], ["TopMetal1", 1351.98, 415.80], ["TopMetal1", 1427.58, 415.80], ["TopMetal1", 1503.18, 415.80], ["TopMetal1", 1578.78, 415.80], ["TopMetal1", 1654.38, 415.80], ["TopMetal1", 1729.98, 415.80], ["TopMetal1", 1805.58, 415.80], ["TopMetal1", 1881.18, 415.80], ["TopMetal1", 1956.78, 415.80], ["TopMetal1", 2032.38, 415.80], ["TopMetal1", 2107.98, 415.80], ["TopMetal1", 2183.58, 415.80], ["TopMetal1", 66.78, 567.00], ["TopMetal1", 142.38, 567.00], ["TopMetal1", 217.98, 567.00], ["TopMetal1", 293.58, 567.00], ["TopMetal1", 369.18, 567.00], ["TopMetal1", 444.78, 567.00], ["TopMetal1", 520.38, 567.00], ["TopMetal1", 595.98, 567.00], ["TopMetal1", 671.58, 567.00], ["TopMetal1", 747.18, 567.00], ["TopMetal1", 822.78, 567.00], ["TopMetal1", 898.38, 567.00], ["TopMetal1", 973.98, 567.00], ["TopMetal1", 1049.58, 567.00], ["TopMetal1", 1125.18, 567.00], ["TopMetal1", 1200.78, 567.00], ["TopMetal1", 1276.38, 567.00], ["TopMetal1", 1351.98, 567.00], ["TopMetal1", 1427.58, 567.00], ["TopMetal1", 1503.18, 567.00], ["TopMetal1", 1578.78, 567.00], ["TopMetal1", 1654.38, 567.00], ["TopMetal1", 1729.98, 567.00], ["TopMetal1", 1805.58, 567.00], ["TopMetal1", 1881.18, 567.00], ["TopMetal1", 1956.78, 567.00], ["TopMetal1", 2032.38, 567.00], ["TopMetal1", 2107.98, 567.00], ["TopMetal1", 2183.58, 567.00], ["TopMetal1", 66.78, 718.20], ["TopMetal1", 142.38, 718.20], ["TopMetal1", 217.98, 718.20], ["TopMetal1", 293.58, 718.20], ["TopMetal1", 369.18, 718.20], ["TopMetal1", 444.78, 718.20], ["TopMetal1", 520.38, 718.20], ["TopMetal1", 595.98, 718.20], ["TopMetal1", 671.58, 718.20], ["TopMetal1", 747.18, 718.20], ["TopMetal1", 822.78, 718.20], ["TopMetal1", 898.38, 718.20], ["TopMetal1", 973.98, 718.20], ["TopMetal1", 1049.58, 718.20], ["TopMetal1", 1125.18, 718.20], ["TopMetal1", 1200.78, 718.20], ["TopMetal1", 1276.38, 718.20], ["TopMetal1", 1351.98, 718.20], ["TopMetal1", 1427.58, 718.20], ["TopMetal1", 1503.18, 718.20], ["TopMetal1", 1578.78, 718.20], ["TopMetal1", 1654.38, 718.20], ["TopMetal1", 1729.98, 718.20], ["TopMetal1", 1805.58, 718.20], ["TopMetal1", 1881.18, 718.20], ["TopMetal1", 1956.78, 718.20], ["TopMetal1", 2032.38, 718.20], ["TopMetal1", 2107.98, 718.20], ["TopMetal1", 2183.58, 718.20], ["TopMetal1", 66.78, 869.40], ["TopMetal1", 142.38, 869.40], ["TopMetal1", 217.98, 869.40], ["TopMetal1", 293.58, 869.40], ["TopMetal1", 369.18, 869.40], ["TopMetal1", 444.78, 869.40], ["TopMetal1", 520.38, 869.40], ["TopMetal1", 595.98, 869.40], ["TopMetal1", 671.58, 869.40], ["TopMetal1", 747.18, 869.40], ["TopMetal1", 822.78, 869.40], ["TopMetal1", 898.38, 869.40], ["TopMetal1", 973.98, 869.40], ["TopMetal1", 1049.58, 869.40], ["TopMetal1", 1125.18, 869.40], ["TopMetal1", 1200.78, 869.40], ["TopMetal1", 1276.38, 869.40], ["TopMetal1", 1351.98, 869.40], ["TopMetal1", 1427.58, 869.40], ["TopMetal1", 1503.18, 869.40], ["TopMetal1", 1578.78, 869.40], ["TopMetal1", 1654.38, 869.40], ["TopMetal1", 1729.98, 869.40], ["TopMetal1", 1805.58, 869.40], ["TopMetal1", 1881.18, 869.40], ["TopMetal1", 1956.78, 869.40], ["TopMetal1", 2032.38, 869.40], ["TopMetal1", 2107.98, 869.40], ["TopMetal1", 2183.58, 869.40], ["TopMetal1", 66.78, 1020.60], ["TopMetal1", 142.38, 1020.60], ["TopMetal1", 217.98, 1020.60], ["TopMetal1", 293.58, 1020.60], ["TopMetal1", 369.18, 1020.60], ["TopMetal1", 444.78, 1020.60], ["TopMetal1", 520.38, 1020.60], ["TopMetal1", 595.98, 1020.60], ["TopMetal1", 671.58, 1020.60], ["TopMetal1", 747.18, 1020.60], ["TopMetal1", 774.38, 1020.60], ["TopMetal1", 822.78, 1020.60], ["TopMetal1", 898.38, 1020.60], ["TopMetal1", 973.98, 1020.60], ["TopMetal1", 1049.58, 1020.60], ["TopMetal1", 1125.18, 1020.60], ["TopMetal1", 1200.78, 1020.60], ["TopMetal1", 1276.38, 1020.60], ["TopMetal1", 1351.98, 1020.60], ["TopMetal1", 1427.58, 1020.60], ["TopMetal1", 1503.18, 1020.60], ["TopMetal1", 1578.78, 1020.60], ["TopMetal1", 1654.38, 1020.60], ["TopMetal1", 1729.98, 1020.60], ["TopMetal1", 1805.58, 1020.60], ["TopMetal1", 1881.18, 1020.60], ["TopMetal1", 1956.78, 1020.60], ["TopMetal1", 2032.38, 1020.60], ["TopMetal1", 2107.98, 1020.60], ["TopMetal1", 2183.58, 1020.60]]
# power sources end

# Power on the workload run at typical. The clock network's 15 mW target
# implies about 57 mW (run 18's 71.1 mW less 14 mW of its 29.0 mW clock
# network). Three attempts at the tree stage missed that target (record of
# runs 32 to 38), so the figure is recorded here without a bound, and the
# README lists the miss with its best figure and its cause. The record
# check holds the figure within 2% of runs/signoff.csv.
[[goal]]
figure = "power_mw"
