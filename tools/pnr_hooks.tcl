# Hooks of laypnr, sourced by flow/scripts/lib.tcl through FLOW_TOOL_HOOKS (tools.mk, PNR_HOOKS).
#
# HOLD REPAIR TO THE MARGIN ALONE
# Beyond the margin it is given, laypnr's repair_timing -hold pads endpoints that it judges to
# meet hold too narrowly "for coupling and variation" (RSZ-9495), unless -hold_missed_only is
# given or the margin is below zero. In release 1.0 this padding placed 1,137 of the top's
# 1,137 ECO hold buffers and 770 of its 775 global-route ones, on endpoints that already met the
# flow's margin (runs/hold-1.0.rst). OpenROAD's repair_timing repairs to the margin alone, which is what
# the flow's margins are written for, so every hold repair here gets -hold_missed_only.
#
# SETUP REPAIR ONLY WHERE THE MARGIN IS MISSED
# Before detailed routing, laypnr's repair_timing -setup sizes all cells together for slack and
# area even where every end meets the margin (RSZ-9969): on the top's global routes of a trial
# run (ec-16) it resized 2,708 cells, 2,081 of them up, with the worst slack already 17.7 ps
# over the margin. OpenROAD's repair_timing finds no violation there and changes nothing, so a
# setup repair whose margin is met already is left out here.
if {[info commands ::repair_timing_unhooked] eq ""} {
    rename ::repair_timing ::repair_timing_unhooked
    proc ::repair_timing {args} {
        set setup_only [expr {"-setup" in $args && "-hold" ni $args}]
        if {$setup_only} {
            set index [lsearch -exact $args -setup_margin]
            set margin [expr {$index >= 0 ? [lindex $args [expr {$index + 1}]] : 0.0}]
            set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
            if {$worst >= $margin} {
                puts [format "hook: setup repair left out, worst setup slack %.1f ps meets the margin of %.1f ps" $worst $margin]
                return
            }
        }
        # Behind the tree, a setup repair changes the cells of failing paths alone (-few_cells),
        # as OpenROAD's does, instead of sizing every cell together for slack and area.
        if {$setup_only && [info exists ::clock_tree_built] && $::clock_tree_built && "-few_cells" ni $args} {
            lappend args -few_cells
        }
        set hold [expr {"-hold" in $args || "-setup" ni $args}]
        if {$hold && "-hold_missed_only" ni $args && "-recover_power" ni $args} {
            lappend args -hold_missed_only
        }
        uplevel 1 [list ::repair_timing_unhooked {*}$args]
    }
}
