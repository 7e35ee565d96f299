`verilator_config

// Chains are stitched after synthesis, so scan_in has no reader in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/rtl/nve.sv" -match "*scan_in*"

// Slots are freed in tone order by the output, not by slot number
lint_off -rule PINCONNECTEMPTY -file "*/rtl/nve.sv" -match "*out_slot*"

// The kit's SRAM models are not ours to lint
lint_off -file "*/libs.ref/sg13g2_sram/*"

// The core samples both synchronized resets as data, through the level
// synchronizers in nve_config_sync, and the assertions disable on the core reset
lint_off -rule SYNCASYNCNET -file "*/rtl/nve.sv" -match "*'nve.core_reset_n'*"
lint_off -rule SYNCASYNCNET -file "*/rtl/nve.sv" -match "*'nve.ring_reset_n'*"
lint_off -rule SYNCASYNCNET -file "*/rtl/nve_config_sync.sv" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*/rtl/nve_config_sync.sv" -match "*'ring_rst_n'*"
