# Scan flop swap

source flow/settings.tcl

read_db $flow_dir/3_macros.odb
set db [ord::get_db]
set block [ord::get_db_block]

lassign $scan_enable_pad pad_name pin_name
set scan_enable [[[$block findInst $pad_name] findITerm $pin_name] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: $pad_name/$pin_name drives no net"
}

# Swap every flop for the scan flop of the same drive
# The scan flop keeps the flop's name and nets. Its scan enable joins the
# scan_en pad now, and its scan input is stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_map $master]} continue
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_map $master]]
    set scan_inst [odb::dbInst_create $block $scan_master scan_swap_new]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swapped $master
}

set total 0
dict for {master count} $swapped {
    puts "scan_swap: $count $master to [dict get $scan_map $master]"
    incr total $count
}
puts "scan_swap: $total flops swapped"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan flop"
    }
}

write_db $flow_dir/4_scan_swap.odb
write_def $flow_dir/4_scan_swap.def
