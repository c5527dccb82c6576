# Sign-off of the snowbell top level
include = ["signoff/snowbell.limits.toml", "signoff/snowbell.sources.toml"]
design = "design.json"
# The top holds four partitions, eight banks and 3,235 x 2,022 um of layout, so every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/snowbell/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/snowbell/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/snowbell/base/6_final_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/snowbell/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snowbell/shift.sdc"]

# The GDS carries the metal fill of scripts/fill.py (make snowbell-fill), over the partitions on
# Metal5, TopMetal1 and TopMetal2 too, so the kit's density rules run.
[decks]
density = true

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "chan_group"
lef = "build/flow/results/ihp-sg13g2/chan_group/base/chan_group.lef"
gds = "build/flow/results/ihp-sg13g2/chan_group/base/6_final_filled.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/chan_group/base/chan_group_slow.lib", typical = "build/flow/results/ihp-sg13g2/chan_group/base/chan_group_typ.lib", fast = "build/flow/results/ihp-sg13g2/chan_group/base/chan_group_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and after global placement each chain's top segment is stitched between its last lockup latch and scan_out, so scan_out is rewired"

[[allow]]
what = "latch"
names = ["*scan_lockup_*"]
reason = "lockup latches after each partition on scan chains 0 to 7, open while clk is low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word-aligned, and the bridge starts an access on psel and ends it with pready, so the byte offset and penable carry nothing it needs"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.core_ack"]
reason = "four-phase request and acknowledge between the APB bridge and the register file, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata"]
reason = "held in pclk from the request until the acknowledge, and taken into clk only when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata", "u_registers.core_error"]
reason = "held in clk from the acknowledge until the request falls, and taken into pclk only when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["u_registers.core_running"]
reason = "the core's reset state, which ends a pending APB access with pslverr; it enters pclk through the bridge's two-stage synchroniser"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asserts asynchronously and is released through the two-stage synchroniser at the clock root"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "asserts asynchronously and is released through the two-stage synchroniser on pclk"
