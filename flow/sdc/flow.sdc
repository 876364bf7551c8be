# Constraints for the flow: functional mode with the scan enable left free

source $::env(FLOW_SDC_DIR)/func.sdc

# Released so that the scan enable tree and the BIST enable nets are timed and repaired like any
# other net. Held by case analysis, a net keeps whatever drive synthesis gave it.
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_enable_registers
