include = "signoff/amaranth_dmr_sky130.limits.toml"
design = "designs/amaranth_dmr_sky130.json"
patience = 4

# The sky130 reference is synthesized only, so its database holds the
# synthesized netlist unplaced (make sky130-db)
[files]
synth = "build/amaranth_dmr_sky130/synth/amaranth_dmr.v"
odb = "build/amaranth_dmr_sky130/netlist.odb"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["flow/constraints/amaranth_dmr_sky130.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/amaranth_dmr_sky130.sdc"]
vars = { MODE = "shift" }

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

# The reference gets no scan insertion, so the chain ports stay as the RTL
# leaves them.
[[allow]]
what = "unread_input"
names = ["scan_in[*]"]
reason = "the chains are stitched only in the IHP layout flow, so scan_in drives nothing in the synthesized sky130 netlist"

[[allow]]
what = "constant_output"
names = ["scan_out[*]"]
reason = "the chains are stitched only in the IHP layout flow, so scan_out is tied low in the synthesized sky130 netlist"
