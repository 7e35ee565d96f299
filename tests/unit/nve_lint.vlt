`verilator_config

// Chains are stitched after synthesis, so scan_in has no reader in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/rtl/nve.sv" -match "*scan_in*"

// Slots are freed in tone order by the output, not by slot number
lint_off -rule PINCONNECTEMPTY -file "*/rtl/nve.sv" -match "*out_slot*"

// The kit's SRAM models are not ours to lint
lint_off -file "*/libs.ref/sg13g2_sram/*"
