# Sign-off settings that both revisions of the nulling-vector engine share
include = "signoff/nve.limits.toml"

# The decks take the better part of an hour on this die, so the tools get
# twice their usual time before a check counts as hung.
patience = 2

# A release leaves IHP's extra rules out above 10,000 cells, and so do we
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The SRAM Liberty states A_DOUT's capacitance limit in farads inside a
# picofarad library, so no wire meets it; the SDC holds these pins to 64 fF.
[[timing.macro_pin]]
name = ["u_channel_ring.g_macro*.sram.macro/A_DOUT*", "u_factor_store.g_macro*.sram.macro/A_DOUT*"]
reason = "the view's max_capacitance on A_DOUT is 6.4e-14 in a pF library, a unit slip; held to the SDC's 64 fF"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each into its own nve_sync; the two in the core have no reset, since the ring reset holds their inputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage"]
reason = "the ring domain's synchronized reset, taken into the core as a level by u_config_sync.u_ring_reset_level (nve_sync with no reset), from which the core clears its enable copy and its handshake ends at core_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_bundle"]
reason = "configuration bundle, loaded with the ring registers' next values at the edge where the launch register rises, a ring cycle before the request, so a ring reset at the load edge leaves no request; not loaded in the ring reset nor for the first handshake after it, which the core does not capture; held to the next handshake and captured on the synchronized request while the synchronized ring reset is inactive"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_bundle"]
reason = "status bundle, loaded three core cycles before the request rises and held to the next handshake; captured on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through nve_reset_sync in its own domain only; the core samples the ring domain's synchronized reset as a level"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins straight to the flops, so the tester drives them as data, and the core's level synchronizers sample them"
