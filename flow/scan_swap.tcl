source $::env(FLOW_DIR)/load.tcl

# SCAN FLOPS
# Every plain flop becomes the scan flop of its size and threshold. ASAP7 scan flops have QN alone
# and no asynchronous reset, which the RTL never asks for, so any other register is an error.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
        error "[$inst getName] is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    $inst rename $name.plain
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops"
global_connect

source $::env(FLOW_DIR)/save.tcl
