include = "signoff/cessnock_rrd.limits.toml"
design = "design.json"

# the ECO's start and result; trial runs point them elsewhere with -D
[vars]
start = "build/cessnock_rrd/final.odb"
eco = "build/cessnock_rrd/eco"

# The function is unchanged, so the frozen synthesis stays the reference.
[files]
synth = "build/cessnock_rrd/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# corners of the kit update
# The kit update raises wire capacitance on M1 to M7 by 10%, which the scaled extraction rules carry.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "$start"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit update changes cells, not function or boundary: banned cells are swapped to another flavour or split into an AO gate and an inverter, repair adds buffers and swaps Vt, and changed nets are routed again, so netlist, placement and layers are not held"

[[mode]]
name = "func"
sdc = ["constraints/cessnock_rrd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cessnock_rrd_shift.sdc"]

# kit register files with the project's own models, whose ports follow the LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the ECO's own bounds, derived in the record of the minimal ECO
# cells added: the 254 inverters of the three-group splits, and the six slew buffers and three hold
# buffers that repair on the routed ECO's own extraction needs
[[goal]]
figure = "cells_added"
max = 263

# nets rerouted, as sign-off counts them: new nets and kept nets whose wires changed. The kit
# update's 1,178 (254 new nets between the split gates and their inverters, and the 924 kept nets of
# the split gates and of the cells that legalization moved), the 68 that the repair after routing
# touched in the sign-off run at 9200358 (9 new nets and 59 kept), and the 63 kept nets that the
# violations left around fixed wires named in the trial of the fixed-wire route (ECO record)
[[goal]]
figure = "nets_rerouted"
max = 1309

# no more cell area and power than the ECO of release 1.0 (8,979.56 um2, 93.9759 mW)
[[goal]]
figure = "cell_area_um2"
max = 8979.56

[[goal]]
figure = "power_mw"
max = 93.9759

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "sector reset from outside, sampled into clk by the two-flop u_reset_sync; every flop resets synchronously, so both edges reach the logic two edges later"

# settings and snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers*u_ahb_slave*settings_request", "u_registers*u_ahb_slave*snapshot_request"]
reason = "four-phase requests from hclk, each a single flop into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers*u_register_shadow*settings_ack", "u_registers*u_register_shadow*settings_reload",
        "u_registers*u_register_shadow*snapshot_ack", "u_registers*u_register_shadow*clk_blocked"]
reason = "handshake acknowledges and reload levels from clk, each a single flop into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers*u_register_shadow*clk_in_reset", "u_registers*u_register_shadow*error_format_sticky",
        "u_registers*u_register_shadow*error_framing_sticky"]
reason = "status levels from clk, independent bits that are only read by software"

[[crossing]]
scheme = "qualified"
from = ["u_registers*u_ahb_slave*held_*"]
reason = "settings word held stable by hclk while the request is high, captured on clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers*u_register_shadow*snapshot_counts*"]
reason = "counter snapshot held stable by clk while the acknowledge is high, copied on hclk under the synchronized acknowledge"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out to zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves sequential and non-sequential transfers alike, so only htrans[1] is read"
