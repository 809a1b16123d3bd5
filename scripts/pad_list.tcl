# Pad list of the final layout

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PADS_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Function of each signal, by port name without its bit
set functions {
    link_clk   {in  "Link and core clock, 100 MHz (20 MHz in scan shift)"}
    link_frame {in  "Link frame marker, high in slot 0"}
    link_data  {in  "Link word bit %d; scan input of chain %d in test mode"}
    tx_clk     {out "Core clock forwarded; east data changes after its rising edge"}
    tx_frame   {out "Frame marker delayed by the pass-through latency"}
    tx_data    {out "Delayed link word bit %d, zero while blanked; scan output of chain %d in test mode"}
    spi_sclk   {in  "SPI clock, at most 25 MHz, asynchronous to the core clock"}
    spi_cs_n   {in  "SPI chip select, active low"}
    spi_mosi   {in  "SPI data in"}
    spi_miso   {out "SPI data out"}
    rst_n      {in  "Chip reset, active low, asynchronous assertion"}
    test_mode  {in  "Test mode; tie low in operation"}
    scan_en    {in  "Scan shift enable; tie low in operation"}
    veto_n     {out "Low while the veto is latched"}
    alarm      {out "High while any bit of ALARM is set"}
    ready      {out "High while the engine scores ticks"}
    tick       {out "High for one flag period when a tick's verdict settles"}
    bist_done  {out "High once a memory self-test has finished"}
    bist_fail  {out "High if the last memory self-test found a fault"}
}
set supplies {
    sg13g2_IOPadVdd   {VDD   "Core supply"}
    sg13g2_IOPadVss   {VSS   "Core ground"}
    sg13g2_IOPadIOVdd {IOVDD "Pad ring supply"}
    sg13g2_IOPadIOVss {IOVSS "Pad ring ground"}
}

# Find the signal on a pad's board pin
proc pad_signal {inst} {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach bterm [[$iterm getNet] getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# Write the table
set out [open $::env(PADS_RST).part w]
puts $out ".. Generated from the final layout by make pads-update (scripts/pad_list.tcl). Do not edit: make pads fails when this file and the layout differ."
puts $out ""
puts $out "Pad list"
puts $out "========"
puts $out ""
puts $out "Bond pad centres are in um from the die's lower left corner. Each side is"
puts $out "listed from its low end, west and east from the south, north and south"
puts $out "from the west."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Side"
puts $out "     - Order"
puts $out "     - Pad"
puts $out "     - Cell"
puts $out "     - Bond pad centre"
puts $out "     - Signal or supply"
puts $out "     - Direction"
puts $out "     - Function"
set count 0
foreach {side names} $pad_sides {
    set order 0
    foreach name $names {
        incr order
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pad_list: no pad $name in the layout"
        }
        set bond [$block findInst IO_BOND_$name]
        if {$bond eq "NULL"} {
            error "pad_list: no bond pad on $name"
        }
        set box [$bond getBBox]
        set centre [format "%.1f, %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set master [[$inst getMaster] getName]
        if {[dict exists $supplies $master]} {
            lassign [dict get $supplies $master] signal function
            set direction supply
        } else {
            set signal [pad_signal $inst]
            if {![regexp {^([a-z_]+)(\[(\d+)\])?$} $signal -> port - bit] || ![dict exists $functions $port]} {
                error "pad_list: $name carries no known signal ($signal)"
            }
            lassign [dict get $functions $port] direction function
            if {$bit ne ""} {
                set function [format $function $bit $bit]
            }
            set signal "``$signal``"
        }
        puts $out "   * - $side"
        puts $out "     - $order"
        puts $out "     - ``$name``"
        puts $out "     - ``$master``"
        puts $out "     - $centre"
        puts $out "     - $signal"
        puts $out "     - $direction"
        puts $out "     - $function"
        incr count
    }
}
if {$count != 69} {
    error "pad_list: $count pads listed, 69 expected"
}
close $out
file rename -force $::env(PADS_RST).part $::env(PADS_RST)
puts "pad_list: $count pads written to $::env(PADS_RST)"
