# Scan flop swap, before placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {![string match $plain* $name]} {
            continue
        }
        set flavour [string range $name [string length $plain] end]
        set scan_master [$db findMaster $scan$flavour]
        if {$scan_master eq "NULL"} {
            error "scan swap: no $scan$flavour for [$inst getName]"
        }

        # SDFH has pins that DFFHQN lacks, so swapMaster refuses it. The flop is rebuilt
        # under its own name on the same nets, with SI tied low until the chains are stitched.
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $tie_net
        incr swapped
        break
    }
}

set left 0
foreach inst [$block getInsts] {
    foreach {plain scan} $scan_swap {
        if {[string match $plain* [[$inst getMaster] getName]]} {
            incr left
        }
    }
}
if {$left > 0} {
    error "scan swap: $left flops without a scan twin remain"
}
puts "scan swap: $swapped flops now SDFH, SE on scan_en, SI tied low"
