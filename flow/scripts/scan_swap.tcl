# SCAN SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of its Vt. Both have only QN, so polarity is kept. The
# masters differ in pins, so each flop is rebuilt under its own name. SI stays open until the
# chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Any other register would stay off the chains.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
puts "scan swap: $swapped flops"
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}
