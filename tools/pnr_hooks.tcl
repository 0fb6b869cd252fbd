# Hooks of laypnr, sourced by flow/scripts/lib.tcl through FLOW_TOOL_HOOKS (tools.mk, PNR_HOOKS).
#
# HOLD REPAIR TO THE MARGIN ALONE
# Beyond the margin it is given, laypnr's repair_timing -hold pads endpoints that it judges to
# meet hold too narrowly "for coupling and variation" (RSZ-9495), unless -hold_missed_only is
# given or the margin is below zero. In release 1.0 this padding placed 1,137 of the top's
# 1,137 ECO hold buffers and 770 of its 775 global-route ones, on endpoints that already met the
# flow's margin (runs/ec-13). OpenROAD's repair_timing repairs to the margin alone, which is what
# the flow's margins are written for, so every hold repair here gets -hold_missed_only.
if {[info commands ::repair_timing_unhooked] eq ""} {
    rename ::repair_timing ::repair_timing_unhooked
    proc ::repair_timing {args} {
        set hold [expr {"-hold" in $args || "-setup" ni $args}]
        if {$hold && "-hold_missed_only" ni $args && "-recover_power" ni $args} {
            lappend args -hold_missed_only
        }
        uplevel 1 [list ::repair_timing_unhooked {*}$args]
    }
}
