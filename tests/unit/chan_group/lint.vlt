`verilator_config
// Shared package constants serve other units of the chip
lint_off -rule UNUSEDPARAM -file "*/snowbell_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rrc_taps_pkg.sv"
// The kit's clock gate model is a latch by design
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"
// The partition's reset is read without a clock edge only by assertions, which are held off
// while it is low; no register is flopped on it both ways
lint_off -rule SYNCASYNCNET -file "*/chan_group.sv" -match "*rst_n*"
