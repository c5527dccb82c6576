# Sign-off of the chan_group partition
include = "signoff/chan_group.limits.toml"
design = "designs/chan_group.json"

[files]
synth = "build/flow/results/ihp-sg13g2/chan_group/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chan_group/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chan_group/base/6_final_filled.gds"

# The GDS carries the metal and active fill of scripts/fill.py (make chan_group-fill) on every
# layer but Metal5 and TopMetal1, which the top's wires cross and the top fills. The kit's density
# rules are chip-wide and run on the top's filled GDS, which holds this one; on the partition
# alone every one of them passes but those of Metal5, TopMetal1 and TopMetal2 (record
# chan_group_fill).

# The pool's banks are outside the partition, and the top bench needs them
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/chan_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_group/shift.sdc"]

# Port budgets
# Every port has a register right behind it on the partition's side. The top takes 4.5 ns of
# the period for its own register and wire (the longest, from the north strip to the pins of
# groups 2 and 3, is about 2 mm), and the partition keeps 3.95 ns for its pin-to-register hop.
[[timing.port]]
name = ["in_valid", "in_sop", "in_slot", "in_data", "mem_req_credit", "mem_rsp_valid", "mem_rsp_rdata",
        "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "frame_sync", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["in_credit", "out_valid", "out_slot", "out_i", "out_q", "mem_req_valid", "mem_req_write",
        "mem_req_addr", "mem_req_mask", "mem_req_wdata", "cfg_rvalid", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after global placement"

# The top bench tests the partition where it stands, behind the top's register file, credits and
# pool. The design's bench is the partition's own (tests/unit/chan_group), with a model of the
# pool, because only at the partition's ports can a test send what the top never does: a beat
# into a full FIFO, MODE codes 5 to 7, a packet running on past 47 beats at one beat a cycle and
# a reset between two clock edges. Only the design's bench counts at a release.
[[extra_bench]]
top = "snowbell_tb"
files = ["rtl/apb_bridge.sv", "rtl/bank_pool.sv", "rtl/pool_bank.sv", "rtl/reg_file.sv", "rtl/reset_sync.sv",
         "rtl/scan_lockup.sv", "rtl/snowbell.sv", "rtl/sync_2ff.sv", "rtl/top_credit.sv", "rtl/top_egress.sv",
         "rtl/top_ingress.sv", "tb/snowbell_tb_pkg.sv", "tb/apb_master.sv", "tb/stream_sender.sv",
         "tb/egress_checker.sv", "tb/snowbell_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=mixed",
  "+test=review_credits",
  "+test=review_disable",
  "+test=review_remap",
  "+test=settings_isolation",
  "+test=disable_drop",
  "+test=late_beat",
  "+test=reset_core",
  "+test=reset_apb",
  "+test=reset_min",
  "+test=reset_xfer"
]
