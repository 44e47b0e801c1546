source flow/common.tcl
open_stage floorplan 0

# SCAN FLOPS
# Every DFFHQN becomes its SDFH twin of the same drive and threshold. SDFH has more pins, so a new instance takes
# over the nets, group and name of the old one, and the RTL check can still pair it. SDFH has only QN too, so
# the stored value keeps its polarity.
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}
set swapped 0
foreach inst [instances_of DFFHQNx*_ASAP7_75t_*] {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_inst [odb::dbInst_create [block] [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "Scan flops: $swapped"

# CLOCK GATES
# The RTL names the RVT clock gate; the LVT twin has the same footprint and a shorter insertion delay.
foreach inst [instances_of ICG*_ASAP7_75t_R] {
    regsub {_R$} [[$inst getMaster] getName] _L lvt_name
    $inst swapMaster [$db findMaster $lvt_name]
}

save_stage scan_swap
