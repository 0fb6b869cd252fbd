# Static drop estimate of a stage's grid, fed at the bump points, for judging a grid before
# sign-off. Not a sign-off check: sign-off's ir check decides. Hardened blocks and RAMs draw the
# powers that settings.tcl gives them (ir_block_power, in watts by master), the other cells their
# power at the first timing corner with default activity.
# Environment: FLOW_IR_STAGE (a saved stage), FLOW_IR_SOURCES (folder with VDD.vsrc and VSS.vsrc).
source [file join [file dirname [info script]] lib.tcl]
set stage $::env(FLOW_IR_STAGE)
# The stage's DEF, which any OpenROAD build reads, where its database needs the flow's own.
read_libraries
read_def $results/$stage.def
read_constraints
set block [ord::get_db_block]

# LAYER RESISTANCE
# The solver takes each layer's resistance a square and each cut's from the database, where the
# platform leaves them unset. They come from the platform's wire RC (ohms a micron at the layer's
# minimum width, and ohms a cut); M8 and M9, which it leaves out, take M7's value a square.
set tech [ord::get_db_tech]
set rc_file $platform/setRC.tcl
set handle [open $rc_file]
set sheet {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> layer kohm_um]} {
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        dict set sheet $layer [expr {$kohm_um * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> layer kohm]} {
        dict set sheet $layer [expr {$kohm * 1000.0}]
    }
}
close $handle
foreach layer {M8 M9} {
    dict set sheet $layer [dict get $sheet M7]
}
foreach layer {V8} {
    if {![dict exists $sheet $layer]} {
        error "ir estimate: no resistance for $layer in $rc_file"
    }
}
dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance $ohms
}
puts "ir estimate: resistances [join [lmap {l o} $sheet {format %s=%.3g $l $o}] { }]"

set counted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $ir_block_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_block_power $master]
        incr counted
    }
}
puts "ir estimate: $counted blocks and RAMs at their set powers"
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(FLOW_IR_SOURCES)/$net.vsrc \
        -voltage_file $results/ir_estimate_$net.csv -enable_em -em_outfile $results/ir_estimate_${net}_current.csv
}
