`verilator_config
// Shared package constants serve other units of the chip
lint_off -rule UNUSEDPARAM -file "*/snowbell_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rrc_taps_pkg.sv"
// The kit's models are read as they ship
lint_off -file "*/sg13g2_slgcp_1.v"
lint_off -file "*/sg13g2_dllrq_1.v"
lint_off -file "*/sg13g2_sram/verilog/*"
// The partition's reset is read without a clock edge only by assertions, which are held off
// while it is low; no register is flopped on it both ways
lint_off -rule SYNCASYNCNET -file "*/chan_group.sv" -match "*rst_n*"
