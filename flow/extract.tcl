# Extracted parasitics of the final layout

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/final.def

# Extract at the rules' nominal process
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $flow_dir/${top}_nominal.spef
write_spef $nominal

# Write one SPEF per corner
# The kit's extraction rules are nominal only. The slow and fast files scale
# every capacitance by the spread of the kit's maximum and minimum rule sets
# (1.12 and 0.88) through the unit line, which is also how the sign-off
# timing reads its corners. Resistance stays nominal in all three.
set capacitance_scale [dict create slow 1.12 typ 1 fast 0.88]
set file [open $nominal r]
set text [read $file]
close $file
if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
    error "extract: no '*C_UNIT 1 PF' line in $nominal"
}
dict for {corner scale} $capacitance_scale {
    set spef $flow_dir/${top}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
    close $file
    puts "extract: $spef, capacitance unit $scale pF"
}
file delete $nominal
