# Scan flop swap

# Replace each plain flop with the scan flop of the same edge, drive and
# flavour. scan_replace fails on this kit, so the flop is removed by odb and
# a scan flop of the same name takes over its nets. SE joins scan_en, and SI
# takes the flop's own QN until the chains are stitched: every input is then
# driven, and the loop is cut whenever scan_en is low.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set scan_swapped 0
set scan_kept {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive vt]} {
        continue
    }
    set scan_master [$scan_db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$inverted ne "N" || $scan_master eq "NULL"} {
        lappend scan_kept "[$inst getName] ($master_name)"
        continue
    }

    # Note the nets, then replace the flop
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    if {$module ne "NULL"} {
        $module addInst $scan_inst
    }

    # Reconnect the flop's pins and tie the scan pins
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr scan_swapped
}
step "swapped $scan_swapped flops to scan flops"
if {[llength $scan_kept]} {
    fail "[llength $scan_kept] flops have no scan twin: [lrange $scan_kept 0 9]"
}
