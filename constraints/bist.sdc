# Memory self-test mode

source [file join [file dirname [info script]] func.sdc]

# Macro self-test ports
# During the March C- run every macro takes its address, data and controls
# from its BIST port, so the functional ports' paths are set aside.
set_case_analysis 1 [get_pins u_core/*/u_macro/*_BIST_EN]
